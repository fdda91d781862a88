Release 1.1: make signoff passes as one command
===============================================

Release 1.1 is commit 6065fe7. It has release 1.0's RTL, constraints and
flow, and differs from it only in the B0 trial, which reads sign-off's
``func`` and ``shift`` constraints since 8291db9, and in documents. A fresh
clone of 6065fe7 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release`` in one command. It built A0 (run 13 again) from
synthesis to the GDS, signed it off with the release bars, ran the own
checks on sign-off's parasitics, made B0 by the ECO, signed that off and ran
the own checks on B0. ``make`` exited with status 0 after 168.6 minutes::

   signoff-a0: sign-off exit and own checks give status 0
   checks-b0: status 0
   signoff-b0: sign-off exit and own checks give status 0
   signoff: A0 and B0 sign-off and own checks give status 0

The layouts are release 1.0's: A0's final DEF has SHA-256 7205aa95... and
B0's e367b4f2..., the same as in records r08 and r09. The flow took 4.6
minutes to the final files, the ECO 0.3 minutes.

A0
--

::

   PASS  crossings    4 of 4 items passed, 174 s
   PASS  placement    4 of 4 items passed, 794 s
   PASS  lvs          7 of 7 items passed, 850 s
   PASS  equiv        6 of 6 items passed, 933 s
   PASS  rtl          7 of 7 items passed, 1057 s
   PASS  bench        15 of 15 items passed, 1225 s
   PASS  electrical   13 of 13 items passed, 1299 s
   PASS  slack        36 of 36 items passed, 1302 s
   PASS  ir           2 of 2 items passed, 1699 s
   PASS  clocks       13 of 13 items passed, 2173 s
   PASS  routing      6 of 6 items passed, 2889 s
   PASS  gatesim      24 of 24 items passed, 3142 s
   PASS  drc          3 of 3 items passed, 3583 s
   PASS  mutants      2 of 2 items passed, 4175 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS arete_dm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals release 1.0's: setup +16.9 ps at SS in ``func`` and
+1.97 ns in ``shift``, hold +7.5 ps at FF, IR drop 2.23%, power 172.2 mW,
mutants 26 of 30 and 17 of 20, coverage 97.3% of lines and 94.4% of
branches. The DRC deck ran on the same 112 of 560 windows.

The own checks on sign-off's SS parasitics passed with release 1.0's
figures (core insertion 320.5 ps, skew 29.0 ps, ``axil_aclk`` 14.6 ps
before the core mean, clock transition 51.7 ps, SLVT 16.5%, hold buffers
1.43%, utilization 60.6%, 32 of 32 chains, no unknown control output). The
B0 trial now ran in each mode and corner::

   b0_trial: PASS, 0 hold endpoints and 16 nets need at least 16 changes, within 3463 (3% of 115462)
   b0_trial_slow_func: PASS
   b0_trial_fast_func: PASS
   b0_trial_slow_shift: PASS
   b0_trial_fast_shift: PASS

B0
--

::

   PASS  frozen       10 of 10 items passed, 352 s
   PASS  equiv        6 of 6 items passed, 405 s
   PASS  electrical   13 of 13 items passed, 1110 s
   PASS  slack        36 of 36 items passed, 1114 s
   PASS  ir           2 of 2 items passed, 2015 s
   PASS  routing      6 of 6 items passed, 2856 s
   PASS  gatesim      24 of 24 items passed, 3002 s
   PASS  drc          3 of 3 items passed, 3573 s
   PASS  mutants      2 of 2 items passed, 4049 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS arete_dm-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO added 27 buffers and resized 13 cells (40 of 115,462, limit 3,463),
and sign-off's frozen figures were 27 added, 13 resized, 1 moved, 0 removed
and 88 nets rerouted, as in release 1.0. Setup meets by 16.9 ps at SS and
hold by 2.5 ps at FF with 10 ps of hold uncertainty. The own checks on B0
passed, the B0 trial with no hold endpoint and no data net over 75 ps in
either mode at either corner.

What the run did not cover
--------------------------

The sign-off notes are those of record r09: the SRAMs are typical-only
black boxes, the DRC deck ran on 112 of 560 windows (66,479 markers on A0
and 66,464 on B0 in the 15 rules that stock blocks break too), and 38 of
80,537 compare points of the RTL check rest on random cycles. The release
bars compare with ``runs/signoff.csv``, which was recorded by ``--record``
runs on the same layouts.

Views
-----

``make views`` in the same clone then wrote ``build/handoff/A0`` and
``build/handoff/B0`` in 1.2 minutes. The model sessions read what sign-off
reads: setup +16.9 ps at SS in both revisions, hold +7.5 ps (A0) and +2.5
ps (B0) at FF. DEF, netlist, LEF, Liberty and SDC files have the SHA-256 of
release 1.0's. The GDS and SPEF files differ only in their time stamps: the
SPEF header's ``*DATE``, and the GDS records' dates, whose geometry a
KLayout layout comparison found the same as release 1.0's.
