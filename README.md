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

The picture is the routed design of run 10 (`make final`, scaled down with
ImageMagick): 24 SRAMs in a 3 x 4 grid of lane tiles on a 190 x 268 um core,
pins on the west, east and south edges.

**State: not signed off.** The design is routed at full size with 0 router
violations and met timing in the flow's own extraction (run 10). The one
sign-off run so far was on the earlier run 8 and did not complete; its
misses stand in `signoff/pending`. RTL freeze is not declared.

## Targets and results

Figures come from the commit or run that the last column names; runs are
described in `runs/`. Run 10 is on commit d293c9b; run 8 predates the last
RTL and constraint changes.

| target | limit | measured | source |
|---|---|---|---|
| TX throughput | at least 38.4 amplitudes/cycle | 38.40 | sign-off bench, workload run, 02bfd70 |
| RX throughput | at least 38.4 amplitudes/cycle | 38.40 | sign-off bench, workload run, 02bfd70 |
| TX latency | at most 30 cycles | 30 | sign-off bench, latency run, 02bfd70 |
| RX latency | at most 30 cycles | 30 | sign-off bench, latency run, 02bfd70 |
| RTL line and branch coverage | at least 90% | passed | sign-off coverage, 02bfd70 |
| mutants caught | 85% of 30, 70% of 20 | 83% (25 of 30), control passed | sign-off mutants, 02bfd70; open |
| setup at 709 ps, SS, OCV | WNS at least 0 | +7.7 ps routed, flow's extraction | run 10 |
| hold at SS and FF | WNS at least 0 | +8.7 ps routed, flow's extraction | run 10 |
| router DRC, antenna | 0 | 0, 0 | run 10 |
| insertion delay | 380 ps (450 through the divider) | 305 ps max core, 279 ps max AXI | run 10 |
| clock skew | 60 ps | 52.6 ps spread over all core registers | run 10 |
| clock transition | 60 ps | 48.6 ps | own check on run 8 |
| SLVT share | at most 35% of cells | 17.9% | own check on run 8 |
| hold buffers | under 7% of cell area | 1.17% | run 10 |
| utilization | 62% (outline at RTL freeze) | 61% placed (run 9), 63% routed (run 10) | open |
| placed instances | about 85,000 (estimate) | 85,051 synthesized, about 122,000 placed | run 9 |
| IR drop, power, DRC, LVS | sign-off limits | not complete on a routed design | open |
| B0 changed instances | at most 3% | trial only: 3 failing endpoints and nets at 10 ps | run 8 |

## What is closed and open

Closed: the specification and plan (`doc/`), the reference model and test
cases, the RTL of every unit, the top-level testbench with all eleven runs
passing in sign-off's bench check, coverage, the counter saturation proof,
the four-state power-on check, the scan shift through all 32 chains, the
constraints by mode, and the flow through placement with its floorplan
check and the early sign-off check, all run by `make ci`.

Open (see `signoff/pending`): a complete sign-off in both modes on the
routed design of run 10, the mutant bar (25 of
30), buffers at the input ports, the plan's own clock trunk and H-tree and
the SRAM clock lead, the outline at RTL freeze (utilization is at 63%
after routing), the hand-off views, and the B0 ECO. CI runs the flow
through placement; the routing stages and the equivalence proof have make
targets (`route`, `final`, `flow-route-ci`, `equivalence`) that CI does not
run yet.

## Using the repository

You need, on the machine: the sign-off command `signoff` (the project's
sign-off; only `SIGNOFF PASS` counts), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Yosys, Verilator,
SymbiYosys with Yices, KLayout, Python 3.11 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, counter proofs, unit tests, sign-off's function checks, the flow through placement with its checks, and the early sign-off check |
| `make final` | the flow through routing to the final DEF, netlist, GDS and picture |
| `make checks` | the own checks of clock tree, Vt share, hold buffers, utilization, scan shift, four-state power-on and the B0 trial |
| `make formal` | the counter saturation proofs |
| `make bench` | every run of the top-level testbench |
| `make place` | synthesis and the flow through placement, each stage redone only when its inputs change |
| `make early` | sign-off's early check on the placed design |

`build/` holds everything that is built; keep it out of the repository.
`tools/README.rst` names the tools and the steps that each one runs.

## Documents

- `doc/interface.rst`: ports, registers, word format and behaviour.
- `doc/plan.rst`: the implementation plan with floorplan, clocking and budgets.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/model.rst`: the reference model and its table sets.
- `runs/runs.rst`: the table of runs and their records.
