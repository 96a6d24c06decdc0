release-1.0: the release sign-off
=================================

Release 1.0 is commit cfe8ca1. On a clean checkout of that commit, with an
empty HOME, ``make signoff`` rebuilt the flow from the sources to GDS (the
layout of route-08, equal in every recorded figure), built the views, ran
the whole sign-off and then every own check (run clean-03, 23 minutes).
``signoff run signoff/icicle_gss.toml --release`` then ran on the same
checkout (run release-1.0, 14 minutes). ``signoff/pending`` holds no row.

Run clean-03
------------

.. code-block:: text

   PASS  rebuilt   5 of 5 items passed
   PASS  coverage  lines 99.105 % (at least 90), 2104 of 2123 covered
                   branches 98.276 % (at least 90), 855 of 870 covered
   PASS  mutants   all 93.333 % (at least 85), 28 of 30 caught
                   control 95 % (at least 70), 19 of 20 caught
   PASS  record    24 of 24 items passed
   SIGNOFF PASS icicle_gss: 31 passed; not applicable: frozen, levels, faults

The own checks that followed all passed: the flow's checks in both modes,
the plan check (``utilization 56.2 %, chains 1671 1671 1671 1671 1671 1671
1671 88``) and the slice check (1,807 registers in 41 slices), the
four-state reset on the RTL and the synthesized, placed and routed netlists
(XRESET PASS), the merge latency (LATENCY PASS) and the scan shift through
all eight chains (SCAN PASS) on the three netlists, the layout figures at
both corners, and the view check (``check_views: PASS, 0 failures``, largest
difference 4.2 ps at the slow corner against a tolerance of 5 ps).

Run release-1.0
---------------

.. code-block:: text

   signoff 1.6d: icicle_gss (block, ihp-sg13g2); logs in build/signoff/release-1.0
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       24 of 24 items passed
   figures: synth_cells=86438 die_area_um2=3.6093e+06 cell_area_um2=1.5829e+06 power_mw=90.742
            period_ns=7.142 setup_slack_ns=0.2639 hold_slack_ns=0.051445
   SIGNOFF PASS icicle_gss: 31 passed; not applicable: frozen, levels, faults

===============================  ==============================================
Figure                           release-1.0
===============================  ==============================================
setup WNS, slow corner           +0.264 ns, u_fitter.capture_q[127] to
                                 u_fitter.gen_lane[1].u_lane.operand_a_1[7]
hold WNS, fast corner            +0.051 ns, u_detector.window_value[27] to
                                 u_window3.u_macro/A_DIN[28]
static IR drop                   0.24% (2.9 mV), ideal supplies on the 28 VDD
                                 and 28 VSS straps
power at the workload (typ)      90.7 mW
cells (synthesis)                86,438; 82,816 without buffers and ties
die                              2,323.20 x 1,553.58 um (3,609,277 um2)
DRC, LVS, antenna                0 violations, clean, 0 violations
===============================  ==============================================

What the release did not check, as its notes say: the kit's extra DRC rules
and metal density, the SRAMs' insides (black boxes in DRC and LVS), glitch
power, and IR drop with real feed points. Three mutants survive, each with an
assertion that explains it (testbench document, section "Results").
Continuous integration (``.ci/run``) on a clean clone of commit cfe8ca1 with
an empty HOME passed all 14 steps in 18 minutes.
