release-1.1: the release sign-off
=================================

Release 1.1 is commit 8ddd2c3. It holds the fitter solver reworked for area
(RTL frozen at commit 1ada040, run solver-02), the outline derived again
from it, 70 spare gate clusters and the corrected hand-off views, on the
layout of route-09. On a clean checkout of that commit, with an empty HOME,
``make signoff SIGNOFF_FLAGS=--record`` rebuilt the flow from the sources to
GDS (the layout of route-09, equal in every flow figure), built the views,
ran the whole sign-off, recorded its figures in ``runs/signoff.csv`` and
then ran every own check (run clean-04, 30 minutes). ``make
integration-figures RUN=clean-04`` wrote the figure tables of the
integration notes from that run. ``signoff run signoff/icicle_gss.toml
--release`` then ran on the same checkout (run release-1.1). Neither
``signoff/pending`` nor ``tb/pending`` exists, and the testbench in ``tb/`` is
release 1.0's.

Run clean-04
------------

.. code-block:: text

   PASS  rebuilt   5 of 5 items passed
   PASS  coverage  lines 99.124 % (at least 90), 2262 of 2282 covered
                   branches 98.025 % (at least 90), 943 of 962 covered
   PASS  mutants   all 93.333 % (at least 85), 28 of 30 caught
                   control 95 % (at least 70), 19 of 20 caught
   N/A   record    22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS icicle_gss: 30 passed; not applicable: frozen, levels, faults, record

The own checks that followed all passed: the flow's checks in both modes,
the plan check (``utilization 56.5 %, chains 1661 1661 1661 1662 1661 1661
1662 88, spares 70 clusters of 70 expected, 700 cells``) and the slice check
(1,807 registers in 41 slices, none outside), the four-state reset on the RTL
and the synthesized, placed and routed netlists (XRESET PASS), the merge
latency (LATENCY PASS) and the scan shift through all eight chains (SCAN
PASS) on the three netlists, the layout figures at both corners, and the
view check of both modes at both corners (``check_views: PASS, 0
failures``, largest differences 1.2 ps optimistic and 8.2 ps pessimistic, in
``func`` at the slow corner).

Run release-1.1
---------------

.. code-block:: text

   signoff 1.6d: icicle_gss (block, ihp-sg13g2); logs in build/signoff/release-1.1
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       24 of 24 items passed
   figures: synth_cells=76499 die_area_um2=3.4356e+06 cell_area_um2=1.4958e+06
   SIGNOFF PASS icicle_gss: 31 passed; not applicable: frozen, levels, faults

The release run took 13 minutes.

===============================  ==============================================
Figure                           clean-04 and release-1.1
===============================  ==============================================
setup WNS, slow corner           +0.146 ns, u_detector.window_value[21] to
                                 u_detector.window_left[0]
hold WNS, fast corner            +0.050 ns, u_linker.desc_write to
                                 u_descriptor1.u_macro/A_WEN
static IR drop                   0.24% (2.84 mV VDD, 2.88 mV VSS), ideal
                                 supplies on the 28 VDD and 28 VSS straps
power at the workload (typ)      73.8 mW
cells (synthesis)                76,499; solver 27,954
cells (layout, fill aside)       92,893, among them 700 spare cells
die                              2,266.56 x 1,515.78 um (3,435,606 um2)
core_clk insertion, slow / fast  1.78 to 2.49 ns / 0.80 to 1.18 ns (layout
                                 figures); the latest sinks are the lanes'
                                 base_1 registers, 0.3 ns late on purpose
DRC, LVS, antenna                0 violations, clean, 0 violations
===============================  ==============================================

The integration notes of the release commit still gave release 1.0's
strap positions and the figure tables of run full-06. The two commits that
follow the release (b8286c6 and 56b2bf3) replace them with route-09's
positions and clean-04's figures. They change documents and records only.

What the release did not check, as its notes say: the kit's extra DRC rules
and metal density, the SRAMs' insides (black boxes in DRC and LVS), glitch
power, IR drop with real feed points, and a trial ECO on the spare cells.
Three mutants survive, the same as in release 1.0, each with an assertion
that explains it (testbench document, section "Results").
