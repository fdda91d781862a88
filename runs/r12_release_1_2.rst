Release 1.2 run of da5f6b3, stopped in the derivative's sign-off
=================================================================

Release 1.2 is to add the compact derivative ``arete_dm_compact`` (record
r11) to release 1.1's A0 and B0, from one ``make signoff`` on a clean
checkout. This record covers the run of commit da5f6b3, which A0's and
B0's parts finished and which was stopped in the derivative's part, the
changes made for the next run, and a capture skew trial on the derivative.
Release 1.2 is not made.

Commit da5f6b3 differs from 9146d7c, where the derivative was finished, only in
how many cores ``make signoff`` gives each sign-off run (``SIGNOFF_JOBS``,
4 by default).

Machine and cores
-----------------

The machine of these runs has 15 cores at 2.0 GHz and 48 GB. Its flows
took about twice as long as on the machine of release 1.1 (A0's synthesis
2.0 minutes against 1.0, A0's flow 10.6 minutes to the final files against
4.6). A first clean run of 9146d7c at sign-off's ``-j 4`` (12:57 to 14:10
UTC) was stopped 63 minutes into A0's sign-off, with the cores 73% idle:
the DRC deck's windows took 99 to 1,164 s each there and 20 of 112 were
done, so A0's sign-off alone would have taken about four hours. Commit
da5f6b3 lets ``make signoff`` pass more cores to each sign-off run.

The run
-------

A fresh clone of da5f6b3 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` from 14:10 UTC on 2026-12-21.
Other work ran beside it at times: in its first 60 minutes three flows at
8 threads (the SHA-256 checks and the trial below), and during B0's
sign-off A0's own checks on another build of its layout and A0's hand-off
views, so some of its times are somewhat long. The machine's memory in
use peaked at 30.9 GB of 48 (sampled every 30 s), during B0's sign-off.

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

The run was stopped at 18:32 UTC, 30 minutes into the
derivative's sign-off, when the time set aside for it ended. The
derivative's own checks and equivalence proof did not run. ``make
views-a0`` ran in the run's build folder during B0's sign-off and wrote
A0's hand-off folder (10 files, timing models at SS and FF on sign-off's
parasitics: setup +16.9 ps and hold +7.5 ps, as sign-off); B0's and the
derivative's views were not written.

A0
--

Sign-off with the release bars::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  size         2 of 2 items passed, 94 s
   PASS  structure    7 of 7 items passed, 150 s
   PASS  bench        15 of 15 items passed, 234 s
   PASS  placement    4 of 4 items passed, 297 s
   PASS  coverage     3 of 3 items passed, 307 s
   PASS  grid         7 of 7 items passed, 434 s
   PASS  crossings    4 of 4 items passed, 496 s
   PASS  equiv        6 of 6 items passed, 638 s
   PASS  lvs          7 of 7 items passed, 1338 s
   PASS  electrical   13 of 13 items passed, 2056 s
   PASS  parasitics   3 of 3 items passed, 2066 s
   PASS  slack        36 of 36 items passed, 2079 s
   PASS  corners      11 of 11 items passed, 2082 s
   PASS  macros       11 of 11 items passed, 2626 s
   PASS  rtl          7 of 7 items passed, 2775 s
   PASS  gatesim      24 of 24 items passed, 2980 s
   PASS  power        3 of 3 items passed, 3173 s
   PASS  drc          3 of 3 items passed, 4028 s
   PASS  mutants      2 of 2 items passed, 4172 s
   PASS  ir           2 of 2 items passed, 4257 s
   PASS  routing      6 of 6 items passed, 4703 s
   PASS  exceptions   3 of 3 items passed, 4898 s
   PASS  constrained  19 of 19 items passed, 4900 s
   PASS  clocks       13 of 13 items passed, 4901 s
   PASS  sdc          22 of 22 items passed, 4902 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS arete_dm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures in ``report.json`` equal release 1.1's: setup +16.9 ps at SS
(+1.97 ns in shift), hold +7.5 ps at FF, power 172.2 mW of which 154.2 mW
are the SRAMs', IR drop 2.23%, die 54,602.5 um2, cell area 18,963.8 um2,
mutants 86.7% and 85.0%. The own checks on sign-off's SS parasitics::

   PASS core_insertion: 320.5 ps at 26177 registers, 306.7 ps at 24 SRAM clock pins (at most 380)
   PASS axil_insertion: 284.9 ps at 95 registers, 286.7 ps at axil_aclk (at most 450)
   PASS core_skew: 29.0 ps from 269.5 to 298.5 ps (at most 60)
   PASS axil_offset: AXI registers -25.2 ps, axil_aclk -14.6 ps from the core mean of 282.1 ps (at most 30)
   PASS clock_slew: 51.7 ps worst over 27108 clock pins (at most 60)
   PASS SLVT share 16.5% (at most 35%)
   PASS hold buffer area 1.43% of 18964 um2 (under 7%)
   PASS utilization: 60.6% of 52575 um2 for 125112 cells and 24 macros (limit 62.0%)
   PASS region_utilization: worst 64.6% in tile 7 (1,2) (limit 80%)
   scan_shift: PASS, every chain shifts its scan_in to its scan_out
   xcheck: PASS
   b0_trial: PASS, 0 hold endpoints and 16 nets need at least 16 changes, within 3463 (3% of 115462)
   signoff-a0: sign-off exit and own checks give status 0

B0
--

The ECO made B0's final DEF with SHA-256 e367b4f2..., as in records r08 to
r10: 27 cells added and 13 resized. Sign-off with the release bars passed
every group (``frozen`` 10 of 10: 27 added, 13 resized, 1 moved) in 4,246 s::

   SIGNOFF PASS arete_dm-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

with setup +16.9 ps at SS and hold +2.5 ps at FF at 10 ps of uncertainty,
as in release 1.1. The own checks on B0's sign-off parasitics::

   PASS changed instances: 40 of 115462 (0.035%), limit 3463 (3%)
   PASS core_insertion: 320.5 ps at 26177 registers, 306.7 ps at 24 SRAM clock pins (at most 380)
   PASS core_skew: 29.0 ps from 269.5 to 298.5 ps (at most 60)
   PASS axil_offset: AXI registers -25.2 ps, axil_aclk -14.6 ps from the core mean of 282.1 ps (at most 30)
   PASS clock_slew: 51.7 ps worst over 27108 clock pins (at most 60)
   PASS SLVT share 16.5% (at most 35%)
   PASS hold buffer area 1.43% of 18966 um2 (under 7%)
   PASS utilization: 60.7% of 52575 um2 for 125139 cells and 24 macros (limit 62.0%)
   PASS region_utilization: worst 64.6% in tile 7 (1,2) (limit 80%)
   scan_shift: PASS, every chain shifts its scan_in to its scan_out
   xcheck: PASS
   b0_trial: PASS, 0 hold endpoints and 0 nets need at least 0 changes, within 3464 (3% of 115489)
   checks-b0: status 0
   signoff-b0: sign-off exit and own checks give status 0

The B0 trial ran at SS and FF in both modes, and each of the four runs
passed; the line above is the SS run in ``func``.

The derivative
--------------

The derivative's flow rebuilt C10: its final DEF has the SHA-256
800ba46e..., as in record r11, and its flow took 9.0 minutes. Its sign-off
with the release bars started at 18:02 UTC and had passed these
groups when the run was stopped::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  placement    4 of 4 items passed, 107 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  structure    7 of 7 items passed, 129 s
   PASS  bench        15 of 15 items passed, 178 s
   PASS  grid         7 of 7 items passed, 218 s
   PASS  coverage     3 of 3 items passed, 303 s
   PASS  crossings    4 of 4 items passed, 352 s
   PASS  equiv        6 of 6 items passed, 456 s
   PASS  lvs          7 of 7 items passed, 798 s
   PASS  macros       11 of 11 items passed, 1173 s
   PASS  electrical   13 of 13 items passed, 1336 s
   PASS  parasitics   3 of 3 items passed, 1350 s
   PASS  slack        36 of 36 items passed, 1360 s
   PASS  corners      11 of 11 items passed, 1362 s

The rest of its sign-off, its own checks (which would fail on utilization,
72.1% against its own limit of 70.4%, as in record r11) and its
equivalence proof did not run in this run.

The next run
------------

Two changes after da5f6b3 shorten the run without touching what it
judges. Commit f41661b runs each configuration's own checks side by side
(``CHECK_JOBS``, 4 by default) and makes the B0 trial's four corner and
mode runs targets of their own. On A0 with sign-off's parasitics the four
trial runs took 4.7 minutes together, against 17.8 minutes one after
another in this run, with the same results, and A0's checks, which took
28.8 minutes here, took 23 minutes side by side with the trial's runs one
after another and on the layout's own extraction. With A0's and B0's
sign-off times of this run, and the derivative's taken as A0's, one
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` needs about five
hours on this machine. The machine held at most 30.9 GB at ``-j 10``.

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
