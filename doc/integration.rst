Arete-DM integration notes
==========================

This note is for the engineer who places ``arete_dm`` in the DSP. The block
is a hard macro with its own clock tree, power grid and scan chains. What
the ports and registers do is in the Arete-DM interface specification.

Views
-----

Two revisions are delivered. A0 is the layout of the flow, and B0 is A0
after the B0 ECO (see B0 below). ``make views`` writes one hand-off folder
for each, ``build/handoff/A0`` and ``build/handoff/B0``, after ``make
signoff`` has run. Each folder lists its files with their SHA-256 in
``files.txt``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout, DEF and netlist
     - ``arete_dm.gds``, ``arete_dm.def``, ``arete_dm.v``
   * - abstract, 198.072 x 275.670 um
     - ``arete_dm.lef``
   * - timing at SS and at FF
     - ``arete_dm_slow.lib``, ``arete_dm_fast.lib``
   * - parasitics at SS and at FF, as sign-off extracted them
     - ``arete_dm_SS.spef``, ``arete_dm_FF.spef``
   * - constraints of each mode, written out on the layout
     - ``sdc/func.sdc``, ``sdc/shift.sdc``

The cell is ``arete_dm`` in both revisions. Sign-off extracts one set of
parasitics and times it at each corner, so the two SPEF files of a
revision are the same. Each timing model is written in a session with only
its own corner loaded and timed on sign-off's parasitics, so the fast model
keeps its own clock-to-output delays (434 ps from ``clk`` to
``tx_amp_valid`` at SS and 265 ps at FF on A0). The models come from the
functional constraints without the input driving cells, so that no driving
cell is counted into the input arcs.

The views leave out some things that you must allow for:

* The models leave out the multicycle path from the AXI quiet register to
  the AXI handshake outputs, so those outputs appear one core cycle
  tighter than they are.
* The SRAMs have a typical view only, so arcs through them are estimates.
* The written constraints hold every port budget against a reference
  register of this layout. Each mode's source constraints under
  ``constraints/`` (A0) or ``build/eco/constraints`` (B0) are the
  originals.
* The shift mode has no timing model; time scan shift from the shift
  constraints and the netlist.

Placement in the DSP
--------------------

The outline is a rectangle with the long side north-south. Keep these
edges facing their neighbours:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - west
     - ``tx_pay_*``, ``rx_pay_*`` (framer)
     - M4, M6
   * - east
     - ``tx_amp_*``, ``rx_amp_*`` (FEC)
     - M4, M6
   * - south
     - ``axil_*``, ``rst_n``, ``axil_rst_n``, ``scan_*``, ``test_mode``,
       ``clk`` at the southwest corner
     - M5

Signals inside the block use M1 to M7. M8 and M9 carry the supply straps
and the supply pins of the block, so route the DSP's own signals over the
block on M8 and above only where the straps leave room.

Clocks
------

Drive ``clk`` from the end of the DSP's clock spine at the southwest corner.
The block's tree reaches its registers in at most 380 ps (450 ps for the AXI
registers behind the divider) with at most 60 ps of skew. The port budgets
of the specification count from the mean arrival at the registers, so
balance the DSP's tree to the insertion delay that the timing view gives at
the ``clk`` pin. On A0 (run 13), with sign-off's SS parasitics, the core
registers see the clock 269.5 to 298.5 ps after the pin (mean 282.1 ps) and
the SRAM clock pins at most 306.7 ps late. The AXI registers see it 250.8 to
263.8 ps after the pin, and ``axil_aclk`` leaves at 286.7 ps. The B0 ECO
leaves the tree as it is.

``axil_aclk`` is an output. The block divides ``clk`` by two and forwards
the result, and the AXI4-Lite master must take its inputs and launch its
outputs on this clock. Its budget of 640 ps counts from the ``axil_aclk``
pin.

Resets and test
---------------

Both resets are synchronized inside the block. ``rst_n`` and ``axil_rst_n``
may be released in the same cycle at power-on. In mission mode tie
``test_mode`` and ``scan_en`` low. In scan shift, set both high and run
``clk`` at up to 100 MHz; the 32 chains run from ``scan_in[i]`` to
``scan_out[i]``.

B0
--

B0 raises the hold uncertainty from 5 ps to 10 ps and lowers the data
transition limit from 100 ps to 75 ps. The clock transition limit of 60 ps,
the setup uncertainty of 21 ps and every other limit are A0's. The ECO is a
script on A0's routed database: it repairs hold at SS and FF and transition
with buffers, delay cells and resizing only, routes the touched nets again
and fills. The clock tree, macros, pins, pin order, outline and power grid
are A0's, and B0's sign-off holds them to A0's final DEF. On run 13 the ECO
added 27 buffers and resized 13 cells, 40 of A0's 115,462 instances (the
limit is 3%, 3,463), and moved none. No hold endpoint needed a repair at
either corner, so all changes mend transition. The B0 netlist is proven
equal to A0's final netlist and to the RTL.

For the integration, B0 differs from A0 only in these 40 cells and their
wires. The ports, pins, abstract, clock insertion and power grid are the
same, so B0's views replace A0's one for one.

Power
-----

On the workload run of the testbench at SS, sign-off gives the block
172.2 mW (run 13, the release 1.1 sign-off of commit 6065fe7), about
273 mA at 0.63 V. Most of it is the SRAMs' share, which is an estimate:

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - standard cells
     - 17.9
   * - 24 SRAMs, power of their Liberty at the workload (3.93 mW a macro)
     - 94.2
   * - 24 SRAMs, the specification's 3.0 mW per ``fakeram_256x64`` and
       2.0 mW per ``fakeram7_256x32``
     - 60.0
   * - total
     - 172.2

The first two rows are sums over sign-off's per-instance power table
(``power/instances.tsv`` in its folder, column ``total_w``). Sign-off adds
the specification's per-macro figures on top of the SRAMs' own power. The
SRAM Liberty is a typical-only black box, and nearly all of its power is a
fixed 1.345 pJ at each clock edge, whether the SRAM is read or not. The
SRAMs are therefore counted at 154.2 mW, about 2.6 times the 60 mW that the
specification assumes for them.

The block's static IR drop is at most 3% of the supply on each rail. Sign-off
computes it with the current of the whole 172.2 mW, SRAM allowance included,
and finds 2.23% on VSS (14.1 mV) and 2.20% on VDD (13.8 mV) for run 13. The
DSP's grid adds its own drop to this share, so budget the two together.
