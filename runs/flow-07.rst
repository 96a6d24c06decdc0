flow-07: two fitter lanes
=========================

The RTL moved to two fitter lanes with one multiplier each, which brought
synthesis to 86,892 cells (11,721 registers) and 83,367 cells without buffers
and ties, under the 93,000 that sign-off allows for a planned size of 62,000:

===================  =======  =========
Unit                 Cells    Registers
===================  =======  =========
u_fitter.u_solver    37,837   3,885
u_fitter lanes 0, 1  13,134   1,166
u_fitter control     2,950    589
rest of the block    32,971   6,081
===================  =======  =========

The outline shrank to a core of 2307.84 x 1538.46 um. With the channel of
trial-ch-02 (descriptor column 200 um west of the window column, 40% density
beside the window pair), ``make ci-flow`` passed in 9.6 minutes: every flow,
plan and slice check, the equivalence proof of the placed netlist, and the
early sign-off run (lock, sdc, constrained and exceptions).

The worst setup paths at placement, ideal clocks, slow corner:

=============================================  =============================================  ==========
Start                                          End                                            Slack (ns)
=============================================  =============================================  ==========
``u_fitter.u_solver.level_q[1]``               ``u_fitter.u_solver.mantissa_q[12]``           -0.29
``u_fitter.gen_lane[1].u_lane`` (operands)     ``u_fitter.gen_lane[1].u_lane.base_1[20]``     -0.25
``u_fitter.u_solver.level_q[1]``               ``u_fitter.u_solver.mantissa_q[5]``            -0.24
=============================================  =============================================  ==========

The solver path has 27 cells of logic between two registers, which repair
cannot shorten by sizing alone. Hold misses of up to 0.66 ns are all on the
``A_DIN`` pins of the window macros (0.97 ns of hold at the slow corner), as
the plan expected, and wait for the delay cells after the clock tree. The
reset net to about 11,700 clear pins meets recovery with 0.13 ns to spare.

A trial global route left 4,053 tracks of overflow (3,142 on Metal2, 722 on
Metal4), in the channel west of the window pair (x 1,300 to 1,500 um) and at
its east end (x about 2,200 um). This has to come down before detailed
routing, either by a smaller fitter or by another split of the fitter across
the window pair.
