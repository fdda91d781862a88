B0 ECO on run 12: 10 ps hold uncertainty and a 75 ps transition limit
=====================================================================

B0 is A0 (run 12) with the hold uncertainty raised from 5 ps to 10 ps in
both modes and the data transition limit lowered from 100 ps to 75 ps. The
clock transition limit (60 ps) and the setup uncertainty (21 ps) stay. The
ECO is a stage on A0's routed database, ``make eco``, which reads sign-off's
A0 parasitics at SS and FF and the B0 constraints, which ``eco/`` makes by
patching copies of A0's. A0's RTL, constraints and flow are unchanged.

Cause
-----

On sign-off's A0 parasitics with the B0 constraints, no end missed hold at
either corner. The worst hold slack was +5.2 ps at FF and +18.9 ps at SS,
because A0 was repaired with a hold margin of 5 ps after the tree and 4 ps
on the routed wires. One data net broke the new transition limit at SS:

::

   Pin                                   Limit   Slew  Slack
   ---------------------------------------------------------
   _116486_/B2                            75.0   76.8   -1.8 (VIOLATED)
   _116486_/B3                            75.0   76.8   -1.8 (VIOLATED)
   rebuffer31339/Y                        75.0   75.9   -0.9 (VIOLATED)

Fix
---

The stage repairs transition with 5% of the limit in hand and then hold at
both corners with the HB delay cells freed. Clock nets and their drivers are
dont_touch during the repairs, and every unchanged cell is locked while the
new and resized cells are legalized. The wires of the 7 nets whose pins
changed are taken off and routed again, incrementally in the global route
and then in detail. The router ended with 0 violations, and no net is left
unrouted. The whole stage takes under a minute, and the GDS and picture
another half minute.

The change is one buffer and three resized cells. The net's driver
``rebuffer31339`` went from INVx2 RVT to LVT, ``load_slew113908`` (BUFx2 LVT)
was added, ``rebuffer10346`` went from BUFx3 SLVT to BUFx2 RVT and
``load_slew101178`` from BUFx2 RVT to LVT. That is 4 of A0's 116,813
instances, against the limit of 3,504 (3%). The hold repair found no end to
mend. With a hold margin of exactly 0, the repair also padded 443 ends that
meet hold narrowly, with 319 buffers and 27 resized cells (350 changes in
all), and with a margin of 2 ps it made 833 changes. The stage therefore
runs with a margin just under zero, which repairs only ends that miss.

Results
-------

Setup and hold are sign-off's: for A0 from the whole sign-off of run 12,
whose setup limits B0 keeps, and from the ECO stage on sign-off's A0
parasitics with the B0 constraints; for B0 from ``signoff run
signoff/arete_dm_b0.toml --only frozen,slack,electrical``. Utilization and
the hold buffer share are the own checks' (``make checks`` on A0,
``make checks-b0`` on B0).

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (run 12)
     - B0
   * - setup WNS, func SS (ps)
     - +8.8
     - +8.9
   * - hold WNS at 10 ps, SS / FF (ps)
     - +18.9 / +5.2
     - +18.9 / +5.2
   * - data nets over 75 ps at SS
     - 1 (3 pins, worst 76.8 ps)
     - 0 (worst 71.0 ps)
   * - instances, taps and fillers aside
     - 116,813
     - 116,814
   * - cells added, resized, moved, removed
     - n/a
     - 1, 3, 0, 0
   * - utilization
     - 60.2%
     - 60.2%
   * - hold buffers, share of cell area
     - 3,796, 1.67%
     - 3,796, 1.67%

Sign-off's frozen check passed all 11 items against A0's final DEF: ports,
logic, clock tree, placement, pins, pin order, outline and the power layers
V7, M8, V8 and M9. It counted 1 cell added, 3 resized, 0 moved and 7 nets
rerouted, the same as the ECO's own count.

The B0 netlist was proved equal to A0's final netlist, register by register
with the scan chains, in 4 seconds, and to the RTL as A0's is, in under half a minute
(``make equivalence-b0``). Both proofs failed, as they must, on a copy whose
``axil_rdata[0]`` buffer is an inverter (``make equivalence-b0-bad-input``),
and the change count failed on a copy with 4% of the cells moved one site
(``make checks-b0-bad-input``).

The own checks passed on B0 with the parasitics of that partial sign-off
(``make checks-b0``): clock insertion 327.0 ps and skew 28.8 ps, clock pin
slew 56.7 ps, SLVT share 17.6%, utilization 60.2%, all 32 scan chains shift,
the four-state runs, and the B0 timing check with 0 hold misses and 0 nets
over 75 ps at both corners.

Not run
-------

The whole B0 sign-off (``make signoff-b0``) was not run. Lock, the function
and logic checks, layout, DRC, LVS, power, IR drop and the other timing
groups are open on B0. Pending rows of A0 (``arete_dm:``) do not cover the
B0 configuration, whose rows are keyed ``arete_dm-b0:``, as a probe row on
the frozen check showed. B0 has A0's RTL and testbench, so its mutant
figure is expected to be A0's 83%, and ``signoff/pending`` lists that miss
for B0 too; the mutants check itself was not run on B0. The B0 limits file
has no locked copy yet, so the lock check cannot pass on B0 until it has.
