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
