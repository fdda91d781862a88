Release 1.2
===========

Release 1.2 is commit 1dfb4d9. It adds the compact derivative
``arete_dm_compact`` (layout C10, record r11) to release 1.1's A0 and B0,
and one ``make signoff`` on a clean checkout builds and signs off all
three. This record covers the release run, an earlier run of commit
da5f6b3 that was stopped in the derivative's sign-off, the changes made
between them, and a capture skew trial on the derivative that is not part
of the release.

The release commit differs from 9146d7c, where the derivative was
finished, in how many cores ``make signoff`` gives each sign-off run
(``SIGNOFF_JOBS``), in running each configuration's own checks side by side
(``CHECK_JOBS``), in the capture skew step of the clock stage, which is off
in A0's and the derivative's settings, in the trial's settings and
``make rcx-spef``, and in documents. None of them changes a layout: the
three final DEFs have the SHA-256 of release 1.1's A0 and B0 and of the
derivative's C10.

Machine and cores
-----------------

The machine of these runs has 15 cores at 2.0 GHz and 48 GB, about half as
fast per core as the machine of release 1.1. A first clean run of 9146d7c at
sign-off's ``-j 4`` (12:57 to 14:10 UTC on 2026-12-21) was stopped 63
minutes into A0's sign-off, with the cores 73% idle: the DRC deck's
windows took 99 to 1,164 s each there and 20 of 112 were done, so A0's
sign-off alone would have taken about four hours. Commit da5f6b3 lets
``make signoff`` give each sign-off run more cores (``SIGNOFF_JOBS``).

The release run
---------------

A fresh clone of 1dfb4d9 with an empty build folder, linked under
``/var/cache``, ran from 19:50 UTC on 2026-12-21::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10

Nothing else ran on the machine beside it. The memory in use, sampled
every 30 s, peaked at 30.7 GB of 48, in the derivative's sign-off. The
steps and their times, from the run's log and its files' times:

=========================================  ===========  =======  ===============================
step                                       UTC          minutes  result
=========================================  ===========  =======  ===============================
A0 flow to the final files                 19:50-19:57  6.9      final DEF 7205aa95...
A0 sign-off, ``-j 10``, release bars       19:57-20:49  52.1     SIGNOFF PASS, 29 passed
A0 own checks, side by side                20:49-20:57  7.7      all pass, status 0
B0 ECO and its timing views                20:57-20:58  1.4      40 changes, DEF e367b4f2...
B0 sign-off, ``-j 10``, release bars       20:58-21:48  49.5     SIGNOFF PASS, 30 passed
B0 own checks and change count             21:48-21:56  8.0      all pass, status 0
derivative's flow to the final files       21:56-22:04  8.1      final DEF 800ba46e...
derivative's sign-off, ``-j 10``           22:04-22:51  46.5     SIGNOFF PASS, 29 passed
derivative's own checks and equivalence    22:51-22:55  4.4      utilization and floorplan fail
=========================================  ===========  =======  ===============================

``make`` exited with status 2 after 184.8 minutes. The recipe of ``make
signoff`` ran all three parts and ended with::

   signoff-a0: sign-off exit and own checks give status 0
   signoff-b0: sign-off exit and own checks give status 0
   signoff-compact: sign-off exit and own checks give status 1
   signoff: A0, B0 and compact sign-off and own checks give status 1

All three sign-off runs passed with the release bars. The derivative's
part gave status 1 because two of its own checks fail on the same limit,
its own utilization limit of 70.4% (below). ``/usr/bin/time`` read a
largest single process of 17.1 GB.

=============  ======================================  ===========
layout         final DEF                               SHA-256
=============  ======================================  ===========
A0 (run 13)    ``build/flow/final/arete_dm.def``       7205aa95...
B0             ``build/eco/final/arete_dm_b0.def``     e367b4f2...
C10            ``build/compact/final/arete_dm.def``    800ba46e...
=============  ======================================  ===========

A0
--

Sign-off with the release bars, 3,126 s::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  bench        15 of 15 items passed, 148 s
   PASS  placement    4 of 4 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 257 s
   PASS  crossings    4 of 4 items passed, 301 s
   PASS  equiv        6 of 6 items passed, 516 s
   PASS  grid         7 of 7 items passed, 631 s
   PASS  lvs          7 of 7 items passed, 857 s
   PASS  macros       11 of 11 items passed, 1097 s
   PASS  electrical   13 of 13 items passed, 1458 s
   PASS  parasitics   3 of 3 items passed, 1462 s
   PASS  slack        36 of 36 items passed, 1477 s
   PASS  power        3 of 3 items passed, 1480 s
   PASS  corners      11 of 11 items passed, 1480 s
   PASS  rtl          7 of 7 items passed, 1560 s
   PASS  gatesim      24 of 24 items passed, 1874 s
   PASS  ir           2 of 2 items passed, 2345 s
   PASS  drc          3 of 3 items passed, 2641 s
   PASS  mutants      2 of 2 items passed, 2961 s
   PASS  routing      6 of 6 items passed, 2977 s
   PASS  exceptions   3 of 3 items passed, 3124 s
   PASS  constrained  19 of 19 items passed, 3125 s
   PASS  clocks       13 of 13 items passed, 3125 s
   PASS  sdc          22 of 22 items passed, 3126 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS arete_dm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal release 1.1's: setup +16.9 ps at SS (+1.97 ns in
``shift``), hold +7.5 ps at FF, power 172.2 mW, IR drop 2.23%, die
54,602.5 um2, cell area 18,963.8 um2, mutants 26 of 30 and 17 of 20. Its
``power/instances.tsv`` gives 17.9 mW for the standard cells and 94.2 mW
for the SRAMs' Liberty power, as in release 1.1. The own checks on
sign-off's SS parasitics::

   PASS core_insertion: 320.5 ps at 26177 registers, 306.7 ps at 24 SRAM clock pins (at most 380)
   PASS axil_insertion: 284.9 ps at 95 registers, 286.7 ps at axil_aclk (at most 450)
   PASS core_skew: 29.0 ps from 269.5 to 298.5 ps (at most 60)
   PASS axil_skew: 13.1 ps from 250.8 to 263.8 ps (at most 60)
   PASS axil_offset: AXI registers -25.2 ps, axil_aclk -14.6 ps from the core mean of 282.1 ps (at most 30)
   PASS tile_skew: worst tile 25.4 ps (at most 60)
   PASS clock_slew: 51.7 ps worst over 27108 clock pins (at most 60)
   PASS SLVT share 16.5% (at most 35%)
   PASS hold buffer area 1.43% of 18964 um2 (under 7%)
   PASS utilization: 60.6% of 52575 um2 for 125112 cells and 24 macros (limit 62.0%)
   PASS region_utilization: worst 64.6% in tile 7 (1,2) (limit 80%)
   scan_shift: PASS, every chain shifts its scan_in to its scan_out
   b0_trial: PASS, 0 hold endpoints and 16 nets need at least 16 changes, within 3463 (3% of 115462)
   signoff-a0: sign-off exit and own checks give status 0

The four-state power-on run passed, and each of the B0 trial's four runs
(SS and FF, ``func`` and ``shift``) passed; the ``b0_trial`` line above is
the SS run in ``func``.

B0
--

The ECO made B0's final DEF with SHA-256 e367b4f2..., as in records r08 to
r10: 27 cells added and 13 resized, 40 of 115,462 instances. Sign-off with
the release bars, 2,967 s::

   PASS  frozen       10 of 10 items passed, 753 s
   PASS  lvs          7 of 7 items passed, 1147 s
   PASS  electrical   13 of 13 items passed, 1337 s
   PASS  slack        36 of 36 items passed, 1346 s
   PASS  drc          3 of 3 items passed, 2489 s
   PASS  mutants      2 of 2 items passed, 2647 s
   PASS  routing      6 of 6 items passed, 2967 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS arete_dm-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

with setup +16.9 ps at SS and hold +2.5 ps at FF at 10 ps of uncertainty,
as in release 1.1 (the lines above are 8 of its 30 groups; every group
passed). The own checks on B0's sign-off parasitics::

   PASS changed instances: 40 of 115462 (0.035%), limit 3463 (3%)
   PASS core_insertion: 320.5 ps at 26177 registers, 306.7 ps at 24 SRAM clock pins (at most 380)
   PASS core_skew: 29.0 ps from 269.5 to 298.5 ps (at most 60)
   PASS clock_slew: 51.7 ps worst over 27108 clock pins (at most 60)
   PASS SLVT share 16.5% (at most 35%)
   PASS hold buffer area 1.43% of 18966 um2 (under 7%)
   PASS utilization: 60.7% of 52575 um2 for 125139 cells and 24 macros (limit 62.0%)
   PASS region_utilization: worst 64.6% in tile 7 (1,2) (limit 80%)
   b0_trial: PASS, 0 hold endpoints and 0 nets need at least 0 changes, within 3464 (3% of 115489)
   checks-b0: status 0
   signoff-b0: sign-off exit and own checks give status 0

The derivative
--------------

The flow rebuilt C10 with the SHA-256 of record r11. Sign-off with the
release bars, 2,788 s::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 79 s
   PASS  placement    4 of 4 items passed, 102 s
   PASS  structure    7 of 7 items passed, 120 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  grid         7 of 7 items passed, 184 s
   PASS  bench        15 of 15 items passed, 187 s
   PASS  crossings    4 of 4 items passed, 307 s
   PASS  coverage     3 of 3 items passed, 320 s
   PASS  equiv        6 of 6 items passed, 366 s
   PASS  macros       11 of 11 items passed, 591 s
   PASS  electrical   13 of 13 items passed, 677 s
   PASS  parasitics   3 of 3 items passed, 686 s
   PASS  slack        36 of 36 items passed, 695 s
   PASS  corners      11 of 11 items passed, 696 s
   PASS  lvs          7 of 7 items passed, 769 s
   PASS  rtl          7 of 7 items passed, 1595 s
   PASS  power        3 of 3 items passed, 1609 s
   PASS  ir           2 of 2 items passed, 2024 s
   PASS  routing      6 of 6 items passed, 2328 s
   PASS  gatesim      24 of 24 items passed, 2430 s
   PASS  exceptions   3 of 3 items passed, 2513 s
   PASS  constrained  19 of 19 items passed, 2514 s
   PASS  clocks       13 of 13 items passed, 2514 s
   PASS  sdc          22 of 22 items passed, 2515 s
   PASS  drc          3 of 3 items passed, 2562 s
   PASS  mutants      2 of 2 items passed, 2788 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS arete_dm_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 29 groups are record r11's 28 and ``record``, which was not applicable
in record r11's sign-off. Its figures equal record r11's: setup +18.5 ps
at SS, hold +6.2 ps at FF at 10 ps of uncertainty, power 173.5 mW, IR drop
2.72% (17.1 mV), die 47,287 um2, cell area 19,811 um2. Its
``power/instances.tsv`` gives 19.2 mW for the standard cells and 94.3 mW
for the SRAMs' Liberty power, to which sign-off adds the specification's
60 mW for the 24 SRAMs. The own checks on sign-off's SS parasitics::

   PASS core_insertion: 332.4 ps at 26225 registers, 308.5 ps at 24 SRAM clock pins (at most 380)
   PASS axil_insertion: 288.6 ps at 95 registers, 292.2 ps at axil_aclk (at most 450)
   PASS core_skew: 35.9 ps from 274.2 to 310.1 ps (at most 60)
   PASS axil_skew: 7.9 ps from 259.1 to 267.0 ps (at most 60)
   PASS axil_offset: AXI registers -25.3 ps, axil_aclk -16.2 ps from the core mean of 288.5 ps (at most 30)
   PASS tile_skew: worst tile 30.0 ps (at most 60)
   PASS spare_clock: 48 spare flops, the farthest 12.5 ps from its tile's mean (at most 30.0)
   PASS clock_slew: 50.1 ps worst over 27168 clock pins (at most 60)
   PASS SLVT share 18.5% (at most 35%)
   PASS hold buffer area 1.78% of 19811 um2 (under 7%)
   FAIL utilization: 72.1% of 45401 um2 for 128964 cells and 24 macros (limit 70.4%)
   PASS region_utilization: worst 77.6% in tile 6 (0,2) (limit 80%)
   PASS macros: 24 macros in R0 and MY, on the grid, apart
   PASS pin_channels: narrowest 30.52 um (at least 20 um)
   PASS keep_outs: no rows within 2.0 um (x) and 1.0 um (y) of a macro (at least 2.0 and 1.0 um)
   PASS pin_sides: 710 ports on their edges and layers, clk at the southwest corner
   PASS routing_layers: signals M2 to M7, grid on M1 M2 M3 M5 M6 M7 M8 M9
   PASS scan_chains: 32 chains of 822 to 823 flops, 26318 scan flops
   PASS scan_enable: 26318 of 26318 scan enables reached, 1 loads on the port's own net (at most 64)
   scan_shift: PASS, every chain shifts its scan_in to its scan_out
   xcheck: PASS
   eqcheck: equivalent
   signoff-compact: sign-off exit and own checks give status 1

The floorplan check on the layout prints the same utilization line among
its own and so fails too (``floorplan: FAIL``); every other line of it
passes. The utilization is over the limit by 755 um2, as in record r11:
the outline was sized on A0's cells, and B0's limits from the first
layout cost about 850 um2 more. The die area goal of 47,400 um2 is met.
The equivalence proof of the final netlist against the RTL
(``make compact-equivalence``, run by ``make signoff``) ended
``EQUIVALENT (exit 0)``, with ``scan_en`` held at 0 and the 24 SRAMs
compared at their pins.

Views
-----

``make views`` then ran in the run's build folder from 22:56 to 22:58 UTC
and wrote the hand-off folders of A0, B0 and the derivative, 10 files each
with their SHA-256 in ``files.txt``. Each timing model was written with
one corner loaded and timed on sign-off's parasitics of its layout::

   handoff A0: slow worst slack max 16.9
   handoff A0: fast worst slack min 7.5
   handoff A0: PASS, 10 files listed in build/handoff/A0/files.txt
   handoff B0: slow worst slack max 16.9
   handoff B0: fast worst slack min 2.5
   handoff B0: PASS, 10 files listed in build/handoff/B0/files.txt
   handoff compact: slow worst slack max 17.8
   handoff compact: fast worst slack min 6.2
   handoff compact: PASS, 10 files listed in build/handoff/compact/files.txt

The derivative's view session reads 17.8 ps of setup slack where sign-off
reads 18.5 ps, and A0's and B0's read sign-off's figures; the 0.7 ps were
not looked into. The pictures that the flow drew of A0's and the
derivative's floorplans have the same SHA-256 as those in ``doc/images``.

Beside the views, ``make equivalence equivalence-b0`` proved A0's final
netlist equal to the RTL, and B0's equal to A0's (register by register)
and to the RTL, each ending ``EQUIVALENT (exit 0)``, in 1.3 minutes.

What the release does not cover
-------------------------------

* The SRAMs have typical views and no layout. Their timing, power and IR
  drop are estimates, and they are black boxes in LVS and the DRC deck.
* The DRC deck ran on 112 of A0's and B0's 560 windows and on 99 of the
  derivative's 494; the other windows were not checked.
* Sign-off's ``rtl`` group leaves 38 of 80,537 compare points in A0 and B0,
  and 51 of 80,585 in the derivative, resting on 20,000 random cycles;
  those it names are position registers of the inverse engines. The
  project's own equivalence proofs of the three final netlists (``make
  equivalence``, ``make equivalence-b0`` and ``make compact-equivalence``)
  each ended ``EQUIVALENT (exit 0)`` on the release build (above). They
  hold ``scan_en`` at 0, so the scan paths are not part of them; the own
  scan shift runs flush every chain.
* The derivative's utilization is over its own limit (above); A0's and
  B0's own limits are met.

The stopped run of da5f6b3
--------------------------

Before the release commit, a fresh clone of da5f6b3 ran the same command
from 14:10 UTC on 2026-12-21, with other work beside it at times (three
flows at 8 threads in its first hour, and A0's own checks and hand-off
views during B0's sign-off). It rebuilt the same three final DEFs and
signed off A0 and B0 with the release bars, with the figures above:

=====================================  ============  ==========================
step                                   minutes       result
=====================================  ============  ==========================
A0 flow to the final files             10.6          final DEF 7205aa95...
A0 sign-off, ``-j 10``, release bars   81.7          SIGNOFF PASS, 29 passed
A0 own checks, one after another       28.8          all pass, status 0
B0 ECO and its timing views            1.7
B0 sign-off, ``-j 10``, release bars   70.8          SIGNOFF PASS, 30 passed
B0 own checks and change count         28.5          all pass, status 0
derivative's flow to the final files   9.0           final DEF 800ba46e...
derivative's sign-off, ``-j 10``       30.1          stopped; 16 groups passed
=====================================  ============  ==========================

It was stopped at 18:32 UTC, 30 minutes into the derivative's sign-off,
when the time set aside for it ended; the 16 groups that had run had all
passed. The memory in use peaked at 30.9 GB, during B0's sign-off.

Commit f41661b then made ``make signoff`` run each configuration's own
checks side by side (``CHECK_JOBS``, 4 by default) and the B0 trial's four
corner and mode runs targets of their own. On A0 with sign-off's
parasitics the four trial runs took 4.7 minutes together, against 17.8
minutes one after another in that run, with the same results.

Capture skew trial
------------------

The derivative's balancing step changed nothing (record r11), and
``make pair-skew`` finds the inverse engines' field-to-position gap about
as large as in A0. Commit 70ec8c4 adds a step to the clock stage, after the
balancing step and before the stage's setup repair, that skews the capture
side. It takes each register that captures a failing setup path (up to
2,000 paths), skips it if its onward setup slack or the hold slack at its
inputs is under 20 ps (15 ps for the buffer and 5 ps in hand), and moves
the rest, by leaf clock net, onto a ``BUFx2`` placed at their centre. The
step is off in A0's and the derivative's settings, and with it in the
flow A0's and the derivative's flows gave their final DEFs' SHA-256 again
(7205aa95... and 800ba46e...).

The trial is the derivative with the step on, ``make compact-final
COMPACT_BUILD=build/compact_skew COMPACT_SETTINGS=flow/compact_skew.tcl``
at 937f0b1 (final DEF 766da950...). Its first detailed route stopped
without a message after reading the constraints; the stage ran again
unchanged and finished. The gap is ``make pair-skew`` at SS on parasitics
that ``make rcx-spef`` extracted from each final DEF, with the derivative's
functional constraints (on sign-off's parasitics C10 gives -60.5 ps).

=================================================  ===============  ===============
figure                                             C10              trial
=================================================  ===============  ===============
failing capture registers taken / refused (hold)   n/a              111 / 79
skew buffers                                       0                49
tree stage setup before its repair                 -29.6 ps         -18.5 ps
tree stage TNS before its repair                   -1,239.8 ps      -556.5 ps
endpoints failing before the repair                192              95
flow setup after detailed routing                  +9.9 ps          +17.9 ps
flow hold after detailed routing                   +6.5 ps          +5.0 ps
hold buffers after routing                         4,297            4,362
cells, taps and macros after routing               32,717 um2       32,750 um2
worst lane's field-to-position gap                 -59.0 ps         -55.8 ps
=================================================  ===============  ===============

The step moved the mean capture of those pairs later by up to 10.5 ps
(lane 3), but the earliest position registers, whose paths did not fail
at the tree stage, stayed where they were, so the worst gap closed by 3.2
ps only. The flow's setup gained 8 ps and the area rose by 33 um2, so the
step does not help the utilization limit. The trial was not signed off and
is not in any release. A step that delays a whole gated sub-tree (a buffer
ahead of the position registers' clock gate) was not tried; it would cost
hold buffers on the paths into those registers.
