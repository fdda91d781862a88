Runs
====

Each row is one run of the flow at full size, ``LANES = 12``, at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 21 ps setup uncertainty. Slack
before the clock tree is with ideal clocks. The records explain the runs
that decided something.

====  ===================  ==============  ========  =========  ==========  ========  =====  =========  =================
run   commit               stage reached   WNS (ps)  TNS (ns)   hold (ps)   overflow  DRC    area um2   record
====  ===================  ==============  ========  =========  ==========  ========  =====  =========  =================
1     before 9e3d913       synthesis       n/a       n/a        n/a         n/a       n/a    26,482     r01_lanes.rst
2     6bca2ec              placement       -3.4      -0.0065    not timed   0.0985    n/a    31,041     r02_first_placement.rst
====  ===================  ==============  ========  =========  ==========  ========  =====  =========  =================
