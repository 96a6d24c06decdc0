int-02: revision B0's RTL at 6.667 ns to global route, the RTL freeze
=====================================================================

The cuts of the fitter and lanes (run record rtl-fitter-01), the solver
(rtl-solver-01) and the merge pipelines and detector (rtl-stream-01) were
merged at commit 5653c4c and taken through the flow to global route at
6.667 ns, at the slow corner with scan flops, clock gates, OCV and
uncertainty, with no deliberate clock offset (the clock tree log has no
skew buffer) and on the outline derived from this synthesis. Run int-01 had
the fitter and stream cuts alone.

==============================  ================  ================  ================
Figure                          b0-base3          int-01            int-02
==============================  ================  ================  ================
RTL                             9ddd99d (A1)      4ffb068           5653c4c
synthesized cells               77,126            77,327            77,078
registers                       11,717            11,843            11,921
cell area with scan twins       1,360,031 um2     1,369,054 um2     1,367,963 um2
outline (rows x sites)          398 x 4,702       399 x 4,714       399 x 4,714
die                             3,452,906 um2     3,470,290 um2     3,470,290 um2
setup WNS before repair         -0.614 ns         +0.160 ns         -0.479 ns
setup WNS at global route       +0.048 ns         +0.265 ns         +0.245 ns
hold WNS at global route, fast  +0.060 ns         +0.100 ns         +0.101 ns
overflow                        none              none              none
==============================  ================  ================  ================

The derivation at 54% and 1.5 : 1 gives 399 rows of 3.78 um and 4,714
sites of 0.48 um, a core of 2,262.72 x 1,508.22 um and a die of 2,278.08 x
1,523.34 um, within the limits' 3,609,300 um2 by 139,000 um2. The RTL and
this outline were frozen on int-02 (commit 45261b9).

The worst groups before and after, as slack / stages / delay from the
launching Q in ns, from the stage reports' path lists (before repair, then
after repair at global route; "> +0.5" is a group that the list does not
reach):

=======================================  ====================  ====================  ====================  ====================
Group                                    b0-base3, before      b0-base3, after       int-02, before        int-02, after
=======================================  ====================  ====================  ====================  ====================
u_fitter.gen_lane[0].u_lane.base_1       -0.614 / 34 / 6.12    +0.112 / 39 / 5.51    +0.286 / 25 / 5.16    > +0.5
u_fitter.gen_lane[1].u_lane.base_1       -0.411 / 31 / 5.88    +0.048 / 41 / 5.75    +0.277 / 24 / 5.28    > +0.5
u_merge2.s5_sum                          -0.530 / 28 / 5.95    +0.172 / 28 / 5.39    +0.435 / 29 / 5.15    +0.477 / 29 / 5.10
u_merge3.s5_sum                          +0.228 / 43 / 5.45    +0.233 / 32 / 5.37    -0.228 / 29 / 5.89    > +0.5
u_fitter.gen_lane[1].u_lane.value_t_3    -0.420 / 29 / 5.91    +0.165 / 33 / 5.39    (value_3) > +0.5      > +0.5
u_fitter.u_solver.u_exp_even.product_q   -0.271 / 31 / 5.70    +0.235 / 32 / 5.06    -0.224 / 27 / 5.52    +0.456 / 26 / 4.82
u_fitter.best_intensity_q                -0.156 / 43 / 5.81    +0.241 / 35 / 5.49    -0.056 / 31 / 5.72    > +0.5
u_fitter.best_row_q                      -0.092 / 46 / 5.76    +0.221 / 38 / 5.51    -0.206 / 32 / 5.73    +0.466 / 26 / 4.64
u_fitter.u_solver.level_q                +0.055 / 32 / 5.62    +0.208 / 29 / 5.53    +0.284 / 25 / 5.43    > +0.5
u_fitter.u_solver.partial_0_q            -0.001 / 32 / 5.57    +0.210 / 30 / 5.32    +0.173 / 27 / 5.35    +0.353 / 26 / 5.16
u_fitter.u_solver.mac_b_q                > +0.5                > +0.5                -0.277 / 15 / 5.75    > +0.5
evt_data (output port)                   -0.116 / 13 / 2.38    +0.218 / 12 / 1.98    -0.479 / 15 / 2.77    +0.393 / 14 / 1.91
u_detector.d1_low_newer (new)            --                    --                    > +0.5                +0.245 / 21 / 4.86
=======================================  ====================  ====================  ====================  ====================

After repair the worst group of int-02 is the detector's new early compare
``d1_low_newer``, from ``u_position.s5_valid``, at +0.245 ns. The groups
that repair could not mend in b0-base3 (``base_1``, ``value_t_3``,
``s5_sum``, ``finish_sum_q``) are all above +0.35 ns after repair.

Before repair the spread between runs is large: the same merge and solver
logic moved by 0.3 to 0.7 ns between b0-base3, int-01 and int-02 with
placement alone (the solver's multiplier ``mac_b_q`` and the merge adders
``s5_sum``), and ``evt_data``, a 15-stage path to the east-edge port,
fell to -0.479 ns before its port buffer was placed. Those are the figures
that repair mends, and the criterion of the freeze is the figure after it.
The head register that would have cut ``evt_data`` in the RTL was taken back
(run record rtl-stream-01), so that port path rests on repair.

Not run here: detailed routing, sign-off timing and the function checks,
which ran on each branch (run records above) and run again on the merged
RTL in CI and in the sign-off run.
