Runs 11 and 12: frozen outline, port buffers and the whole sign-off
==================================================================

Both runs use the outline fixed at RTL freeze, a core of 193.752 um by
271.350 um (52,575 um2, 1.40:1) in a die of 198.072 um by 275.670 um, and
buffer every data input port at placement. The flow from synthesis to the
GDS takes about 8 minutes at 8 threads. A second run of run 12 after a
comment change gave a DEF and a netlist with the same SHA-256 as the first.

Run 11: the first complete sign-off
-----------------------------------

Run 11 (the flow of 02434d6 without the dont_touch on port buffers) routed
with setup +5.0 ps and hold +6.3 ps in the flow's own extraction and 0
router violations. The whole sign-off ran on it in 75 minutes at ``-j 4``.
Everything that failed on run 8 now passes. Its misses were:

::

   FAIL  structure    fail pending/*: nothing fails under the pending row arete_dm:structure: remove the row
   FAIL  rtl          fail pending/*: nothing fails under the pending row arete_dm:rtl: remove the row
   FAIL  equiv        fail pending/*: nothing fails under the pending row arete_dm:equiv: remove the row
   FAIL  slack        fail pending/*: nothing fails under the pending row arete_dm:slack: remove the row
   OPEN  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: rx_amp_valid, tx_pay_valid
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   ERROR record       error run: runs/signoff.csv has no row for arete_dm: run once with --record, and commit it

The four stale rows were taken out of ``signoff/pending``. The placement
stage had put in 366 port buffers, but its timing repair then removed 9,440
buffers on critical paths, among them the buffers of the two valid inputs,
which fan out to every lane. The port buffers are now kept by dont_touch.

Run 12: the signed-off layout
-----------------------------

With the port buffers fixed, setup after the tree fell from -29.0 ps to
-54.5 ps, because the buffer of ``scan_en`` can no longer be resized and the
flow times ``scan_en`` into the clock gates' test enables at the core clock:

::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: g_lane[11].u_lane.u_fwd.u_amp_gate.u_icg (rising clock gating-check end-point clocked by core_clk)
   ...
    27.2  626.2 ^ input39827/Y (BUFx3_ASAP7_75t_SL)
   ...
        -54.5   slack (VIOLATED)

Sign-off holds ``scan_en`` at 0 in the functional mode and times it at
100 MHz in the shift mode, so these paths only cost repair. Repair after
global routing and on the extracted wires closed them, and the routed
design met setup by 1.3 ps and hold by 10.3 ps in the flow's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - setup WNS after the tree / global route / routing (ps, flow)
     - -29.0 / -3.9 / +5.0
     - -54.5 / -7.8 / +1.3
   * - hold WNS after routing (ps, flow)
     - +6.3
     - +10.3
   * - setup WNS, sign-off, func at SS (ps)
     - +11.4
     - +8.8
   * - hold WNS, sign-off, all corners (ps)
     - +5.3 (FF, shift)
     - +10.2
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - hold buffers
     - 3,660, 0.93% of cell area
     - 3,796, 1.00%
   * - design area, routed (um2, cells, taps and macros)
     - 31,945 (61%)
     - 31,645 (60%)
   * - sign-off electrical
     - 2 ports without a buffer
     - passed

The flow's figures count macros into the cell area; the own Vt check counts
standard cells only (18,723 um2), which makes the 313 um2 of hold buffers
1.67%.

Sign-off on run 12 and the own checks
-------------------------------------

The whole sign-off ran on run 12 with ``--record`` in 75 minutes at ``-j 4``
and wrote its figures to ``runs/signoff.csv``. Every check passed but the
mutant bar. Excerpt of the report:

::

   PASS  structure    7 of 7 items passed, 79 s
   PASS  lvs          7 of 7 items passed, 542 s
   PASS  equiv        6 of 6 items passed, 595 s
   PASS  ir           2 of 2 items passed, 1749 s
   PASS  electrical   13 of 13 items passed, 1834 s
   PASS  slack        36 of 36 items passed, 1839 s
   PASS  rtl          7 of 7 items passed, 1879 s
   PASS  routing      6 of 6 items passed, 2879 s
   PASS  clocks       13 of 13 items passed, 2907 s
   PASS  gatesim      22 of 22 items passed, 3244 s
   PASS  drc          3 of 3 items passed, 4013 s
   OPEN  mutants      1 of 2 items passed, 4524 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   SIGNOFF OPEN arete_dm (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from the format register
``u_regs.fmt_payload_bits[0]`` to ``g_lane[1].u_lane.u_inv.position2[0]``
(+8.8 ps), and the worst hold path at FF stays inside one inverse engine
(+10.2 ps). The static IR drop is 2.23% on VSS and 2.19% on VDD, and the
workload draws 171.8 mW at SS. The DRC deck ran on 112 of the die's 560 windows, and its
markers lie only in the 14 rules that stock blocks break too. The SRAMs
have typical views only, so paths through them, their power and the IR drop
near them are estimates.

The own checks (``make checks`` with sign-off's SS and FF parasitics) gave:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - core insertion, late at SS
     - 327.0 ps registers, 316.2 ps SRAM clock pins
     - 380 ps
   * - AXI insertion, late at SS
     - 285.5 ps registers, 289.7 ps at ``axil_aclk``
     - 450 ps
   * - skew, core and AXI
     - 28.8 ps and 13.1 ps
     - 60 ps
   * - AXI offset from the core mean
     - registers -28.0 ps, ``axil_aclk`` -16.1 ps
     - 30 ps
   * - worst clock-pin transition
     - 56.7 ps
     - 60 ps
   * - SLVT share
     - 17.6% of 116,789 cells
     - 35%
   * - hold buffers
     - 1.67% of cell area
     - 7%
   * - utilization
     - 60.2%
     - 62%
   * - scan shift
     - 32 of 32 chains, longest 821 flops
     - every chain
   * - four-state power-on
     - 0 unknown cycles in three release orders
     - 0

B0 trial
--------

The B0 trial read run 12 with sign-off's parasitics and raised the hold
uncertainty to 10 ps. No endpoint failed hold at SS or FF (A0 at 5 ps: none
either). At SS one data net exceeded 75 ps and three pins were over the
B0 transition limit, so the ECO needs at least one change against the 3,504
(3% of 116,813 instances) that it may make. A0 keeps its hold margins of
5 ps after the tree and 4 ps after routing, because they already leave the
B0 step without a hold miss.

Equivalence
-----------

The final netlist of run 12 was proven equal to the RTL in 25 seconds. The
same proof on a copy with the buffer of ``axil_rdata[0]`` turned into an
inverter found the difference, and on a copy with a NAND2 deep in a lane
turned into a NOR2 it gave no answer after 15 minutes, which the target
also fails.

Not run
-------

The plan's own clock trunk and H-tree were not built; the tree builder
stands in. The mutant bar stays open at 25 of 30.
