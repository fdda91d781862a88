Run 1: first synthesis and the number of lanes
==============================================

The first synthesis of the complete RTL was made at ``LANES = 12`` and at
``LANES = 8`` to size the block, with the same RTL and the medium effort
setting of synthesis, at the slow corner.

========================  ==========  ==========
figure                    LANES = 8   LANES = 12
========================  ==========  ==========
synthesized cells         64,552      88,346
flip-flops                19,976      26,305
cell area (um2)           18,704      26,482
========================  ==========  ==========

A lane costs about 5,950 cells, 1,580 flip-flops and 1,944 um2, of which
1,053 um2 are its two SRAMs, and about 17,000 cells are shared. The high
effort setting then gave 84,920 cells at ``LANES = 12`` (26,272 registers,
813 clock gates, 8.5% SLVT) and became the default.

Decision
--------

``LANES`` stays at 12. The specification's throughput of 38.4 amplitudes per
cycle needs 12 lanes at one word per lane every 20 cycles, and 8 lanes give
25.6. Twelve lanes synthesize to about the planned 85,000 cells. Placement
then adds about 27,600 buffers and 9,600 tap cells, so the placed design
holds about 122,000 instances, more than the estimate of 85,000 placed
instances. The buffers come from the slew and fanout repair of the broadcast
buses and the format registers and from setup repair, and the inverters
behind the single-output scan flops (about 18,700 INVx1) are part of the
synthesized count. Both remain open for reduction.
