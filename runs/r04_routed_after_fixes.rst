Run 10: routed after the reset and AXI output fixes
===================================================

The flow ran from synthesis to the final views on commit d293c9b, which
holds the asynchronous reset constraints, the AXI quiet register with its
multicycle path and the clock tree script that names the forwarded clock
port's net after the port. Figures are the flow's own, on its extraction
with the platform's rules, at SS and FF together.

=====================  ================  ================
figure                 run 8             run 10
=====================  ================  ================
setup WNS (ps)         -57.0             +7.7
setup TNS (ps)         -284.7            0.0
hold WNS (ps)          +1.9              +8.7
router violations      0                 0
antenna violations     not recorded      0
core insertion (ps)    273 / 290         286 / 305
core spread (ps)       53.2              52.6
AXI registers (ps)     259.1             274.0
hold buffers           4,210, 1.07%      4,556, 1.17%
cell area (um2)        32,035            32,232
utilization            63%               63%
=====================  ================  ================

Insertion is mean / maximum at SS. After the clock tree the slack was -26.0
ps (TNS -5.46 ns) and after global routing -37.7 ps; repair on the global
routes and on the extracted wires closed it. The AXI output paths, which
failed run 8 by 57 ps, now meet.

Not run on this database: sign-off, the own checks, the B0 trial and the
equivalence proof. Utilization is still 63%, over the 62% from which the
outline is to be fixed.
