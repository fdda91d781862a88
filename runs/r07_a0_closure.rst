Run 13: where the added cells come from, and scan_en in the layout constraints
==============================================================================

Synthesis gives 85,051 cells and run 12 routed 116,813 instances (taps and
fillers aside), 31,762 more. Each added cell carries the name of the step
that made it (``rebuffer``, ``load_slew``, ``remap``, ``hold``, ``input``,
``clkbuf``), and the driver of each buffer chain tells the net class it
serves. The counts below come from the stage DEFs of each run, with every
buffer traced back through other added buffers to its first driver.

Cause
-----

The timing-driven global placement and the repair after it had built a
deep, fast tree on ``scan_en``: 8,269 buffers after global placement and
5,705 after routing, with fanouts of two to seven per stage and 15 levels
to a scan flop. The layout constraints timed ``scan_en`` against the core
clock with the 285 ps port budget, into every scan flop's SE pin and every
clock gate's test enable. No sign-off mode times these paths, since
``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``. The same paths
were the worst of the placement and tree stages:

::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: g_lane[11].u_lane.u_fwd.u_amp_gate.u_icg (rising clock gating-check end-point clocked by core_clk)
        -54.5   slack (VIOLATED)

The layout tool's repair can also buffer against crosstalk, which no limit
of this block asks for. A run of run 12's flow with those cures turned off
at every stage from global placement on gave a final DEF with the same
SHA-256 as run 12 (9e9ddacd...), so the repair added no cell for crosstalk
here.

Fix
---

The layout constraints now take the core-clock budget off ``scan_en`` and
bound its paths to one core cycle without the clock
(``set_max_delay -ignore_clock_latency 709``). Its tree is then built for
slew and load. Sign-off's constraints are unchanged. Run 13 is the flow of
90f1fb2 and later (the tool setup moved to ``tools/`` in between gives the
same layout bit for bit).

Results
-------

Flow figures are from the stage logs; sign-off figures from ``signoff run
--only slack,electrical,parasitics`` on each final DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - placed instances
     - 116,813
     - 115,462
   * - buffers on ``scan_en``
     - 5,705
     - 2,476
   * - setup WNS after placement / tree / global route / routing (ps, flow)
     - -44.3 / -54.5 / -7.8 / +1.3
     - +24.4 / +26.4 / +8.4 / +13.9
   * - setup WNS, func at SS (ps, sign-off)
     - +8.8
     - +16.9
   * - hold WNS (ps, sign-off)
     - +10.2
     - +7.5
   * - design area (um2) and utilization (flow)
     - 31,645, 60%
     - 31,886, 61%
   * - hold buffers
     - 3,796
     - 3,248
   * - transition, load and fanout (sign-off electrical)
     - passed
     - passed

Power is given for run 13 with the whole sign-off in the README; run 12's
was 171.8 mW.

Added cells by cause
--------------------

.. list-table::
   :header-rows: 1

   * - cells
     - run 12
     - run 13
   * - synthesized cells
     - 85,051
     - 85,051
   * - synthesized cells replaced by rebuilt logic or removed
     - -13,032
     - -12,672
   * - rebuilt logic (``remap``)
     - 11,356
     - 13,999
   * - timing repair buffers (``rebuffer``)
     - 25,369
     - 20,828
   * - slew and load buffers (``load_slew``)
     - 1,456
     - 2,111
   * - hold buffers (``hold``)
     - 3,796
     - 3,248
   * - input port buffers (``input``)
     - 366
     - 366
   * - clock tree, SRAM clock, divider and forwarded clock buffers
     - 2,451
     - 2,531
   * - crosstalk repair
     - 0
     - 0
   * - placed instances
     - 116,813
     - 115,462

Buffers and rebuilt cells of run 13 by the net class of their first
driver:

.. list-table::
   :header-rows: 1

   * - net class
     - timing repair
     - slew and load
     - rebuilt
     - hold
   * - ``scan_en`` (scan flops and clock gate test enables)
     - 2,374
     - 100
     - 1
     - 0
   * - format registers (``u_regs.fmt_*``), broadcast to the lanes
     - 1,060
     - 59
     - 617
     - 0
   * - dispatch broadcast (``lane_data`` of both dispatches)
     - 306
     - 4
     - 2
     - 1
   * - resets
     - 48
     - 21
     - 1
     - 0
   * - data and AXI ports
     - 4
     - 0
     - 0
     - 1,087
   * - ``scan_in`` ports and scan links
     - 105
     - 49
     - 0
     - 20
   * - other logic
     - 16,931
     - 1,878
     - 13,378
     - 2,140

The hold buffers at the ports pad paths from input ports whose minimum
delay is zero against the mean clock arrival. The timing repair buffers on
other logic and the rebuilt cones are spent on the lanes' inverse engines
and the forward engines' address paths, which stay the worst paths (below).

Worst setup paths
-----------------

``make paths`` lists the 20 worst setup endpoints at SS on sign-off's
parasitics. On run 12 twelve of them started at the format registers
(``u_regs.fmt_payload_bits``, ``fmt_mid_span``) and ended in a lane's
inverse engine (``position1`` to ``position3``), at +8.8 to +11.7 ps. The
format registers launch behind the format clock gate and a three-level
sub-tree, 47.7 ps after the capturing register of lane 1 sees its edge.
On run 13 the worst 20 lie between +16.9 and +26.1 ps:

.. list-table::
   :header-rows: 1

   * - paths
     - from
     - to
     - slack (ps)
   * - 12
     - a lane's inverse engine (``data_middle_fields``, ``middle_class``,
       ``front3``)
     - the same engine's ``position1`` to ``position3``
     - +16.9 to +26.0
   * - 4
     - ``u_regs.fmt_mid_span[22]``
     - a lane's ``position1`` or ``position2``
     - +22.4 to +26.1
   * - 1
     - ``g_lane[2].u_lane.u_fwd.field_pos[6]``
     - ``addr_q[5]``
     - +23.7
   * - 3
     - input ports ``tx_amp_ready``, ``rx_amp_valid``
     - the TX collector's skid and egress clock gates, the RX dispatch's
       ``ready_held``
     - +23.3 to +25.9

The worst path has 18 logic stages after the register, 595 ps from clock
pin to D at SS, mostly rebuilt gates and the XOR and majority cells of the
position adder. Its
launching register is two levels under the field clock gate and sees the
edge 58 ps later than the capturing register, which is one level under the
word clock gate of the same lane. That skew between gated sub-trees is the
largest single cost. The tree builder balances gated sub-trees only
coarsely, and the skew bound of 40 ps holds for the registers' spread, not
for pairs on a path. No RTL change is called for, as the worst path meets
with 16.9 ps, more than the B0 ECO is expected to take.

Not run
-------

The whole sign-off of run 13 is recorded with release 1.0. A flow step that
balances the gated sub-trees against each other, or skews them for the
worst paths, was not tried.
