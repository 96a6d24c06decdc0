corr-01: the repair stage's timing against sign-off's
======================================================

The repair on extracted wires (``flow/eco.tcl``) aimed 0.3 ns beyond zero,
because sign-off had read up to 0.22 ns worse in setup than the stage's
nominal extraction at 6.667 ns (run int02-150). We read release 1.4's routed
layout (``8_final.odb`` of the flow at f30d4da) both ways, in the router at
4 threads with ``flow/corners.tcl``, the functional constraints and
propagated clocks, against sign-off's runs of the same layout at both
grades (clean-10).

Cause
-----

With sign-off's own SPEF files and the Liberty files that it reads, the
router's timer gives sign-off's figures: WNS 0.1532 against 0.1537 ns, fast
hold 0.0581 against 0.0580 ns, and over the 232 ends that sign-off reads
within 0.5 ns of failing a mean difference of 1 ps and at most 10 ps. The
derates, the pessimism removal, the SRAM models and the port budgets are
therefore the same on both sides. Three inputs differ:

* The standard cells' Liberty. Sign-off reads the flow platform's copy
  (revision 0.1.3), and the flow read the kit's revision 0.1.4, which is
  slower. Alone it makes the stage read 0.016 to 0.214 ns better.
* Wire capacitance. Sign-off times the slow corner on its nominal
  extraction with the capacitance times 1.12 and the fast corner times 0.88.
  The stage timed both on nominal wires. Alone that costs 0.04 to 0.34 ns.
  The nominal capacitances agree to 2% (824 pF against 807 pF).
* Via resistance. From the rules file the extractor gives the vias none,
  where sign-off counts the technology LEF's 20 ohms a cut of Via1 to Via4.
  On the median net the stage's wire delay was half of sign-off's.

The three pull in opposite directions, so the stage was right on average
over the near ends but scattered from -0.137 to +0.237 ns at single ends,
and its WNS read 0.106 ns above sign-off's. The 0.3 ns margin paid for that
scatter.

=========  =====  ========  ======  ==========  ===========  ========
Path       Stage  Liberty   Vias    Cap x 1.12  Left over    Sign-off
=========  =====  ========  ======  ==========  ===========  ========
solver     0.373  +0.126    -0.015  -0.343      +0.012       0.154
detector   0.374  +0.183    -0.110  -0.249      -0.019       0.179
merge      0.331  +0.214    -0.026  -0.198      +0.088       0.410
SRAM read  0.352  +0.016    -0.007  -0.041      +0.014       0.337
APB        1.504  +0.093    -0.013  -0.238      +0.049       1.394
reset      1.567  +0.075    -0.130  -0.342      +0.129       1.294
=========  =====  ========  ======  ==========  ===========  ========

Slack in ns with each input added in turn, at 6.667 ns. "Left over" is
sign-off's slack less the corrected reading. On sign-off's worst path
(``u_fitter.u_solver.select_b_q[30]``) the launch and capture clocks move
by 0.101 and 0.149 ns and nearly cancel, and the loss is the data cells'
0.210 ns under 12% more wire capacitance (0.380 pF against 0.360 pF).

Fix
---

* Every timing stage reads the platform's standard-cell Liberty, the one
  that sign-off reads (``flow/kit.tcl``, ``flow/corners.tcl``, the view
  and figure scripts). Synthesis and the equivalence proofs keep the kit's,
  which give the same functions, so that C0's frozen synthesis stands.
* The repair stage writes a copy of the extraction rules for each corner,
  with the coupling and fringe capacitance times 1.12 and 0.88 and the
  resistance kept, extracts with the vias' resistance, repairs setup on the
  slow corner's wires with a margin of 0.05 ns and hold on the fast
  corner's wires with 0.07 ns, and reports both.
* The final stage reports the same corner wires beside the nominal ones
  (``8_final_slow_wires`` and ``8_final_fast_wires``).
* The hand-off SPEF counts the vias' resistance too.

Figures
-------

Setup WNS on the same routed layout, in ns:

===========  ========  ======================  =====================
Grade        Sign-off  Stage, before the fix   Stage, after the fix
===========  ========  ======================  =====================
150 MHz      0.1537    0.2599                  0.1416
140 MHz      0.6287    0.7349                  0.6166
===========  ========  ======================  =====================

Over the 232 near ends the corrected reading lies at most 0.011 ns above
sign-off's and 0.054 ns below on average (before: up to 0.237 ns above).
Hold at the fast corner read 0.0695 ns on the fast wires against
sign-off's 0.0580, at most 0.056 ns above at one end, an SRAM data input.
A setup margin of 0.05 ns covers the worst excess with 0.04 ns left for the
repair rounds' quicker extraction, and a hold margin of 0.07 ns covers the
SRAM inputs. In a trial of the changed stage on the routed database (one
mode, 4 threads) the repair added 261 um2 of cells where the old stage had
added 2,950 um2.

The first readings were made with the repair stage alone reading the
platform's Liberty. The run records of the square layout give sign-off's
figures on layouts repaired by the changed stage (runs square-01 and
release-1.5). The extractor's LEF wire resistance is 11 to 23% above the
rules', which leaves the corrected reading a little slow.
