spares-01: spare gates for metal-only ECOs
==========================================

The layout of route-08 holds no spare logic, so a logic fix after the base
layers are made would need new masks for every layer. This run adds clusters
of spare gates (two NAND2, two NOR2, two inverters, a 4x buffer and a MUX2,
inputs tied low, outputs open) in the tiles of about 200 x 200 um where the
fitter, linker and merge logic dominates. The rule and the placement are
described in the floorplan document (section "Spare cells"), and their use in
the integration notes (section "Spare cells").

The run starts from the global placement of route-08 (same RTL, synthesis
and floorplan, stamps unchanged) and runs the new spares stage and every
stage after it to GDS.

Trials
------

Each trial ran from the spares stage to the global route (about a minute)
and was judged there. Setup is the stage's own slow-corner WNS after repair.

==================  ========  ===================================  ==================  ==========
Trial               Clusters  Placement                            Final overflow      Setup (ns)
==================  ========  ===================================  ==================  ==========
route-08            none                                           none                +0.234
movable             76        placed, left to the legalizer        none                +0.227
fixed               76        fixed at an open place with room     1 track, 1 edge     +0.020
fixed, two fewer    74        as fixed, without x7_y0 and x8_y0    none                +0.121
spares-01           73        as fixed, a fifth of the tile open   none                -0.014
==================  ========  ===================================  ==================  ==========

Left movable, the clusters in the merge band under the window column ended
up to 212 um away (``spare_x8_y0``) and out of their tiles, since repair
fills that area with buffers after global placement, so the clusters are
fixed. Fixed there, the two clusters of that band made the global route end
one track over at the west end of ``u_window3`` (x = 1,390 um, y = 183 um),
and the detailed-routing stage stopped on it. The only open rows of those two
tiles lie between the merge slices (13% of each tile), so the rule now asks
for a fifth of a tile to be open. That also leaves out one tile in the
channel between the SRAM columns (10% open). A trial that let clusters onto
density-limited rows failed the legality check of detailed placement, since a
fixed cell may not lie under a keep-out, so clusters stand on open rows only.

What was run
------------

In this run's build folder: ``make place``, ``make checks``, ``make
check-plan-bad``, ``make equiv``, ``make early``, ``make scan-shift``,
``make gds``, ``make own-final``, ``make layout-figures``, and

.. code-block:: text

   signoff run signoff/icicle_gss.toml -j 8 --only lock,design,gatesim,logic,layout,decks,timing --out build/signoff/spares

From the spares stage to GDS took about 4 minutes, the sign-off run 18.

.. code-block:: text

   spares: 73 clusters in 12 x 8 tiles of 192.32 x 192.31 um
   plan check: pass (utilization 56.3 %, chains 1671 1671 1671 1671 1671 1671 1671 88, spares 73 clusters, 730 cells)
   check-plan-bad: the check failed on each fault, as it must
   global_route: 0 crowded gcell edges, up to 0 tracks over
   [INFO DRT-0199]   Number of violations = 0.
   SCAN PASS

The flow, plan and slice checks passed, and the plan check failed on the
copy with five faults, as it must, with each of ``spare_x0_y0 is missing``,
``spare_x0_y7_nand2_0/A is floating``, ``spare_x10_y1_inv_0/Y drives
bad_spare_output``, ``spare_x10_y2_dfrbp_0 is a sequential cell`` and
``spare_mux2_0 is not named ...``. Equivalence of the placed netlist with
the RTL was proved (exit 0, 23 s). The early sign-off gave PARTIAL with its
four judged checks passing. The scan shift passed through all eight chains
on the placed and on the routed netlist, and the four-state reset and merge
latency runs passed on the routed netlist.

The sign-off run passed every check that it ran, 25 in all, none with a
finding on the spares. Structure reported no unread input or badly driven
net beyond the two listed APB address bits, and electrical found no fanout
over eight on the tie nets:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   figures: ... power_mw=91.63 period_ns=7.142 setup_slack_ns=0.032333 hold_slack_ns=0.068713 ...
   SIGNOFF PARTIAL icicle_gss (not signed off): 25 passed; not applicable: frozen; not run: bench, coverage, mutants, rebuilt, levels, goals, faults, record

Results
-------

=========================================  =============  =============
Figure                                     route-08       spares-01
=========================================  =============  =============
spare clusters (cells, area)               none           73 (730, 7,815 um2)
overflow at global route                   none           none
setup WNS at global route, flow (ns)       0.234          -0.014
setup WNS after repair on extracted
wires, flow, slow corner (ns)              0.217          0.154
hold WNS, flow, fast corner (ns)           0.064          0.073
detailed-routing violations                0              0
cells (fill aside)                         103,799        103,504
cell area (um2)                            1,582,926      1,585,858
utilization, cells and SRAMs               57.9 %         58.0 %
core_clk insertion, slow corner            1.62-2.22 ns   1.53-2.00 ns
setup slack, sign-off (ns)                 0.264          0.032
hold slack, sign-off (ns)                  0.051          0.069
power, sign-off (mW)                       90.7           91.6
=========================================  =============  =============

The spares themselves lie on no timed path. The worst setup path at sign-off
runs from ``u_fitter.u_solver.a22_q[14]`` in band B to ``a22_q[34]``, which
placement put in the merge band's top lane under the window column, round the
west end of ``u_window3`` (func, slow corner). A NAND2 and an AOI22 of drive 1
drive about 100 fF each on it, with slews of 1.1 and 1.4 ns. The flow's own
extraction read 0.154 ns at the final stage, where sign-off read 0.032 ns;
on route-08 sign-off read 0.05 ns better than the flow. No spare cell lies on
the path. The spares changed the placement, and with it this path through the
corridor under the window column, and the repair on extracted wires aims only
0.1 ns past its own figure. The worst hold is now on a shift path into the linker
(``scan_in[3]`` to ``u_linker.captured[30]``, fast corner).

Not checked
-----------

* Bench, coverage and mutants do not depend on the layout and were not run.
* Rebuilt, levels, goals, faults and record were not run. The committed views
  and ``runs/signoff.csv`` are those of route-08, so rebuilt and record will
  fail on this layout until ``make views`` and a recorded whole sign-off are
  run again. Record would fail on the setup and hold slack.
* No metal-only ECO was made on a spare, so the routing access to the spare
  pins and the ECO steps of the integration notes are untried.
* The kit's extra DRC rules and metal density were not run, as before.
* The README, the integration notes and the other documents still give the
  figures of release 1.0 (route-08) for timing, power and clocks.
