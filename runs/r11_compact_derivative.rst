Compact derivative: first layouts and sign-off
==============================================

The compact derivative ``arete_dm_compact`` lays the frozen RTL out again
on a core of 180.036 x 252.18 um (die 47,287 um2) under B0's limits, with
spare gates. Its runs are numbered C1 to C10. Each ran the whole flow at 8
threads with ``make compact-final`` (or to the global route) in a build
folder of its own. The area column is cells, taps and macros as the flow
reports it, and the utilization is that area over the 45,401 um2 core.
Slack is the flow's own, on its estimates.

====  =======================  ==============  =========  =========  ==========  ============
run   commit                   stage reached   area um2   setup ps   hold ps     kept
====  =======================  ==============  =========  =========  ==========  ============
C1    9582aee                  global route    33,736     +10.5      +5.2        no
C2    9582aee, trial           global route    33,737     +5.6       +6.0        no
C3    before 26f6c07           global route    32,561     +8.6       +5.7        yes
C4    26f6c07                  sign-off        32,616     +11.3      +6.1        yes
C5    62d4df5, trial           detailed route  33,900     +12.2      +5.9        no
C6    62d4df5, trial           detailed route  34,064     +12.2      +6.1        no
C7    62d4df5, trial           detailed route  32,841     +0.8       +6.1        no
C8    a2a087b                  detailed route  32,625     +11.5      +6.1        yes
C9    64aa4c7                  detailed route  32,725     +13.0      +6.4        yes
C10   89028d1                  sign-off        32,717     +9.9       +6.5        final
====  =======================  ==============  =========  =========  ==========  ============

Utilization
-----------

The outline was sized to hold release 1.1's 31,860 um2 and the spares at
70.4%. C1, with the placement repairs held to the final 75 ps, placed
32,854 um2 (72.4%) against A0's 30,997 um2. The excess was buffers (2,361
against 1,393 um2), inverters (1,917 against 1,456 um2) and larger scan
flops (10,217 against 9,748 um2), all of it slew repair on placement
estimates: the repair found 2,530 nets over 75 ps where A0 found 1,411 over
100 ps. A0's own nets had nearly all met 75 ps after routing (B0 changed 40
cells), so the estimates, not the wires, called for most of it.

Three changes were tried on the area, each on that reading:

#. C2 gave setup slack beyond the margins back for area at every stage.
   The placed area fell by 57 um2 only, because the excess was slew repair
   and not timing, so the setting was dropped.
#. C3 holds the placement's repairs to A0's 100 ps and the global route
   stage to 75 ps. The placed area fell to 31,081 um2 (68.5%), and the
   global route stage found only 13 nets over 75 ps. This is kept.
#. C4 lowers the hold margins to 2 ps, because the constraints carry B0's
   10 ps and run 13's sign-off read hold within 0.1 ps of the flow's own
   figure. Hold buffers stayed at about 4,100 (the 10 ps uncertainty needs
   them), and the area did not fall (32,612 against 32,561 um2 at the
   global route).

After routing the derivative holds 32,717 um2 (C10), 72.1% of the core,
over the 70.4% limit by 755 um2. Against A0 the standard cells grew by
about 850 um2 (4.5%, 65 um2 of it spares). The clock tree stage adds 990
um2 (A0 808) and the global route stage 555 um2 (A0 81), for hold at 10 ps
and the last slew repair at 75 ps.
The plan's area table counted A0's cells and not what B0's limits cost
from the first layout. The die area goal (47,400 um2) is met, every other
target passes, and the utilization limit is open.

Output port buffer
------------------

Sign-off of C4 (27 checks passed) failed its electrical check on one port::

   FAIL  electrical   12 of 13 items passed, 771 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: tx_pay_ready

Setup repair had rebuilt the port's logic, so an ``AND2x6`` drove the port
and two inner gates. Buffering every output at placement (C5) sent the
tree stage's setup repair into a second attempt that added 44,843 buffers
(+6.1%). The same with normal effort (C6) sized 102,211 cells (+6.5%), and
with the repair held to failing paths (C7) it changed nothing at the tree
and left -23.8 ps for the global route stage, which sized 39,699 cells.
None was kept. Since C8 the global route stage gives each output port that
a logic gate drives a buffer of its own after its last repair. Its first
rule took every output net with other loads and in A0 buffered 52 ports
that an inverter drives, which sign-off accepts, and changed A0's global
route; since C10 only a logic gate's port qualifies, and A0's final DEF is
again 7205aa95... (A0 flow rerun on 89028d1, B0 ECO rerun gives e367b4f2...).

Clock balancing
---------------

The step after the tree (the tree builder's own tree repair, judged by the
total slack of the failing ends) changed nothing on C10::

   worst path before balancing, slack -29.6 ps: launch u_tx_dispatch.pointer[6]$_DFF_P_/CLK at 319.9 ps, capture u_tx_gearbox.ready_held$_DFF_P_/CLK at 311.6 ps, skew -8.3 ps
   [INFO CTS-0902] This round changed 0 clock cells and connections.
   same pair after balancing: launch u_tx_dispatch.pointer[6]$_DFF_P_/CLK at 319.9 ps, capture u_tx_gearbox.ready_held$_DFF_P_/CLK at 311.6 ps, skew -8.3 ps

On C3 and C4 one round was made and undone, because it raised the skew
bound's figure although it gained total slack. ``make pair-skew`` on
sign-off's parasitics at SS gives the gap of run 13's worst path, from the
inverse engine's field registers (late launch) to its position registers
(early capture), derates included:

=======================  ==========================  ============
layout                   worst lane                  gap
=======================  ==========================  ============
A0, run 13               lane 11                     -61.4 ps
compact, C10             lane 2                      -60.5 ps
=======================  ==========================  ============

The gap is as large as in A0, so the balancing step did not remove it. The
derivative's setup still meets (below). Two trials on C10's settings, not
committed, gave the same tree as C10 and the same worst pair: the tree
builder given 15 ps of skew to spend on paths within its 40 ps bound, of
which its own reserve for routing takes 39 ps, and the same with the bound
raised to 50 ps. A step that moves the capture side of these pairs later,
or a tree without the reserve, was not tried.

Spares and checks
-----------------

C10 has 48 spare groups on a 32 um grid (farthest point of the core 27.1
um from a group), 600 instances. The 48 spare flops are on the chains (32
chains of 822 to 823 flops) under 12 always-on gates, one a tile. The own
checks on sign-off's parasitics at SS (``make compact-checks``)::

   PASS core_insertion: 332.4 ps at 26225 registers, 308.5 ps at 24 SRAM clock pins (at most 380)
   PASS axil_insertion: 288.6 ps at 95 registers, 292.2 ps at axil_aclk (at most 450)
   PASS core_skew: 35.9 ps from 274.2 to 310.1 ps (at most 60)
   PASS axil_offset: AXI registers -25.3 ps, axil_aclk -16.2 ps from the core mean of 288.5 ps (at most 30)
   PASS spare_clock: 48 spare flops, the farthest 12.5 ps from its tile's mean (at most 30.0)
   PASS clock_slew: 50.1 ps worst over 27168 clock pins (at most 60)
   PASS SLVT share 18.5% (at most 35%)
   PASS hold buffer area 1.78% of 19811 um2 (under 7%)
   FAIL utilization: 72.1% of 45401 um2 for 128964 cells and 24 macros (limit 70.4%)
   PASS region_utilization: worst 77.6% in tile 6 (0,2) (limit 80%)
   scan_shift: PASS, every chain shifts its scan_in to its scan_out
   xcheck: PASS

The floorplan check passes every other item (macros, pin channels of 30.52
um at least, keep-outs of 2.0 and 1.0 um, pin sides, routing layers, 32
chains, scan enables). The equivalence proof of C10's final netlist with
the RTL passes (``make compact-equivalence``), and so do the early check
and the routed CI check.

Sign-off
--------

``signoff run signoff/arete_dm_compact.toml -j 4 --record`` on C10's
layout (flow of 89028d1; later commits up to 9758371 change checks and
documents only) ran for about 70 minutes::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS arete_dm_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  ===========================
figure (C10, sign-off)                      value
==========================================  ===========================
setup, SS, ``func`` and ``shift``           +18.5 ps, +1.96 ns
hold at 10 ps, FF                           +6.2 ps
worst data transition, SS                   72.3 ps (at most 75 ps)
IR drop, VDD and VSS                        2.72%, 2.57% (at most 3%)
power, workload at SS                       173.5 mW (SRAMs 154.3 mW)
die and core                                47,287 um2, 45,401 um2
placed cells, cell area                     119,856, 19,811 um2
mutants                                     26 of 30, 17 of 20
coverage, lines and branches                97.3%, 94.4%
DRC deck                                    0, on 99 of 494 windows
==========================================  ===========================

The IR drop rose from A0's 2.23% to 2.72% on the same grid pitches, at a
forward SRAM of lane 5, with the same current on a smaller grid. The worst
setup paths at SS on sign-off's parasitics (``make compact-paths``) start
at +18.5 ps in lane 1's inverse engine; the top arbiters' worst paths to
the lanes are at +38.0 ps (forward) and +43.0 ps (inverse). The first
sign-off, of C4, had passed 27 checks and failed the port check above;
its figures were setup +16.5 ps, hold +5.7 ps and IR 2.71%.

Not run
-------

The release run of all three configurations in one ``make signoff`` was
not made. A trial that also held each lane to its own tile as a placement
region stopped in global placement: the placer closes a region that holds
cells to every other cell, so the 7,030 um2 of logic that synthesis
renamed had only the bands' 3,584 um2 of rows (196%). The IR drop was
judged by sign-off on the routed layouts only,
not at the first placement. The global route's congestion figures were read
(C10: 132 gcell edges over the adjusted capacity after its repairs, all with
free tracks, and no overflow). The B0 trial is not among the derivative's checks, because the
derivative is signed off under B0's limits. No step was tried that places
each lane's cells in its own tile.
