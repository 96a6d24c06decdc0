square-01: revision C0 in the square outline, from the first floorplan to the routed layout
===========================================================================================

The square layout takes C0's frozen synthesis (71,917 cells, 1,327,235 um2
with scan twins, 471,699 um2 of SRAMs) at 60% utilization in a square core:
459 rows of 3.78 um and 3,615 sites of 0.48 um, a core of 1,735.20 x
1,735.02 um (59.75% built) and a die of 1,750.56 x 1,750.14 um
(3,063,725 um2). The floorplan keeps C0's topology: the merge band along
the south edge (42 rows), the window column at the east in facing pairs
with fitter bands of 141 rows, and the descriptor pair west of it. The
floorplan document gives the capacity of each band and region.

Choices made before the first run
---------------------------------

* The descriptor pair stands on the rows of the lower window pair. On the
  upper rows, 200 um west of the column as in C0, it would start at
  x = 211 um under the north pins, whose 101 positions reach 308 um from the
  core's west end, and no other place keeps both the north edge's west
  310 um and the 200 um channel beside the back-to-back pair.
* Placement density 0.72 with one site of padding each side. At C0's 0.62
  the square's free rows hold 1,258,756 um2 of cells against 1,327,235 um2
  of demand (105%); at 0.72 they hold 1,450,486 um2 (91.5%), close to C0's
  92.7% at 0.62. The fitter bands then hold 495,000 um2 of the fitter's
  727,000 um2, against 331,000 um2 in C0.

Runs
----

=====  ========================================  ============  =======  ============  ==================
Run    Flow                                      Utilization   Crowded  Setup WNS at  Hold WNS at
                                                 at placement  edges    global route  global route, fast
=====  ========================================  ============  =======  ============  ==================
sq-01  release 1.4's stages (commit 3345120)     62.5%         3        +0.365 ns     +0.100 ns
sq-02  with the gate copies of run cts-01        not read      none     +0.178 ns     +0.100 ns
sq-03  with the cell Liberty and repair of run   not read      none     +0.297 ns     +0.100 ns
       corr-01
sq-04  run gc-01 e, straps off the strip, strip  not read      1        +0.460 ns     +0.100 ns
       at 25%
sq-05  run gc-01 l, as committed (ed714dc)       62.3%         none     +0.244 ns     +0.100 ns
=====  ========================================  ============  =======  ============  ==================

Global route at 6.667 ns with scan flops, derates and uncertainty and no
deliberate clock offset. The plan and slice checks ran on the placements of
sq-01 and sq-05 and passed on both: chains of 1,690 and 1,691 flops and 88
on ``apb_clk``, 64 and 65 spare clusters, each of them expected, and 1,871
registers in their 41 slices. On sq-01 the check first failed on a tile of
the merge band under the window column whose units' cells were all fixed
slice flops, so that the spares stage found no place for the cluster that
the rule asks; the stage now takes the nearest other cell there.

In sq-01 the three crowded edges lay one track over at x = 857 to 864 um,
y = 1,094 to 1,109 um, over the capture rows at the west end of
``u_window1``, where that macro's captured bits turn west round the
back-to-back pair and the solver's wires run to the region west of the
column. sq-02 cleared it by chance of placement, and its worst group was
``u_merge0.s5_sum`` (45 stages, 5.52 ns from its clock pin), a merge stage
whose logic the narrower core does not lengthen; the repair stopped 0.022 ns
short of its 0.2 ns margin. The relief rows of run gc-01 treat the hot
spot for good. In sq-05 the worst groups at global route were:

.. code-block:: text

   group                                       ends    slack stages
   u_merge0.s5_sum                                2    0.244     43
   u_fitter.u_solver.partial_2_q                  7    0.331     27
   u_fitter.u_solver.u_exp_factor.product_q       2    0.336     24

.. image:: square-01-congestion.png
   :width: 480

The map is the project's estimate from sq-05's route guides
(``flow/congestion_map.py``): each gcell's larger of horizontal and
vertical demand as a share of the tracks that the global route may use,
blue under 50% and red at 100% and over. It does not take the macros, the
straps or pin access off the capacity, so it reads low over the SRAMs and
high beside them (243 gcells at 100% or more, the highest 121% at the
west end of ``u_window1``), where the router itself found no edge over.
The wires hug the back-to-back pair and the bottom of ``u_window2``, and the
merge band is densest between stages 3 and 5.

.. image:: square-01-placement.png
   :width: 480

The placement of sq-01 by unit (``flow/unit_boxes.tcl`` and
``flow/unit_picture.py`` on its ``4_detail_place.def``). The solver fills
band A and the north-west region, the lanes band B, the linker stands
between and above the descriptors, the detector and regression engine west
of it, and the APB bridge in the north-west corner under its pins.

Routed layout
-------------

sq-05 routed in detail with no violation, and the repair on extracted
wires read setup +0.101 ns on the slow corner's wires and hold +0.074 ns on
the fast corner's (``8_final_slow_wires`` and ``8_final_fast_wires``), with
1,482,461 um2 of cells. A partial sign-off run at 150 MHz (slack, clocks and
electrical, ``--only``) read setup +0.174 ns, hold +0.066 ns at the fast
corner, skew 0.276 ns, insertion 2.28 ns and clock slew 61.5 ps on it. The
whole sign-off runs are in the release record (release-1.5).
