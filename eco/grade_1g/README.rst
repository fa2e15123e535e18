RTL patches of the 1 GHz grade
==============================

The 1 GHz grade's sources are the final revision's (the base RTL with the patches of ``eco/union``) with the patches of this folder applied after them, in a copy under ``build/revision_1g`` (``make grade-1g-sources``). The base RTL, the union patches and the released configurations are not edited.

This folder holds no patch. The speed grade document ("Paths under 176 ps of slack at 850 MHz") took the margin of every lane group first from threshold and size, and planned a comparison in logarithmic depth and a registered probe only where the placed lane missed its budget. The final revision's RTL, synthesized and placed with repair at SS at 1.000 ns with scan flops, clock gates, derates and uncertainty in, met every budget with no change (run record "The 1 GHz lane"), so no change of the probe's pipeline or of the loop's structure was made and none was reviewed. ``WINDOW_DEPTH`` stays 10. The top's RTL is unchanged too: no timing report of the grade's top shows a path that its layout cannot close.
