Run 2: first placement and the outline
======================================

The first placement used the planned core of 180 um by 254 um with the tiled
floorplan: 3 columns and 4 rows of lane tiles, forward SRAMs mirrored to face
the lane logic, inverse SRAMs in R0, the centre band for the top tables and
edge bands for the ports.

What failed
-----------

Utilization by the specification's definition (cells, taps and macros over
the core) reached 67.9 to 69% after placement repair, over the 62% that the
outline is set from. The worst setup slack, with scan flops, clock gates,
OCV and uncertainty in and ideal clocks, was -72 ps on
``u_fwd.field_pos`` to ``u_fwd.addr_q`` (22 logic levels) and -32 ps from
the format registers through a ripple of six full adders to
``u_inv.position1``.

Fix
---

The core grew to 190 um by 268 um (1.41:1). The engines' address paths were
reworked in the RTL in the same period, without adding a stage to the
latency, and synthesis moved to its high effort setting, which on one RTL
gave 3% fewer cells and 28 ps better slack than medium effort.

=====================  ===================  ===================
figure                 before               after
=====================  ===================  ===================
core (um)              180 x 254            190 x 268
utilization            67.9 to 69%          60.9%
WNS at SS (ps)         -72                  -3.4
TNS (ns)               -2.33                -0.0065
placed instances       not recorded         122,327
=====================  ===================  ===================

The outline is fixed at RTL freeze from a placed design with its clock tree.
Global placement overflow was 0.0985. The top tables, blocks of 2,000 flops
each with about 130 outside nets, drifted out of the centre band (the
forward one 81% into the south band), because region guides set only
starting places. Their paths have 0 to 13 ps of slack. At the sign-off
reading of slack (the placer's own setting for it) the same placement read
WNS -41.8 ps, about 30 ps worse than the flow's report; that setting is off
in the flow.

Cell density by region, over the free rows of each: lane tiles 40 to 54%,
centre band 57%, south band 45%, west band 32%, east band 19%.

Not checked in this run: hold (ideal clocks), routing, power.
