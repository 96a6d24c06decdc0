a1-full-01: revision A1's RTL through the normal flow to global route
=====================================================================

A later all-layer revision would take A1's RTL change through the normal
flow instead of the spare cells. This run applies the patches of ``eco/a1``
to a copy of the repository (``make a1-tree``) and runs that copy's own
``make global-route``: synthesis, the frozen outline and floorplan, placement,
spares, scan, the clock trees and global routing with repair, at the slow
corner with scan flops, clock gates, OCV and uncertainty, as for release 1.1.
It is recorded and not released.

=======================  =============  =============
Figure                   Release 1.1    A1's RTL
=======================  =============  =============
synthesized cells        76,505         78,452
cell area with scan      1,348,517 um2  1,368,212 um2
setup WNS before repair  +0.081 ns      -0.752 ns
setup WNS at GR          +0.251 ns      -0.433 ns
setup TNS at GR          0              -6.229 ns
hold WNS at GR (fast)    +0.100 ns      +0.100 ns
overflow                 none           none
=======================  =============  =============

The change itself is some twenty gates, yet synthesis came out 1,947 cells and
20,000 um2 larger, and the placement that followed differs everywhere. Most
of the growth is in the fitter, whose RTL is unchanged: 45,414 cells against
43,986, while ``u_regs`` came out 5 cells smaller. The synthesis tool
optimizes the flat netlist as a whole, so its result moves with any change
in it. The worst path, from ``u_fitter.u_solver.finish_eta_term_q[3]`` to
``a22_q[45]``, has 51 stages and 7.0 ns of logic, and its capture clock
arrives 0.16 ns before its launch clock. The ten
failing endpoints lie in the fitter and a merge pipeline, far from the
register file: ``u_fitter.u_solver.a22_q[44:47]`` (worst -0.43 ns),
``u_fitter.gen_lane[0].u_lane.value_t_3[19:24]`` and
``u_merge3.s5_sum[19]``. Recovery paths from the core reset pass with 1.16 ns. The paths through the new logic
(``u_apb.hold_addr`` into ``u_regs.ack_rdata``) appear in the report only as
ordinary crossing paths with slack.

So the change does not close at global route as it stands, and it is not the
change's own paths that miss. An all-layer revision would need the same kind
of closing work as route-09 (clock offsets at the solver's and lane 0's
registers) before detailed routing. This was not attempted: the
release is the metal-only revision, and this run only shows where an
all-layer revision would start.
