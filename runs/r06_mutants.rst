Mutant bar: top table contention and reset offsets
===================================================

Sign-off's mutant check on run 12's sources caught 25 of the 30 mutants
drawn over all modules, one short of the bar of 26. The five survivors were:

::

   survivor 17 (all): rtl/dm_rx_counters.sv:107: 'full | (carry & (&high))' stuck at 0, in the logic of u_rx_counters.counter_read
   survivor 18 (all): rtl/dm_top_arbiter.sv:51: bit 10 of '~eligible + 1'b1' stuck at 0, in the logic of u_top_fwd.u_arbiter.pick_any
   survivor 24 (all): rtl/dm_inv_engine.sv:738: g_lane[9].u_lane.u_inv.body_state[0] stuck at 1 in 'body_state == BODY_FULL'
   survivor 26 (all): rtl/dm_inv_engine.sv:357: bit 0 of a constant inverted in 'if (clear) begin', in the logic of g_lane[1].u_lane.u_inv.loader_live
   survivor 29 (all): rtl/dm_inv_engine.sv:195: u_clock_reset.rst stuck at 0 in 'rst | flush', in the logic of g_lane[8].u_lane.u_inv.clear

Survivor 18 changes the pick only when lane 10 is the lowest waiting lane
and no lane above the last pick waits. Survivor 24 shows a word in the
inverse packer's late-response state (``BODY_NO_TOP``), which is entered
only when a top response comes later than the packer needs it. Both need
two lanes to wait at a top arbiter in one cycle. The mutant check took 14
minutes at ``-j 4``.

Attempt 1: release offsets at the ports
---------------------------------------

A lane's top request follows its own reads, so contention was looked for
where two independent events start reads together: a lane held full that
drains, and a starved lane that gets a new word. The probe
(``tests/unit/run_contention_probe.sh``) fills the block with the output
held, then releases the output and the input with an offset of -30 to +30
cycles, for every fill that fits, and checks every word. It counts cycles
with more than one request, with more than one new request and with more
than one request waiting (contention) at each arbiter, and entries into
``BODY_NO_TOP``.

::

   PROBE: TX fill 42 does not fit in the block, sweep ends
   PROBE: RX fill 53 does not fit in the block, sweep ends
   PROBE: forward arbiter: 158821 cycles with more than one request, 0 with more than one new request, 0 contention cycles
   PROBE: inverse arbiter: 194309 cycles with more than one request, 0 with more than one new request, 0 contention cycles
   PROBE: late-response state entered 0 times

That is 29 fills on TX and 40 on RX, 4,209 release points in all. Requests
overlap in most busy cycles, because each one stays up until its response,
but no two ever arrive together and none waits. On TX a drain does not
start reads at all: the forward engine raises its request when the dispatch
hands it a word, and the dispatch hands out one word per cycle. On RX a
drain starts the reads of a word that waits behind two others in the same
lane, while the dispatch and the collector visit the lanes in the same
order, so the lanes' word counts differ by at most one and such a drain
does not fall on another lane's first read. This caught no mutant.

Attempt 2: random pacing on all four streams
--------------------------------------------

The same probe then ran 60 rounds of 640 words each way with every stream
switched on and off in runs of up to 10 to 60 cycles. Contention and late
responses stayed at 0 in every round (the counts above include these
rounds). On an arbiter changed to pick a lane again in its response cycle,
the same probe counted 738 contention cycles on the inverse arbiter and 61
entries into ``BODY_NO_TOP``, so the counters work. This caught no mutant.

Attempt 3: a proof at each arbiter
----------------------------------

A check bound to every ``dm_top_arbiter`` (``tests/formal/top_arbiter_check.sv``)
asserts at most one new request and at most one waiting request per cycle.
With the TX dispatch, the twelve forward engines and the forward arbiter,
it is proved by k-induction, together with the statement that the
round-robin fallback only ever picks lane 0, so survivor 18 changes nothing
that the ports can reach. Clock gates and SRAMs are cut out, since only
data flops sit behind them, and the loader is held off the arbiter, as the
register block's lock does while lanes are busy (that lock is not part of
the proof). The proof fails on a dispatch that sends one word to two lanes
and on an arbiter that picks a lane twice:

::

   formal: tx_top_requests: pass as expected
   formal: tx_top_requests_two_lanes: fail as expected
   formal: tx_top_requests_repick: fail as expected

The same check on the RX dispatch, engines and collector, with the gearbox's
readies left free, stays undecided (``tests/formal/run_rx_requests.sh``):
induction fails at the engine's own assertion that no top pattern comes
while the last response is open, from a state that no reset reaches. No
invariant on the order in which lanes start their reads was written, so
survivor 24 stays unproved. The bound check also held in all 12 bench runs
(``REQUEST_CHECK=1 tests/run_bench.sh``, 15.2 s), and it stops the probe on
the faulty arbiter above.

Attempt 4: table accesses against resets
----------------------------------------

The new bench run ``+test=offsets`` reads an inverse SRAM half in every
lane at AXI offsets 0 to 3 after a soft reset and after a flush, reads a
table first after a core reset in every lane, and asserts ``rst_n`` 0 to 23
cycles after the slave accepts an inverse table write. The interface
specification lets a write cut by a core reset take effect or not. The run
requires it to do either in every lane, because table writes go to every
lane. Survivor 29 leaves lane 8's inverse engine running in the first cycle
of a core reset, so that lane alone finishes the cut write. On a copy of the
RTL with that change in lane 8:

::

   [25785] ERROR rst_n 3 cycles after a table write (response 2): lane 8 holds ffe00104, lane 0 00000104
   BENCH FAIL

Survivor 26 sends a read-valid pulse from lane 1 two cycles after every
clear ends. The soft reset and the table read that follows it both pass
through the register block, which takes one request at a time, and the
core reset clears the loader's wait, so no table read is waiting when the
pulse comes. The sweep above did not catch it even with the change in every
lane.

Result
------

With the offsets run in the bench, sign-off (``--only
lock,design,bench,coverage,mutants -j 4``, 15 minutes) caught mutant 29 and
met the bar:

::

   29,all,caught,test=offsets,"rtl/dm_inv_engine.sv:195: u_clock_reset.rst stuck at 0 in 'rst | flush', in the logic of g_lane[8].u_lane.u_inv.clear"
   fail pending/all: nothing fails under the pending row arete_dm:mutants:all: remove the row

The mutant row was then taken out of the pending list, and the same
command passed (14 minutes):

::

   PASS  bench        15 of 15 items passed, 133 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  mutants      2 of 2 items passed, 819 s

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules (bar 26 of 30)
     - 25 of 30 (83%)
     - 26 of 30 (87%)
   * - mutants caught, control logic (bar 14 of 20)
     - 17 of 20
     - 17 of 20
   * - bench runs, time of all runs (``tests/run_bench.sh``)
     - 11, not measured
     - 12, 20.7 s (offsets run 1.4 s)
   * - contention cycles, forward / inverse arbiter
     - not measured
     - 0 / 0
   * - entries into ``BODY_NO_TOP``
     - not measured
     - 0

Survivors 17, 18, 24 and 26 remain. Survivor 18 is shown unreachable by the
TX proof, survivor 24 is not reached by any run or probe and is not proved
unreachable. Survivor 17 needs a counter at 2**48, and survivor 26 a lane
table read that is waiting when a clear ends, which the register block never
has.

Not checked: the RX request proof (undecided), the register lock that keeps
the loader off the arbiters (assumed in the TX proof), and survivor 17,
which needs a counter at 2**48 and is covered by the saturation proofs in
``tests/formal/run.sh`` instead.

Attempt 5: inverse arbiter proof
--------------------------------

The RX request harness (``tests/formal/rx_top_requests.sv``) now carries
invariants of its own, each stated as an assertion and proved with the rest.
With them k-induction closes at depth 2. The proof takes in the RX dispatch,
the twelve inverse engines, the collector and the inverse arbiter from
reset, with the amplitude stream, ``run``, ``flush``, ``rst``, the formats,
the table data and both gearbox readies left free. It proves at most one new
top request and at most one waiting request per cycle, the engines' own four
assertions, and that no lane's packer enters ``BODY_NO_TOP``. The loader is
held off the arbiter and off the lanes' SRAM ports, and scan enable is held
at 0. These are the only assumptions besides the start from reset. As in
attempt 3, the register lock that keeps the loader away while lanes are busy
is not part of the proof.

Before this, induction failed at the engine's assertion on an open response
(``dm_inv_engine.sv:808``) from a state in which the dispatch pointer was 0
and the read slots and pipeline stages of the lanes did not match. The
harness adds a few registers of its own: a pointer to the lane that starts a
word next, each lane's cycles since its last start and since its last final
middle entry, and last cycle's deliveries and collector transfers. The
invariants relate these to the design:

.. list-table::
   :header-rows: 1

   * - group
     - invariant
   * - read pipeline
     - A reading lane's slot matches its table and entry, and its live and
       data stages hold the slots just before it. The cycles since the
       lane's last start equal its slot while it reads.
   * - start order
     - Only the lane at the start pointer can start a word. Lanes that
       started more recently have fewer cycles since their start, so no two
       lanes read the same slot, and their live and data stages differ too.
   * - words in turn
     - The words a lane holds that have not started, and those that have
       started but not left for the collector, differ between lanes only as
       the dispatch, start and collector pointers place them.
   * - input buffer
     - Buffer pointers, the lane's ready and the dispatch's registered ready
       agree, so the lane at the dispatch pointer has room.
   * - held word
     - A lane that holds a word while not reading is blocked by its packer,
       or got the word or had its packer emptied in the last cycle.
   * - top entry
     - Request, grant, response and hold register follow the cycles since
       the lane's last final middle entry (1 for the grant, 2 for the
       response, 3 or more for the hold). ``BODY_PLACE1`` to ``BODY_PLACE3``
       come at least 1 to 3 cycles after it, and a word waiting for the
       packer means that no other word is being read.

Covers show that the invariants constrain cases that the design reaches: a
lane starting a word at the last slot of the one before (step 26), two top
requests open at once (step 29), and a lane starting as the collector empties
its packer (step 33). The deeper cases need about 50 cycles, and a cover run
with the invariants in place stopped at step 44 after 30 minutes. Without
them (``REQUESTS_ONLY``) it reaches two words waiting to start in one lane at
step 49 and a word waiting for its packer at step 50. That run takes 8.5
minutes, so you start it with ``FORMAL_DEEP=1``, and by default the script
names it as not run. The invariants slow bounded runs in the same way, so
the repicking arbiter below is also checked without them. With them, a
bounded run did not get past step 22 in 27 minutes, while the first top
requests come after about 25 cycles.

::

   formal: rx_top_requests: pass as expected
   formal: rx_top_requests_cover: pass as expected
   formal: rx_top_requests_two_lanes: fail as expected
   formal: rx_top_requests_two_slots: fail as expected
   formal: rx_top_requests_repick: fail as expected
   formal: rx_top_requests_deep_cover: pass as expected
   17 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - job in ``tests/formal/run.sh``
     - input
     - result
     - time
   * - ``rx_top_requests``
     - design, k-induction at depth 2
     - pass
     - 100 to 135 s
   * - ``rx_top_requests_cover``
     - design, covers to depth 34
     - all three reached
     - 16 s
   * - ``rx_top_requests_deep_cover``
     - design without invariants, covers to depth 52
     - both reached
     - 510 s
   * - ``rx_top_requests_two_lanes``
     - dispatch sends one word to two lanes
     - fails at step 5 (bus to one lane, words in turn)
     - 11 to 15 s
   * - ``rx_top_requests_two_slots``
     - collector offers two lanes a slot
     - fails at step 2 (collector slot at its pointer)
     - 7 s
   * - ``rx_top_requests_repick``
     - arbiter picks a lane again in its response cycle
     - fails at step 31 (more than one request waits)
     - 96 s

The proof replaces ``tests/formal/run_rx_requests.sh`` and runs from ``make
formal``. The whole of ``tests/formal/run.sh`` took 4 minutes 42 seconds,
and 13 minutes 20 seconds with ``FORMAL_DEEP=1``.

Survivor 24 is shown unreachable. Its mutant differs from the design only
while a lane's packer is in ``BODY_NO_TOP``, and that state is proved never
to be entered, in any lane, with the loader off the arbiter. It stays in the
mutant count, because neither the design nor the draw is changed for it.
By the arbiter's code, the state is entered when the loader reads the top
table in the cycle that a lane's request arrives, because the arbiter serves
the loader first (this was read, not run). The register lock is what keeps
that from happening, and it is not proved.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - RX request proof
     - undecided (induction fails at depth 4 in 3 s)
     - proved at depth 2
   * - ``BODY_NO_TOP``
     - not entered in any run or probe, not proved
     - proved unreachable
   * - items in ``tests/formal/run.sh``
     - 11
     - 16 (17 with ``FORMAL_DEEP=1``)

Not checked: the register lock, as before. The request check is not seen to
fail from reset with the invariants in place on a fault that needs a top
request, because such runs are too slow. The deep covers run only on
request, and the inverse arbiter's fallback pick is not checked, since
survivor 18 lies in the forward arbiter.

Attempt 6: register lock
------------------------

Both arbiter proofs hold the table loader off the arbiters and the lanes'
SRAM ports. The register block does this with its lock (``locked = run ||
!idle``), which refuses a table access with SLVERR. Three new proofs in
``tests/formal/run.sh`` now show that the lock does its job from reset:
whenever the loader drives any of its eight enables (write or read, forward
or inverse, lane SRAM or top table), and in the next cycle, when the lanes
hold their registered copies, the datapath holds no work. Work is:

.. list-table::
   :header-rows: 1

   * - unit
     - work in flight
   * - TX gearbox
     - ``word_valid`` or ``have_word``
   * - TX and RX dispatch
     - a word on the lane bus (``lane_valid``)
   * - forward engine
     - ``next_valid``, ``req_q``, ``next_top_valid``, ``active``,
       ``tag1_valid``, ``tag2_valid`` or ``out_valid``
   * - inverse engine
     - a full input buffer, ``read_active``, ``live_valid``, ``data_valid``,
       ``place_pending``, a packer state other than ``BODY_EMPTY``,
       ``top_inv_req`` or ``top_hold_valid``

A lane's top requests (``tx_in_valid || req_q`` and ``top_inv_req``) are
part of its work, so no lane requests a top table while the loader uses it,
and no engine starts a read that would meet the loader at the SRAM. A load
cut by a core reset is not followed into the next cycle, because the reset
clears the lanes' copies.

The cut
~~~~~~~

Rather than take in the whole block with its 24 engines, the proof is split
at the busy inputs of the register block. All three proofs
turn clock gates into flop enables (``formalff -declockgate``), so that the
register block's request and table flops, which sit behind gates, keep
their values as in the design.

.. list-table::
   :header-rows: 1

   * - proof
     - modules
     - free
     - assumed
   * - ``lock_control``
     - clock and reset, registers, table loader
     - the register request port, both reset pins after the first four
       cycles, the busy, residue and counter inputs, the loader's read data
     - scan off, and the datapath's work follows the three rules below
   * - ``lock_lane``
     - one ``dm_lane`` with both engines, SRAMs cut out
     - every input: formats, streams, top responses, loader bus, ``rst``,
       ``flush``
     - words arrive as the dispatches hand them over (below)
   * - ``lock_path``
     - TX gearbox, TX and RX dispatch at 12 lanes
     - streams, ``run``, word size, lane readies, ``rst``, ``flush``
     - word size from 43 to 112 bits

The AXI slave is left out. A free request port covers every order and
spacing in which the slave can present requests, so the register block's own
spacing is all that the proof relies on. The control proof treats the
datapath's work as a free signal that keeps three rules, and the other two
proofs show that the real work keeps them:

.. list-table::
   :header-rows: 1

   * - rule in ``lock_control``
     - shown by
   * - Work begins only from a beat taken in the cycle before, which needs
       ``run`` two cycles before, or when the word size has just changed.
     - ``lock_path`` for the gearbox and dispatches, ``lock_lane`` for
       lanes, whose work begins only from a word on their bus
   * - A reset or flush leaves no work in the next cycle.
     - ``lock_lane``, ``lock_path``
   * - Work shows on the busy inputs one cycle later.
     - ``lock_lane`` for the forward engine and for inverse work that is two
       cycles old. Newer inverse work came from the RX bus in the last
       cycle, and ``lock_path`` shows the RX dispatch busy for that word.
       The path's busy reaches the registers through one flop in the top
       level, which was read and not proved.

The lane proof has every input of a lane free except the hand-over rules, so
it holds for each of the 12 lanes. Those rules are that a TX word comes on
the lane's ready of two cycles before, an RX word on its ready of three
cycles before, with no reset or flush since and no other word in the three
cycles before. ``lock_path`` proves them for every lane at 12 lanes, and
``lock_control`` proves the word size range that ``lock_path`` assumes. The
inverse engine's own assertions are removed in the lane proof, because a
free loader breaks the one on loader accesses during reads. They are proved
in the RX arbiter proof. SRAM read data and top responses are free, which only
widens what is proved.

Bad inputs
~~~~~~~~~~

::

   formal: lock_control: pass as expected
   formal: lock_control_cover: pass as expected
   formal: lock_control_run_only: fail as expected
   formal: lock_control_no_busy: fail as expected
   formal: lock_lane: pass as expected
   formal: lock_lane_cover: pass as expected
   formal: lock_lane_output: fail as expected
   formal: lock_path: pass as expected
   formal: lock_path_handover: fail as expected
   25 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - job
     - input
     - result
     - time
   * - ``lock_control``
     - design, k-induction at depth 12
     - pass
     - under 1 s
   * - ``lock_control_cover``
     - lane SRAM read and top table read after reset
     - both reached at step 11
     - under 1 s
   * - ``lock_control_run_only``
     - ``locked = run``
     - fails at step 17 (table access on work)
     - 1 s
   * - ``lock_control_no_busy``
     - idle without ``!any_busy``
     - fails at step 17
     - 1 s
   * - ``lock_lane``
     - design, k-induction at depth 6
     - pass
     - under 1 s
   * - ``lock_lane_cover``
     - finished word in each engine
     - forward at step 27, inverse at step 32
     - 1 s
   * - ``lock_lane_output``
     - forward busy without ``out_valid``
     - fails at step 28 (work not on busy)
     - 1 s
   * - ``lock_path``
     - design, k-induction at depth 6
     - pass
     - under 1 s
   * - ``lock_path_handover``
     - RX dispatch busy without ``sent_recently``
     - fails at step 5 (word just handed over not on busy)
     - under 1 s

The nine jobs take 9 seconds, and the whole of ``tests/formal/run.sh`` took
4 minutes 15 seconds.

A copy of the registers in which idle drops the settle count (``idle <=
!run && !any_busy``) was also run, outside the script, and the lock proof
passes on it. A beat taken in the last cycle of ``run`` shows on the busy
inputs two cycles later and clears idle five cycles after ``run`` falls. The
register block cannot execute its next request sooner than six cycles after
the one that cleared ``run``, because each request waits for the AXI clock's
phase twice, so the lock holds without the settle count. The settle count is
therefore margin for the lock. What it does for the idle bit in the status
register was not checked.

Open
~~~~

The step from this proof to the arbiter proofs is an argument on the code,
not a proof. Those proofs hold the loader's enables at 0, while the design
uses them when no lane works. With no request, the arbiter picks no lane
during a loader read, so its grant, response and priority flops keep their
values and only the index and data registers change. In a lane, a loader
access changes only the SRAM contents and address, data registers that a
new word loads before it uses them, and the start of an inverse word, which
it delays. The one-flop path busy register and
the lane busy wiring of the top level were read, not proved. The AXI slave
and the status register's idle bit are not covered.

Attempt 7: clock gates in the request proofs
--------------------------------------------

The request proofs of attempts 3 and 5 ran with one clock and with
``dm_clock_gate`` and the SRAMs as black boxes. With one clock, a flop
clocked by a black box's free ``gclk`` loads in every cycle, which is
neither what the design does nor a superset of it. The cut was therefore
sound only if no gated flop reaches a property.

A search (``tests/formal/gated_cone.sh``) flattens each request harness with
the gates and SRAMs as black boxes, marks the flops clocked by a gate's
``gclk`` and walks back from every assertion, assumption and cover, through
flops as well. The harnesses' own invariants, the engines' assertions and
the bound arbiter check are all included. No gated flop and no SRAM output
reaches a property:

.. list-table::
   :header-rows: 1

   * - harness
     - properties
     - clock gates
     - gated flops (bits)
     - flops in the cone (bits)
     - gated flops in the cone
   * - ``tx_top_requests``
     - 7
     - 109
     - 133 (6736)
     - 141 (362)
     - 0
   * - ``rx_top_requests``
     - 936
     - 146
     - 294 (8794)
     - 232 (556)
     - 0
   * - ``rx_top_requests`` with ``REQUESTS_ONLY``
     - 53
     - 146
     - 294 (8794)
     - 229 (520)
     - 0
   * - TX dispatch copy with its control flops on ``bus_clk`` (bad input)
     - 7
     - 109
     - 137 (6774)
     - 141 (362)
     - 3 (36)

On the bad input the search names ``u_dispatch.pointer``, ``ready_seen`` and
``lane_valid`` and exits with an error. The four runs take 6 seconds. In the
designs that the solver gets, no gate and no gated flop is left at all,
because a harness has no outputs and ``prep`` removes every cell outside the
property cones. The old form was therefore sound.

The request proofs now read ``rtl/dm_clock_gate.sv`` with the kit gate's
model and run ``flatten`` and ``formalff -declockgate``, as the lock proofs
do, with the SRAMs still cut out (``tests/formal/cut_rams.sv``). A later
change that puts a request flop behind a gate is then proved with the gate's
real enable. The designs that the solver gets are the same in both forms,
with equal counts of every cell type (names of merged wires differ), and
every verdict is unchanged:

.. list-table::
   :header-rows: 1

   * - job
     - black-boxed gate
     - gate as enable
   * - ``tx_top_requests``
     - pass, 1 s
     - pass, 1 s
   * - ``tx_top_requests_two_lanes``
     - fail, 1 s
     - fail, 1 s
   * - ``tx_top_requests_repick``
     - fail, 1 s
     - fail, 1 s
   * - ``rx_top_requests``
     - pass, 129 s
     - pass, 94 s
   * - ``rx_top_requests_cover``
     - pass, 17 s
     - pass, 14 s
   * - ``rx_top_requests_two_lanes``
     - fail, 11 s
     - fail, 10 s
   * - ``rx_top_requests_two_slots``
     - fail, 6 s
     - fail, 5 s
   * - ``rx_top_requests_repick``
     - fail, 61 s
     - fail, 62 s

The whole of ``tests/formal/run.sh`` gave 25 passed and 0 failed in both
forms, in 4 minutes 9 seconds before and 3 minutes 32 seconds after. With
``FORMAL_DEEP=1`` and the gate as enable it gave 26 passed and 0 failed in
12 minutes 35 seconds, with the deep cover reached in 513 s and
``rx_top_requests`` proved in 117 s. The RX proof's time varies by about a
third between runs, as in attempt 5, so the gate form is not faster.

The search is run by hand and is not part of ``make formal``.
``tests/formal/cut_cells.sv`` is now used only by the search, and its comment
says so.
