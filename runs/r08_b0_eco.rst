B0 ECO: 10 ps hold uncertainty and a 75 ps transition limit
===========================================================

B0 is A0 with the hold uncertainty raised from 5 ps to 10 ps in both modes
and the data transition limit lowered from 100 ps to 75 ps. The clock
transition limit (60 ps) and the setup uncertainty (21 ps) stay. The ECO is
a stage on A0's routed database, ``make eco``, which reads sign-off's A0
parasitics at SS and FF and the B0 constraints that ``eco/`` makes by
patching copies of A0's. A0's RTL, constraints and flow are unchanged. The
stage was written and first run on run 12 (one buffer and three resized
cells); the figures below are from run 13, the A0 of release 1.0.

Cause
-----

On sign-off's A0 parasitics with the B0 constraints, no endpoint missed hold
at either corner. The worst hold slack was +2.5 ps at FF and +14.2 ps at
SS, because A0 was repaired with a hold margin of 5 ps after the tree and
4 ps on the routed wires. At SS 64 pins on 35 nets broke the new transition
limit. Run 13 has more such nets than run 12 had (3 pins), because its
``scan_en`` tree is built for slew and load only and runs closer to the old
100 ps limit.

Fix
---

The stage repairs transition with 5% of the limit in hand and then hold at
both corners with the HB delay cells freed. Clock nets and their drivers are
dont_touch during the repairs, and every unchanged cell is locked while the
new and resized cells are legalized. The wires of the touched nets are taken
off and routed again, incrementally in the global route and then in detail.
The router ended with 0 violations, and no net is left unrouted. The whole
stage takes under a minute, and the GDS and picture another half minute.

The change is 27 added buffers (BUFx2 RVT) and 13 resized cells, 40 of
A0's 115,462 instances against the limit of 3,463 (3%). One resized cell,
``_093675_`` (INVx1 to INVx2 LVT), was legalized one row lower. The hold
repair found no endpoint to mend. With a hold margin of exactly 0 the repair
would also pad endpoints that meet hold narrowly (on run 12, 350 changes),
so the stage runs with a margin just under zero, which repairs only
endpoints that miss.

Results
-------

A0 figures are sign-off's on run 13 (``--only slack,electrical,parasitics``)
and the ECO stage's reading of sign-off's A0 parasitics under the B0
constraints. B0 figures are from ``signoff run signoff/arete_dm_b0.toml
--only frozen,slack,electrical,parasitics`` and the own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (run 13)
     - B0
   * - setup WNS, func SS (ps)
     - +16.9
     - +16.9
   * - hold WNS at 10 ps, SS / FF (ps)
     - +14.2 / +2.5
     - +14.2 / +2.5
   * - pins over 75 ps at SS
     - 64 on 35 nets
     - 0
   * - instances, taps and fillers aside
     - 115,462
     - 115,489
   * - cells added, resized, moved, removed (sign-off frozen)
     - n/a
     - 27, 13, 1, 0
   * - nets rerouted (sign-off frozen)
     - n/a
     - 88

Sign-off's frozen check passed all 10 items against A0's final DEF: ports,
logic, clock tree, pins, pin order, outline and the power layers V7, M8, V8
and M9. A first run that also kept placement failed on the one resized cell
that moved a row; placement is not kept, since the limits allow moved cells
within the 3%. The own count puts that cell under resized, so it counts 40
changed instances where sign-off's figures add to 41.

The B0 netlist was proved equal to A0's final netlist, register by register
with the scan chains, and to the RTL (``make equivalence-b0``, 30 seconds).
On run 12 both proofs failed, as they must, on a copy whose
``axil_rdata[0]`` buffer is an inverter (``make equivalence-b0-bad-input``),
and the change count failed on a copy with 4% of the cells moved one site
(``make checks-b0-bad-input``).

The whole B0 sign-off and the own checks on B0 ran with release 1.0 (run
records of the release).

Not run
-------

The ECO stage times with the layout's own extraction after routing, not
with sign-off's, so its last reading (setup +13.9 ps) is below sign-off's.
