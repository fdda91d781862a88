Runs
====

Each row is one run of the flow at full size, ``LANES = 12``, at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 21 ps setup uncertainty. Slack
before the clock tree is with ideal clocks. The records explain the runs
that decided something. Runs 3 to 8 (A to G in their record) used earlier
versions of the clock tree and routing scripts that ce40dc5 holds. From run
11 on, the slack and hold figures are sign-off's, on its own extraction,
and the core is the outline of RTL freeze, 193.752 x 271.350 um in a die of
198.072 x 275.670 um; before, they are the flow's. B0's hold figure is with
B0's 10 ps hold uncertainty. Record r06 covers the testbench work on the
mutant bar, which changed no layout. Records r09, r10, r12, r13 and r14
cover the release runs. Release 1.1's run, the run of da5f6b3 (stopped in
the derivative's sign-off) and release 1.2's run rebuilt release 1.0's
layouts with the same SHA-256, so run 13 and its B0 appear four times, and
release 1.2's run rebuilt the derivative's C10 with its SHA-256. Run 14 and
C11 are the first layouts of the mended RTL of release 1.3, and run 15 and
C12 lay it out with the clock tree stage of release 1.4.

====  ===================  ==============  ========  =========  ==========  ========  =====  =========  =================
run   commit               stage reached   WNS (ps)  TNS (ns)   hold (ps)   overflow  DRC    area um2   record
====  ===================  ==============  ========  =========  ==========  ========  =====  =========  =================
1     before 9e3d913       synthesis       n/a       n/a        n/a         n/a       n/a    26,482     r01_lanes.rst
2     6bca2ec              placement       -3.4      -0.0065    not timed   0.0985    n/a    31,041     r02_first_placement.rst
3     before ce40dc5       clock tree      -29.9     -4.191     -256.7      n/a       n/a    32,078     r03_clock_tree_and_route.rst
4     before ce40dc5       clock tree      -28.1     -6.651     -67.9       n/a       n/a    31,894     r03_clock_tree_and_route.rst
5     before ce40dc5       global route    -6.5      -0.0065    -70.7       0         n/a    31,890     r03_clock_tree_and_route.rst
6     before ce40dc5       detailed route  +10.0     0.0        -53.2       0         0      31,859     r03_clock_tree_and_route.rst
7     before ce40dc5       detailed route  -9.1      -0.0091    -58.9       0         0      31,859     r03_clock_tree_and_route.rst
8     before ce40dc5       final, GDS      -57.0     -0.285     +1.9        0         0      32,035     r03_clock_tree_and_route.rst
9     02bfd70              placement       +9.5      0.0        not timed   n/a       n/a    30,956     CI run of that commit
10    d293c9b              final, GDS      +7.7      0.0        +8.7        0         0      32,232     r04_routed_after_fixes.rst
11    before 02434d6       sign-off        +11.4     0.0        +5.3        0         0      31,945     r05_outline_and_signoff.rst
12    8117ce6              sign-off        +8.8      0.0        +10.2       0         0      31,645     r05_outline_and_signoff.rst
13    71c33d5              release 1.0     +16.9     0.0        +7.5        0         0      31,886     r07_a0_closure.rst, r09
B0    71c33d5, ECO of 13   release 1.0     +16.9     0.0        +2.5        0         0      31,888     r08_b0_eco.rst, r09
13    6065fe7              release 1.1     +16.9     0.0        +7.5        0         0      31,886     r10_release_1_1.rst
B0    6065fe7, ECO of 13   release 1.1     +16.9     0.0        +2.5        0         0      31,888     r10_release_1_1.rst
C4    26f6c07              sign-off        +16.5     0.0        +5.7        0         0      32,616     r11_compact_derivative.rst
C10   89028d1              sign-off        +18.5     0.0        +6.2        0         0      32,717     r11_compact_derivative.rst
13    da5f6b3              sign-off        +16.9     0.0        +7.5        0         0      31,886     r12_release_1_2.rst
B0    da5f6b3, ECO of 13   sign-off        +16.9     0.0        +2.5        0         0      31,888     r12_release_1_2.rst
13    1dfb4d9              release 1.2     +16.9     0.0        +7.5        0         0      31,886     r12_release_1_2.rst
B0    1dfb4d9, ECO of 13   release 1.2     +16.9     0.0        +2.5        0         0      31,888     r12_release_1_2.rst
C10   1dfb4d9              release 1.2     +18.5     0.0        +6.2        0         0      32,717     r12_release_1_2.rst
14    7f44b8b              release 1.3     +17.0     0.0        +8.7        0         0      32,236     r13_release_1_3.rst
B0    7f44b8b, ECO of 14   release 1.3     +17.0     0.0        +3.7        0         0      32,236     r13_release_1_3.rst
C11   7f44b8b              release 1.3     +16.2     0.0        +5.8        0         0      33,816     r13_release_1_3.rst
15    86ba132              release 1.4     +19.3     0.0        +8.4        0         0      31,829     r14_release_1_4.rst
B0    86ba132, ECO of 15   release 1.4     +19.3     0.0        +3.4        0         0      31,832     r14_release_1_4.rst
C12   86ba132              release 1.4     +17.4     0.0        +5.6        0         0      32,671     r14_release_1_4.rst
====  ===================  ==============  ========  =========  ==========  ========  =====  =========  =================

Runs C1 to C10 are the compact derivative's, on its own core of 180.036 x
252.18 um in a die of 184.356 x 256.5 um, with B0's 10 ps of hold
uncertainty in every run. The table lists its two sign-off runs and its
release, and record r11 lists all ten. C11 is C10's settings on the
mended RTL. Record r12 has a trial on C10's
settings with a capture skew step, which was not signed off.
