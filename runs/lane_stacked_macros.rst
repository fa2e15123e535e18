Lane with spaced macros
=======================

The lane's last open item was three router markers on M4, one on the wire into ``rd_out[0]`` of each SRAM that stood directly on another macro. That pin lies 0.048 um above its macro's lower edge, and the wide M4 obstruction of the macro below needs 0.072 um of spacing, so no legal wire could reach it. The macro script now keeps one row (0.27 um) between stacked macros, and the lane was rebuilt from placement with the RTL and scripts of commit 28e7485 and the new macro script.

The whole sign-off run passed::

    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS walker_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run was made in a copy of the repository without the locked limits beside it, so ``lock`` was not compared there. The same locked files pass ``lock`` in the checkout. It was run with ``--record``, which wrote ``runs/signoff.csv``.

=============================  ======================  ======================
Figure                         Abutted macros (run 6)  Spaced macros
=============================  ======================  ======================
router markers                 3                       0
setup slack at SS              +44.9 ps                +41.7 ps
hold slack at FF               +12.6 ps                +12.4 ps
static IR drop                 0.30%                   0.30%
power                          26.98 mW                26.95 mW
placed cells                   29,013                  28,966
utilization as planned         49.5%                   49.4%
clock skew at the registers    17.8 ps                 10.9 ps
=============================  ======================  ======================

Not checked here: the top on this lane. The top's last runs used the lane with abutted macros, whose outline and pins are the same.
