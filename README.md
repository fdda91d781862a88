# Arete-DM

Arete-DM is the probabilistic-shaping distribution matcher and dematcher of
one slice of a 1.6T coherent DSP. On the transmit side it maps payload bits
to PS-64QAM or PS-16QAM amplitude levels through three layers of lookup
tables, and on the receive side it maps amplitudes back to payload bits,
decoding the rest of a word when one pattern is damaged. Twelve lanes, each
with a forward and an inverse engine and two SRAMs, carry 38.4 amplitudes
per cycle in each direction at 1.41 GHz. The block is one flat level,
`arete_dm`, in ASAP7.

<img src="doc/images/arete_dm_routed.png" width="240" alt="routed arete_dm">

The picture is the routed design of run 12 (`make final`, scaled down with
ImageMagick): 24 SRAMs in a 3 x 4 grid of lane tiles on a 193.752 x 271.350
um core, pins on the west, east and south edges.

**State: not signed off.** Run 12 is routed at full size and went through
the whole sign-off in both modes (`func` and `shift`, SS, TT and FF with
extracted parasitics). Every check passed except the mutant bar, 25 of 30
caught against 85%, which stands open in `signoff/pending`, so the verdict is
SIGNOFF OPEN. The own checks all pass on the same layout.

**RTL freeze.** The RTL is frozen with the outline of the implementation
plan (Floorplan): a core of 193.752 x 271.350 um (1.40:1) in a die of
198.072 x 275.670 um. `rtl/` last changed in 0d5ab18. A later RTL change
needs a reason from a report, a review finding or a failing test.

## Targets and results

Figures come from run 12 (commit 8117ce6 and the flow that it holds) unless
the last column names another source; runs are described in `runs/`.
Sign-off figures are from `signoff run` at SS with OCV (hold also at FF).

| target | limit | measured | source |
|---|---|---|---|
| TX throughput | at least 38.4 amplitudes/cycle | 38.40 | sign-off bench, workload run |
| RX throughput | at least 38.4 amplitudes/cycle | 38.40 | sign-off bench, workload run |
| TX latency | at most 30 cycles | 30 | sign-off bench, latency run |
| RX latency | at most 30 cycles | 30 | sign-off bench, latency run |
| RTL line and branch coverage | at least 90% | passed | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | 83% (25 of 30), control passed | sign-off mutants; open |
| setup at 709 ps, SS, OCV | WNS at least 0 | +8.8 ps (func), shift +1.96 ns | sign-off slack |
| hold at SS and FF, 5 ps | WNS at least 0 | +10.2 ps at FF | sign-off slack |
| router DRC, antenna, LVS | 0 | 0, 0, passed | sign-off routing, lvs; flow's antenna check |
| insertion delay | 380 ps (450 through the divider) | 327.0 ps core, 285.5 ps AXI | own clock check |
| clock skew | 60 ps | 28.8 ps core, 13.1 ps AXI | own clock check |
| clock transition | 60 ps | 56.7 ps | own clock check |
| SLVT share | at most 35% of cells | 17.6% | own Vt check |
| hold buffers | under 7% of cell area | 1.67% (3,796 buffers) | own Vt check |
| utilization | 62% at RTL freeze | 60.2% routed | own utilization check |
| placed instances | about 85,000 (estimate) | 85,051 synthesized, 116,813 placed | synthesis, B0 trial |
| B0 hold at 10 ps, data nets over 75 ps | at most 3% of instances changed | 0 endpoints at SS and FF, 1 net | own B0 trial |
| static IR drop | at most 3% | 2.23% (VSS), 2.19% (VDD) | sign-off ir; SRAM power estimated |
| power, workload at SS | reported | 171.8 mW | sign-off power; SRAM power estimated |
| DRC deck | no class beyond a stock block's | passed, 112 of 560 windows | sign-off drc |
| scan shift | every chain | 32 of 32 chains | own scan shift |
| four-state power-on | no unknown control output | 0 unknown cycles in 3 orders | own four-state run |

Placed instances count every cell but taps, end caps and fillers; the
estimate of 85,000 was for synthesized cells, and placement, the tree and
repair add about 32,000 buffers and inverters.

## What is closed and open

Closed: the specification and plan (`doc/`), the reference model and test
cases, the RTL of every unit, the top-level testbench with all eleven runs
passing in sign-off's bench check, coverage, the formal proofs (counter
saturation and the AXI quiet register behind the one multicycle path), the
constraints by mode, the flow from synthesis to GDS with the routed checks,
the equivalence proof of the final netlist, the hand-off views, every own
check, and sign-off in both modes apart from the mutant bar. `make ci` runs
the flow through detailed routing and the equivalence proof.

Open (see `signoff/pending`): the mutant bar (25 of 30; the five survivors
need conditions that the ports cannot produce), the plan's own clock trunk
and H-tree (the tree builder stands in and meets the insertion and skew
limits), and the B0 ECO. `make signoff` has not yet run as one command; its
three steps (the flow, the whole sign-off with `--record`, the own checks on
sign-off's parasitics) were run one after another on run 12. On a clean
checkout with an empty HOME, `.ci/run` passed in 33 minutes.

## Using the repository

You need, on the machine: the sign-off command `signoff` (the project's
sign-off; only `SIGNOFF PASS` counts), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Yosys, Verilator,
SymbiYosys with Yices, KLayout, Python 3.11 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, formal proofs, unit tests, sign-off's function checks, the flow through detailed routing with its checks, the early sign-off check and the equivalence proof |
| `make signoff` | the flow to the GDS as far as it changed, the whole sign-off, then the own checks on sign-off's parasitics |
| `make final` | the flow through routing to the final DEF, netlist, GDS and picture |
| `make views` | the abstract, the parasitics and a timing model for SS and for FF |
| `make equivalence` | the equivalence proof of the final netlist against the RTL |
| `make checks` | the own checks of clock tree, Vt share, hold buffers, utilization, scan shift, four-state power-on and the B0 trial |
| `make formal` | the counter saturation and AXI quiet register proofs |
| `make bench` | every run of the top-level testbench |
| `make place` | synthesis and the flow through placement, each stage redone only when its inputs change |
| `make early` | sign-off's early check on the placed design |

`build/` holds everything that is built; keep it out of the repository.
`tools/README.rst` names the tools and the steps that each one runs.

## Documents

- `doc/interface.rst`: ports, registers, word format and behaviour.
- `doc/plan.rst`: the implementation plan with floorplan, outline, clocking and budgets.
- `doc/integration.rst`: the hand-off views and how to place the block.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/model.rst`: the reference model and its table sets.
- `runs/runs.rst`: the table of runs and their records.
