flow-06: the full RTL, and the channels beside the window pair
==============================================================

With the fitter in the file list, synthesis gave 99,420 cells (12,847
registers) at three fitter lanes and met 7.14 ns by its own estimate, with
3 ps to spare.

===================  =======  =========
Unit                 Cells    Registers
===================  =======  =========
u_fitter.u_solver    38,481   3,885
u_fitter lanes 0..2  24,415   2,292
u_fitter control     3,687    589
rest of the block    32,837   6,081
===================  =======  =========

The outline grew to a core of 2410.08 x 1606.50 um. The flow reached detailed
placement with a setup slack of +0.055 ns (ideal clocks), and the flow, plan
and slice checks passed. The early sign-off run passed lock, sdc, constrained
and exceptions in 4 minutes. The equivalence check found no answer in 8
minutes on its own, and proved the placed netlist equal to the RTL in 74 s
once the synthesis stages were given as hints, which the flow now does.

A trial global route of flow-06 left 6,101 tracks of overflow, nearly all
vertical, in two places: the channel west of the back-to-back pair
``u_window1`` and ``u_window2`` and the strip east of it. That pair is a wall
of 785 x 240 um with no vertical routing over it (the SRAMs block Metal1 to
Metal4), and the fitter is wired across it between its two bands.

=============  ==================================  ==============  ========
Run            Change                              Setup WNS (ns)  Overflow
=============  ==================================  ==============  ========
flow-06        100 um west channel, 40% density    0.055           6,101
               beside the lower descriptor macro
trial-ch-01    40% density down to the window      -0.483          5,757
               pair's bottom
trial-ch-02    and the descriptor column 200 um    0.072           3,804
               west of the window column
trial-ch-03    and 40% density east of the pair    -1.597          3,999
=============  ==================================  ==============  ========

The flow keeps the setting of trial-ch-02. The east strip is still crowded,
and 3,800 tracks of overflow at global route will not route. Most of the
wiring across the pair comes from the size of the fitter (66,583 cells, where
the plan had about 13,000), and the solver alone is larger than both fitter
bands. These figures are from a global route outside the flow, with the layer
adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. Clocks are ideal
and hold is not repaired.
