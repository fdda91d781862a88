Arete-DM interface
==================

Arete-DM maps payload bits to probabilistically shaped amplitudes on the
transmit side and maps amplitudes back to payload bits on the receive side.
Both directions run at once. This document gives what you see at the ports
and registers, with enough detail to verify the block from outside. The
matcher follows the hierarchical lookup-table scheme of Yoshida et al.,
"FPGA implementation of distribution matching and dematching", sections 1
and 2.

Ports
-----

Every port is synchronous to ``clk`` unless the table says otherwise.
Inputs are sampled on the rising edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 709 ps (1.41 GHz); 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``axil_rst_n``
     - in
     - 1
     - AXI4-Lite reset, active low
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test: the AXI domain runs on ``clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also opens every clock gate
   * - ``scan_in``
     - in
     - 32
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - scan chain outputs
   * - ``tx_pay_valid``, ``tx_pay_ready``, ``tx_pay_data``
     - in, out, in
     - 1, 1, 128
     - TX payload stream from the framer
   * - ``tx_amp_valid``, ``tx_amp_ready``, ``tx_amp_data``
     - out, in, out
     - 1, 1, 128
     - TX amplitude words to the FEC encoder
   * - ``rx_amp_valid``, ``rx_amp_ready``, ``rx_amp_data``
     - in, out, in
     - 1, 1, 128
     - RX amplitude words from the FEC decoder
   * - ``rx_pay_valid``, ``rx_pay_ready``, ``rx_pay_data``
     - out, in, out
     - 1, 1, 128
     - RX payload stream to the framer
   * - ``axil_aclk``
     - out
     - 1
     - AXI4-Lite clock, ``clk`` divided by 2 (1,418 ps)
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``
     - 
     - 
     - AXI4-Lite slave, 16-bit address, 32-bit data, synchronous to
       ``axil_aclk``

The AXI4-Lite signals are ``axil_awvalid``, ``axil_awready``,
``axil_awaddr[15:0]``, ``axil_awprot[2:0]``, ``axil_wvalid``,
``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_bvalid``,
``axil_bready``, ``axil_bresp[1:0]``, ``axil_arvalid``, ``axil_arready``,
``axil_araddr[15:0]``, ``axil_arprot[2:0]``, ``axil_rvalid``,
``axil_rready``, ``axil_rdata[31:0]`` and ``axil_rresp[1:0]``. They change
and are sampled on the rising edge of ``axil_aclk``, which the block drives.
``axil_awprot`` and ``axil_arprot`` are ignored.

The four streams follow the usual valid/ready rules. A beat is transferred
in a cycle in which valid and ready are both high. Once the block raises
``tx_amp_valid`` or ``rx_pay_valid``, the beat and its data stay unchanged
until it is taken. The block never waits for ``tx_amp_ready`` or
``rx_pay_ready`` before raising valid, and it may raise and lower
``tx_pay_ready`` and ``rx_amp_ready`` at any time.

The scan ports have no function outside scan test. Hold ``test_mode`` and
``scan_en`` low in normal operation. While ``test_mode`` is 1 the AXI domain
and ``axil_aclk`` run on ``clk`` itself, and the AXI slave must be reset
after ``test_mode`` returns to 0.

Word format
-----------

A word is 64 amplitudes. Amplitude ``a`` (0 to 63) is a 2-bit level code at
bits ``[2a+1:2a]`` of one 128-bit amplitude beat, so every beat on
``tx_amp_data`` and ``rx_amp_data`` is one word. PS-64QAM uses levels 0 to
3 and PS-16QAM levels 0 and 1.

The 64 amplitudes form four middle groups ``g`` (0 to 3) of 16, and each
middle group forms four bottom groups ``j`` (0 to 3) of four. Amplitude
``a = 16g + 4j + k`` is amplitude ``k`` of bottom group ``j`` of middle
group ``g``. Bottom group ``4g + j`` is numbered across the word.

Three table layers build a word:

* The top forward entry, selected by the top index, gives four 2-bit middle
  classes. The class of middle group ``g`` is at bits ``[2g+1:2g]``.
* A middle forward entry, selected by the class of its group and a middle
  index, gives four 2-bit bottom classes. The class of bottom group ``j`` is
  at bits ``[2j+1:2j]``.
* A bottom forward entry, selected by the class of its group and a bottom
  index, gives four amplitudes. Amplitude ``k`` is at bits ``[2k+1:2k]``.

Each of the four middle classes and four bottom classes has an index width
(0 to 8 bits) and a base entry in the forward SRAM. The middle or bottom
entry of class ``c`` and index ``i`` is forward entry
``(base(c) + i) mod 1024``. The top index has ``kt`` bits (0 to 8).

Payload bits are laid out by middle group. A word of ``P`` payload bits
(``PAYLOAD_BITS``, 43 to 112) holds, from bit 0 upwards:

#. the top index, ``kt`` bits;
#. for each middle group ``g`` from 0 to 3, at bit ``pos(g)``: the middle
   index, then the indices of its bottom groups 0 to 3.

Every index is stored least significant bit first. ``pos(0) = kt`` and
``pos(g+1) = pos(g) + span(c)``, where ``c`` is the class of group ``g`` and
``span(c)`` is the ``MID_CLASS`` span field. The span of a middle class is
its middle index width plus the bottom index widths of any of its entries.
The tables must make this sum the same for every entry of the class and make
``kt`` plus the four spans equal ``P`` for every top entry. The block does
not check this. A group is at most 40 bits wide.

Payload words are packed densely into the payload streams. Bit ``s`` of a
stream (counted from the first bit after a reset, a soft reset or, on RX, a
``FLUSH``) is bit ``s mod 128`` of beat ``floor(s / 128)``, and bit ``k``
of word ``n`` is stream bit ``n * P + k``. After a ``FLUSH`` the next RX
word therefore starts at bit 0 of a new beat.

Inverse tables
~~~~~~~~~~~~~~

The inverse SRAM has one 64-bit word for each 8-bit pattern. Its low half
holds the bottom inverse entry of the amplitude pattern, and its high half
the middle inverse entry of the bottom-class pattern of the same value.

.. list-table::
   :header-rows: 1

   * - field
     - bottom entry bits
     - middle entry bits
     - top entry bits
   * - index
     - ``[7:0]``
     - ``[39:32]``
     - ``[7:0]``
   * - class
     - ``[9:8]``
     - ``[41:40]``
     - none
   * - valid
     - ``[10]``
     - ``[42]``
     - ``[8]``

Other bits of an inverse SRAM word are stored and read back but not used.
An entry with valid = 1 holds the class and index that the forward tables
map to its pattern. An entry with valid = 0 belongs to a pattern that the
forward tables never produce, and holds a substitute class and index chosen
by the table writer.

Dematching
~~~~~~~~~~

For a received word the block looks up:

* the bottom entry ``(vb, cb, ib)`` of each of the 16 amplitude patterns;
* for each middle group ``g``, the middle entry ``(vm, cm, im)`` of the
  pattern of its four bottom classes ``cb``;
* the top entry ``(vt, it)`` of the pattern of the four middle classes
  ``cm``.

It uses the substitute class and index of every invalid entry as if they
were valid. Middle group ``g`` is flagged when its middle entry or any of
its four bottom entries is invalid. The span of group ``g`` is
``s(g) = span(cm(g))``, with one exception: when exactly one group ``f`` is
flagged, ``s(f)`` is ``P - kt`` minus the spans of the other three groups,
or 0 if that is negative. The payload word is then built as follows.

* Bits ``[kt-1:0]`` hold the top index.
* Group ``g`` starts at ``pos(g)``, with ``pos(0) = kt`` and
  ``pos(g+1) = pos(g) + s(g)``. Its content is its middle index (middle
  width of ``cm(g)``) followed by its four bottom indices (bottom width of
  each ``cb``). The content is cut or zero-filled to ``s(g)`` bits.
* Bits at ``P`` or above are dropped, and bits below ``P`` that no group
  covers are 0.

The word is a length error when ``kt`` plus the four spans ``s(g)`` is not
``P``.

Partial decodability
~~~~~~~~~~~~~~~~~~~~

One amplitude error changes one bottom pattern. Its effect depends on the
tables.

* If the new pattern is valid with the same bottom class, only that bottom
  index is wrong: at most 8 bits.
* If the new pattern is invalid, or its new bottom class makes the middle
  pattern invalid, the group is flagged. Exactly one group is flagged, so
  the other groups keep their positions and contents. At most the group's
  span and the top index are wrong: 40 + 8 = 48 bits.
* If the new bottom class makes another valid middle pattern, the group is
  not flagged. If the new middle class has the same span, the damage is
  again at most the span and the top index. If its span differs, every
  later group moves, up to ``P`` bits can be wrong, and the word is counted
  as a length error.

Tables in which every wrong bottom class gives an invalid middle pattern
bound the damage of one amplitude error to 48 bits.

Monitors
~~~~~~~~

The TX histogram counts the amplitude levels of every beat that leaves on
``tx_amp_data``, one counter for each level. The RX counters add, for each
word dematched, the number of invalid bottom entries (0 to 16), the number
of invalid middle entries (0 to 4), the invalid top entry (0 or 1) and a
length error (0 or 1). A word is counted when its payload leaves the lane
for the RX gearbox. Every counter is 48 bits wide and saturates at
``2**48 - 1``.

Streams
-------

TX path
~~~~~~~

The TX gearbox takes 128-bit payload beats and cuts them into words of
``P`` bits. Words go to the lanes in round-robin order and come back in the
same order, so the amplitude words leave in the order of their payload.
``tx_pay_ready`` is low while ``run`` is 0, while the core domain or the
datapath is in reset, and while the gearbox has no room.

RX path
~~~~~~~

Every amplitude beat accepted on ``rx_amp_data`` is one word. The payload
words leave in order, packed densely as described above. ``rx_amp_ready``
is low while ``run`` is 0, while the core domain or the datapath is in
reset, and while the ingress has no room.

The RX gearbox sends a beat once it holds 128 bits. Bits of a partial beat
stay in the gearbox while ``run`` is 0, so the stream continues without a
gap when ``run`` is set again with the same format. The ``FLUSH`` command
sends a partial beat with its missing upper bits set to 0.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With 12 lanes each direction sustains 0.6 words per cycle: 38.4 amplitudes
per cycle, and 67.2 payload bits per cycle at ``P = 112``.

Latency is counted for each output beat, from the cycle of the handshake of
the last input beat whose data the output beat holds, to the first cycle in
which the output beat is valid. It is at most 30 cycles in each direction
when the output is ready and no two lanes ask a top table in the same
cycle. An RX payload beat can hold bits of up to three words and leaves
after the last of them has arrived (four words when ``P`` is below 64). A
lone word that does not complete a beat leaves only with the next words or a
``FLUSH``.

Each lane finishes one word every 20 cycles, so with L lanes each direction
sustains ``64 L / 20`` amplitudes per cycle. The latency bound holds when
words enter at most one a cycle and at most L in any 20 cycles, because no
two lanes then ask a top table in the same cycle.

Control
-------

Registers
~~~~~~~~~

Every register is 32 bits wide. Bits not listed read 0 and are ignored on
write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x0000
     - ``ID``
     - RO
     - ``[31:0]`` 0x444D0001
     - 
   * - 0x0004
     - ``PARAMS``
     - RO
     - ``[3:0]`` number of lanes
     - 
   * - 0x0008
     - ``CTRL``
     - RW
     - ``[0]`` ``run``
     - 0 on core reset
   * - 0x000C
     - ``STATUS``
     - RO
     - ``[0]`` ``idle``, ``[1]`` ``run``, ``[14:8]`` TX residue bits,
       ``[22:16]`` RX residue bits
     - 
   * - 0x0010
     - ``CMD``
     - WO, reads 0
     - ``[0]`` ``SOFT_RESET``, ``[1]`` ``FLUSH``, ``[2]`` ``SNAPSHOT``,
       ``[3]`` ``CLEAR``
     - 
   * - 0x0014
     - ``LANE_SEL``
     - RW
     - ``[3:0]`` lane read by table reads
     - 0 at power-on
   * - 0x0020
     - ``PAYLOAD_BITS``
     - RW, format
     - ``[6:0]`` ``P``, 43 to 112
     - 112 at power-on
   * - 0x0024
     - ``TOP_WIDTH``
     - RW, format
     - ``[3:0]`` ``kt``, 0 to 8
     - 0 at power-on
   * - 0x0030 + 4c
     - ``MID_CLASS[c]``
     - RW, format
     - ``[9:0]`` base, ``[19:16]`` width (0 to 8), ``[30:24]`` span (0 to
       112)
     - 0 at power-on
   * - 0x0040 + 4c
     - ``BOT_CLASS[c]``
     - RW, format
     - ``[9:0]`` base, ``[19:16]`` width (0 to 8)
     - 0 at power-on
   * - 0x0100 + 8n
     - ``COUNT_LO[n]``
     - RO
     - ``[31:0]`` snapshot of counter ``n``, low bits
     - 0 on core reset
   * - 0x0104 + 8n
     - ``COUNT_HI[n]``
     - RO
     - ``[15:0]`` snapshot of counter ``n``, bits 47 to 32
     - 0 on core reset

The counters are ``n`` = 0 to 3 for TX amplitude levels 0 to 3, 4 for
invalid bottom entries, 5 for invalid middle entries, 6 for invalid top
entries and 7 for length errors.

``STATUS.idle`` is 1 when ``run`` is 0 and no word is anywhere between the
ingress registers and the output ports. The residues of both gearboxes do
not count: the TX gearbox can hold bits of an incomplete word, and the RX
gearbox bits of a partial beat. Their sizes are in ``STATUS``. A beat that
waits at an output port, a flushed one included, is a word inside, so
``idle`` stays 0 until it is taken.

``CMD`` bits act once, in the order below, when written with 1:

* ``SNAPSHOT`` copies every counter into the ``COUNT`` registers in one
  cycle, so a pair of ``COUNT_LO`` and ``COUNT_HI`` reads is consistent.
  The snapshot holds every event before the handshake of the ``CMD`` write
  and none after its response.
* ``CLEAR`` sets every counter to 0. With ``SNAPSHOT`` in the same write,
  the snapshot holds the values from before the clear, and every event is
  counted in exactly one of the snapshot and the counters after the clear.
* ``FLUSH`` sends the RX gearbox's partial beat, zero-filled. It needs
  ``run`` = 0 and ``idle`` = 1, and does nothing without a residue.
* ``SOFT_RESET`` empties the datapath, including both gearbox residues,
  and keeps ``run``, the other registers, the counters and the tables. A
  beat that waits at ``tx_amp`` or ``rx_pay`` is kept, valid and unchanged,
  until it is taken. Beats taken on ``tx_pay`` and ``rx_amp`` before the
  response of the ``CMD`` write may be dropped, and the first beat taken
  there after it is bit 0 of the new stream. With the lanes idle, ``tx_pay_ready`` is low for 5 cycles of
  ``clk`` and ``rx_amp_ready`` for 7. The bit clears itself, and the soft
  reset touches no register or table, so the next transfer can follow at
  once.

Tables
~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - table
     - data
   * - 0x1000 + 4i, i < 256
     - top forward entry ``i``
     - ``[7:0]``
   * - 0x1400 + 4i, i < 256
     - top inverse entry ``i``
     - ``[8:0]``
   * - 0x2000 + 4w, w < 256
     - forward SRAM word ``w``: forward entry ``4w + k`` at ``[8k+7:8k]``
     - ``[31:0]``
   * - 0x4000 + 8w, w < 256
     - inverse SRAM word ``w``, bits 31 to 0
     - ``[31:0]``
   * - 0x4004 + 8w, w < 256
     - inverse SRAM word ``w``, bits 63 to 32
     - ``[31:0]``

Bits above an entry read 0 and are ignored on write. Table writes go to
every lane. A write of a low half of the inverse SRAM
is held in a staging register, and a write of a high half writes the whole
word, with the staged low half, to every lane. The staging register keeps
its low half until the next low-half write, so a second high-half write
uses it again. Like the tables, it has no reset. Table reads return the
entry of the lane in ``LANE_SEL``, and each inverse SRAM half is read on
its own. Top tables and SRAMs have no reset and keep their contents
through every reset while the supply is on.

Errors
~~~~~~

A transfer gets SLVERR and has no effect when:

* its address is not a register or table entry above, or not a multiple
  of 4;
* it writes with ``axil_wstrb`` other than 4'b1111;
* it writes a read-only register;
* it writes a format register or ``LANE_SEL`` with a value out of range;
* it reads or writes a table, or writes a format register, while ``run``
  is 1 or ``idle`` is 0;
* it writes ``CMD`` with ``FLUSH`` while ``run`` is 1 or ``idle`` is 0, or
  with ``FLUSH`` and ``SOFT_RESET`` together.

Reads of registers and writes of ``CTRL``, ``CMD`` and ``LANE_SEL`` are
taken at any time.

Operation
~~~~~~~~~

To start after power-on, write the format registers and the tables, then
set ``run``. To change the format:

#. clear ``run``;
#. wait for ``STATUS.idle``;
#. if ``STATUS`` shows RX residue bits that the framer must receive, write
   ``FLUSH`` and wait for the RX residue to reach 0;
#. write ``SOFT_RESET``;
#. write the format registers and the tables;
#. set ``run``.

Write the format registers only while both residues are empty, that is
after a reset or a ``SOFT_RESET``. A format write while a residue is held
is not refused, and the residue is then mapped with the format registers
as they stand.

Clearing ``run`` lowers ``tx_pay_ready`` and ``rx_amp_ready``, and no beat
is taken after the response of the ``CTRL`` write. Complete words already
in the block are mapped and leave; the bits of an incomplete TX word wait
in the TX gearbox. Setting ``run`` again with the same format continues
both streams without a gap.

AXI4-Lite transfers
~~~~~~~~~~~~~~~~~~~

The slave handles one transfer at a time. It accepts a write only with its
address and data together: ``axil_awready`` and ``axil_wready`` rise in the
same cycle, when both valids are high. It accepts the next transfer after
the response of the last one has been taken. When a write and a read are
both waiting, the slave takes the kind that it did not take last, starting
with the write after a core or an AXI reset (a ``SOFT_RESET`` does not
count). Transfers to one register or table entry therefore take effect in
the order in which the slave accepts them, and a read returns the value
after every write accepted before it.

Clocks and resets
-----------------

``axil_aclk`` is ``clk`` divided by two inside the block. Its rising edges
coincide with every other rising edge of ``clk``. It stops only while both
resets are asserted together.

Each reset is synchronized to ``clk`` inside the block and then acts
synchronously. Hold a reset low for at least 8 cycles of ``clk``. A reset
takes effect at the ports at most 4 cycles of ``clk`` after its pin is first
sampled low, and transfers taken before that are discarded by it. The
``axil_aclk`` count of the AXI reset starts when the pin is sampled high:
the slave takes no transfer at the first four rising edges of ``axil_aclk``
after that.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` alone asserted
     - The datapath, both gearbox residues, the counters and their snapshots
       are cleared and ``run`` becomes 0. The format registers, ``LANE_SEL``
       and the tables are kept. ``tx_pay_ready``, ``rx_amp_ready``,
       ``tx_amp_valid`` and ``rx_pay_valid`` are low. The AXI slave answers
       a transfer that it had accepted and not yet answered with SLVERR; a
       write so answered may or may not have taken effect, and a table
       write takes effect in every lane or in none. Until the core
       reset ends, ``axil_awready``, ``axil_wready`` and ``axil_arready``
       stay low. ``axil_aclk`` keeps running.
   * - ``axil_rst_n`` alone asserted
     - The AXI slave returns to idle: ``axil_bvalid`` and ``axil_rvalid``
       fall and every ready is low. A transfer that was accepted is
       dropped; a write may or may not have taken effect. The core domain,
       its registers and its traffic keep running. The slave stays in reset
       for at least four ``axil_aclk`` cycles after ``axil_rst_n`` rises,
       and its first response after the reset belongs to a transfer
       accepted after it.
   * - both asserted together (power-on)
     - As both of the above. The divider stops, so ``axil_aclk`` stops. The
       format registers and ``LANE_SEL`` take their power-on values. The
       slave takes no transfer at the first four rising edges of
       ``axil_aclk`` after ``axil_rst_n`` is sampled high, nor before the
       core reset ends.
   * - ``CMD.SOFT_RESET``
     - The datapath and both gearbox residues are cleared for a few cycles,
       with ``tx_pay_ready`` and ``rx_amp_ready`` low. A beat that waits at
       ``tx_amp`` or ``rx_pay`` stays valid and unchanged until it is
       taken. ``run``, the registers, the counters and the tables are kept.

After a core reset ends, you must set ``run`` again before traffic flows.
A transfer on any port in the first cycle after a reset ends is handled
normally; where a ready is still low, the transfer waits for it.
