# Arete-DM

Arete-DM is the probabilistic-shaping distribution matcher and dematcher of
one slice of a 1.6T coherent DSP. On the transmit side it maps payload bits
to PS-64QAM or PS-16QAM amplitude levels through three layers of lookup
tables, and on the receive side it maps amplitudes back to payload bits,
decoding the rest of a word when one pattern is damaged. Twelve lanes, each
with a forward and an inverse engine and two SRAMs, carry 38.4 amplitudes
per cycle in each direction at 1.41 GHz. The block is one flat level,
`arete_dm`, in ASAP7.

<img src="doc/images/arete_dm_placed.png" width="240" alt="placed arete_dm">

The picture is the placed design of run 2 (made by `make image`, scaled
down): 24 SRAMs in a 3 x 4 grid of lane tiles on a 190 x 268 um core.

**State: not signed off.** The design is placed at full size; the clock
tree, routing and the whole sign-off run are still open (see below).

## Targets and results

Figures are from commit 6bca2ec unless the row says otherwise; runs are
described in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| TX throughput | at least 38.4 amplitudes/cycle | 38.40 | sign-off bench, workload run |
| RX throughput | at least 38.4 amplitudes/cycle | 38.40 | sign-off bench, workload run |
| TX latency | at most 30 cycles | 30 | sign-off bench, latency run |
| RX latency | at most 30 cycles | 30 | sign-off bench, latency run |
| RTL line and branch coverage | at least 90% | passed | sign-off coverage check |
| core clock | 709 ps at SS with OCV | WNS -3.4 ps placed, ideal clocks | run 2 |
| utilization at placement | 62% (outline at RTL freeze) | 60.9% | run 2 |
| synthesized cells | about 85,000 placed instances | 84,920 synthesized, 122,327 placed | runs 1 and 2 |
| SLVT share | at most 35% of cells | 16.6% after placement repair | run 2 |
| insertion delay, skew | 380 ps (450 through the divider), 60 ps | not measured yet | |
| hold, transition, IR drop | sign-off limits | not measured yet | |
| B0 changed instances | at most 3% | not started | |

## What is closed and open

Closed: the specification and plan (`doc/`), the reference model and test
cases, the RTL of every unit, the top-level testbench with all eleven runs
passing in sign-off's bench check, coverage, the counter saturation proof,
the constraints by mode, and the flow through placement with its floorplan
check and the early sign-off check.

Open: the clock tree, routing, GDS and a whole sign-off run in both modes,
the own checks of insertion delay, skew, Vt share and hold-buffer area, the
scan shift and four-state simulations, the B0 trial and ECO, and RTL freeze.
Items that sign-off fails stand in `signoff/pending`.

## Using the repository

You need, on the machine: the sign-off command `signoff` (the project's
sign-off; only `SIGNOFF PASS` counts), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Yosys, Verilator,
SymbiYosys with Yices, KLayout, Python 3.11 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, counter proofs, unit tests, sign-off's function checks, the flow through placement with its checks, and the early sign-off check |
| `make bench` | every run of the top-level testbench |
| `make place` | synthesis and the flow through placement, each stage redone only when its inputs change |
| `make early` | sign-off's early check on the placed design |

`build/` holds everything that is built; keep it out of the repository.

## Documents

- `doc/interface.rst`: ports, registers, word format and behaviour.
- `doc/plan.rst`: the implementation plan with floorplan, clocking and budgets.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/model.rst`: the reference model and its table sets.
- `runs/runs.rst`: the table of runs and their records.
