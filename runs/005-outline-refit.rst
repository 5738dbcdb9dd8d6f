Outline refitted to 62% utilization
===================================

The outline of 3,637 x 2,911 um was fixed from the 194k-cell RTL of run
001b. The rebuilt RTL places 3.66 mm2 of cells in it, 56.3% utilization
against the target of 62%. This run tried the outline that the target gives
for today's cell area, 3,393.6 x 2,714.0 um at 1.25:1, with the same flow and
RTL (commit of the BIST mid-block fix), on eight threads.

===============================  ====================  ====================
figure                           3,637 x 2,911 um      3,394 x 2,714 um
===============================  ====================  ====================
utilization (cells and macros)   56.3%                 64.3%
densest strip                    under 60%             west logic 62.1%
placed WNS (ns)                  +0.095                +0.206
post-tree WNS (ns)               -0.181                -0.276
routed WNS (ns, estimate)        -0.987                -1.694
routed TNS (ns, estimate)        -284                  -1,500
hold after routing (ns)          +0.040                +0.036
router violations                0                     0
===============================  ====================  ====================

The denser outline routes clean, but the back end's paths lose another
0.7 ns after routing (the compactor's head registers, the emit lanes'
vertex words and the waiting buffer's slot writes), the west strip passes
the 60% density limit, and the macro columns no longer fit their strips:
the script that moves each column off the TopMetal1 straps pushed column A
past its strip's edge, which the floorplan check reports as macros outside
their column and cells inside their keep-outs.

We keep the wider outline until the back end's routed paths close, and list
the utilization miss. The refit needs the strips to be derived after the
strap shift, not before.
