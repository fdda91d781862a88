Arete-DM implementation plan
============================

Arete-DM is the distribution matcher and dematcher of one slice of a 1.6T
coherent DSP. The DSP carries twelve slices, and each one shapes and
unshapes the PS-64QAM or PS-16QAM amplitudes of a twelfth of the line in
both directions at once. The block is a single flat level, ``arete_dm``,
built in ASAP7 at 1.41 GHz with 24 SRAM macros. Synthesis gives about
85,000 cells, and the routed layout holds about 115,500 placed instances
(see Size). It implements the hierarchical lookup-table matcher of Yoshida et
al., "FPGA implementation of distribution matching and dematching"
(sections 1 and 2), with its partial decodability and its amplitude
histogram. The paper's source generator, error insertion and bit flipping
are test equipment and are not part of the block.

What the ports and registers do is specified in the Arete-DM interface
specification. This document covers how the block is built: units,
pipeline, clocks, floorplan and the budgets behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - function
   * - ``dm_tx_gearbox``
     - 1
     - cuts 128-bit payload beats into ``P``-bit words, one word a cycle
   * - ``dm_tx_dispatch``
     - 1
     - sends words to the lanes in round-robin order over a registered
       broadcast bus
   * - ``dm_fwd_engine``
     - L
     - payload unpacker, top request, 4 middle and 16 bottom reads, amplitude
       word assembly, two-word input and one-word output buffers
   * - ``dm_tx_collector``
     - 1
     - returns amplitude words in dispatch order to the egress register
   * - ``dm_tx_histogram``
     - 1
     - four 48-bit saturating level counters on the egress beats
   * - ``dm_rx_dispatch``
     - 1
     - sends amplitude words to the lanes in round-robin order
   * - ``dm_inv_engine``
     - L
     - 16 bottom and 4 middle reads, top request, bit packer, invalid flags
   * - ``dm_rx_collector``, ``dm_rx_gearbox``
     - 1
     - payload words in dispatch order, packed densely into 128-bit beats
   * - ``dm_rx_counters``
     - 1
     - 48-bit saturating counters of invalid entries and length errors
   * - ``dm_top_fwd_table``, ``dm_top_inv_table``
     - 1 each
     - 256 x 8 and 256 x 9 flop arrays, each with one read port behind a
       round-robin arbiter (``dm_top_arbiter``) over the L lanes
   * - ``dm_axil_slave``, ``dm_regs``, ``dm_table_loader``
     - 1
     - AXI4-Lite slave, control and format registers, pipelined table bus
   * - ``dm_clock_reset``
     - 1
     - clock divider, test clock mux, forwarded AXI clock, reset
       synchronizers

L is the parameter ``LANES`` in ``dm_pkg``. Trial synthesis gave about
5,950 cells a lane and 17,000 shared cells, 84,920 in all at 12 lanes. Eight
to 13 lanes were acceptable by size, but the throughput of 38.4 amplitudes
per cycle needs 12, so ``LANES`` is 12. A lane (``dm_lane``) holds one forward
engine with a 256x32 SRAM (``fakeram7_256x32``) and one inverse engine with
a 256x64 SRAM (``fakeram_256x64``). Every lane holds the same tables. The
SRAMs, clock gates, synchronizers and the test clock mux sit behind the
wrappers ``dm_fwd_ram``, ``dm_inv_ram``, ``dm_clock_gate``, ``dm_sync`` and
``dm_clock_mux``.

Size
~~~~

The requirement's estimate of about 85,000 placed instances holds for the
synthesized netlist, 85,051 cells. Layout adds cells for timing, slew and
load, hold, the ports and the clock tree, and rebuilds some logic. Run 13,
the A0 layout, holds 115,462 placed instances (taps and fillers not
counted):

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - synthesized cells kept
     - 72,379
   * - logic rebuilt by timing repair, replacing 12,672 synthesized cells
     - 13,999
   * - buffers of timing repair, 2,374 of them on ``scan_en``
     - 20,828
   * - slew and load buffers
     - 2,111
   * - hold buffers
     - 3,248
   * - input port buffers
     - 366
   * - clock tree, SRAM clock buffers, divider feed and ``axil_aclk`` delay
     - 2,531
   * - total
     - 115,462

The ECO limit of 3% is taken of this count. The breakdown by cause and by
net class is recorded in the run records (run 13).

The forward SRAM packs four 8-bit entries into each 32-bit word, so the
eight middle and bottom class tables share 1,024 entries with 10-bit bases.
The inverse SRAM is addressed by an 8-bit pattern, and each word holds the
bottom and the middle inverse entry of that pattern side by side.

The kit's SRAM model drives unknown read data after a cycle without a read
and ORs a write into the old word. The engines therefore use read data only
in the cycle after the read, and the project's own simulations use a model
with the same pins that replaces the word on a write.

Rates
-----

Each lane's SRAM has one port, and its engine reads it every cycle while
words are queued. A word takes 20 reads in each direction, so a lane
finishes one word every 20 cycles. With 12 lanes each direction carries
0.6 words a cycle:

* 0.6 x 64 = 38.4 amplitudes a cycle, the specification's figure;
* 0.6 x 112 = 67.2 payload bits a cycle at ``P = 112``, against 128 bits
  that a payload bus can carry;
* 0.6 amplitude words a cycle, against one that an amplitude bus can carry.

Each top table sees 0.6 requests a cycle from 12 lanes. The forward engine
asks for the top entry of its next word while the current word is still
being read, which hides up to 11 cycles of arbitration.

Latency
-------

Latency is counted per output beat, as the interface specification defines
it. The ingress handshake loads the ingress register, and the egress
register presents its beat one cycle after it is loaded, so the latency is
the number of register stages plus one.

.. list-table::
   :header-rows: 1

   * - TX stage
     - registers
     - RX stage
     - registers
   * - gearbox
     - 1
     - dispatch bus into the lane
     - 1
   * - dispatch bus into the lane
     - 1
     - 16 bottom and 4 middle read addresses
     - 20
   * - top arbitration, table read at the table
     - 2
     - SRAM access of the last read
     - 1
   * - 4 middle and 16 bottom read addresses
     - 20
     - top request
     - 1
   * - SRAM access of the last read
     - 1
     - top arbitration, table read into the packer
     - 2
   * - amplitude word
     - 1
     - collector and gearbox
     - 1
   * - collector into the egress register
     - 1
     - egress register
     - 1
   * - total (latency 28)
     - 27
     - total (latency 28)
     - 27

The TX gearbox hands out one word a cycle. When one payload beat completes
two words (``P`` of 64 or more) the second waits one cycle, and when it
completes three (``P`` of 43 to 63) the third waits two. The TX worst case
is therefore 30 cycles. Below 43 bits a beat could complete four words and
the last would wait past the limit, so ``PAYLOAD_BITS`` refuses such
values. The RX packer may use the two cycles between 28 and 30 to place
the groups after the last flag is known.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``core_clk``
     - port ``clk``
     - 709 ps (10 ns in shift)
     - datapath, lanes, tables, monitors, registers, table loader
   * - ``axil_clk``
     - divide-by-2 register of ``core_clk``, defined on the test clock mux
       after it
     - 1,418 ps
     - AXI4-Lite slave
   * - ``axil_aclk``
     - output port, generated from ``axil_clk``
     - 1,418 ps
     - forwarded to the AXI4-Lite master

The two internal clocks come from one source, so their crossings are timed
paths without synchronizers. Every signal that crosses is a register output
that is held for at least one ``axil_clk`` cycle. The AXI4-Lite port
budgets count from the forwarded clock at its pin, and the pin is balanced
with the AXI registers so that the master sees their edge.

Resets
------

Both resets are asynchronous at the pins and each passes a two-stage
synchronizer clocked by ``core_clk``. ASAP7 scan flops have no
asynchronous reset, so every reset then acts synchronously.

* The core reset comes straight from its synchronizer.
* The AXI reset is made in the core domain from the synchronized
  ``axil_rst_n`` and is held until the divider has produced four
  ``axil_clk`` edges after release. Without this, a power-on in which both
  resets are released in the same cycle could leave the AXI synchronizer
  and slave at their random power-on state, because ``axil_clk`` has no
  edges while the divider is cleared.
* The divider is cleared only while both synchronized resets are asserted
  (power-on), so ``axil_clk`` keeps running through a reset of either
  domain alone. The same condition resets the format registers and
  ``LANE_SEL``.
* ``CTRL.run`` is cleared by the core reset. A host that resets the core
  domain sets ``run`` again.
* The AXI handshake outputs are gated by a quiet register in the core
  domain, set at power-on and cleared at the first AXI edge after the AXI
  reset ends. Without it the slave's registers, which see no clock edge
  while the divider is stopped, would drive unknown values at power-on.
  The register loads only at core edges that are also rising AXI edges, so
  its paths to the pins have a whole AXI cycle.

What each reset does at the ports is in the interface specification
(Clocks and resets). The AXI slave accepts a write only with its address
and data together, so a core reset never finds half of a write. Requests
from the slave to the core domain carry a tag that changes with every
request, so a response that returns after an AXI reset carries an older tag
than the next request and is dropped. The slave takes a transfer only at an
edge at which valid and ready are both high, so an offer that an AXI reset
withdraws has no effect.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1, ``core_clk`` runs at 100 MHz from the same pin, the AXI
domain runs on ``core_clk`` through the test clock mux, and every clock gate
is open through its test enable. The design has 32 scan chains,
``scan_in[31:0]`` to ``scan_out[31:0]``, of about 750 flops each, stitched
by location within each clock leaf group. Every flop except the first stage
of each synchronizer and the divider is on a chain. The flow's constraints
leave ``scan_en`` and ``test_mode`` free so that shift paths get hold
repair, and the sign-off modes hold them by case analysis.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - budget (input or output delay)
   * - ``tx_pay_*``, ``rx_pay_*``
     - west
     - 285 ps
   * - ``tx_amp_*``, ``rx_amp_*``
     - east
     - 355 ps
   * - ``axil_*``
     - south
     - 640 ps, against ``axil_aclk`` at its pin
   * - ``scan_*``, ``test_mode``, ``clk``
     - south, ``clk`` at the southwest corner
     - 285 ps in func, 2 ns in shift
   * - ``rst_n``, ``axil_rst_n``
     - south
     - asynchronous: at most 709 ps to the first synchronizer stage in
       func, 2 ns in shift

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives
5 fF. Minimum input and output delays are 0. In shift every port has 2 ns,
20% of the shift period. Budgets count from the mean clock arrival at the
registers.

Timing margins
--------------

The targets are SS, 0.63 V, 100 C with 5% OCV on cells and nets, 10% on the
SRAMs' typical-only views, 21 ps setup uncertainty and 5 ps hold
uncertainty (10 ps for B0). Hold is also met at FF.

The tightest path class is the SRAM read loop of each engine. At 709 ps
it leaves this much for the wire and one level of decode between the
SRAM's read data and the next address flop:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 709
   * - SRAM access, 218 ps typical plus the 10% derate
     - -240
   * - setup of the capturing flop
     - -30
   * - setup uncertainty
     - -21
   * - OCV on the unshared clock path, 5% of about 350 ps of insertion
       delay, both edges
     - -20
   * - left for wire and decode
     - 398

SRAM inputs are driven straight from flops placed at the pins, and read
data goes into flops or through at most one level of decode into the next
read's address flop. The ready inputs ``tx_amp_ready`` and ``rx_pay_ready``
arrive 355 ps and 285 ps into the cycle, so both are registered at the edge
behind a skid buffer and reach the lanes one cycle later.

Floorplan
---------

The outline is a rectangle of about 1.4:1 with the long side north-south.
It is fixed at RTL freeze from a placed design with its clock tree at 62%
utilization (cells, taps and macros over the core). The first estimate:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - 12 x ``fakeram7_256x32`` (8.36 x 42 um)
     - 4,213
   * - 12 x ``fakeram_256x64`` (16.72 x 42 um)
     - 8,427
   * - about 23,700 scan flops (``SDFHx1``, 1.35 x 0.27 um)
     - 8,600
   * - about 59,000 other cells
     - 4,400
   * - clock gates, clock tree, hold buffers and repair, 20% over synthesis
     - 2,600
   * - total, at 62%
     - core of about 45,500

That gave a core of about 180 um by 254 um. The first placement on that
core reached 68 to 69% after repair, because placement adds about 27,600
buffers and 9,600 tap cells to the 84,920 synthesized cells, and the core
grew to 190 um by 268 um. On that core the clock-tree-built design of run 10
held 62.4% and the routed one 63%, because hold repair on the routed wires
adds about 1%.

The outline was fixed at RTL freeze from those figures. The routed area of
run 10 (32,232 um2, cells, taps and macros) at 62% gives 51,990 um2, and the
core was rounded up to 193.752 um by 271.350 um (52,575 um2, 1.40:1, 1,005
rows). The die adds a 2.16 um margin on each side and is 198.072 um by
275.670 um. On this outline the clock-tree-built design of run 12 holds 61%
and the routed one 60%, which leaves about 950 um2 for the B0 hold and
transition ECO before 62% is reached.

The RTL is frozen with this outline, at the state of commit 0d5ab18. A later
RTL change needs a reason from a report, a review finding or a failing
test.

Global placement starts the registers and clock gates of each unit in one
of the regions below, chosen by instance name in the flow settings, and
every cell that synthesis renamed at the mean of the started cells on its
nets. The placer then moves every cell freely. The regions are therefore
starting places and not the layout. Where the units ended is given under
Placed units.

.. list-table::
   :header-rows: 1

   * - start region
     - place
     - units started there
   * - south band
     - 15 um along the south edge
     - ``u_axil_slave``, ``u_regs``, ``u_loader``, ``u_clock_reset``,
       ``u_tx_histogram``, ``u_rx_counters``
   * - west band
     - 7 um above the south band
     - ``u_tx_gearbox``, ``u_tx_dispatch``, ``u_rx_collector``,
       ``u_rx_gearbox``
   * - east band
     - 4 um above the south band
     - ``u_tx_collector``, ``u_rx_dispatch``
   * - centre band
     - 24 um across the lane array at mid height
     - ``u_top_fwd`` (west half), ``u_top_inv`` (east half)
   * - lane tiles
     - 3 columns by 4 rows of about 61 x 58 um, two rows south and two
       north of the centre band
     - ``g_lane[N]`` in tile N, counted by rows from the southwest

In a tile the forward SRAM stands at the west side, mirrored (MY) so that
its pins face east, and the inverse SRAM at the east side in R0 with its
pins facing west. The macros are fixed there before placement, and the lane
logic was meant to sit between the two pin edges. Next tiles put their
macros back to back, where there are no pins. Macros take only R0, MY, MX
and R180, lie on the placement grid with a 2 um halo, and facing pin edges
are at least 20 um apart. Pins are on M4 and M6 on the west and east edges
and on M5 on the south edge. Signals route on M1 to M7, and M8 and M9 carry
power.

Placed units
~~~~~~~~~~~~

The table gives where the placer left each unit in run 13, the A0 layout of
release 1.1 (commit 6065fe7). The centre is the area-weighted centre of the
unit's registers and clock gates in the final DEF, in um from the die's
southwest corner, as ``scripts/unit_centres.py`` reports it. Synthesis
renames the rest of the logic, so it is not counted. Global placement set
these places, and the later stages moved no centre by more than 1 um. The
reasons come from tracing each unit's registers through the logic of the
globally placed netlist to the registers and pins that they reach.

.. list-table::
   :header-rows: 1

   * - unit
     - start region
     - centre
     - why it is there
   * - ``u_axil_slave``
     - south
     - 112, 9
     - Most of its connections are the AXI4-Lite pins at the south edge.
   * - ``u_clock_reset``
     - south
     - 118, 17
     - It stays beside its reset pins at the south edge.
   * - ``u_rx_counters``
     - south
     - 94, 33
     - It sits near the register block's snapshot registers in the south
       band, the only reader of its counters.
   * - ``u_tx_histogram``
     - south
     - 124, 49
     - It sits between the TX collector, whose egress beats it counts, and
       the register block's snapshot registers.
   * - ``u_regs``
     - south
     - 105, 72
     - It spreads north from y = 14 to 136 um (its central 80%), between
       the slave, counters and histogram that it reads and the lane engines
       that its format registers feed.
   * - ``u_loader``
     - south
     - 112, 80
     - It sits between the two top tables, which it writes in opposite
       corners, and the lanes whose table reads it collects.
   * - ``u_tx_gearbox``
     - west
     - 12, 218
     - It stays beside the TX payload pins (around y = 197 um).
   * - ``u_tx_dispatch``
     - west
     - 44, 227
     - It sits between the gearbox and the lanes' forward input words,
       which gathered in the north.
   * - ``u_rx_collector``
     - west
     - 26, 133
     - It sits between the lanes' packers and the RX gearbox.
   * - ``u_rx_gearbox``
     - west
     - 5, 145
     - It stays beside the RX payload pins (around y = 145 um).
   * - ``u_tx_collector``
     - east
     - 167, 63
     - It sits between the lanes' forward output words and the TX
       amplitude pins (around y = 80 um).
   * - ``u_rx_dispatch``
     - east
     - 181, 151
     - It stays beside the RX amplitude pins (around y = 154 um) and the
       lanes' inverse input buffers.
   * - ``u_top_fwd``
     - centre, west half
     - 47, 21
     - Not explained by its connections (see below).
   * - ``u_top_inv``
     - centre, east half
     - 160, 231
     - Not explained by its connections (see below).

The top tables left the centre band for the southwest and northeast
corners. Their arbiters stayed near the lane engines, at (82, 165) um and
(113, 163) um, and the registers that each table reaches centre at about
(101, 178) um for the forward table and (76, 130) um for the inverse table,
so nothing in their connections pulls them to a corner. Each entry array,
with its read multiplexer, meets the rest of the design only through the
loader's write bus and the index and data of its arbiter (8 bits each, 9
for the inverse data), so the placer could push it out of the crowded
middle at little cost in wire. Why it chose these two corners was not
found. The A0 flow sets no placement region, so nothing holds a table where
it started.

The lanes moved most. Every lane's central 80% box is at least 75 um wide
and 156 um tall, against a tile of 61 x 58 um, and the lane centres lie
within x = 88 to 133 um and y = 102 to 183 um. A lane exchanges 112-bit and
128-bit words with the dispatchers and collectors, but only 74 signals with
its forward SRAM and 138 with its inverse SRAM. The placer therefore pulled
each engine's buffers toward the shared unit at the other end of its bus:

.. list-table::
   :header-rows: 1

   * - registers of all 12 lanes (run 13)
     - centre
     - pulled toward
   * - forward input words (``u_fwd.next_word``)
     - 85, 242
     - ``u_tx_dispatch``
   * - forward output words (``u_fwd.out_word``)
     - 158, 49
     - ``u_tx_collector``
   * - inverse input buffers (``u_inv.g_buffer``)
     - 166, 148
     - ``u_rx_dispatch``
   * - inverse packers (``u_inv.g_content``)
     - 51, 127
     - ``u_rx_collector``

The SRAM write data registers stay at their macros, but the address
registers sit with the engine logic that computes them. Lane 0's forward
and inverse SRAMs stand at x = 9.5 to 17.9 um and x = 53.1 to 69.9 um, both
from y = 23.8 to 65.8 um. Its write data registers centre at (21, 48) um
and (49, 52) um, within 4 um of the macros, while its address registers
centre at (98, 142) um and (159, 115) um. Run 13 therefore does not place
the SRAM address flops at the pins, as the section Timing margins asks, and
still meets setup (+16.9 ps at SS).

Clock tree
----------

The clock enters at the southwest corner, where the DSP's clock spine ends.
The tree is built by the layout's clock tree builder with the skew bounded
to 40 ps and the slew to 40 ps, clock wires estimated on M5, and SLVT
buffers (BUFx8 to BUFx16f) on M4 to M7 with double spacing on the root
nets. The rest of the clock structure is placed by script around it:

* The divider register is clocked from a BUFx16f at the pin and one BUFx4
  beside it, ahead of the tree, so that the AXI domain starts early and its
  own tree can bring the AXI registers back to the core registers' mean.
* The divider's data loads (the enables of the AXI reset, core reset and
  quiet registers and the divider's own next state) take a chain of BUFx2
  cells at the divider until their hold slack is 5 ps. The divider leads
  the core registers that it enables by about 200 ps, and hold buffers at
  those registers' inputs would also delay the core reset synchronizer's
  path, which shares the last gate.
* Each of the 24 SRAM clock pins gets its own BUFx8, hung on the leaf net
  that reaches the SRAM about 15 ps ahead of its address registers (the
  buffer is taken to add 25 ps). A clock pin of 25 fF on a shared leaf
  would slow that leaf's edge.
* The forwarded ``axil_aclk`` pin gets delay buffers until it meets the AXI
  registers' mean arrival.
* After hold repair and the ``axil_aclk`` buffers, BUFx2 cells before the
  divider's clock pin bring the AXI registers' mean to within 8 ps of the
  core registers' mean, both taken midway between early and late arrival
  at SS as the own clock check takes them. The tree builder balances each
  clock on its own, so the AXI tree alone does not meet the core mean.
  ``axil_aclk`` hangs on the AXI tree and moves with its registers.

The built tree of run 13 has a root BUFx16f at the pin and nine further
levels of top buffers (56 cells) that spread from the corner over the die.
Its 429 leaf buffers drive the 814 clock gates, the 3,064 registers that
have no gate, and the SRAM clock buffers. Each gate sits 6 to 10 buffer
stages from the pin, and its registers hang on a sub-tree of one to three
levels (2,014 buffers in all). In all, 88% of the registers are behind one
gate, and no register is behind two. The planned trunk of the pin to the
lane array's centre with an H-tree to one tap a tile was not built,
because the builder's tree meets every clock target of this plan. The
figures of run 15, the A0 of release 1.4, are from the own clock check on
sign-off's parasitics at SS:

.. list-table::
   :header-rows: 1

   * - figure (run 15, SS)
     - built
     - limit
   * - core insertion, registers and SRAM clock pins
     - 333.9 ps, 320.9 ps
     - 380 ps
   * - AXI insertion, registers and ``axil_aclk``
     - 310.3 ps, 311.7 ps
     - 450 ps
   * - skew, core and AXI registers
     - 43.3 ps, 7.6 ps
     - 60 ps
   * - worst skew within a tile or band
     - 41.7 ps
     - 
   * - SRAM clock pins ahead of their tile's mean
     - -13.2 to +31.3 ps
     - 
   * - AXI registers and ``axil_aclk`` from the core mean
     - -2.5 ps, +4.3 ps
     - 30 ps
   * - divider clock pin
     - 119.5 ps
     - 

Three BUFx2 cells before the divider put its clock pin at the 119.5 ps
above (70.6 ps in run 13). The derivative's C12 has two, and its AXI
registers lie 12.4 ps before its core mean.

Sign-off's report gives a clock skew of 199.1 ps for run 15
(``clock_skew_ns``, 0.1991, in the release 1.4 sign-off of commit 86ba132)
and gave 232.7 ps for run 13, beside the own check's 43.3 ps and 29.0 ps.
It is not register skew. It is the spread of clock arrival over every
register clock pin that sign-off's timing lists as a clock sink, at SS in
``func`` (``shift`` gives the same). The list holds 26,178 ``core_clk`` and
95 ``axil_clk`` registers, and among them the divider register, which is
clocked ahead of the tree on purpose. Run 13's 232.7 ps lies between these
two pins:

.. list-table::
   :header-rows: 1

   * - clock pin (run 13, SS, sign-off's arrival)
     - arrival
   * - ``u_clock_reset.divided$_DFF_P_/CLK``, the divider
     - 65.8 ps
   * - ``g_lane[6].u_lane.u_fwd.field_pos[6]$_DFFE_PP_/CLK``, the latest
       register
     - 298.5 ps

Without the divider the ``core_clk`` registers run from 269.5 ps
(``u_top_fwd.g_entry[11].value[2]$_DFF_P_/CLK``) to 298.5 ps, the own
check's 29.0 ps. The AXI registers (250.8 to 263.8 ps) lie between the
divider and the latest register, so they do not widen the figure. The
divider pin's late arrival in run 13 was 70.6 ps. The SRAM clock pins, the
clock gates and ``axil_aclk`` are not in sign-off's list. The skew limit of
60 ps is therefore held by the own check, not by sign-off's figure.

The gated sub-trees are balanced only coarsely against each other. On the
worst setup path of run 13 the launching register, two levels under its
gate, sees the edge 58 ps later than the capturing register one level
under another gate of the same lane, and that skew is the largest single
cost on the paths that limit setup.

Power grid
----------

The grid has M1 and M2 followpin rails, M5 vertical and M6 horizontal
straps, sparse M7 straps, and M8 horizontal and M9 vertical top straps that
carry the block pins. Over the macros the M5 straps meet the SRAMs' M4
supply pins. Static IR drop is at most 3% of the supply on each rail at SS,
with 3.0 mW per 256x64 macro and 2.0 mW per 256x32 macro added to the cell
power. The block's share of the die's drop is that 3%.

B0 ECO
------

The B0 stepping raises the hold uncertainty to 10 ps and lowers the data
transition limit to 75 ps. A script on the A0 routed database adds,
resizes or moves at most 3% of the instances (3,463 of run 13's 115,462) and leaves the
clock tree, macros, pins and power grid unchanged. Setup WNS stays at or
above zero with 21 ps of uncertainty. The 1,392 SRAM input pins and the
scan links are built from a few patterns, so their hold slacks bunch, and a
5 ps step can move many of them across zero at once. A B0 trial on the
first routed A0 database counts the endpoints that fail hold at 10 ps and
the nets over 75 ps, and the A0 flow's repair margins are set from that
count so that the B0 script stays inside 3% while A0 keeps its hold buffers
under 7% of the cell area.

Compact derivative
------------------

The compact derivative ``arete_dm_compact`` is the frozen RTL at 12 lanes
laid out again for a cost-down DSP whose slice must take about 13% less
area. It is a tape-out of its own, so it meets B0's limits (10 ps of hold
uncertainty, 75 ps on data nets, 60 ps on clock nets) from its first
layout rather than by ECO, and it carries spare gates so that a later fix
can be made in metal alone. Every other target stands: 1.41 GHz, the port
budgets, insertion delay and skew, the Vt mix, hold buffers, IR drop,
latency and throughput. Its constraints are B0's, made from A0's by the
same patch, and its flow is A0's with a settings file of its own
(``flow/compact.tcl``) in its own build folder.

Outline
~~~~~~~

The outline holds release 1.1's placed area and the spares at about 70.4%:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - 12 x ``fakeram7_256x32`` and 12 x ``fakeram_256x64``
     - 12,640
   * - standard cells of run 13 (115,462 instances)
     - 18,964
   * - taps
     - 256
   * - spare gate groups, about 0.5% of the instances
     - about 100
   * - total, at 70.4%
     - core of 45,401

The core is 180.036 x 252.18 um, which is 3,334 sites by 934 rows at
1.40:1 with the long side north-south, and the die adds the 2.16 um margin
to 184.356 x 256.5 um (47,287 um2, under the 47,400 um2 goal). The pins
keep their edges and order, and the clock pin stays at the southwest
corner. The floorplan check reads 70.4% as the derivative's utilization
limit.

Bands, tiles and halos
~~~~~~~~~~~~~~~~~~~~~~

In run 13 the bands held far less than the tiles, measured by
``make check-regions`` on the final DEF (cells by their centre, over the
free sites of each region):

.. list-table::
   :header-rows: 1

   * - region (run 13)
     - free sites (um2)
     - cells (um2)
     - utilization
   * - south band, 15 um
     - 2,906
     - 959
     - 33.0%
   * - west band, 7 um
     - 1,479
     - 532
     - 35.9%
   * - east band, 4 um
     - 696
     - 117
     - 16.9%
   * - centre band, 24 um
     - 4,386
     - 2,496
     - 56.9%
   * - lane tiles
     - 2,167 each
     - 802 to 1,399
     - 37.0% to 64.6%

The south band's 959 um2 fit in 9 um (about 1,620 um2 of sites, 59%), and
the centre band's 20 um (about 3,380 um2) hold the two top tables, whose
registers and logic come to about 1,780 um2. The west and east bands keep 7
and 4 um because they carry the pins. The 10 um freed go to the tiles,
which become 56.345 x 55.795 um. The halos are 1 um on the SRAMs' north and
south sides and stay 2 um to the east and west, where one side faces the
pin channel and the other the next tile's SRAM, back to back with no sites
between. Each tile then has about 1,820 um2 of free sites. The channel
between facing pin edges is 30.5 to 31.0 um (at least 20 um).

Release 1.1 left its forward top table at the southwest corner and its
inverse top table at the northeast corner, where no band reaches. In the
smaller outline the inverse table alone would fill a corner tile to about
128%, so both tables are held to the centre band as a placement region
that their cells must stay in. The placer closes a region that holds
cells to every other cell, so the band holds the two tables alone (about
1,860 um2 in 3,380 um2 of sites at the first placement).

Clock and hold
~~~~~~~~~~~~~~

The clock structure is A0's as built: the tree builder's tree, the SRAM
clock buffers, the divider fed from the corner with the chain on its data
loads and the buffers that bring the AXI registers to the core mean, and
the forwarded AXI clock delayed to the AXI registers. One step is added after the tree: the tree
is evened out clock by clock within its skew bound, with up to 15 ps spent
on paths, and a round is kept only if the total slack of the failing ends
gains. The stage reports the clock pins of its worst register-to-register
path before and after the step, and ``make pair-skew`` reports, per lane,
the gap between the inverse engine's field registers (launch, two levels
under the field gate) and its position registers (capture, one level under
the word gate), which cost run 13's worst path 58 ps. The limits are A0's:
insertion at most 380 ps (450 ps through the divider), skew at most 60 ps
and clock transition at most 60 ps.

A second step, off in the derivative's settings, skews the capture side:
each register that captures a failing path at that point, and has 20 ps of
onward setup slack and of hold slack at its inputs, takes a buffer on its
clock pin, shared by the registers of its leaf net. The trial settings
``flow/compact_skew.tcl`` turn it on; record r12 gives the trial, whose
worst lane gap closed by 3.2 ps for 33 um2 more area.

Hold is repaired against B0's 10 ps of uncertainty from the first tree.
Run 13's sign-off read hold within 0.1 ps of the routed layout's own
estimate, so the repairs keep 2 ps in hand instead of A0's 5 ps for B0.

Placement repairs hold the data nets to A0's 100 ps, and the global route
stage to the final 75 ps. Held to 75 ps on placement estimates, the repairs
placed about 1,900 um2 more than A0 (72% at the first placement), while
A0's own nets had nearly all met 75 ps after routing (B0 changed 40 cells).

Power
~~~~~

The power grid keeps A0's layers and pitches on the smaller outline. The
block draws A0's power, so scaling A0's 2.23% by the current per strap
gives about 2.4%. On the routed layout C10 sign-off gives 2.72% on VDD and
2.57% on VSS, worst at lane 5's forward SRAM, within the 3% limit, so the
grid was not strengthened. The drop was not estimated at the first
placement.

Spares
~~~~~~

Groups of spare gates are placed at scan stitching, after global
placement, on a 32 um grid (6 by 8 groups), so that every point of the
core beside the macros is within 30 um of one. Each holds two each of
``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AO22x1`` and ``BUFx2`` (LVT, inputs
tied low), a tie cell and one ``SDFHx1`` with D tied. The 48 spare flops
are stitched into the chain beside their nearest scan flop and clocked
through one always-on clock gate per tile, driven from the clock net that
feeds the tile's lane gates, so that they sit at the lane flops' gate
depth. In all the spares are about 600 instances, about 0.5% of the
block. The integration notes (Spare gates) say how a fix uses them.

Result
~~~~~~

.. image:: images/arete_dm_compact_floorplan.png
   :width: 300
   :alt: arete_dm_compact floorplan

The picture is the derivative's layout C12 of release 1.4, drawn by
``flow/floorplan_picture.py`` from its final DEF (``make compact-final``),
in the colours of A0's picture: both top tables (blue and purple) lie in
the centre band, and the lanes spread over their tiles as in A0. Its
sign-off with the release bars (record r14) passes, with setup +17.4 ps,
hold +5.6 ps at 10 ps and an IR drop of 2.72%. The utilization after
routing is 72.0%, over the 70.4% limit, because B0's limits from the first
layout cost about 850 um2 of cells beyond A0's, which the area table above
does not count. Its worst tile is at 77.9% (tile 10).
