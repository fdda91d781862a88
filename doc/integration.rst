Arete-DM integration notes
==========================

This note is for the engineer who places ``arete_dm`` in the DSP. The block
is a hard macro with its own clock tree, power grid and scan chains. What
the ports and registers do is in the Arete-DM interface specification.

Views
-----

Release 1.4 delivers three layouts of the one RTL. A0 is the layout of the
flow, B0 is A0 after the B0 ECO (see B0 below), and the compact derivative
``arete_dm_compact`` is a smaller layout of its own. The derivative's
layout C12 passes sign-off with the release bars, and its utilization of
72.0% stays over its own limit of 70.4% (run record r14). ``make views``
writes one hand-off folder for each, ``build/handoff/A0``,
``build/handoff/B0`` and ``build/handoff/compact``, after ``make signoff``
has run. Each folder lists its files with their SHA-256 in ``files.txt``:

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

The derivative's abstract is 184.356 x 256.5 um, and its constraints are
B0's. ``make views-compact`` writes its folder alone after ``make
signoff-compact``.

The cell is ``arete_dm`` in every layout. Sign-off extracts one set of
parasitics and times it at each corner, so the two SPEF files of a layout
are the same. Each timing model is written in a session with only its own
corner loaded and timed on sign-off's parasitics, so the fast model keeps
its own clock-to-output delays (from ``clk`` to ``tx_amp_valid`` at the
least slew and load, 417 ps at SS and 256 ps at FF on A0, run 15). The
models come from the functional constraints without the input driving
cells, so that no driving cell is counted into the input arcs.

The views leave out some things that you must allow for:

* The models leave out the multicycle path from the AXI quiet register to
  the AXI handshake outputs, so those outputs appear one core cycle
  tighter than they are.
* The SRAMs have a typical view only, so arcs through them are estimates.
* The written constraints hold every port budget against a reference
  register of this layout. Each mode's source constraints under
  ``constraints/`` (A0) or ``build/eco/constraints`` (B0 and the
  derivative) are the originals.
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
the ``clk`` pin. On A0 (run 15), with sign-off's SS parasitics, the core
registers see the clock 267.5 to 310.8 ps after the pin (mean 287.2 ps) and
the SRAM clock pins at most 320.9 ps late. The AXI registers see it 280.3 to
287.9 ps after the pin, and ``axil_aclk`` leaves at 311.7 ps. The B0 ECO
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
are A0's. B0's sign-off holds the clock tree, pins, pin order, outline and
the grid on V7 to M9 to A0's final DEF, and B0's own check holds the
macros' places and the grid's wires and vias on every layer to it. On run
15 the ECO added 33 buffers and resized 11 cells, 44 of A0's 114,434
instances (the limit is 3%, 3,433), and moved none. No hold endpoint needed
a repair at either corner, so all changes mend transition. Sign-off's
frozen check counts 2 cells as moved, which the ECO's own count does not.
The B0 netlist is proven equal to A0's final netlist and to the RTL.

For the integration, B0 differs from A0 only in these 44 cells and their
wires. The ports, pins, abstract, clock insertion and power grid are the
same, so B0's views replace A0's one for one.

Power
-----

On the workload run of the testbench at SS, sign-off gives A0 and B0
170.8 mW, about 271 mA at 0.63 V, and the compact derivative 174.0 mW
(release 1.4 run of commit 86ba132).
Most of it is the SRAMs' share, which is an estimate:

.. list-table::
   :header-rows: 1

   * - part
     - A0 and B0, mW
     - compact, mW
   * - standard cells
     - 16.5
     - 19.7
   * - 24 SRAMs, power of their Liberty at the workload (3.93 mW a macro)
     - 94.3
     - 94.3
   * - 24 SRAMs, the specification's 3.0 mW per ``fakeram_256x64`` and
       2.0 mW per ``fakeram7_256x32``
     - 60.0
     - 60.0
   * - total
     - 170.8
     - 174.0

The first two rows are sums over sign-off's per-instance power table
(``power/instances.tsv`` in its folder, column ``total_w``). Sign-off adds
the specification's per-macro figures on top of the SRAMs' own power. The
SRAM Liberty is a typical-only black box, and nearly all of its power is a
fixed 1.345 pJ at each clock edge, whether the SRAM is read or not. The
SRAMs are therefore counted at 154.3 mW, about 2.6 times the 60 mW that the
specification assumes for them.

The block's static IR drop is at most 3% of the supply on each rail. Sign-off
computes it with the current of the whole power, SRAM allowance included,
and finds 2.21% on VSS (13.9 mV) and 2.18% on VDD (13.7 mV) for run 15
(A0 and B0), and 2.72% (17.1 mV) on the worse rail for the compact
derivative, whose grid is its own. The DSP's grid adds its own drop to
this share, so budget the two together.

Spare gates
-----------

A layout can carry groups of spare gates, so that a later fix can be made
in the metal layers alone. A0 and B0 carry none. A configuration turns
them on with a grid pitch in the Spares settings of the flow
(``spare_pitch``, 0 in A0). The groups are then placed after global
placement, one at the centre of each cell of a grid over the whole core,
in the nearest row clear of the macros and their halos. Every point of the
core beside the macros must lie within 30 um of a group
(``spare_reach``), or the scan stitching stage stops. The list of groups,
with their places before detailed placement and their tiles, is the
spares report, ``reports/spares.txt`` in the build folder of the layout.
Detailed placement moves the cells a little, so take exact places from the
final DEF.

In the compact derivative (layout C12 of record r14) the 48 groups stand on
a 6 by 8 grid. The table gives each group's number and the centre of its
cells in um from the die's southwest corner, by grid row from the south,
and marks the groups that hold their tile's always-on gate. It is written
by ``scripts/spare_groups.py`` from the final DEF
(``build/compact/final/arete_dm.def``).

.. list-table::
   :header-rows: 0

   * - 0: 17, 16
     - 1: 47, 16
     - 2: 79, 18
     - 3: 104, 16
     - 4: 137, 18
     - 5: 167, 16
   * - 6: 22, 49, gate
     - 7: 42, 49
     - 8: 79, 49
     - 9: 99, 50, gate
     - 10: 136, 49
     - 11: 155, 50, gate
   * - 12: 21, 81
     - 13: 43, 81
     - 14: 77, 81
     - 15: 99, 81, gate
     - 16: 137, 81, gate
     - 17: 168, 72
   * - 18: 16, 117
     - 19: 42, 112, gate
     - 20: 78, 112
     - 21: 107, 117
     - 22: 137, 112
     - 23: 166, 117
   * - 24: 16, 144
     - 25: 47, 145
     - 26: 77, 144
     - 27: 106, 145
     - 28: 136, 144
     - 29: 167, 145
   * - 30: 22, 176, gate
     - 31: 43, 176
     - 32: 78, 176
     - 33: 99, 176, gate
     - 34: 137, 176
     - 35: 155, 176, gate
   * - 36: 19, 203
     - 37: 45, 204
     - 38: 79, 207
     - 39: 107, 203
     - 40: 136, 207
     - 41: 167, 204
   * - 42: 23, 238, gate
     - 43: 44, 238
     - 44: 78, 239
     - 45: 99, 239, gate
     - 46: 138, 238, gate
     - 47: 167, 249

Each group holds these cells, all LVT because a fix in the metal layers
cannot change a threshold flavour:

.. list-table::
   :header-rows: 1

   * - cells
     - instances
     - connections
   * - 1 TIELOx1
     - ``spare_G_tie_low``
     - drives net ``spare_G_low``
   * - 2 INVx2, 2 NAND2x1, 2 NOR2x1, 2 AO22x1, 2 BUFx2
     - ``spare_G_inv_0`` to ``spare_G_buf_1``
     - every input on ``spare_G_low``, outputs open
   * - 1 SDFHx1
     - ``spare_G_flop``
     - D on ``spare_G_low``, SE on ``scan_en``, on a scan chain, clock
       from the tile's always-on gate

G is the group number. In each lane tile, one group also holds an
always-on clock gate (``spare_G_clock_gate``, the ICGx2 of the clock gate
wrapper) with its enable tied high by a TIEHIx1 (``spare_G_tie_high``,
net ``spare_G_enable``) and its test enable on ``scan_en``, as the RTL's
gates have it. The gate takes the clock net of the lane's own gates, and
its output ``spare_G_clock`` clocks the spare flops of every group that
belongs to the tile. A group belongs to the nearest tile, so the groups in
the bands share the gate of the tile beside them. Most lane registers sit
behind one clock gate, so the spare flops see the clock at the same depth,
and the clock check holds each of them within 30 ps of its tile's mean
arrival. One gate for each group instead of each tile made four times as
many new sinks, and the tree builder then delayed the whole core tree
further.

Every spare cell and net is marked dont_touch in the layout database (the
DEF does not carry the mark), so repair and the tree builder keep them. The flow lifts the mark only while
``scan_en`` gets its port buffer and while the clock tree is built.

OpenROAD's timer takes the output of a clock gate whose enable is tied
high for a constant, and so finds the spare flops unclocked. The
project's layout and clock checks let the spare gates' enables float in
memory for that reason. If you time the block flat with that timer, do
the same or leave the spare flops out.

Each spare flop is stitched into the chain beside its nearest scan flop,
before the chains are cut, so the 32 chains stay balanced and the scan
shift check runs through the spares. In the functional mode the spare
flops capture 0 and drive only the next scan input, and the proof of the
final netlist against the RTL passes with them in place.

A fix that uses the spares changes the wires on M2 to M7, where the router
lays the signal nets, and the vias V1 to V6. The cells, their M1 pins and
the supply layers M8 and M9 stay as they are.

* To use a gate, take the inputs that you need off ``spare_G_low``, wire
  them to the new signals and wire the output to its loads. Inputs left on
  ``spare_G_low`` are held low, so an AO22 with one pair left there is an
  AND2. A group has no tie-high cell of its own except beside the clock
  gate, so make a high input from a spare inverter on ``spare_G_low``.
* To use the spare flop, keep it on its chain. Move D from ``spare_G_low``
  to the new logic and wire the new loads to QN, which already drives the
  next flop's scan input. QN is inverted, so add a spare inverter where
  the loads need the true value. The chain keeps its length and
  polarity, and only the captured value changes in the scan patterns.
* To take the spare flop off its chain, wire the net that feeds its SI
  straight to the next flop's SI and move its own SI to ``spare_G_low``.
  That chain is then one flop shorter and inverts once less, so its scan
  patterns must be made again.
* Leave the always-on gate enabled. It clocks every spare flop of its
  tile, so its enable can only be wired to a function that all of those
  flops share.
