trial-fit-01: first synthesis with the fitter
=============================================

The file list did not yet name the fitter's lane and solver modules, so this
trial synthesized the RTL of the file list plus ``gss_fit_lane.sv`` and
``gss_fit_solver.sv`` as they stood, at ``FIT_LANES`` = 3. Synthesis took
9 minutes and reported 106,992 cells, 12,599 of them registers, and an area
of 1,980,712 um2 with the macros. By its own estimate of the layout it
missed the 7.14 ns clock by 0.26 ns.

Cells by unit, from the unit paths in the netlist's names:

============================  =======  =========  ==================
Unit                          Cells    Registers  Planned cells
============================  =======  =========  ==================
u_merge0 to u_merge3          6,744    1,176      7,200
u_position                    287      252
u_regression                  5,212    526        4,000
u_detector, u_linker          13,690   3,058      5,000
u_reporter                    865      113
u_fitter (control)            3,514    549
u_fitter lanes 0 to 2         22,251   2,184      13,500 with the
                                                  reporter and solver
u_fitter.u_solver             49,221   3,793
u_event_out                   1,439    391
u_apb, u_regs                 2,400    553        1,500
top, resets, memory wrappers  1,369    4
total                         106,992  12,599     31,200
============================  =======  =========  ==================

Without the fitter the block has about 32,000 cells, already above the
31,000 that the lane count is meant to come nearest to, so the fewest lanes
allowed, two, are nearest. Each lane is about 7,400 cells, against the 3,800
of the plan. The solver alone is 49,000 cells, where the plan had about 100
cycles of serial solves and tables. Buffers and ties aside the netlist holds
103,223 cells, over the 93,000 (1.5 times the planned 62,000) that sign-off
allows, so the solver has to shrink before any lane count can pass.

The flow reached detailed placement on this netlist in about a minute. The
outline grew to a core of 2455.20 x 1636.74 um, and every flow, plan and slice
check passed (seven core chains of 1,787 or 1,788 flops, 88 on the APB chain,
2,007 scripted registers in 42 slices). The worst setup paths run inside the
solver, from ``acc_q`` to ``a22_q`` through a single-cycle product and sum of
about 7.2 ns:

.. code-block:: text

   u_fitter.u_solver.a22_q[23]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)    6.56    7.23   -0.67 (VIOLATED)

A trial global route left 4,033 tracks of overflow, 3,279 of them on Metal2,
in the channels on both sides of the back-to-back pair ``u_window1`` and
``u_window2``, through which the fitter's two bands are wired to each other.
Moving the window column to 100 um from the east edge (trial-fit-02) made it
worse (4,902), so the column stays at 55 um.

======================  ==============  ==============  =============  ========
Run                     Setup WNS (ns)  Setup TNS (ns)  Hold WNS (ns)  Overflow
======================  ==============  ==============  =============  ========
trial-fit-01 (55 um)    -0.672          -116.0          -0.715         4,033
trial-fit-02 (100 um)   -0.630          -102.0          -0.708         4,902
======================  ==============  ==============  =============  ========

These runs used a scratch file list, so they do not stand for the committed
RTL. Clocks are ideal and hold is not repaired.
