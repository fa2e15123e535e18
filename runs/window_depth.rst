Window depth and lane outline
=============================

The plan sets ``WINDOW_DEPTH`` once, to the depth whose base lane comes nearest 26,000 cells at the first placement with repair, and fixes the lane outline from the same placement. The lane was synthesized and placed with repair at three depths, with the RTL of commit 85a37ef and only the depth changed. Cells exclude taps. Slacks are at SS with ideal clocks.

=====  ==============  ==================  ======================  ========  ===========
Depth  Lane core (um)  Cells at synthesis  Cells placed, repaired  WNS (ps)  Utilization
=====  ==============  ==================  ======================  ========  ===========
8      90.07 x 118.80  20,713              21,829                  +24.6     45.0%
10     90.07 x 118.80  23,535              25,768                  +52.2     51.8%
11     90.07 x 118.80  25,162              27,279                  +51.5     --
10     95.04 x 118.80  23,535              25,008                  +43.0     47.3%
11     95.04 x 118.80  25,162              27,830                  +58.1     51.3%
=====  ==============  ==================  ======================  ========  ===========

The utilization of depth 11 in the first outline was not measured. The depth-8 row is the earlier run of the lane flow, before the lane registered ``rst_n``. A window entry costs about 800 cells of synthesis and 1,500 placed cells. At depth 10 the first outline came to 51.8%, above the 50% that the base revision may reach, so the core was widened from 1,668 to 1,760 sites (95.04 um). In that outline depth 10 places 25,008 cells, 992 from the target, and depth 11 places 27,830, 1,830 from it, so the depth is 10. The top's core was widened by the same 92 sites per lane, from 7,580 to 7,960 sites, which keeps the 10 um channels.

Not checked here: the clock tree and routing at depth 10, and the final revision's 8% of added logic in the new outline, which the utilization leaves room for (about 54%).
