Release 1.4
===========

Release 1.4 is commit 86ba132. It changes the clock tree stage of the flow
and the price of area in the repair behind the tree, adds three cases to
the testbench's ``axil_withdrawn`` test, and lays A0 (run 15), its B0 and
the derivative (C12) out again from the RTL of release 1.3 and signs them
off. The RTL and constraints are release 1.3's.

AXI clock offset
----------------

The tree builder balances ``core_clk`` and ``axil_clk`` each on its own, and
the divider that heads the AXI tree is clocked from the corner, ahead of the
core tree. Nothing brought the AXI tree back to the core mean, so on the
mended netlist the AXI registers ended 35.4 ps (run 14) and 33.4 ps (C11)
before it, against the plan's 30 ps.

The clock tree stage now adds BUFx2 cells before the divider's clock pin
until the AXI registers' mean lies within 8 ps of the core registers' mean,
both taken midway between early and late arrival at SS, as the own clock
check takes them. The step runs after hold repair and after the
``axil_aclk`` delay buffers. Trials that measured before those buffers left
the AXI registers 11.0 ps (A0) and 21.6 ps (C11 placement) early, because
the first buffer takes the pin's load off the AXI tree and moves the AXI
registers about 16 ps earlier.

Cell area
---------

The extra area of release 1.3 came from the setup repair behind the clock
tree, not from the netlist. Two repairs there sized tens of thousands of
cells, most on paths that met, for a handful of failing ends:

* On the derivative the repair closed 14 clock gate enables of the table
  loader (-59.7 ps) by sizing 49,724 cells, +5.2% area and many SLVT swaps,
  before it rebuilt their logic.
* In both layouts hold repair padded the paths from the divider into the
  AXI reset and core reset registers behind the AO32 gate that also
  carries the core reset synchronizer's path. The divider leads those
  registers by about 200 ps. Setup on the synchronizer's path then failed
  by 22.6 ps (run 14) and 38.1 ps (C11), and the repair won it back by
  sizing 55,144 cells (+1.8%) and 52,177 cells (+0.7%).

Two changes mend this. The repair behind the tree prices area above a near
miss, so it rebuilds the clock gates' enable logic instead of sizing the
netlist (+0.6% on the derivative). The divider's data loads take a chain
of BUFx2 cells at the divider until their hold slack is 5 ps (25 cells in
A0, 27 in the derivative), so hold repair no longer pads the shared gate.

``scripts/area_compare.py`` gives where the area went between the layouts
of release 1.3 and 1.4 (final DEFs):

=================================  ===========  ===========  ===========  ===========
cell area, um2                     run 14       run 15       C11          C12
=================================  ===========  ===========  ===========  ===========
logic from synthesis, as sized     16,334.7     16,131.2     16,961.6     16,484.9
timing repair buffers              1,979.8      1,796.4      2,686.7      2,030.0
slew and load repair               201.0        192.6        298.3        278.7
hold buffers                       306.1        294.9        359.3        367.2
clock tree                         459.7        459.9        506.2        506.4
port buffers and spares            32.1         32.1         97.5         97.5
total                              19,313.4     18,907.0     20,909.7     19,764.8
SLVT share of cells                22.8%        14.6%        21.2%        18.9%
=================================  ===========  ===========  ===========  ===========

By unit the change is spread as the cells are: of the derivative's 1,145
um2, the lanes' named registers and their logic give 221 um2, the two top
tables 158 um2 and the flat logic that synthesis renamed 707 um2. Of the
cells in both derivative layouts, 28,625 are smaller and 5,861 larger in
C12.

The layout's own figures along the flow (area of cells, taps and macros):

=====================  ========  ========  ========  ========
stage                  run 14    run 15    C11       C12
=====================  ========  ========  ========  ========
placement              30,900    30,900    31,093    31,093
clock tree             32,281    31,718    33,702    32,121
global route           32,230    31,829    33,816    32,668
detailed route         32,236    31,829    33,816    32,671
=====================  ========  ========  ========  ========

C12's global route stage adds 547 um2, as C10's did (555 um2), for hold at
10 ps and the last slew repair at 75 ps. Its utilization after routing is
72.0% (C10 72.1%, C11 74.5%), still over its own 70.4%, and its worst tile
is at 77.9% (tile 10).

Trials
------

Each trial ran the clock tree stage alone on the placements of run 14 and
C11, at 4 threads unless noted. None is kept apart from the last form.

=========================================================  ===============================================
trial                                                      result at the end of the stage
=========================================================  ===============================================
repair held to steps that change a few cells               setup left at -74.0 ps (A0), -28.1 ps (C11 place)
AXI step alone, default price (C11 placement)              first repair sized 49,718 cells (+5.2%)
AXI step alone, default price (A0)                         31,708 um2, AXI registers 19.9 ps early
area priced above a near miss (C11 placement)              32,629 um2; divider hold padding still cost +1.7%
and the divider's data chain (C11 placement)               32,121 um2
AXI step before the ``axil_aclk`` buffers                  AXI registers 11.0 ps (A0), 21.6 ps (C11) early
AXI step after them (A0, 8 threads)                        3 buffers, AXI registers 3.9 ps after the mean
=========================================================  ===============================================

Testbench
---------

The read half of ``axil_withdrawn`` passed on the RTL of release 1.2 too.
On that RTL the slave raised ``axil_arready`` one AXI edge after a read was
presented, with ``axil_arvalid`` already low, and requested the read from
the core, but a read of a register waits on the core longer than the AXI
reset takes to reach the slave, so no ``axil_rvalid`` showed. Three new
cases withdraw a misaligned read, which the slave answers at once with
SLVERR. On the RTL of release 1.2 they fail::

   [21152] ERROR read withdrawn by a reset first sampled 1 clk cycles after its first AXI edge got a response in 2 cycles
   [21230] ERROR read withdrawn by a reset first sampled 2 clk cycles after its first AXI edge got a response in 2 cycles

On the mended RTL the ``resets`` run, which holds the test, passes.

The release run
---------------

A fresh clone of 86ba132 with an empty build folder, linked under
``/var/cache``, ran from 01:28 UTC on 2026-12-23::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10

The clone stood where ``../shared`` did not exist, so A0's sign-off found
no locked files and gave its lock check N/A. The folder was linked in
during A0's own checks, so B0's and the derivative's sign-off ran the lock
check, and ``signoff run signoff/arete_dm.toml --only lock`` in its own
folder passed it for A0 (3 of 3 items) afterwards. Nothing else ran beside
the release run but two extractions and ``make pair-skew`` in the first
40 minutes, the A0 lock run and B0's placement record, and the
equivalence proofs and views of A0 and B0 during the derivative's flow.

=========================================  ===========  =======  ===================================
step                                       UTC          minutes  result
=========================================  ===========  =======  ===================================
A0 flow to the final files                 01:28-01:37  8        final DEF 5da854ac...
A0 sign-off, ``-j 10``, release bars       01:37-02:43  66       SIGNOFF PASS, 28 passed, lock N/A
A0 own checks, side by side                02:43-02:53  10       all pass
B0 ECO and its timing views                02:53-02:54  1        44 changes, DEF 88da6f55...
B0 sign-off, ``-j 10``, release bars       02:54-04:15  81       SIGNOFF PASS, 30 passed
B0 own checks, change count, frozen check  04:15-04:27  12       all pass
derivative's flow to the final files       04:27-04:38  11       final DEF fbc443ff...
derivative's sign-off, ``-j 10``           04:38-05:37  59       SIGNOFF PASS, 29 passed
derivative's own checks and equivalence    05:37-05:42  5        utilization and floorplan fail
=========================================  ===========  =======  ===================================

``make`` exited with status 2 after 254 minutes. A0's and B0's sign-off
runs passed with the release bars, and their record checks found every main
figure within 2% of ``runs/signoff.csv``. The derivative's sign-off gave
SIGNOFF PASS, its record check against C12's cell area recorded before the
run included. The own checks of A0 and B0 all passed, and the derivative's
failed on its utilization, which its floorplan check also reads.

=============  ======================================  ===========
layout         final DEF                               SHA-256
=============  ======================================  ===========
A0 (run 15)    ``build/flow/final/arete_dm.def``       5da854ac...
B0             ``build/eco/final/arete_dm_b0.def``     88da6f55...
C12            ``build/compact/final/arete_dm.def``    fbc443ff...
=============  ======================================  ===========

A flow of the same commit's sources in another folder gave A0's and C12's
DEFs the same SHA-256 before the release run.

=========================================  ==========  ==========  ==========  ==========
sign-off figure                            run 14      run 15      B0 of 15    C12
=========================================  ==========  ==========  ==========  ==========
setup WNS at SS, ``func``                  +17.0 ps    +19.3 ps    +19.3 ps    +17.4 ps
hold WNS at FF                             +8.7 ps     +8.4 ps     +3.4 ps     +5.6 ps
power on the workload at SS                172.2 mW    170.8 mW    170.8 mW    174.0 mW
static IR drop                             2.22%       2.21%       2.21%       2.72%
cell area                                  19,313 um2  18,907 um2  18,909 um2  19,765 um2
=========================================  ==========  ==========  ==========  ==========

B0's ECO added 33 buffers and resized 11 cells for transition at 75 ps (35
pins over before it); no endpoint failed hold at 10 ps. A0's own checks
on sign-off's parasitics at SS (B0's give the same clock figures)::

   PASS axil_offset: AXI registers -2.5 ps, axil_aclk +4.3 ps from the core mean of 287.2 ps (at most 30)
   PASS SLVT share 14.6% (at most 35%)
   PASS utilization: 60.5% of 52575 um2 for 124084 cells and 24 macros (limit 62.0%)

The derivative's own checks::

   PASS axil_offset: AXI registers -12.4 ps, axil_aclk -6.1 ps from the core mean of 290.2 ps (at most 30)
   FAIL utilization: 72.0% of 45401 um2 for 128840 cells and 24 macros (limit 70.4%)
   PASS region_utilization: worst 77.9% in tile 10 (1,3) (limit 80%)

Afterwards, in the release build, ``make equivalence equivalence-b0``
proved A0's final netlist equal to the RTL and B0's equal to A0's and to
the RTL. ``make views`` wrote the hand-off folders of all three.

Later, on the same build and layouts (final DEFs with the SHA-256 above),
``signoff run CONFIG --record --only
bench,size,placement,routing,power,slack,constrained,exceptions -j 12``
ran for A0, B0 and the derivative, one after another (08:14-10:29 UTC on
2026-12-23, 48, 44 and 43 minutes). Sign-off refuses ``--record`` together
with ``--release``, and ``--only`` with ``--release``, so these runs are
without the release bars. Each passed its 8 checks (SIGNOFF PARTIAL) and
wrote its 18 main figures to ``runs/signoff.csv``; all 54 equal those of
the release sign-off reports above. A first try that ran the three side
by side at ``-j 5`` ran out of memory (the kernel killed four of their
processes) and was stopped; nothing of it was recorded.

Not run or not checked
----------------------

* The release sign-off runs compared their figures with the
  ``runs/signoff.csv`` of 86ba132, which held run 13's figures for A0 and
  B0 and C10's for the derivative, but for C12's cell area; the record
  check found them within 2%. After the run, ``--only placement --record``
  renewed A0's and B0's cell areas, and the runs above renewed every
  figure of the three.
* ``.ci/run`` was not run on 86ba132.
* ``make pair-skew`` ran on OpenROAD's own extraction of the final layouts
  (dev build, same SHA-256), not on sign-off's: up to 52.7 ps in run 15
  and 61.9 ps in C12.
* The lane ``LANE_SEL`` read case of ``axil_withdrawn`` still passes on
  the RTL of release 1.2; only the misaligned reads fail there.
