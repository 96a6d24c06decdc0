release-1.5: revision C0 in the 1.5 : 1 and the square layout, each signed off at 140 and 150 MHz
===================================================================================================

Release 1.5 is commit f0ab495: revision C0, unchanged from release 1.4,
laid out a second time in a square outline at 60% utilization beside its
1.5 : 1 layout, from one flow. On a clean checkout of that commit, with an
empty HOME, ``make signoff SIGNOFF_FLAGS=--record`` built both layouts
from the sources to GDS and their views side by side, ran the whole
sign-off of the four configurations one at a time, then every own check of
each layout, the two side by side, and the checks of the RTL (run
clean-11, exit 0 after 6,389 s). The four runs recorded
their figures in ``runs/signoff.csv``, committed after the release commit.
``signoff run CONFIG --release`` of the four configurations then ran on the
same checkout (run release-1.5). ``signoff/pending`` is empty,
``tb/pending`` does not exist, and ``tb/`` equals the lock. CI's run ci-18
(29 of 29 steps, 1,017 s) ran beside clean-11's flow and first sign-off
runs.

.. image:: layout_square.png
   :width: 640

The square layout of clean-11 (``make LAYOUT=square picture``): the merge
band along the south edge, the window column at the east with the solver
in band A and the lanes in band B, the descriptor pair on the lower pair's
rows with the linker between and above them, the detector and regression
engine west of it, and the APB bridge and register file in the north-west
corner under their pins.

Run clean-11
------------

1.5 : 1 layout, 140 MHz, ``signoff/icicle_gss.toml``:

.. code-block:: text

   PASS  slack     setup/func/slow_1p08V_125C 0.58026 ns, u_fitter.gen_lane[1].u_lane.acc_q[167] to u_fitter.u_solver.finish_sum_q[4][39]
                   hold/func/fast_1p32V_m40C 0.064845 ns, u_detector.window_clipped[3] to u_window2 A_DIN[62]
   PASS  clocks    slew/func/typ_1p20V_25C 66.838 ps (at most 150), 0 of 11921 pins over
   PASS  power     54.54 mW on the run test=workload
   PASS  ir        drop/VSS 0.203 % (at most 3)
   PASS  goals     power_mw 54.542 (at most 60), die_area_um2 3.4011e+06 (at most 3.6093e+06)
   SIGNOFF PASS icicle_gss: 30 passed; not applicable: frozen, levels, faults, record

1.5 : 1 layout, 150 MHz, ``signoff/icicle_gss_150.toml``:

.. code-block:: text

   PASS  slack     setup/func/slow_1p08V_125C 0.10526 ns, the same path
                   hold/func/fast_1p32V_m40C 0.064845 ns, the same path
   PASS  power     58.40 mW on the run test=workload,period_ns=6.666
   PASS  ir        drop/VSS 0.21742 % (at most 3)
   PASS  goals     period_ns 6.667 (at most 6.667), power_mw 58.402 (at most 64)
   SIGNOFF PASS icicle_gss_150: 30 passed; not applicable: frozen, levels, faults, record

Square layout, 140 MHz, ``signoff/icicle_gss_square.toml``:

.. code-block:: text

   PASS  slack     setup/func/slow_1p08V_125C 0.64861 ns, u_fitter.capture_q[127] to u_fitter.gen_lane[1].u_lane.operand_b_1[15]
                   hold/scan_shift/fast_1p32V_m40C 0.066151 ns, scan_in[0] to u_regs.ack_rdata[27] SCD
                   hold/func/fast_1p32V_m40C 0.075246 ns, u_regs.staged_gain[52] to u_regs.pend_gain[52] SCD
   PASS  clocks    slew/func/typ_1p20V_25C 61.528 ps (at most 150), 0 of 11921 pins over
   PASS  power     54.68 mW on the run test=workload
   PASS  ir        drop/VSS 0.25825 % (at most 3)
   PASS  goals     power_mw 54.685 (at most 60), die_area_um2 3.0637e+06 (at most 3.6093e+06),
                   die_area_um2 3.0637e+06 (at most 3.07e+06)
   SIGNOFF PASS icicle_gss_square: 30 passed; not applicable: frozen, levels, faults, record

Square layout, 150 MHz, ``signoff/icicle_gss_square_150.toml``:

.. code-block:: text

   PASS  slack     setup/func/slow_1p08V_125C 0.17361 ns, the same path
                   hold/scan_shift/fast_1p32V_m40C 0.066151 ns, the same path
   PASS  power     58.55 mW on the run test=workload,period_ns=6.666
   PASS  ir        drop/VSS 0.28 % (at most 3)
   PASS  goals     period_ns 6.667 (at most 6.667), power_mw 58.55 (at most 64),
                   die_area_um2 3.0637e+06 (at most 3.07e+06)
   SIGNOFF PASS icicle_gss_square_150: 30 passed; not applicable: frozen, levels, faults, record

Every run passed DRC (590 rules; the kit's extra rules and density off),
LVS and the antenna check, and the rebuilt check held the committed views
(``views/`` and ``views/square/``) to the ones just built. The README's
table gives the figures of the four runs side by side.

Own checks
----------

Own checks of ``make signoff``, in the same run, all passing, each on its
layout's own files under ``build/flow``, ``build/own`` and ``build/views``
or ``build/flow_square``, ``build/own_square`` and ``build/views_square``:

* the flow's checks in both modes; the plan check (1.5 : 1: utilization
  56.1%, chains of 1,690 or 1,691 and 88 flops, 63 spare clusters of 630
  cells; square: 62.3%, the same chains, 65 clusters of 650 cells) and the
  slice check (1,871 registers in 41 slices); the plan check's bad inputs
  ``check-plan-bad-outline`` (each layout against the other's settings:
  outline and utilization failed) and ``check-plan-bad-pin``
  (``u_descriptor0`` under the north pins: pins and the west 310 um
  failed), each failing as it must, in both layouts;
* the four-state reset and merge latency at 7.142 and 6.666 ns on the RTL
  and the synthesized, placed and routed netlists of each layout
  (``XRESET PASS`` 32 times and ``LATENCY PASS`` 12 times in all), and the
  scan shift through all eight chains (11,921 flops) on the placed and
  routed netlists of each (``SCAN PASS`` four times);
* the layout figures at both corners; the view check under the 150 MHz and
  the 140 MHz constraints (``check_views: PASS, 0 failures`` four times)
  and on its three bad inputs, failing each time as it must, in both
  layouts; ``make sram-clocks`` (tables below);
* ``make lockstep`` (24 of 24 runs equal at every port) and its bad input
  (2 runs differ, as they must), ``make boundary-refill`` (20,915 words on
  each collector, 0 wrong, at both periods), ``make register-copies``,
  ``make free-map-rows``, ``make equiv-release`` (equivalent, exit 0) and
  its bad input (exit 1, as it must), and ``make equiv-units`` (all nine
  units proven) with its three bad inputs (exit 1 each, as they must).

Clock trees
-----------

============================================  ================  ================  ================
Figure                                        1.5 : 1,          1.5 : 1,          Square,
                                              release 1.4       release 1.5       release 1.5
============================================  ================  ================  ================
Sign-off skew (``clock_skew_ns``)             0.42 ns           0.303 ns          0.276 ns
Sign-off insertion (``clock_latency_ns``)     2.21 ns           2.27 ns           2.28 ns
Clock slew at the registers, typical          128.6 ps          66.8 ps           61.5 ps
Hold WNS, fast corner, 140 / 150 MHz          +0.058 ns         +0.065 ns         +0.066 ns
Tree builder's skew, ``core_clk``             304 ps            321 ps            302 ps
Clock gates in the gate report                110               119               116
Copies among them                             none              9                 6
Gates without a tree, buffers added           0, 0              0, 0              0, 0
Fitter datapath gate to its registers         281 um            0.2 to 7.9 um     0.7 to 14.9 um
============================================  ================  ================  ================

Skew, insertion and slew are the same at both grades, since each grade
times the same layout. Release 1.4's column is run clean-10. The square
layout's first floorplan (run sq-01, release 1.4's clock tree stage) was
not signed off; its tree builder read 290 ps of skew and 2.08 to 2.38 ns of
latency. The gate copies are the fitter's datapath gate's (eight in the
1.5 : 1 layout, six in the square) and one of solver gate 46 in the 1.5 :
1 layout, whose 442 registers spread over more than 600 um there.

Clock arrival at each SRAM and at a capture register of its read data
(``make sram-clocks``, the worst setup and hold path from the SRAM's clock
pin), in ns, capture less SRAM:

============  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
SRAM          1.5 : 1,     1.5 : 1,     1.5 : 1,     1.5 : 1,     Square,      Square,      Square,      Square,
              setup slow   hold slow    setup fast   hold fast    setup slow   hold slow    setup fast   hold fast
============  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
descriptor0   0.000        +0.380       -0.020       +0.160       +0.070       +0.480       +0.020       +0.200
descriptor1   -0.010       +0.430       0.000        +0.180       -0.120       +0.370       -0.040       +0.160
window0       -0.030       +0.390       -0.010       +0.180       -0.020       +0.440       -0.010       +0.190
window1       -0.020       +0.480       -0.010       +0.200       +0.040       +0.450       -0.050       +0.220
window2       -0.090       +0.370       -0.020       +0.190       -0.060       +0.440       -0.100       +0.180
window3       -0.120       +0.480       -0.030       +0.200       -0.050       +0.430       -0.010       +0.190
============  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

No capture register is clocked more than 0.12 ns before its macro (0.18 ns
in release 1.4, run record c0-freeze). The tables are the same at both
grades.

Release runs
------------

``signoff run CONFIG --release`` of the four configurations on the
clean-11 checkout, after its ``make signoff``, each into a folder of its own
(``build/signoff/release-NAME``):

.. code-block:: text

   SIGNOFF PASS icicle_gss: 31 passed; not applicable: frozen, levels, faults                (984 s)
   SIGNOFF PASS icicle_gss_150: 31 passed; not applicable: frozen, levels, faults            (1,092 s)
   SIGNOFF PASS icicle_gss_square: 31 passed; not applicable: frozen, levels, faults         (925 s)
   SIGNOFF PASS icicle_gss_square_150: 31 passed; not applicable: frozen, levels, faults     (807 s)

Nothing was open in any of them: ``signoff/pending`` is empty. The record
check compared each run with the ``runs/signoff.csv`` that clean-11 had
just written, which is the committed one.
