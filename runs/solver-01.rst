solver-01: reworked fitter solver, detailed placement
======================================================

The fitter's solver was reworked to save area: row totals through two shared
adders, numerators fed to the dividers from the accumulator, scaled
off-diagonal cofactors stored at 24 bits, and the column and row tables
filled as clock-gated shift registers. Results and schedule were unchanged,
and the whole testbench passed on it. The flow was run on it through
detailed placement with the flow-07 floorplan settings.

==========================  ============  ============
Figure                      flow-07       solver-01
==========================  ============  ============
u_fitter cells              53,921        46,772
placed cell area (um2)      1,525,341     1,410,019
setup WNS (ns)              -0.289        -1.626
setup TNS (ns)              -4.03         -41.9
==========================  ============  ============

All 30 failing endpoints are bits of ``u_fitter.u_solver.level_q``. The worst
path runs from ``u_solver.store_4[4]`` through 37 cells of the block-scaling
level logic to ``level_q[2]``::

    u_fitter.u_solver.store_4[4]/Q      0.35
    ... 37 cells ...
    u_fitter.u_solver.level_q[2]/D      8.19   required 6.56   slack -1.63

The unit synthesis had met its 6.37 ns aim by 0.03 ns on the synthesis tool's
own estimate, which does not show a path of this depth after placement. The
rework went back out of the RTL, and the next version registers the level
search before it reaches ``level_q``. What was not checked: hold, routing and
the scan swap's extra setup beyond the flow's placed timing.
