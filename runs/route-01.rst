route-01: clock trees, and the global route round the window pair
==================================================================

The clock-tree and global-route stages were first run on the flow-07
placement (two fitter lanes, window column 55 um from the east edge). The tree
stage built both clock trees and new buffer trees for the resets and
``scan_en``, and repair met hold at both corners, with setup at -0.37 ns. The
global route then left 3,998 tracks of overflow and a setup slack of
-3.68 ns, on a path whose first net the router had sent round the window
pair (0.71 pF on one ``sg13g2_buf_1``):

.. code-block:: text

   GRT-9010 1408 gcell edges exceed the adjusted capacity by 3998 tracks
   GRT-9011 Tightest area (2246.4, 734.4) (2275.2, 763.2) um: 146% of what detailed routing can fill
   u_fitter.gen_lane[0].u_lane.acc_q[134]/Q   rebuffer14468/X (sg13g2_buf_1)  cap 0.71  slew 4.18
   u_fitter.u_solver.finish_sum_q[3][39]/D    slack -3.68

Binned by 100 um, about 2,400 tracks of the overflow lay in the east channel
beside the back-to-back pair ``u_window1`` and ``u_window2`` (x 2,200 to
2,300 um, y 700 to 1,000 um), nearly all on Metal2 and Metal4. The SRAMs block
Metal1 to Metal4 and Metal5 runs east to west, so no vertical wire crosses the
pair, and the 55 um channel holds about 127 usable tracks. The guides of the
nets that ran up that channel showed what uses it: the 200-bit sums of lane 0
on their way to the row adder near lane 1, lane-internal nets of lanes that
the placer had spread over both bands, and capture data of the upper windows.

Trials, judged at global route on the same netlist:

============  ==============================================  ========  =============
Trial         Change                                          Overflow  Note
============  ==============================================  ========  =============
base          flow-07 floorplan                               3,998     timing-driven
fp1           descriptor pair 600 um west of the column       4,168     solver stayed
                                                                        in two parts
A             no cells in the 55 um east channel              4,114     no timing
fp2           east channel 100 um, no cells beside the pair   5,940     more nets
                                                                        chose it
fp3           both lanes' accumulators in band B              4,574
fp4           lanes fenced into band B                        89,000    dropped
fp5           fp3 with the 100 um channel, Metal2 at 0.3      897       all in the
                                                                        east channel
fp6           fp3 with a 130 um channel                       234       west corners
fp6           and Metal3 at 0.3                               36
============  ==============================================  ========  =============

Keeping Metal2 and Metal4 whole in the channels alone (region adjustments)
also helped (fp2: 855), but cut the capacity twice where two regions met and
left lines of overflow across the die at their borders, so uniform layer
adjustments were kept.

The flow now has the window column 130 um from the east edge with no cells
in that channel beside the pair, both lanes' accumulators side by side in
band B, a 40% density limit in a 40 um strip along the column's west edge,
and global-route adjustments of 0.3 on Metal2 and Metal3 and 0.15 on Metal4
and Metal5. The plan check allows the column up to 135 um from the edge.

The full flow was then run on the current RTL (86,892 cells) with these
settings. Every flow, plan and slice check passed on its placement. The
placed figure is the flow's timing report (ideal clocks), whose worst path
(``u_fitter.u_solver.step_q[4]``, -1.25 ns) repair's own log had put at
-0.15 ns. That gap was not looked into.

===================================  ===========  ===========  ===========
Figure                               placement    clock tree   global route
===================================  ===========  ===========  ===========
setup WNS, slow (ns)                 -1.253       -0.462       -0.192
setup TNS, slow (ns)                 -43.6        -23.3        -0.26
hold WNS, slow / fast (ns)                        0.136 0.099  0.183 0.036
overflow (tracks)                                              65
cell area (um2)                                   1,577,519    1,583,494
===================================  ===========  ===========  ===========

The trees: ``core_clk`` 11,639 sinks, 3,296 buffers, latency 1.65 to 1.90 ns
at the slow corner and 248 ps of tree skew; ``apb_clk`` 88 sinks, 41 buffers.
The core reset's 11,598 clear pins and the 11,724 scan enables hang on four
levels of 1,658 and 1,676 buffers, where repair had strung 2,169 and 2,303.
Hold repair added 621 cells, the delay cells on the SRAM inputs among them,
and the global-route stage 44 antenna diodes.

What is left is 65 tracks of overflow on 63 gcell edges, one or two tracks
each, all round the west end of ``u_window3`` (x 1,330 to 1,420 um, y 70 to
350 um), where the merge band's Metal3 buses meet the wires from band B. A
40 um strip of 40% density along the column and a six-row gap under
``u_window3`` took it from 234 to 65, a full route after repair to 29 at the
cost of 1.3 ns of setup, and Metal2 and Metal3 at 0.25 to 16 on the tree
stage's database. None reached zero, so detailed routing, the GDS and the
sign-off run were not started. These figures rest on estimated wires, with
the SRAMs' own slow and fast views.
