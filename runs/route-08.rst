route-08: a global route without overflow
==========================================

Every layout up to route-07 left a few tracks of overflow in the global
route, round the west end of ``u_window3``, and detailed routing started
from it by a written rule (at most 40 crowded gcell edges, none over by more
than three tracks). Route-07 ended 2 tracks over on 2 edges:

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   bbox = (1411.2, 86.4) - (1418.4, 93.6)    capacity:23 usage:24   Horizontal congestion
   bbox = (1411.2, 100.8) - (1418.4, 108.0)  capacity:25 usage:26   Horizontal congestion

Cause
-----

We read the nets on those edges and counted, from the route guides, the
horizontal wires that cross each gcell edge from x = 1,274 to 1,560 um and
y = 0 to 200 um. The merge band and the six-row channel above it carried 22
to 27 wires an edge against a capacity of 23 to 25 over some 140 um, so the
overflow was the visible end of a corridor that was full. Of the 262 nets
that crossed x = 1,450 um in that corridor, 132 were solver nets, 60 the
position pipeline's bus from its stage-5 slice west to the detector (and
east to stage 6), 33 merge nets and 24 detector nets. The solver nets joined
solver cells that the placer had put under the west end of ``u_window3``
(about 11,000 um2 of them, with their repair buffers), since the 40% strip
west of the column pushed them east, to the rest of the solver and to band
B, which they reach only round the macro's end.

The edges themselves always lay under a TopMetal1 strap (x = 1,415.68 to
1,419.68 um in route-07, 1,475.68 to 1,479.68 um in trial-a). Each supply via
stack takes a Metal3 and one or two Metal5 tracks at every rail it crosses,
so the columns under the straps had about four tracks fewer than the rest
(27). The stacks were also 4 um wide (ten cuts) on every layer, which blocked
each vertical track under a strap on Metal2 and Metal4.

Trials
------

Each trial was built from the floorplan to the global route with timing
repaired (``make global-route``, about a minute) and judged there. Setup is
the stage's own slow-corner WNS after repair.

==========  ===============================================================  ==================  ==========
Trial       Change from route-07                                             Final overflow      Setup (ns)
==========  ===============================================================  ==================  ==========
route-07    none                                                             2 tracks, 2 edges   +0.109
trial-a     merge band held to 55% from the column's west end to 72 um east  3 tracks, 3 edges   +0.278
trial-c     trial-a with routability-driven global placement (at most 80%)   7 tracks, 7 edges   +0.015
trial-a2    channel and the gaps between merge slices under the whole        1 track, 1 edge     +0.115
            column held to 55%
trial-a3    trial-a2, and band A's corner over ``u_window1`` held to 55%     4 tracks, 4 edges   +0.214
trial-g1    supply via stacks two cuts wide                                  6 tracks, 6 edges   +0.124
trial-g2    trial-g1 with strap pairs 80 um apart (VDD and VSS 40 um apart)  6 tracks, 6 edges   +0.151
trial-a2g2  trial-a2 and trial-g2                                            4 tracks, 4 edges   +0.175
trial-g3    trial-g1 with VDD-VSS pairs 4 um apart every 80 um, phased so    1 track, 1 edge     +0.242
            that the column's west end lies between two pairs
route-08    trial-a2 and trial-g3                                            none                +0.234
==========  ===============================================================  ==================  ==========

Trial-a moved the crowded edges 60 um east, to the next strap, and trial-a2
moved them out of the merge band altogether, to band A's corner over
``u_window1``. Routability-driven placement raised its own estimate of the
worst 1% of gcells from 1.02 to 0.98 of the target but left a worse route.
Narrow stacks raised the vertical resources on Metal2 from 699,506 to
840,589 tracks and on Metal4 from 699,184 to 840,239, yet without fewer
strap columns at the column's end the horizontal overflow stayed where it
was. A full global route from scratch after the repairs, tried once on
trial-a2's database, left 6 edges against the incremental route's 1. The
overflow follows the straps and the solver's cells, and only both changes
together left none. Run route-08 is built from:

* ``flow/slices.tcl``: under the window column the channel and the gaps
  between the merge slices are held to 55%, found from the slice boxes;
* ``flow/grid.tcl``: TopMetal1 pairs every 80 um, phased from the window
  column, with via stacks two cuts wide;
* ``flow/global_route.tcl``: the router's markers of earlier routes are
  cleared before the final route, which otherwise writes them out again,
  and the stage writes the crowded edges of its final route to
  ``reports/overflow.txt``;
* ``flow/detail_route.tcl``: detailed routing starts only from a global
  route without overflow. Run on a copy with ``crowded_edges 2`` in that
  file it stopped (``the global route has 2 crowded gcell edges, up to 2
  tracks over``), and without the file it stopped too.
* ``flow/check_plan.tcl``: the grid's layers check passes the short Metal3
  patches (0.72 x 0.2 um, shape DRCFILL) that the narrower stacks need for
  the layer's least area. It had failed on them: ``layers: VDD has straps
  on Metal3``.

Results
-------

.. code-block:: text

   global_route: 0 crowded gcell edges, up to 0 tracks over
   detail_route: the global route has no overflow
   [INFO DRT-0199]   Number of violations = 0.

===================================  =============  =============
Figure (flow, slow corner)           route-07       route-08
===================================  =============  =============
overflow at global route             2 on 2 edges   none
setup WNS at global route (ns)       0.109          0.234
setup WNS after repair on
extracted wires (ns)                 0.138          0.217
hold WNS, fast corner (ns)           0.066          0.064
detailed-routing violations          0              0
cells (fill aside)                   103,324        103,799
===================================  =============  =============

Sign-off on the route-08 layout with ``--only slack,electrical,antenna,ir,clocks``
(run route08-quick) passed every item:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 28 pin shapes on TopMetal1; VSS over its 28 pin shapes on TopMetal1
   figures: setup_slack_ns=0.2639 hold_slack_ns=0.051445 ir_drop_pct=0.2386

Static IR drop rose from 0.032% to 0.239%, since each rail now runs up to
40 um to the nearest strap of its net instead of 20, against the limit of
3%.

``make checks`` (flow, plan and slice checks), ``make own-final``,
``xreset``, ``netlist-latency`` and ``scan-shift`` passed on this layout
(XRESET, LATENCY and SCAN PASS on the synthesized, placed and routed
netlists), and ``make layout-figures`` gave:

==================================  =============  =============
Figure                              slow           fast
==================================  =============  =============
core_clk insertion, min to max      1.62-2.22 ns   0.73-1.04 ns
core_clk spread of arrivals         0.59 ns        0.31 ns
apb_clk insertion, min to max       0.59-0.69 ns   0.27-0.32 ns
utilization, cells and SRAMs        57.9 %
==================================  =============  =============

The tree's insertion grew by about 0.2 ns over route-07 (1.42 to 1.90 ns at
the slow corner). The whole sign-off on this layout is recorded in the runs
table. The picture ``runs/layout.png`` now shows this layout with the cells
shaded by unit.
