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
     - own clock check (``make check-clock``) on run 13 with sign-off's
       parasitics: the divider is clocked 70.6 ps after the pin from a
       buffer at the corner, ahead of the tree; the AXI registers sit
       25.2 ps and the ``axil_aclk`` pin 14.6 ps before the core mean, AXI
       insertion 284.9 ps; sign-off setup, hold and port skew on both
       clocks pass. The tree builder's tree replaces the planned trunk,
       and the plan's Clock tree section describes what is built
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
