Release 1.0: one make signoff from a clean checkout
===================================================

Release 1.0 is commit 71c33d5. A fresh clone of it, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release`` in one command: A0's
flow from synthesis to the GDS (run 13), A0's whole sign-off in both modes
with the release bars, the own checks on sign-off's parasitics, then the B0
ECO on A0's routed database and sign-off's A0 parasitics, B0's whole
sign-off with the release bars and the own checks on B0. The figures that
the release bars compare with (``runs/signoff.csv``) had been recorded
before on the same layout by ``--record`` runs of the checks that make
them. The A0 and B0 layouts of the clean run had the same SHA-256 as those
of the recorded runs (final DEF 7205aa95..., B0 DEF e367b4f2...).

A0
--

::

   PASS  structure    7 of 7 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 321 s
   PASS  lvs          7 of 7 items passed, 577 s
   PASS  bench        15 of 15 items passed, 922 s
   PASS  power        3 of 3 items passed, 1082 s
   PASS  coverage     3 of 3 items passed, 1083 s
   PASS  rtl          7 of 7 items passed, 1322 s
   PASS  electrical   13 of 13 items passed, 1648 s
   PASS  slack        36 of 36 items passed, 1652 s
   PASS  ir           2 of 2 items passed, 1700 s
   PASS  exceptions   3 of 3 items passed, 2666 s
   PASS  clocks       13 of 13 items passed, 2667 s
   PASS  routing      6 of 6 items passed, 3294 s
   PASS  gatesim      24 of 24 items passed, 3342 s
   PASS  drc          3 of 3 items passed, 3888 s
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4397 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS arete_dm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup meets by 16.9 ps at SS in the functional mode and by 1.97 ns in the
shift mode; hold meets by 7.5 ps at FF. The static IR drop is 2.23%, and
the workload draws 172.2 mW at SS, 154.2 mW of it the SRAMs' estimate.
Mutants: 26 of 30 caught over all modules (87%), 17 of 20 in the control
logic (85%). Coverage: 97.3% of lines and 94.4% of branches.

The notes that the run printed say what it did not judge: the SRAMs have
typical views and no layout, so paths, power and IR drop near them are
estimates and their insides are black boxes in LVS and DRC; the DRC deck
ran on 112 of 560 windows and left 66,479 markers in the 15 rules that
stock blocks break too; 38 of 80,537 compare points of the RTL check rest
on random cycles; the multicycle path from the AXI quiet register needs the
project's proof, which ``make formal`` holds.

The own checks on sign-off's SS parasitics all passed: core insertion
320.5 ps (SRAM clock pins 306.7 ps), AXI insertion 284.9 ps, skew 29.0 ps
core and 13.1 ps AXI, AXI registers 25.2 ps and ``axil_aclk`` 14.6 ps
before the core mean, worst clock-pin transition 51.7 ps, SLVT 16.5% of
cells, hold buffers 1.43% of cell area, utilization 60.6%, all 32 scan
chains shift (longest 821 flops), and no control output is unknown after
power-on in three release orders.

B0
--

::

   PASS  frozen       10 of 10 items passed, 342 s
   PASS  electrical   13 of 13 items passed, 1341 s
   PASS  slack        36 of 36 items passed, 1347 s
   PASS  ir           2 of 2 items passed, 2713 s
   PASS  routing      6 of 6 items passed, 3647 s
   PASS  gatesim      24 of 24 items passed, 3857 s
   PASS  drc          3 of 3 items passed, 4267 s
   SIGNOFF PASS arete_dm-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO of the clean run gave the same B0 DEF as the recorded one: 27
buffers added and 13 cells resized, 40 of A0's 115,462 instances against
the 3% limit of 3,463. Sign-off's frozen figures are 27 added, 13 resized,
1 moved (a resized inverter legalized one row lower), 0 removed and 88
nets rerouted. Setup meets by 16.9 ps at SS and hold by 2.5 ps at FF with
10 ps of hold uncertainty, no data pin exceeds 75 ps, and IR drop and power
are A0's (2.23%, 172.2 mW). The own checks on B0 passed as on A0 (clock
figures unchanged, SLVT 16.5%, hold buffers 1.43%, utilization 60.7%, 32
of 32 chains shift, four-state power-on clean) and so did the change count.

The run ended with ``make`` status 1 after 177 minutes. The B0 trial
(``make check-b0``) stopped on A0 and on B0 before it judged anything::

   Error: flow.sdc, 15 scan_en already has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

The trial read the layout constraints, which since 90f1fb2 take the input
delay off ``scan_en``. Commit 8291db9 has it read sign-off's ``func`` and
``shift`` constraints at each corner. Run again on the release build with
that fix (the only file changed in the clone was the Makefile), it passed
on both revisions: no hold endpoint fails at 10 ps at SS or FF; at SS A0
has 16 data nets over 75 ps in the functional mode and B0 none. ``make
signoff`` was not run again as one command after the fix.

Views
-----

``make views`` in the same clone wrote ``build/handoff/A0`` and
``build/handoff/B0``, 10 files each with their SHA-256 in ``files.txt``.
The two abstracts are the same file (e7032a78...), so B0 replaces A0 pin
for pin. Each timing model was written in a session of its own corner on
sign-off's parasitics: ``clk`` to ``tx_amp_valid`` is 433.7 ps at SS and
265.0 ps at FF in both revisions. The model sessions read setup +16.9 ps at
SS in both and hold +7.5 ps (A0) and +2.5 ps (B0, at 10 ps) at FF, as
sign-off does.
