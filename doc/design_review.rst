Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later on the same basis.
Each finding below gives the failing case, its severity, the fix taken into
the plan or the specification, and the test or run that covers it. Bench
runs are named by their ``+test`` argument. A row marked open has no
passing coverage yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - RX payload beats are dense, so a beat can wait for one or two later
       words. At ``P = 40`` the first beat of a word would leave 31 cycles
       after it arrived, and on TX the fourth word completed by one beat
       would wait 3 cycles (31).
     - high
     - Latency is counted per output beat from the last input beat whose
       data it holds. ``PAYLOAD_BITS`` is limited to 43 to 112, which caps
       the TX gearbox wait at two cycles (worst case 30). No stage may be
       added.
     - bench ``latency`` at ``P`` = 43, 63, 64 and 112 with words ending
       together in one beat (figures ``tx_latency_cycles`` and
       ``rx_latency_cycles``); writes of 42 and 113 get SLVERR
   * - R2
     - A divider hung on a south-band leaf puts the AXI registers at 450 to
       550 ps, over the 450 ps limit and 100 to 200 ps after the core
       registers.
     - high
     - The divider is clocked from the first trunk buffer, and the AXI tree
       is delayed to within 30 ps of the core registers' mean.
     - own clock check (``make check-clock``) on run 15 with sign-off's
       parasitics: the divider is clocked 119.5 ps after the pin, from a
       buffer at the corner and the delay buffers that the clock tree
       stage adds until the AXI registers meet the core mean; the AXI
       registers sit 2.5 ps before and the ``axil_aclk`` pin 4.3 ps after
       the core mean, AXI insertion 310.3 ps; sign-off setup, hold and port
       skew on both clocks pass. The tree builder's tree replaces the
       planned trunk, and the plan's Clock tree section describes what is
       built
   * - R3
     - Clock gates add 60 to 75 ps, so gated and free registers under one
       tap differ by more than the skew limit. An SRAM clock pin on a leaf
       raises the leaf's slew to about 140 ps.
     - high
     - Every leaf group sits behind a gate at one depth, free groups behind
       an always-on gate, and each SRAM clock pin has its own buffer.
     - own clock check per tile on run 13 with sign-off's parasitics:
       25.4 ps worst skew within a tile or band, SRAM clock pins -2.9 to
       +35.7 ps ahead of their tile's mean, each on its own buffer;
       sign-off clocks and electrical checks pass. 88% of the registers
       sit behind one gate at 6 to 10 stages from the pin, the rest on
       the tree's leaves without a gate; the skew limit holds without the
       always-on gates, as the plan's Clock tree section records
   * - R4
     - The 1,392 SRAM input pins and the scan links have bunched hold
       slacks, so the 5 ps step from A0 to B0 can exceed 3% of instances.
     - high
     - SRAM clocks arrive about 15 ps ahead of their launching flops. A B0
       trial on the first routed A0 database sets A0's repair margins.
     - B0 ECO (``make eco``) on run 13 with sign-off's parasitics: no
       endpoint fails hold at 10 ps at SS or FF (worst +2.5 ps at FF) and
       64 pins exceed 75 ps at SS; the ECO adds 27 buffers and resizes 13
       cells, 40 of 115,462 instances against the 3% limit of 3,463. A0
       keeps its repair margins (5 ps after the tree, 4 ps after routing)
   * - R5
     - With payload fields in plain order, one amplitude error that changes
       a bottom class shifts every later field.
     - high
     - Payload is laid out by middle group, and each group's span depends
       only on its middle class.
     - model tests of single errors; bench ``errors`` (exact output,
       damaged bits against the bound, counters)
   * - R6
     - A core reset flushes the loader under an accepted AXI transfer, and
       the master hangs. After a short AXI reset a stale read response can
       answer the next read.
     - medium
     - On a core reset the slave answers an accepted transfer with SLVERR
       and holds its readys low. Requests carry a tag that each AXI reset
       changes.
     - bench ``resets``; bench ``offsets`` (table reads at AXI offsets 0
       to 3 after soft resets and flushes, a table read first after each
       core reset, and a table write cut by ``rst_n`` at 24 offsets)
   * - R7
     - A divider without reset is unknown in a four-state simulation. A
       divider cleared by the core reset stops ``axil_clk`` during a core
       reset.
     - medium
     - The divider is cleared only while both resets are asserted.
     - four-state simulation from power-on (``make check-xcheck``); bench
       ``resets``
   * - R8
     - After ``run`` = 0 with 9 words sent at ``P = 112``, 112 bits wait in
       the RX gearbox for ever, ``idle`` never rises, and every table write
       gets SLVERR. A level soft-reset bit would lock out its own clear.
     - medium
     - ``idle`` ignores the gearbox residues, ``FLUSH`` sends the RX
       residue zero-filled, and ``SOFT_RESET`` clears itself (see S2).
     - bench ``control``
   * - R9
     - The area table left out hold buffers and growth from synthesis to
       routing, so the tiles would reach 67 to 76%.
     - medium
     - 2,600 um2 added for clock, hold and repair cells, narrow edge bands,
       outline set at RTL freeze.
     - first placement's utilization by region in runs/; the outline at
       RTL freeze holds the routed run 13 at 60.6% (own utilization
       check, limit 62%)
   * - R10
     - One 8-bit entry per forward SRAM word caps all class tables at 256
       entries.
     - low
     - Four entries per word, 1,024 entries with 10-bit bases.
     - case ``ps64_wide``; bench ``wide``
   * - R11
     - ``tx_amp_ready`` arrives 355 ps into the cycle and must reach the far
       lanes.
     - low
     - Ready inputs are registered at the edge behind a skid buffer.
     - placed timing on the ready paths; bench ``stalls``
   * - R12
     - The kit's SRAM model ORs writes and gives unknown data after an idle
       cycle, so a simulation that rewrites a table or holds read data
       passes or fails by accident.
     - low
     - Read data is used only in the cycle after a read, and the project's
       simulation model replaces words on a write.
     - bench ``tables`` (rewrite of every entry, read back and traffic)
   * - R13
     - 48-bit counters at 38.4 amplitudes a cycle wrap within hours.
     - low
     - Counters saturate and are read through a snapshot.
     - formal proof that no counter of the RX counters or the TX
       histogram goes down or jumps (``make formal``); it also found a
       carry that was never cleared, now fixed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With one invalid bottom pattern, the substitute class can form a
       valid middle pattern of another class and move every later group,
       although their own patterns are valid.
     - high
     - When exactly one group is flagged, its span is what the other three
       leave of ``P - kt``, so the other groups keep their positions.
     - model tests of single errors; bench ``errors``
   * - S2
     - Clearing ``run`` in mid-stream sent the RX residue zero-filled, so a
       pause inserted zero bits into the payload stream.
     - high
     - The RX residue is kept while ``run`` is 0 and sent only by
       ``FLUSH``.
     - bench ``control`` (pause and resume without a gap)
   * - S3
     - At power-on with both resets released in one cycle, the AXI reset
       synchronizer never sees an ``axil_clk`` edge while reset is low, so
       the slave can start in a random state.
     - high
     - The AXI reset is made in the core domain and held until the divider
       has produced four ``axil_clk`` edges.
     - bench ``resets`` from random start states; four-state simulation
       (``make check-xcheck``), which also showed the AXI handshake outputs
       unknown until the first AXI edge, now held low by a quiet register
   * - S4
     - A core reset between an accepted write address and its data makes
       the slave answer before the data, and the data later pairs with the
       next address.
     - high
     - The slave accepts a write only with address and data together.
     - bench ``control`` (address and data at different times)
   * - S5
     - No reset defined ``run``, so it could come up as 1 at power-on or
       stay 1 after a core reset.
     - medium
     - The core reset clears ``run``; the AXI reset and the soft reset keep
       it.
     - bench ``resets`` and ``control``

Compact derivative review
-------------------------

The plan's section on the compact derivative was reviewed on the same
basis before its layout. Runs are those of record r11, on the derivative's
final configuration (run C10) unless a row names another.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - With A0's bands (south 15 um, west 7 um, east 4 um, centre 24 um)
       and 2 um halos all round, a tile of 56.3 x 53.3 um has about
       1,660 um2 of free sites for about 1,300 um2 of lane cells (78%),
       while the bands sit far lower.
     - high
     - The bands are sized from A0's measured cell area per region (south
       9 um, centre 20 um), the freed height goes to the tiles (56.345 x
       55.795 um), and the SRAM halos are 1 um on the north and south
       sides.
     - ``make check-regions`` on the first placement of run C10: tiles
       62.9% to 70.0% of about 1,820 um2 of free sites, south band 55.5%,
       west 47.9%, east 32.1%, centre 55.0%. As in A0 the placer spreads
       each lane, so 688 to 1,022 um2 of a lane's cells lie outside its
       own tile, about as much as other lanes' cells inside it
   * - D2
     - Release 1.1 has the forward top table at the southwest corner and
       the inverse one at the northeast corner, where no band reaches. In
       the smaller outline the inverse table (about 830 um2 of flops)
       would fill tile (2,3) to about 128%.
     - medium
     - Both top tables are held to the centre band as a placement region
       that their cells must stay in (and that the placer closes to other
       cells).
     - the layout picture (both tables in the centre band); the centre band
       at 55.0% at the first placement; ``make compact-paths
       PATHS_FROM='u_top_*.u_arbiter.*'`` on sign-off's parasitics at SS:
       the arbiters' worst paths to lanes 4, 7 and 11 at +38.0 to +40.9 ps
   * - D3
     - Spare flops left free and off the scan chains fail the scan check,
       and on the ungated net they are clocked 60 to 75 ps ahead of the
       gated lane flops that a fix would pair them with.
     - medium
     - Spare flops have D tied, are stitched into the chain beside their
       nearest scan flop, and are clocked through an always-on gate per
       tile at the lane flops' gate depth.
     - own scan shift: 32 of 32 chains shift with the 48 spare flops on
       them; own clock check on sign-off's parasitics at SS: the farthest
       spare flop 10.7 ps from its tile's mean arrival in C12 (at most 30 ps)
   * - D4
     - The outline must sit on whole sites and rows and under the locked
       die area.
     - low
     - The core is 180.036 x 252.18 um (3,334 sites, 934 rows) in a die
       of 184.356 x 256.5 um (47,287 um2), and the floorplan check reads
       70.4% as the derivative's utilization limit.
     - sign-off placement: die 47,287 um2, core 45,401 um2 (goal at most
       47,400 um2, met). The floorplan check passes every item but
       utilization, which is 72.0% after routing (C12) and is open (record r14)
