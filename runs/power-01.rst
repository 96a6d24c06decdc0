power-01: where revision B0's power goes, and which banks to gate
=================================================================

Revision B0 took 74.79 mW at 140 MHz and 80.10 mW at 150 MHz at the workload
(run clean-06, typical corner). This record breaks that down from sign-off's
own power of each instance and its activity of each pin on release 1.3's
routed layout (the ``power`` and ``activity`` folders of clean-06's two
sign-off runs), and from the share of cycles each clock gate of revision C0
is open in the RTL workload run (``make gate-duty``, 43,000 cycles at
7.142 ns). C0's gates open exactly when B0's banks load, since the function
is the same, so that share is the bank's load share in B0. The tables are
printed by ``flow/power_banks.py``.

Where the power goes
--------------------

Almost all of it follows the clock. At 140 MHz the 11,921 flip-flops take
47.1 mW and the clock tree 18.3 mW, against 7.5 mW for all other logic and
1.8 mW for the six SRAMs. The flip-flop power is nearly all clock-pin power:
a flip-flop on the free clock takes about 5 uW whether or not its data
moves, and one behind a closed gate about 0.7 uW. The tree's buffers add
about 1.5 uW a sink.

By unit and class at 140 MHz in mW (run clean-06, 74.79 mW in all):

================ =========== =========== =========== =========== ===========
Unit              flip-flops  clock tree       SRAMs other logic    total mW
================ =========== =========== =========== =========== ===========
clock tree              0.00       18.20        0.00        0.00       18.20
u_fitter               14.12        0.10        0.00        2.99       17.20
u_linker               10.39        0.00        0.00        0.07       10.46
u_detector              4.91        0.00        0.00        0.35        5.26
u_regs                  2.70        0.00        0.00        0.00        2.70
top level               0.00        0.00        0.00        2.65        2.65
u_merge0                2.31        0.00        0.00        0.26        2.57
u_merge1                2.22        0.00        0.00        0.23        2.45
u_regression            1.76        0.00        0.00        0.65        2.41
u_merge2                2.25        0.00        0.00        0.16        2.41
u_merge3                2.18        0.00        0.00        0.19        2.37
u_event_out             2.03        0.00        0.00        0.00        2.03
u_position              1.48        0.00        0.00        0.00        1.48
u_reporter              0.57        0.00        0.00        0.00        0.58
u_window0               0.00        0.00        0.39        0.00        0.39
u_window1               0.00        0.00        0.38        0.00        0.38
u_window2               0.00        0.00        0.37        0.00        0.37
u_window3               0.00        0.00        0.37        0.00        0.37
u_apb                   0.19        0.00        0.00        0.00        0.19
u_descriptor1           0.00        0.00        0.15        0.00        0.15
u_descriptor0           0.00        0.00        0.15        0.00        0.15
u_core_reset            0.01        0.00        0.00        0.00        0.01
u_apb_reset             0.00        0.00        0.00        0.00        0.00
all                    47.13       18.30        1.81        7.54       74.79
================ =========== =========== =========== =========== ===========

Register banks
--------------

Each bank below loads under one enable in fewer than 2% of cycles. *loads*
is the share of cycles the bank loads, *changes* the share in which a bit's
output changes (sign-off's activity), *flops* the bank's flip-flop power in
B0 and *tree* its share of the clock tree, taken as the tree's power per
sink times the bank's bits. The saving is (flops + tree) x (1 - loads),
less 2 uW for each gate. The hold multiplexers that the gates replace save
a little more, which the estimate leaves out.

At 140 MHz (7.142 ns):

============================== ======== ======== ======== ======== ======== ======== ========
Bank                               bits    gates  loads %  changes flops mW  tree mW   saving
============================== ======== ======== ======== ======== ======== ======== ========
Linker clipped queue                608        0     0.10     0.01    3.074    0.933     3.99
Linker unclipped queue              600        0     0.11     0.01    3.068    0.921     3.97
Linker input queue                  140        0     0.49     0.12    0.705    0.215     0.91
Event output queue                  384        0     0.18     0.03    1.994    0.589     2.57
Linker slot entries                 192        0     1.67     0.22    1.078    0.295     1.34
Linker held push                     76        0     0.46     0.11    0.381    0.117     0.49
Register file written values        213        0     0.12     0.00    1.279    0.327     1.60
Register file coefficients          136        0     0.14     0.00    0.732    0.209     0.94
Detector free map                   256        0     0.28     0.01    1.400    0.393     1.76
Fitter event                         76        0     0.25     0.05    0.380    0.117     0.49
Fitter result                        96        0     0.25     0.05    0.496    0.147     0.64
Fitter release                       43        0     0.25     0.06    0.210    0.066     0.27
Merge coefficients                  268        0     0.13     0.00    1.477    0.411     1.88
all                                3088                                                 20.85
============================== ======== ======== ======== ======== ======== ======== ========

At 150 MHz (6.666 ns):

============================== ======== ======== ======== ======== ======== ======== ========
Bank                               bits    gates  loads %  changes flops mW  tree mW   saving
============================== ======== ======== ======== ======== ======== ======== ========
Linker clipped queue                608        0     0.10     0.01    3.294    0.999     4.27
Linker unclipped queue              600        0     0.11     0.01    3.287    0.986     4.25
Linker input queue                  140        0     0.49     0.12    0.755    0.230     0.97
Event output queue                  384        0     0.18     0.03    2.136    0.631     2.75
Linker slot entries                 192        0     1.67     0.22    1.155    0.316     1.44
Linker held push                     76        0     0.46     0.11    0.408    0.125     0.53
Register file written values        213        0     0.12     0.00    1.370    0.350     1.72
Register file coefficients          136        0     0.14     0.00    0.784    0.224     1.00
Detector free map                   256        0     0.28     0.01    1.500    0.421     1.88
Fitter event                         76        0     0.25     0.05    0.407    0.125     0.53
Fitter result                        96        0     0.25     0.05    0.531    0.158     0.69
Fitter release                       43        0     0.25     0.06    0.225    0.071     0.29
Merge coefficients                  268        0     0.13     0.00    1.582    0.440     2.01
all                                3088                                                 22.34
============================== ======== ======== ======== ======== ======== ======== ========

The estimated saving, 20.9 mW at 140 MHz and 22.3 mW at 150 MHz, is above
what the goals need (14.8 and 16.1 mW) by about 40%, which is the margin
for the gates' own trees and for the share of the tree that stays with the
free clock. The gate column reads 0 because B0 has none of these gates.

What stays on the free clock
----------------------------

The largest register groups outside the banks, at 140 MHz:

================================================== ======== ======== ========
Register group outside the banks                       bits       mW  changes
================================================== ======== ======== ========
u_detector.window_value[]                               240    1.822    24.82
u_fitter.gen_lane[].u_lane.acc_q[]                      400    1.676     3.55
u_fitter.capture_q[]                                    256    1.336     1.22
u_detector.window_angle[]                               112    0.679    11.54
u_linker.captured[]                                      64    0.386     1.62
u_reporter.current[]                                     75    0.380     0.06
u_fitter.gen_lane[].u_lane.addend_2[]                    76    0.352     4.33
u_fitter.gen_lane[].u_lane.term_t1_4[]                   70    0.348     7.90
u_fitter.u_solver.product_q[]                            67    0.341    11.82
u_linker.desc_wdata[]                                    64    0.333     0.44
u_fitter.gen_lane[].u_lane.term_t0_4[]                   60    0.314     9.27
u_fitter.gen_lane[].u_lane.value_3[]                     60    0.311    11.51
u_fitter.gen_lane[].u_lane.partial_low_2[]               58    0.281    11.31
u_regression.sum_xy[]                                    40    0.280    19.36
u_fitter.gen_lane[].u_lane.partial_high_2[]              56    0.272    10.73
================================================== ======== ======== ========

They stay ungated for these reasons. The detector's ``window_value`` and
``window_angle``, the position pipeline and the merge stages load on every
valid sample, and the sample inputs are driven to 0 when idle, so a gate on
valid would change what the ports show. The capture registers
``u_fitter.capture_q`` and ``u_linker.captured`` take the SRAM outputs
directly and stay on free branches, so that their clock is not delayed
against the macros' clock, where the 150 MHz margin lies. The fitter's lane
and solver registers already sit behind the fitter's datapath gate (open in
72% of cycles) or the solver's own gates. The reporter's record, the
linker's descriptor write data and the regression sums load under enables
that are not in the plan's bank table, and their change shares (0.06% to
19%) were read but not acted on.

What was not run
----------------

The tree share of each bank is an average over all sinks, not the power of
the bank's own leaf buffers. The 150 MHz bank table uses the gate shares of
the 140 MHz RTL run. The estimate was checked by the placed layout's power
of revision C0 (run record c0-freeze).
