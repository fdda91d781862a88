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

The picture is A0 of releases 1.0 to 1.2 (run 13, `make final`): the 24 SRAMs
(outlined) in a 3 x 4 grid of lane tiles on a 193.752 x 271.350 um core,
registers and clock gates coloured by lane (twelve colours) and by unit
(forward top table blue, inverse top table purple, TX units orange, RX units
green, AXI slave, registers and table loader red), the clock tree and the
clock and reset unit yellow, the logic that synthesis renamed and the cells
added by layout grey, and the pins red on the west, east and south edges.
Each unit is drawn where the placer left it. The regions of the
implementation plan (Floorplan) were only its starting places, and the plan
gives where each unit ended.

## Release 1.2

Release 1.2 is commit 1dfb4d9. One `make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=10` from a clean checkout of it built A0 (run 13) from
synthesis to the GDS, signed it off, made B0 by the ECO on A0's routed
database and signed that off, then built the compact derivative (layout
C10) from synthesis to the GDS and signed it off, each in both modes
(`func` and `shift`, SS, TT and FF with extracted parasitics) with the
release bars, and ran each configuration's own checks. It took 185
minutes on a machine whose cores are about half as fast as those of
release 1.1's run. Each sign-off run had 10 cores; at the default 4, an
earlier run's A0 sign-off was on course for about four hours. The run is
recorded in `runs/r12_release_1_2.rst`, and the commits after 1dfb4d9
change documents and records only.

| configuration | what it is | verdict |
|---|---|---|
| A0 | the layout of the flow, 115,462 placed instances | **SIGNOFF PASS** (release); every own check passes |
| B0 | A0 with 10 ps hold uncertainty and a 75 ps data transition limit, by a 40-cell ECO | **SIGNOFF PASS** (release); every own check passes |
| compact | the same RTL in a die of 47,287 um2 under B0's limits from its first layout, with 48 groups of spare gates, 119,856 placed instances | **SIGNOFF PASS** (release); every own check passes except utilization (the utilization and floorplan checks), 72.1% against its own limit of 70.4% |

`make` exited with status 2 (the recipe's status 1), because the
derivative's utilization check, and the floorplan check that reads the
same limit, fail (see What is closed and open). All three sign-off runs
passed, and every other own check and the derivative's equivalence proof
passed. The three final DEFs have the SHA-256 of release 1.1's A0
(7205aa95...) and B0 (e367b4f2...) and of the derivative's C10
(800ba46e...). All three are delivered with their hand-off views (`make
views`, described in the integration notes), which were written from the
run's build, and the equivalence proofs of A0's and B0's final netlists
(`make equivalence equivalence-b0`) passed on it too.

Release 1.1 (commit 6065fe7, record r10) held A0 and B0 with the same
layouts, and its `make signoff` exited with status 0 after 169 minutes.
Release 1.0 (commit 71c33d5, record r09) had the same layouts too.

**RTL freeze.** The RTL is frozen with the outline of the implementation
plan (Floorplan): a core of 193.752 x 271.350 um (1.40:1) in a die of
198.072 x 275.670 um. `rtl/` last changed in 0d5ab18. A later RTL change
needs a reason from a report, a review finding or a failing test.

## Compact derivative

The compact derivative `arete_dm_compact` is the same RTL laid out again
for a cost-down DSP, in a die of 184.356 x 256.5 um (47,287 um2, 13.4% less
than A0's 54,602.5 um2, under the goal of 47,400 um2), under B0's limits
from its first layout and with 48 groups of spare gates (implementation
plan, Compact derivative). Its layout is C10 (flow of commit 89028d1,
record r11), and release 1.2 delivers it with **SIGNOFF PASS**
`arete_dm_compact` (29 passed, release bars). Its utilization after
routing is 72.1%, over its own limit of 70.4%, which stays open (below).

## Targets and results

Figures of A0, B0 and the derivative come from the release 1.2 run
(commit 1dfb4d9, `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10` on
a clean clone, record r12) unless the last column names another source.
Release 1.1's run (commit 6065fe7) gave the same figures for A0 and B0,
and the sign-off of C10 with `--record` (commit 9758371, record r11) the
same for the derivative; `runs/` describes every run. Sign-off figures are
from `signoff run` at SS with OCV (hold also at FF). B0 and the derivative
have A0's RTL, so the function figures are the same for all three.

| target | limit | A0 (run 13) | B0 (ECO of run 13) | compact (C10) | source |
|---|---|---|---|---|---|
| TX and RX throughput | at least 38.4 amplitudes/cycle | 38.40, 38.40 | same RTL | 38.40, 38.40 | sign-off bench, workload run |
| TX and RX latency | at most 30 cycles | 30, 30 | same RTL | 30, 30 | sign-off bench, latency run |
| line and branch coverage | at least 90% | 97.3%, 94.4% | same RTL | 97.3%, 94.4% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | 87% (26 of 30), 85% (17 of 20) | 87% (26 of 30), 85% (17 of 20) | 87%, 85% | sign-off mutants |
| setup at 709 ps, SS, OCV, 21 ps | WNS at least 0 | +16.9 ps (shift +1.97 ns) | +16.9 ps (shift +1.97 ns) | +18.5 ps (shift +1.96 ns) | sign-off slack |
| hold, all corners | WNS at least 0 at 5 ps (A0), 10 ps (B0, compact) | +7.5 ps at FF | +2.5 ps at FF, at 10 ps | +6.2 ps at FF, at 10 ps | sign-off slack |
| data transition | 100 ps (A0), 75 ps (B0, compact) | passed | passed at 75 ps | passed at 75 ps (worst 72.3 ps) | sign-off electrical |
| router DRC, LVS, DRC deck | 0, match, no class beyond a stock block's | 0, passed, passed (112 of 560 windows) | 0, passed, passed (112 of 560 windows) | 0, passed, passed (99 of 494 windows) | sign-off routing, lvs, drc |
| static IR drop | at most 3% | 2.23% | 2.23% | 2.72% | sign-off ir; SRAM power estimated |
| power, workload at SS | reported | 172.2 mW | 172.2 mW | 173.5 mW | sign-off power; SRAM power estimated |
| die area | at most 54,603 um2 (A0, B0), 47,400 um2 (compact) | 54,602.5 um2 | 54,602.5 um2 | 47,287.3 um2 | sign-off placement |
| insertion delay | 380 ps (450 through the divider) | 320.5 ps core, 284.9 ps AXI | 320.5 ps core, 284.9 ps AXI | 332.4 ps core, 288.6 ps AXI | own clock check |
| clock skew | 60 ps | 29.0 ps core, 13.1 ps AXI | 29.0 ps core, 13.1 ps AXI | 35.9 ps core, 7.9 ps AXI | own clock check |
| clock transition | 60 ps | 51.7 ps | 51.7 ps | 50.1 ps | own clock check |
| AXI clock offset from the core mean | 30 ps | -25.2 ps registers, -14.6 ps `axil_aclk` | -25.2 ps, -14.6 ps | -25.3 ps, -16.2 ps | own clock check |
| spare flop clock from its tile's mean | 30 ps (compact) | n/a | n/a | 12.5 ps, 48 spare flops | own clock check |
| SLVT share | at most 35% of cells | 16.5% | 16.5% | 18.5% | own Vt check |
| hold buffers | under 7% of cell area | 1.43% (3,248 buffers) | 1.43% | 1.78% (4,297 buffers) | own Vt check |
| utilization | 62% at RTL freeze (A0, B0), 70.4% (compact) | 60.6% | 60.7% | **72.1%, open** | own utilization check |
| utilization per tile and band | at most 80% | 64.6% (tile 7) | 64.6% | 77.6% (tile 6) | own region check |
| placed instances | about 85,000 (estimate) | 85,051 synthesized, 115,462 placed | 115,489 placed | 85,051 synthesized, 119,856 placed | flow, sign-off placement |
| B0 changes | at most 3% of A0's instances (3,463) | n/a | 40 (27 added, 13 resized); sign-off: 27 added, 13 resized, 1 moved | n/a | own count, sign-off frozen |
| scan shift | every chain | 32 of 32 chains | 32 of 32 chains | 32 of 32 chains, spare flops on them | own scan shift |
| four-state power-on | no unknown control output | 0 unknown cycles in 3 orders | 0 unknown cycles in 3 orders | 0 unknown cycles in 3 orders | own four-state run |
| equivalence | proven | final netlist equal to the RTL | equal to A0's final netlist and to the RTL | final netlist equal to the RTL | `make equivalence`, `make equivalence-b0`, `make compact-equivalence` |

Placed instances count every cell but taps, end caps and fillers. The
estimate of about 85,000 holds for the synthesized netlist; layout adds
buffers for timing, slew and hold, the port buffers and the clock tree, and
rebuilds some logic. The implementation plan (Units, Size) and run record
r07 break the count down.

The power is mostly the SRAMs'. Sign-off's figure at SS on the workload
run splits as follows, in the release 1.2 run (release 1.1's gave A0's
split too). The first two rows are sums over sign-off's per-instance power
table (`power/instances.tsv` in its folder, column `total_w`), and
sign-off adds the third from the specification's per-macro figures.

| part of sign-off's power, mW | A0 and B0 | compact |
|---|---|---|
| standard cells | 17.9 | 19.2 |
| 24 SRAMs, power of their Liberty at the workload (3.93 mW a macro) | 94.2 | 94.3 |
| 24 SRAMs, the specification's 3.0 mW per `fakeram_256x64` and 2.0 mW per `fakeram7_256x32` | 60.0 | 60.0 |
| total | 172.2 | 173.5 |

The SRAM Liberty is a typical-only black box, and nearly all of its power is
a fixed 1.345 pJ at each clock edge, whether the SRAM is read or not. The
SRAMs are therefore counted at 154.2 mW, about 2.6 times the 60 mW that the
specification assumes for them. The IR drops of 2.23% (A0, B0) and 2.72%
(compact) are computed with that current, so they are estimates as the
power is.

## What is closed and open

Closed at release 1.2: the specification and plan (`doc/`), the reference
model and test cases, the RTL of every unit, the top-level testbench with
twelve runs, coverage, the mutant bar (26 of 30 caught; record r06), the
formal proofs (counter saturation, the AXI quiet register behind the one
multicycle path, at most one new top request a cycle at each top arbiter,
and the register lock that both arbiter proofs rely on), the constraints by
mode, the flow from synthesis to GDS, the B0 ECO and its sign-off, the
compact derivative's flow and sign-off, the equivalence proofs of all
three netlists, the hand-off views of all three configurations, and every
own check except the derivative's utilization (its utilization and
floorplan checks). `signoff/pending` is empty.

The derivative (record r11) added to the flow its settings, per-axis SRAM
halos, placement fences, the balancing step, spare gates, the port buffer
mend after global route, its constraints and sign-off configuration, and
own checks of utilization per tile and band and of the spare flops' clock.
A0's settings give nothing of these: the release run rebuilt A0's and B0's
final DEFs with release 1.1's SHA-256. Before the release commit, `make
signoff` gained the cores of each sign-off run (`SIGNOFF_JOBS`) and runs
each configuration's own checks side by side (`CHECK_JOBS`), and the clock
stage gained an optional capture skew step, off in A0's and the
derivative's settings, with trial settings for the derivative and `make
rcx-spef` (record r12). `make ci` runs A0's and the derivative's flows
through detailed routing with their early checks and equivalence proofs;
`.ci/run` on a clean clone with an empty HOME passed on 9758371 in 50
minutes, rebuilding both layouts with the SHA-256 of A0 and C10, and on
the release commit 1dfb4d9 in 77 minutes on the slower machine.

Open, and known weaknesses:

- Four mutants survive. Survivor 17 needs a counter at 2**48, survivor 18
  is shown unreachable by the forward arbiter proof, survivor 24 is shown
  unreachable by the inverse arbiter proof (no lane's packer enters its
  late-response state), and survivor 26 needs a table read waiting when a
  clear ends, which the register block never has. Both arbiter proofs
  hold the table loader off the arbiters, and the register lock proofs
  show that the lock does so (record r06, attempt 6). The top
  level's busy wiring into the registers, with its one flop, was read and
  not proved, and no proof covers the AXI slave.
- The planned clock trunk and H-tree were not built. The tree builder's
  tree meets every clock target, as the plan's Clock tree section records,
  but its gated sub-trees are balanced only coarsely. `make pair-skew`
  finds 61.4 ps in A0 and 60.5 ps in the derivative between the inverse
  engine's field registers and its position registers (late launch, early
  capture). The derivative's balancing step (the tree builder's own tree
  repair after the tree) found no round that gained and changed nothing
  (record r11). A capture skew step, tried on the derivative and not
  released, closed the worst lane's gap by 3.2 ps only (record r12).
- The derivative's utilization is 72.1% after routing, over its own limit
  of 70.4% by 755 um2, so its utilization and floorplan checks fail, and
  `make signoff-compact` and `make signoff` fail (status 2 in the release
  1.2 run). The outline was sized on A0's cells, and B0's limits from the
  first layout cost about 850 um2 more (hold at 10 ps and the last slew
  repair to 75 ps; record r11). The die area goal of
  47,400 um2 is met, and sign-off passes. The capture skew trial gained 8
  ps of flow setup and added 33 um2 (record r12), so it does not help this
  limit.
- In the derivative, as in A0, the placer spreads each lane beyond its
  tile (688 to 1,022 um2 of each lane's cells outside it at the first
  placement), and the SRAM address registers do not sit at the SRAM pins.
- The repair on extracted wires after detailed routing has no plain
  OpenROAD version in `flow/`, so a flow without the layout tool of
  `tools/` leaves it out.
- The SRAMs have typical views and no layout, so their timing, power and IR
  drop are estimates and they are black boxes in LVS and DRC. The DRC deck
  ran on 112 of A0's and B0's 560 windows and on 99 of the derivative's
  494.
- The ECO stage's own extraction reads 16 pins over 75 ps after its
  routing (75.1 to 76.4 ps), where sign-off reads none. The ECO repairs
  against sign-off's A0 parasitics with 5% of the limit in hand, and the B0
  figures are sign-off's.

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
| `make checks`, `make checks-b0` | the own checks of clock tree, Vt share, hold buffers, utilization, utilization per lane tile and band, scan shift, four-state power-on and B0 timing, and for B0 the change count |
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
