# Arete-DM

Arete-DM is the probabilistic-shaping distribution matcher and dematcher of
one slice of a 1.6T coherent DSP. On the transmit side it maps payload bits
to PS-64QAM or PS-16QAM amplitude levels through three layers of lookup
tables, and on the receive side it maps amplitudes back to payload bits,
decoding the rest of a word when one pattern is damaged. Twelve lanes, each
with a forward and an inverse engine and two SRAMs, carry 38.4 amplitudes
per cycle in each direction at 1.41 GHz. The block is one flat level,
`arete_dm`, in ASAP7.

<img src="doc/images/arete_dm_floorplan.png" width="280" alt="arete_dm floorplan">

The picture is A0 of release 1.4 (run 15, `make final`): the 24 SRAMs
(outlined) in a 3 x 4 grid of lane tiles on a 193.752 x 271.350 um core,
registers and clock gates coloured by lane (twelve colours) and by unit
(forward top table blue, inverse top table purple, TX units orange, RX units
green, AXI slave, registers and table loader red), the clock tree and the
clock and reset unit yellow, the logic that synthesis renamed and the cells
added by layout grey, and the pins red on the west, east and south edges.
Each unit is drawn where the placer left it. The regions of the
implementation plan (Floorplan) were only its starting places, and the plan
gives where each unit ended.

## Release 1.4

Release 1.4 is commit 86ba132. It lays out the RTL of release 1.3 again
with two new steps in the clock tree stage, which bring the AXI registers
to the core registers' mean clock arrival and keep hold padding off the
core reset path that the divider's paths share, and with the repair behind
the tree pricing area above a near miss. It also adds three cases to the
`axil_withdrawn` test. One `make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=10` from a clean checkout of it built A0 (run 15) from
synthesis to the GDS, signed it off, made B0 by the ECO on A0's routed
database and signed that off, then built the compact derivative (layout
C12) from synthesis to the GDS and signed it off, each in both modes
(`func` and `shift`, SS, TT and FF with extracted parasitics) with the
release bars, and ran each configuration's own checks. It took 254
minutes. The run is recorded in `runs/r14_release_1_4.rst`, and the
commits after 86ba132 change documents and records only.

| configuration | what it is | verdict |
|---|---|---|
| A0 | the layout of the flow, 114,410 placed instances | **SIGNOFF PASS** (release); every own check passes |
| B0 | A0 with 10 ps hold uncertainty and a 75 ps data transition limit, by a 44-cell ECO | **SIGNOFF PASS** (release); every own check passes |
| compact | the same RTL in a die of 47,287 um2 under B0's limits from its first layout, with 48 groups of spare gates, 119,732 placed instances | **SIGNOFF PASS** (release); own checks fail on utilization alone (72.0% against its own 70.4%), which its floorplan check also reads |

`make` exited with status 2. A0's and B0's sign-off runs and own checks
passed, and the derivative's sign-off passed with the release bars, while
its own utilization check failed. The final DEFs have the SHA-256
5da854ac... (A0), 88da6f55... (B0) and fbc443ff... (the derivative's C12).
The clone had no locked files beside it when A0's sign-off ran, so that run
gave its lock check N/A; `signoff run --only lock` passed it afterwards,
and B0's and the derivative's runs passed it (record r14).

Afterwards, in the run's build, `make equivalence equivalence-b0` proved
A0's and B0's final netlists equal to the RTL and B0's to A0's, and `make
views` wrote the hand-off folders of all three; the derivative's proof ran
inside `make signoff`.

Releases 1.0 to 1.3 (commits 71c33d5, 6065fe7, 1dfb4d9 and 7f44b8b,
records r09, r10, r12 and r13) held A0 run 13 and later run 14, their B0
and, from release 1.2, the derivative's C10 and C11.

**RTL freeze.** The RTL is frozen with the outline of the implementation
plan (Floorplan): a core of 193.752 x 271.350 um (1.40:1) in a die of
198.072 x 275.670 um. `rtl/` last changed in 614745f, for four faults
that failing tests showed (record r13). A later RTL change needs a reason
from a report, a review finding or a failing test.

## Compact derivative

The compact derivative `arete_dm_compact` is the same RTL laid out again
for a cost-down DSP, in a die of 184.356 x 256.5 um (47,287 um2, 13.4% less
than A0's 54,602.5 um2, under the goal of 47,400 um2), under B0's limits
from its first layout and with 48 groups of spare gates (implementation
plan, Compact derivative). Its settings are those of C10 (record r11), and
its layout in release 1.4 is C12. The release run signed C12 off with the
release bars (**SIGNOFF PASS**, 29 groups). Its utilization after routing
is 72.0%, over its own limit of 70.4%, so its own utilization and floorplan
checks fail; its worst tile is at 77.9% (tile 10) against the region
check's 80%.

## Targets and results

Figures of A0, B0 and the derivative come from the release 1.4 run
(commit 86ba132, `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10` on
a clean clone, record r14) unless the last column names another source;
`runs/` describes every run. Sign-off figures are from `signoff run` at SS
with OCV (hold also at FF). B0 and the derivative have A0's RTL, so the
function figures are the same for all three.

| target | limit | A0 (run 15) | B0 (ECO of run 15) | compact (C12) | source |
|---|---|---|---|---|---|
| TX and RX throughput | at least 38.4 amplitudes/cycle | 38.40, 38.40 | same RTL | 38.40, 38.40 | sign-off bench, workload run |
| TX and RX latency | at most 30 cycles | 30, 30 | same RTL | 30, 30 | sign-off bench, latency run |
| line and branch coverage | at least 90% | 97.3%, 94.5% | same RTL | 97.3%, 94.5% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | 87% (26 of 30), 85% (17 of 20) | 87% (26 of 30), 85% (17 of 20) | 87%, 85% | sign-off mutants |
| setup at 709 ps, SS, OCV, 21 ps | WNS at least 0 | +19.3 ps (shift +1.97 ns) | +19.3 ps (shift +1.97 ns) | +17.4 ps (shift +1.97 ns) | sign-off slack |
| hold, all corners | WNS at least 0 at 5 ps (A0), 10 ps (B0, compact) | +8.4 ps at FF | +3.4 ps at FF, at 10 ps | +5.6 ps at FF, at 10 ps | sign-off slack |
| data transition | 100 ps (A0), 75 ps (B0, compact) | passed | passed at 75 ps | passed at 75 ps | sign-off electrical |
| router DRC, LVS, DRC deck | 0, match, no class beyond a stock block's | 0, passed, passed (112 of 560 windows) | 0, passed, passed (112 of 560 windows) | 0, passed, passed (99 of 494 windows) | sign-off routing, lvs, drc |
| static IR drop | at most 3% | 2.21% | 2.21% | 2.72% | sign-off ir; SRAM power estimated |
| power, workload at SS | reported | 170.8 mW | 170.8 mW | 174.0 mW | sign-off power; SRAM power estimated |
| die area | at most 54,603 um2 (A0, B0), 47,400 um2 (compact) | 54,602.5 um2 | 54,602.5 um2 | 47,287.3 um2 | sign-off placement |
| insertion delay | 380 ps (450 through the divider) | 333.9 ps core, 310.3 ps AXI | 333.9 ps core, 310.3 ps AXI | 336.9 ps core, 302.2 ps AXI | own clock check |
| clock skew | 60 ps | 43.3 ps core, 7.6 ps AXI | 43.3 ps core, 7.6 ps AXI | 37.0 ps core, 6.4 ps AXI | own clock check |
| clock transition | 60 ps | 55.8 ps | 55.8 ps | 48.1 ps | own clock check |
| AXI clock offset from the core mean | 30 ps | -2.5 ps registers, +4.3 ps `axil_aclk` | -2.5 ps, +4.3 ps | -12.4 ps, -6.1 ps | own clock check |
| spare flop clock from its tile's mean | 30 ps (compact) | n/a | n/a | 10.7 ps, 48 spare flops | own clock check |
| SLVT share | at most 35% of cells | 14.6% | 14.6% | 18.9% | own Vt check |
| hold buffers | under 7% of cell area | 1.56% (3,560 buffers) | 1.56% | 1.86% (4,387 buffers) | own Vt check |
| utilization | 62% at RTL freeze (A0, B0), 70.4% (compact) | 60.5% | 60.5% | **72.0%, open** | own utilization check |
| utilization per tile and band | at most 80% | 64.2% (tile 6) | 64.2% | 77.9% (tile 10) | own region check |
| placed instances | about 85,000 (estimate) | 84,748 synthesized, 114,410 placed | 114,443 placed | 84,748 synthesized, 119,732 placed | flow, sign-off placement |
| B0 changes | at most 3% of A0's instances (3,433) | n/a | 44 (33 added, 11 resized); sign-off: 33 added, 11 resized, 2 moved | n/a | own count, sign-off frozen |
| B0 macros and power grid | as A0's | n/a | 24 of 24 macros, 32,548 segments and 89,808 vias on 16 layers as A0's | n/a | own frozen check |
| scan shift | every chain | 32 of 32 chains | 32 of 32 chains | 32 of 32 chains, spare flops on them | own scan shift |
| four-state power-on | no unknown control output | 0 unknown cycles in 3 orders | 0 unknown cycles in 3 orders | 0 unknown cycles in 3 orders | own four-state run |
| equivalence | proven | final netlist equal to the RTL | equal to A0's final netlist and to the RTL | final netlist equal to the RTL | `make equivalence`, `make equivalence-b0`, `make compact-equivalence` |

Placed instances count every cell but taps, end caps and fillers. The
estimate of about 85,000 holds for the synthesized netlist; layout adds
buffers for timing, slew and hold, the port buffers and the clock tree, and
rebuilds some logic. The implementation plan (Units, Size) and run record
r07 break the count down.

The power is mostly the SRAMs'. Sign-off's figure at SS on the workload
run splits as follows, in the release 1.4 run. The first two rows are sums
over sign-off's per-instance power table (`power/instances.tsv` in its
folder, column `total_w`), and sign-off adds the third from the
specification's per-macro figures.

| part of sign-off's power, mW | A0 and B0 | compact |
|---|---|---|
| standard cells | 16.5 | 19.7 |
| 24 SRAMs, power of their Liberty at the workload (3.93 mW a macro) | 94.3 | 94.3 |
| 24 SRAMs, the specification's 3.0 mW per `fakeram_256x64` and 2.0 mW per `fakeram7_256x32` | 60.0 | 60.0 |
| total | 170.8 | 174.0 |

The SRAM Liberty is a typical-only black box, and nearly all of its power is
a fixed 1.345 pJ at each clock edge, whether the SRAM is read or not. The
SRAMs are therefore counted at 154.3 mW, about 2.6 times the 60 mW that the
specification assumes for them. The IR drops of 2.21% (A0, B0) and 2.72%
(compact) are computed with that current, so they are estimates as the
power is.

## What is closed and open

Closed at release 1.4: the specification and plan (`doc/`), the reference
model and test cases, the RTL of every unit with the four mends of record
r13, the top-level testbench with twelve runs (the tests of those mends
run inside the `resets` and `control` runs, because sign-off allows at most
twelve, and each fails on the RTL before its mend), coverage, the mutant
bar (26 of 30 caught), the formal proofs (counter saturation, the AXI quiet
register behind the one multicycle path, at most one new top request a
cycle at each top arbiter, and the register lock that both arbiter proofs
rely on), the constraints by mode, the flow from synthesis to GDS with the
clock tree stage that brings the AXI registers to the core registers'
mean, the B0 ECO with its own check of the frozen macros and power grid,
and its sign-off, the compact derivative's flow, the equivalence proofs of
all three netlists, the hand-off views of all three configurations, and
every own check except the derivative's utilization, which its floorplan
check also reads. `signoff/pending` lists that miss under a key of the
project's own.

The derivative (record r11) added to the flow its settings, per-axis SRAM
halos, placement fences, the balancing step, spare gates, the port buffer
mend after global route, its constraints and sign-off configuration, and
own checks of utilization per tile and band and of the spare flops' clock.
A0's settings give nothing of these. `make ci` runs A0's and the
derivative's flows through detailed routing with their early checks and
equivalence proofs; `.ci/run` on a clean clone with an empty HOME passed
on 9476af2 in 63 minutes, before the mends, and has not been run on this
commit.

Open, and known weaknesses:

- The derivative's utilization is 72.0% after routing (C12), over its own
  limit of 70.4%, so its utilization and floorplan checks fail; its worst
  tile is at 77.9% (tile 10) against the region check's 80%. The outline
  was sized on A0's cells, and B0's limits from the first layout cost about
  850 um2 more (hold at 10 ps and the last slew repair to 75 ps; record
  r11). The die area goal of 47,400 um2 is met.
- Four mutants survive. Survivor 8 keeps the length error counter's low
  carry at 0 and shows only after 2**24 length errors, survivor 18 is
  shown unreachable by the forward arbiter proof, survivor 24 is shown
  unreachable by the inverse arbiter proof (no lane's packer enters its
  late-response state), and survivor 26 needs a table read waiting when a
  clear ends, which the register block never has. Both arbiter proofs
  hold the table loader off the arbiters, and the register lock proofs
  show that the lock does so (record r06, attempt 6). The top
  level's busy wiring into the registers, with its one flop, was read and
  not proved, and no proof covers the AXI slave.
- The planned clock trunk and H-tree were not built. The tree builder's
  tree meets the specification's clock targets, as the plan's Clock tree
  section records, but its gated sub-trees are balanced only coarsely.
  `make pair-skew` on OpenROAD's extraction of the final layouts finds up
  to 52.7 ps (run 15) and 61.9 ps (C12) between the inverse engine's field
  registers and its position registers (late launch, early capture). A
  capture skew step, tried on the derivative and not released, closed the
  worst lane's gap by 3.2 ps only (record r12).
- In the derivative, as in A0, the placer spreads each lane beyond its
  tile, and the SRAM address registers do not sit at the SRAM pins.
- The repair on extracted wires after detailed routing has no plain
  OpenROAD version in `flow/`, so a flow without the layout tool of
  `tools/` leaves it out.
- The SRAMs have typical views and no layout, so their timing, power and IR
  drop are estimates and they are black boxes in LVS and DRC. The DRC deck
  ran on 112 of A0's and B0's 560 windows and on 99 of the
  derivative's 494.

## Using the repository

You need, on the machine: the sign-off command `signoff` (the project's
sign-off; only `SIGNOFF PASS` counts), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Yosys, Verilator,
SymbiYosys with Yices, KLayout, Python 3.11 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, formal proofs, unit tests, sign-off's function checks, A0's and the derivative's flows through detailed routing with their checks, early sign-off checks and equivalence proofs |
| `make signoff` | A0's flow to the GDS as far as it changed, A0's whole sign-off and own checks, the B0 ECO with B0's whole sign-off and own checks, then the derivative's flow, sign-off and own checks (`SIGNOFF_FLAGS` gives the sign-off options, `--record` by default, `SIGNOFF_JOBS` the cores of each sign-off run, 4 by default, and `CHECK_JOBS` the own checks run side by side, 4 by default) |
| `make compact-final`, `make signoff-compact` | the derivative's flow to its final files in `build/compact`, and its sign-off and own checks; `compact-` runs any flow target for the derivative |
| `make final` | the flow through routing to the final DEF, netlist, GDS and pictures |
| `make eco` | the B0 ECO on A0's routed database and A0's sign-off parasitics |
| `make views` | the hand-off folders of A0, B0 and the derivative under `build/handoff` (`make views-a0`, `views-b0` or `views-compact` writes one) |
| `make equivalence`, `make equivalence-b0` | the equivalence proofs of A0's final netlist against the RTL, and of B0's against A0's and the RTL |
| `make checks`, `make checks-b0` | the own checks of clock tree, Vt share, hold buffers, utilization, utilization per lane tile and band, scan shift, four-state power-on and B0 timing, and for B0 the change count and the check of its macros and power grid against A0 |
| `make paths` | the 20 worst setup endpoints of the final layout at SS (`PATHS_FROM` keeps paths from the named registers) |
| `make pair-skew` | the clock arrival gap between each lane's inverse field and position registers |
| `make rcx-spef` | OpenROAD's extraction of a final layout (`CHECK_LAYOUT`) into `RCX_DIR/SS.spef`, for `make pair-skew` on a layout without a sign-off run |
| `make compact-final COMPACT_BUILD=... COMPACT_SETTINGS=...` | a trial build of the derivative with other settings, such as `flow/compact_skew.tcl` (the capture skew step) |
| `make formal` | the counter saturation, AXI quiet register, top arbiter request and register lock proofs, and the check that no gated flop reaches a request property |
| `make bench` | every run of the top-level testbench |
| `make place` | synthesis and the flow through placement, each stage redone only when its inputs change |
| `make early` | sign-off's early check on the placed design |

`build/` holds everything that is built; keep it out of the repository.
`tools/README.rst` names the tools and the steps that each one runs.

## Documents

- `doc/interface.rst`: ports, registers, word format and behaviour.
- `doc/plan.rst`: the implementation plan with floorplan, outline, clocking, size and budgets.
- `doc/integration.rst`: the hand-off views of both revisions and how to place the block.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/model.rst`: the reference model and its table sets.
- `runs/runs.rst`: the table of runs and their records.
