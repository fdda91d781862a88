Runs 3 to 8: clock tree, first routes and the first sign-off
============================================================

Runs A to G of the clock tree and routing stages, on the placed design of
run 2 and the RTL as it moved, with 8 threads for every layout stage. The
flow times SS and FF together with the flow constraints (``test_mode`` and
``scan_en`` free). Insertion delay is the mean arrival at the core
registers; spread is the largest minus the smallest over all 26,200 core
registers, which is stricter than pairwise skew.

=====  ===============  ========  ==========  =========  ========  =====  ==========  ===========  ============
run    stage reached    WNS (ps)  TNS (ps)    hold (ps)  overflow  DRC    insertion   spread (ps)  AXI - core
=====  ===============  ========  ==========  =========  ========  =====  ==========  ===========  ============
A      clock tree       -29.9     -4,191      -256.7     n/a       n/a    278 / 326   58.7         -170
B      clock tree       -28.1     -6,651      -67.9      n/a       n/a    315 / 382   326          +94
C      global route     -6.5      -6.5        -70.7      0         n/a    324 / 363   54.2         +38
E      detailed route   +10.0     0.0         -53.2      0         0      175 / 195   51.3         +69
F      detailed route   -9.1      -9.1        -58.9      0         0      278 / 296   57.1         +28
G      final, GDS       -57.0     -284.7      +1.9       0         0      273 / 290   53.2         -14
=====  ===============  ========  ==========  =========  ========  =====  ==========  ===========  ============

Insertion is mean / maximum at SS in ps. Run D was stopped at the clock
tree. Run E's clock figures came from a faulty extraction and are not
comparable.

Causes and fixes
----------------

Run A timed the AXI domain through the wrong input of the test clock mux:
the flow constraints stopped ``core_clk`` at the mux output, which is also
where ``axil_clk`` is defined, so ``axil_clk`` lost its source latency
(hold -256.7 ps on ``test_mode``). Run B stopped ``core_clk`` at the test
input only, but the timer still traced the source latency through it. The
flow constraints now disable the mux's test arc, as the functional mode's
case analysis does.

Run C left clock transitions over 60 ps on the divider (113.7 ps, hung on
the clock port's net across 108 um), the clock port (82 ps) and the SRAM
clock buffers (74 ps, BUFx4 on 25 fF). The divider is now clocked through a
BUFx16f at the pin and a BUFx4 beside it, the SRAM clock buffers are BUFx8,
and the forwarded ``axil_aclk`` pin is delayed by six BUFx2 to the AXI
registers' arrival. Run D was stopped because the walk that picks the
tree net for each SRAM clock buffer accepted nets behind a clock gate; the
walk now refuses them.

Runs E and F routed with 0 router violations and 0 unrouted nets in under
a minute of detailed routing. Their one failing endpoint was the AXI reset
input into its synchronizer, timed as a synchronous input with 43 ps left
for setup and hold (-9.1 ps setup, -58.9 ps hold). Both reset inputs are now
constrained as asynchronous, with a one-cycle bound to the first stage and
no hold check.

Run G carried an RTL change that gated the AXI handshake outputs with the
AXI reset. That register changes halfway between two AXI edges, which left
69 ps from it to the pins: all five outputs missed by 57 ps, and every
other path met with 6.9 ps to spare. The outputs are now gated by a quiet
register that changes only on AXI edges, with a multicycle path that says
so. This fix has not been through a routed run.

First sign-off (run G)
----------------------

``signoff run signoff/arete_dm.toml`` on run G passed lock, size, design,
placement, crossings, grid, coverage, lvs, parasitics, corners, bench and
macros. These failed:

==============  ============================================================
check           cause
==============  ============================================================
structure       a loop and two drivers on ``axil_aclk``: the delayed pin sat
                on a net named apart from the port (fixed in the clock tree
                script, not yet rerun); constant ``axil_bresp[0]`` and
                ``axil_rresp[0]`` and unread ``axil_*prot`` (now allowed with
                reasons)
rtl, equiv      the same ``axil_aclk`` naming
electrical      51 input ports reach logic without a buffer
slack           output setup -58.3 ps at SS on the AXI handshake outputs;
                shift-mode hold -59.8 ps on ``rst_n`` into its synchronizer
                (the shift constraints now treat the resets as asynchronous)
==============  ============================================================

The run was stopped before clocks, drc, routing, power, ir, gatesim and
mutants finished, so those are unchecked on a routed design.

Own checks on run G's routed layout (OpenRCX parasitics, not sign-off's)
gave: core insertion 319 ps, skew 33 ps, AXI registers +21.9 ps from the
core mean, the ``axil_aclk`` pin +38.6 ps (the plan asks 30), worst
clock-pin transition 48.6 ps, SLVT 17.9%, hold buffers 1.47% of cell area,
utilization 62.5% (against 62%), and all 32 scan chains shifting exactly.
The B0 trial at 10 ps hold uncertainty found one failing endpoint at SS
(the reset synchronizer input since fixed) and none at FF, and 2 data nets
over 75 ps, far inside the 3,538 instances that B0 may change. On the clock
tree database with placement estimates the same trial had counted 877
failing endpoints at FF, so the count wants confirming on sign-off's
parasitics.

Not done: the plan's own trunk and H-tree with every leaf group at one gate
depth (the tree builder stands in), the SRAM clocks arriving 15 ps ahead of
their input flops (they arrive 5 to 25 ps after), port buffers, and a
complete sign-off run.
