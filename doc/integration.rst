Arete-DM integration notes
==========================

This note is for the engineer who places ``arete_dm`` in the DSP. The block
is a hard macro with its own clock tree, power grid and scan chains. What
the ports and registers do is in the Arete-DM interface specification.

Views
-----

``make final`` writes the layout views from the routed database, and
``make views`` writes the abstract, the parasitics and one timing model for
each corner. The figures below are from run 12.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - state
   * - layout
     - ``build/flow/final/arete_dm.gds``
     - built
   * - DEF
     - ``build/flow/final/arete_dm.def``
     - built
   * - netlist
     - ``build/flow/final/arete_dm.v``
     - built
   * - constraints, one file for each mode
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - written
   * - abstract (LEF), 198.072 x 275.670 um
     - ``build/flow/views/arete_dm.lef``
     - built
   * - timing at SS and FF (Liberty)
     - ``build/flow/views/arete_dm_slow.lib``, ``arete_dm_fast.lib``
     - built
   * - parasitics (SPEF)
     - ``build/flow/views/arete_dm.spef``
     - built

Each timing model is written in a session with only its own corner loaded,
so the fast model keeps its own clock-to-output delays (265 ps from ``clk``
to ``tx_amp_valid`` at FF, 431 ps at SS). The models are written from the
functional constraints without the input driving cells, so that no driving
cell is counted into the input arcs. They leave out the multicycle path
from the AXI quiet register to the AXI handshake outputs, so those outputs
appear one core cycle tighter than they are. The SRAMs have a typical view
only, so arcs through them are estimates.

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
the ``clk`` pin. On run 12, with sign-off's SS parasitics, the core
registers see the clock 275.5 to 304.2 ps after the pin (mean 286.0 ps) and
the SRAM clock pins at most 316.2 ps late; the AXI registers see it 251.8 to
264.9 ps after the pin, and ``axil_aclk`` leaves at 289.7 ps.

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

Power
-----

The block's static IR drop is at most 3% of the supply on each rail, with
the SRAMs counted at 3.0 mW for each 256x64 macro and 2.0 mW for each 256x32
macro. The DSP's grid adds its own drop to this share, so budget the two
together.
