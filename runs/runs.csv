run,stage reached,setup WNS (ns),setup TNS (ns),hold WNS (ns),overflow,DRC count,cell area (um2),note
synth-01,synthesis,0.02,,,,,255321,"first synthesis with merge, regression and register file written; slack is the synthesis estimate"
flow-01,detailed placement,-3.388,-936.5,-0.682,,,601047,"fitter still empty; no timing repair in the flow"
grid-01,floorplan,,,,,,,"power grid failed (PDN-0179): Metal5 core straps block the rail via stacks"
early-01,early sign-off,,,,,,,"DEF not readable: the kit's technology LEF has via rules that sign-off's does not"
flow-02,detailed placement,-3.070,-1757.9,-0.654,,,603183,"flow platform's technology LEF"
early-02,early sign-off,,,,,,,"sdc: port delays where the limits give none"
early-03,early sign-off,,,,,,,"constrained: ports left without delay or bound in the other mode"
early-04,early sign-off,,,,,,,"PARTIAL (lock, sdc, constrained, exceptions pass)"
equiv-01,equivalence,,,,,,,"placed netlist with scan equal to the RTL, scan_en held at 0"
flow-03,detailed placement,-0.032,-0.032,-0.724,136,,595232,"synthesis buffers removed before placement; setup repair after stitching"
flow-04,detailed placement,-0.060,-0.060,-0.720,50,,599637,"channel between the macro columns widened from 60 to 100 um"
flow-05,detailed placement,0.013,0.000,-0.724,9,,594470,"40% density limit in that channel beside the lower descriptor macro"
trial-fit-01,detailed placement,-0.672,-116.0,-0.715,4033,,1802615,"fitter files not yet in the file list, added for this trial; 106992 cells, of which u_fitter 74988"
trial-fit-02,detailed placement,-0.630,-102.0,-0.708,4902,,1806222,"as trial-fit-01 with the window column 100 um from the east edge; back to 55 um"
synth-02,synthesis,0.003,,,,,1429935,"RTL with the fitter in the file list: 99420 cells, 12847 registers; u_fitter 66583 cells"
flow-06,detailed placement,0.055,0.000,-0.686,6101,,1724741,"full RTL; flow, plan and slice checks pass; early sign-off PARTIAL with every judged check passing"
equiv-02,equivalence,,,,,,,"placed netlist of flow-06: no answer after 8 minutes without hints (stopped); EQUIVALENT in 74 s with the synthesis stages as hints"
trial-ch-01,detailed placement,-0.483,-8.9,-0.693,5757,,,"40% density limit extended down beside the window pair"
trial-ch-02,detailed placement,0.072,0.000,-0.678,3804,,,"as trial-ch-01 with the descriptor column 200 um west of the window column"
trial-ch-03,detailed placement,-1.597,-244.1,-0.672,3999,,,"as trial-ch-02 with a 40% limit east of the window pair too; dropped"
synth-03,synthesis,0.000,,,,,1266770,"two fitter lanes: 86892 cells, 11721 registers; u_fitter 53921 cells, of which the solver 37837"
flow-07,detailed placement,-0.289,-4.033,-0.662,4053,,1525341,"two lanes, channel of trial-ch-02; all flow checks pass, early sign-off PARTIAL with every judged check passing, equivalence proved"
solver-01,detailed placement,-1.626,-41.904,-0.697,,,1410019,"reworked fitter solver (46772 cells in u_fitter); level_q path through 37 cells; rework taken back out"
route-base,global route,-3.683,-148.7,-0.409,3998,,,"flow-07 placement, clock trees and reset and scan-enable trees; unrepaired timing at global route"
route-fp1,global route,-0.737,-7.85,0.210,4168,,,"descriptor pair 600 um west of the window column; repaired at global route"
route-fp2,global route,,,,5940,,,"east channel 100 um with no cells beside the window pair; trial route"
route-fp3,global route,,,,4574,,,"both lanes' accumulators in band B; trial route"
route-fp4,global route,-1.473,,,89000,,,"lanes fenced into band B; dropped"
route-fp5,global route,,,,897,,,"fp3 with the 100 um channel and Metal2 at 0.3; trial route"
route-fp6,global route,0.038,0.000,0.100,253,,,"fp3 with a 130 um channel; repaired at global route"
route-01,global route,-0.192,-0.257,0.036,65,,1583494,"130 um east channel, lanes in band B, 40% strip west of the column, six rows under u_window3; flow checks pass; not routed in detail"
route-02,sign-off,-0.068,-0.277,-0.010,23,0,1593199,"first pass to GDS (commit e8cb7e4); full sign-off full-01 FAIL: structure, crossings, electrical, slack, gatesim, rtl, equiv, power, ir, record; DRC, LVS and antenna pass; hold figure in scan_shift at the fast corner"
trial-gr-a,global route,,,,22,,,"route-02's tree stage with Metal2 and Metal3 at 0.15"
trial-gr-b,global route,,,,9,,,"as trial-gr-a with Metal5 at 0.05"
trial-gr-c,global route,,,,16,,,"Metal2 and Metal3 at 0.1, Metal5 at 0.05"
trial-gr-d,global route,-0.008,-0.008,0.154,23,,,"flow settings with 100 rounds against congestion"
trial-fp-a,global route,-1.362,-68.8,0.229,12,,1582220,"40% density in the merge band under the window column, between the slices; dropped"
trial-fp-b,global route,-1.427,-20.0,0.238,15,,,"ten rows between the merge band and u_window3; dropped"
route-03,sign-off (slack),-0.101,-1.171,,10,0,1597835,"port buffers, scan tie net renamed, repair on extracted wires in both modes; that stage read -0.044 ns where sign-off read -0.101 (run slack-02); structure and electrical pass"
trial-eco-a,repair on extracted wires,-0.085,-1.498,0.173,,,1597670,"route-03 with the repair aiming 0.1 ns past the target; one round kept"
trial-rtl-a,repair on extracted wires,-0.048,-0.343,0.126,1,,1572860,"solver operand source codes registered from the next step"
trial-eco-b,repair on extracted wires,-0.028,-0.115,0.126,,,1572925,"trial-rtl-a with rounds for small gains"
route-04,sign-off,0.040,0.000,0.070,1,0,1573117,"setup repaired with 0.2 ns in hand at global route; full sign-off full-02: 28 checks pass, antenna fails (200.70 against 200 at u_window2 A_ADDR[3])"
route-05,sign-off,0.040,0.000,0.070,1,0,1573117,"antenna ratios kept 10% under the limits after the repair; full-03: the same antenna miss"
route-06,sign-off (slack and antenna),-0.014,-0.014,0.058,2,0,1575970,"antenna diode beside each of the 386 driven SRAM inputs: antenna passes, setup misses from source_a_q to mac_a_q (run check-06)"
route-07,sign-off,0.053,0.000,0.031,2,0,1585435,"one-hot operand selects in the fitter solver (RTL freeze, commit f9b3ae6); full sign-off full-04: SIGNOFF PASS, 29 checks pass; figures recorded in runs/signoff.csv"
clean-01,sign-off,0.053,0.000,0.031,2,0,1585435,"make signoff on a clean checkout of commit d1c2763: flow to GDS, SIGNOFF PASS with record passing (every figure equal to full-04), every own check passing"
full-05,sign-off,0.053,0.000,0.031,2,0,1585435,"route-07 layout with the testbench of commit 3620f51 (fit_wide case, longer link and regression cases): SIGNOFF PASS, 16 bench items, mutants 28 of 30 and 19 of 20"
route-08,sign-off (slack electrical antenna ir clocks),0.264,0.000,0.051,0,0,1582926,"strap pairs every 80 um phased from the window column, via stacks two cuts wide, 55% under the window column: global route without overflow (run record route-08); run route08-quick passes; IR 0.239%"
full-06,sign-off,0.264,0.000,0.051,0,0,1582926,"whole sign-off on the route-08 layout with the views of make views: SIGNOFF PASS, 30 checks pass (rebuilt 5 of 5); power 90.7 mW, IR 0.24%; figures recorded in runs/signoff.csv"
clean-02,sign-off,0.264,0.000,0.051,0,0,1582926,"make signoff on a clean checkout of commit 1fdba4c: SIGNOFF FAIL, rtl could not read the bound assertions (run record clean-02); 30 checks passed, record 24 of 24; fixed by reading that file only without SYNTHESIS (run rtl-07 passes)"
clean-03,sign-off,0.264,0.000,0.051,0,0,1582926,"make signoff on a clean checkout of commit cfe8ca1 (release 1.0): SIGNOFF PASS, 31 checks pass, record 24 of 24, every own check passing, views built and checked"
release-1.0,sign-off (release),0.264,0.000,0.051,0,0,1582926,"signoff run --release on the checkout of clean-03: SIGNOFF PASS, 31 checks pass, nothing open (run record release-1.0)"
lanes-01,simulation (testbench at 3 and 4 lanes),,,,,,,"make lanes on the release 1.0 RTL with FIT_LANES set to 3 and 4 in a copy: 22 of 22 runs pass, workload and backpressure left out at 4 lanes (no 4-lane workload case); fit_worst 388 and 358 cycles, the shortest schedule; 12.1 s (run record lanes-01)"
solver-02-a1,global route,0.157,0.000,0.100,0,,1507253,"solver with its register groups behind clock gates, shared total adders and shift-register tables (30,515 solver cells); outline derived again, 400 x 4,725; worst path sweep_count_q to lane base_1"
solver-02-a4,global route,0.208,0.000,0.100,0,,1485527,"reworked solver at 27,954 cells (release 1.0: 37,719), RTL frozen at 1ada040; outline 397 x 4,690; no overflow; worst path sweep_count_q to lane base_1"
schedule-01,simulation (fitter schedule against release 1.0),,,,,,,"make schedule: the reworked solver (RTL of 7c428c8) and release 1.0 (cfe8ca1) give equal cycle records of every fitter output and the solver flags in 34 of 34 runs at 2, 3 and 4 lanes, workload and backpressure left out at 4 lanes; a one-step solve slip differs in 25 runs while the testbench passes them all; 25 s (run record schedule-01)"
views-02,hand-off views,,,,,,,"views of the route-08 layout with sign-off's corner parasitics (nominal capacitance times 1.12 slow, 0.88 fast), clk and apb_clk USE CLOCK; view check of every clocked port in both modes at both corners passes, largest 6.5 ps pessimistic and 2.9 ps optimistic (run record views-02); rebuilt 5 of 5"
spares-01,sign-off (lock design gatesim logic layout decks timing),0.032,0.000,0.069,0,0,1585858,"73 spare clusters of ten cells fixed after global placement where fitter, linker and merge logic dominates a tile with a fifth of it open (run record spares-01); flow setup 0.154 ns after repair on extracted wires; 25 checks pass, none on the spares; views and runs/signoff.csv not redone"
route-09-f1,global route,0.111,0.000,0.100,0,,1498244,"frozen RTL 1ada040 on the 397 x 4,690 outline with 70 spare clusters; sweep_count_q to lane base_1 with its launch clock 0.3 ns late (run record route-09)"
route-09,routed (GDS),0.120,0.000,0.060,0,0,1495790,"route-09-f1 with two buffers ahead of the lanes' base_1 clock pins on each leaf net: +0.251 ns at global route, no overflow, 0 DRC, 0 antenna; worst routed path in u_merge1 (run record route-09)"
full-07,sign-off,0.146,0.000,0.050,0,0,1495790,"whole sign-off on the route-09 layout with its views: 30 checks pass, record fails because the recorded figures are release 1.0's (cell area, core, die, power 73.8 mW, synthesized cells, wire length); IR 0.24%, coverage 99.1% lines and 98.0% branches, mutants 28 of 30 and 19 of 20"
clean-04,sign-off,0.146,0.000,0.050,0,0,1495790,"make signoff SIGNOFF_FLAGS=--record on a clean checkout of commit 8ddd2c3 (release 1.1) with an empty HOME: the route-09 layout again, SIGNOFF PASS, 30 checks pass, 22 figures recorded, every own check passing, views checked in both modes; 30 minutes"
ci-1.1,continuous integration,,,,,,,".ci/run on a clean checkout of commit 8ddd2c3 with an empty HOME: 19 of 19 steps pass in 29.6 minutes, beside run clean-04"
release-1.1,sign-off (release),0.146,0.000,0.050,0,0,1495790,"signoff run --release on the checkout of clean-04: SIGNOFF PASS, 31 checks pass, record 24 of 24, nothing open (run record release-1.1)"
rebuild-1.0,sign-off (release),0.264,0.000,0.051,0,0,1582926,"make signoff SIGNOFF_FLAGS=--release on a clean checkout of commit cfe8ca1 (release 1.0) with an empty HOME, after release 1.1: SIGNOFF PASS, 31 checks pass, nothing open, every own check passing; release 1.0 stays buildable"
eco-a1,ECO (routed),0.146,0.000,0.050,0,0,1495790,"revision A1: 18 spare cells and 47 nets on Metal1 to Metal3 from A0's final DEF, other nets held; masks Metal1, Via1, Metal2, Via2, Metal3; equiv, frozen, routing, DRC, LVS, antenna and slack pass (sign-off --only); trials with a notch and spacing misses in run record eco-a1"
a1-full-01,global route,-0.433,-6.229,0.100,0,,1499915,"revision A1's RTL through the normal flow (next all-layer revision, not released): synthesis 78,452 cells (A0: 76,505), misses in the solver's a22_q, lane 0's value_t_3 and u_merge3, not in the changed logic (run record a1-full-01)"
clean-05,sign-off,0.146,0.000,0.050,0,0,1495790,"make signoff SIGNOFF_FLAGS=--record on a clean checkout of commit 2d37af8 (release 1.2) with an empty HOME: revision A0 SIGNOFF PASS (30 checks, figures of release 1.1), revision A1 SIGNOFF PASS (31 checks: frozen 15 of 15, 47 nets rerouted, no cell changed), every own check of both passing; 54 minutes"
ci-1.2,continuous integration,,,,,,,".ci/run on a clean checkout of commit 2d37af8 with an empty HOME: 24 of 24 steps pass in 34 minutes, beside run clean-05"
release-1.2,sign-off (release),0.146,0.000,0.050,0,0,1495790,"signoff run signoff/icicle_gss_a1.toml --release on the checkout of clean-05: SIGNOFF PASS, 32 checks pass, record 24 of 24, nothing open (run record release-1.2)"
b0-base1,global route,-0.348,-8.329,0.100,0,,1501176,"revision A1's RTL folded into the sources (eddf045), 6.667 ns, no skew buffers, on release 1.1's outline (397 x 4,690); not kept, since the outline was not derived from this synthesis"
b0-base3,global route,0.048,0.000,0.060,0,,1514765,"baseline of B0 at 9ddd99d: A1's RTL, 6.667 ns, no skew buffers, outline derived from this synthesis (398 x 4,702 sites, die 3,452,906 um2); before repair -0.614 ns (lane 0 base_1 from sweep_count_q); repair leaves base_1, value_t_3, s5_sum and finish_sum_q under its 0.2 ns margin"
rebuild-1.2,sign-off,0.146,0.000,0.050,0,0,1495790,"release 1.2 from its commit 2d37af8 on a clean checkout with an empty HOME, each command of its make signoff run on its own: every check of A0 and A1 passes but the lock (the lock now holds A1's testbench) and A1's record (its rows were committed after the release commit); every own check passes (run record rebuild-1.2)"
int-01,global route,0.265,0.000,0.100,0,,1516457,"fitter and stream cuts merged (4ffb068), solver as in release 1.1: 77,327 cells in synthesis, outline derived 399 x 4,714 sites (die 3,470,290 um2); before repair +0.160 ns; worst u_fitter.u_solver.level_q (39 stages, 5.32 ns); no skew buffers"
int-02,global route,0.245,0.000,0.101,0,,1516349,"B0 RTL freeze (5653c4c): fitter, solver, merge and detector cuts merged; 77,078 cells in synthesis, outline derived 399 x 4,714 sites (die 3,470,290 um2); before repair -0.479 ns (evt_data port path); no skew buffers (run record int-02)"
ci-1.3,continuous integration,,,,,,,".ci/run on a clean checkout of commit e85432f (release 1.3) with an empty HOME: 20 of 20 steps pass in 1,552 s (26 minutes), no A1 step; the view check runs at both grades (492 s), its bad inputs moved to make signoff"
ci-fold,continuous integration,,,,,,,".ci/run on a clean checkout of the fold commit 055534c with an empty HOME: no A1 step; 16 of 19 steps pass; lanes, fitter_schedule and fitter_schedule_bad_input fail (the cases carry the expected CAPABILITY, and the schedule reference, release 1.1's RTL, fails the new testbench); mended in c4b24c5 and 6f885a1"
clean-06,sign-off,0.177,0.000,0.061,0,0,1516911,"make signoff SIGNOFF_FLAGS=--record on a clean checkout of e85432f (release 1.3) with an empty HOME: 140 MHz SIGNOFF PASS (setup +0.652 ns, 74.79 mW), 150 MHz SIGNOFF PASS (setup +0.177 ns, 80.10 mW), 30 checks each, every own check passing; 50 minutes; WNS column is the 150 MHz grade's"
release-1.3,sign-off (release),0.177,0.000,0.061,0,0,1516911,"signoff run --release of both configurations on the checkout of clean-06: SIGNOFF PASS with 31 checks each, record 24 of 24, nothing open (run record release-1.3)"
c0-checks-01,simulation (own checks on the release RTL),,,,,,,"make boundary-refill, boundary-refill-bad, register-copies and register-copies-bad at 6e5ba4d: the refill case passes at 7.142 and 6.666 ns (20,915 words a collector, 12 refilled samples) and fails on a copy reading the banks' current state (9 wrong words a collector); both register-copy assertions hold in 24 bench runs and each fails on its bad copy (run record c0-checks-01)"
power-estimate-01,power estimate,,,,,,,"make power-estimate on clean-06's databases (release 1.3, not rebuilt), typical corner, workload from reset release: 75.93 mW at 7.142 ns and 81.32 mW at 6.666 ns from 6_global_route.odb, 75.94 and 81.33 mW from 8_final.odb, 1.5% above sign-off (74.79, 80.10 mW); 5_cts.odb 76.58 mW (+2.4%); 99.83% of pins annotated; 100 s on 4 threads (run record power-estimate-01)"
power-01,power analysis,,,,,,,"flow/power_banks.py on clean-06's sign-off power and activity (release 1.3) with the gate shares of make gate-duty: flip-flops 47.1 mW and clock tree 18.3 mW of 74.79 mW at 140 MHz; 13 register banks of 3,088 bits load in 0.1% to 1.7% of cycles; estimated saving 20.9 mW at 140 MHz and 22.3 mW at 150 MHz (run record power-01)"
c0-freeze,global route,0.050,0.000,0.100,0,,1470254,"revision C0 RTL e767d69 on the derived outline 395 x 4,666 (die 3,401,096 um2) at 6.667 ns: setup -0.299 ns before repair, +0.050 ns at global route (one solver group), hold +0.100 ns fast, no overflow; power estimate 55.25 mW at 140 MHz and 59.16 mW at 150 MHz; on B0's outline +0.355 ns (c0-gr2); routed +0.308 ns (run record c0-freeze)"
stream-04,simulation (bench and coverage builds),,,,,,,"signoff run --only lock,design,bench,coverage on release 1.3's RTL with the head register of 09f079d: bench 12 of 12 pass, the coverage build fails backpressure on gap.event_set (28 of 29 records); the plain build passes in stream-05 (run record rtl-stream-02)"
stream-06,simulation (bench and coverage builds),,,,,,,"the same with the next read pointer in a signal of its own (ad990e6): bench and coverage pass, lines 99.154 %, branches 98.293 %; the RTL of 973d96d, equal to main, gives 99.151 % and 98.276 % in stream-07 (run record rtl-stream-02)"
pre150,sign-off (150 MHz grade),0.106,0.000,0.071,0,0,1472424,"whole sign-off of the 150 MHz grade on the frozen layout before the clock slew bound (commit 107fd05 build): every check passed but clocks (519 ps slew at 23 of 11,921 clock pins, limit 150 ps) and record (new design); power 58.14 mW, IR 0.24%, skew 0.85 ns (run record c0-freeze)"
pre150b,sign-off (clocks slack electrical),0.154,0.000,0.058,0,,,"signoff run --only clocks,slack,electrical of the 150 MHz grade on the layout with the clock slew bound (commit 1caac6e): clocks pass (slew 128.6 ps, skew 0.42 ns), setup +0.154 ns, hold +0.058 ns (run record c0-freeze)"
c0-equiv-01,equivalence (whole RTL against release 1.3),,,,,,,"make equiv-release on C0 RTL e767d69: no answer (exit 2) after 1,392 s, gates read as cells; the same with rst_n and apb_rst_n named: no answer at the budget (1,392 s); with the gates as enables and the resets named: no answer at the budget (1,385 s); equiv-release-bad: exit 1 as it must (Icicle-GSS verification, section Results on revision C0)"
equiv-units-01,equivalence,,,,,,,"make equiv-units on revision C0 (RTL e767d69) against release 1.3 unit by unit, gating cells read as cells, reset named with race: hold: gss_fifo at 35x4, 76x8 and 96x4, gss_event_out, gss_merge, gss_detector, gss_regs, gss_linker and gss_fitter all proven (0 to 35 s each, 43 s in all, two at a time on 4 threads); make equiv-units-bad: late merge gate and inverted detector group gates both differ (exit 1)"
c0-equiv-02,equivalence (whole RTL against release 1.3),,,,,,,"make equiv-release on C0 RTL with the resets named and race: hold (tools commit ffb28ed): proven (exit 0) in 80 s on 4 threads, gates read as cells; the floor-late bad input ran past 20 minutes without an answer and was stopped; the merge-gate-late bad input ends with a difference (exit 1) in about 5 minutes (Icicle-GSS verification, section Results on revision C0)"
clean-07,sign-off,0.154,0.000,0.058,0,0,1494665,"make signoff SIGNOFF_FLAGS=--record on a clean checkout of d6b2e89 with an empty HOME: 140 MHz SIGNOFF PASS (setup +0.629 ns, 54.89 mW), 150 MHz SIGNOFF PASS (setup +0.154 ns, 58.78 mW), 30 checks each; then the own checks stopped at the first (xreset: the bench file lists' helper had replaced the netlist helper in tests/own/own.mk), mended in 505d540; not a release run"
ci-14,continuous integration,,,,,,,".ci/run on a clean checkout of a04a57c with an empty HOME, beside run clean-08: 25 of 26 steps pass in 1,592 s; layout_figures failed when two make processes took each other's stamp scratch file (mended in 4d6afd3)"
ci-15,continuous integration,,,,,,,".ci/run on a clean checkout of 4d6afd3: 19 of 26 steps pass in 574 s; the disk filled (flow_to_gds could not write its database), not a result of the project"
clean-08,sign-off,0.154,0.000,0.058,0,0,1494665,"make signoff SIGNOFF_FLAGS=--record on a clean checkout of a04a57c with an empty HOME: 140 MHz SIGNOFF PASS (setup +0.629 ns, hold +0.058 ns, 54.89 mW, goal 60.0), 150 MHz SIGNOFF PASS (setup +0.154 ns, 58.78 mW, goal 64.0), 30 checks each; own checks passing up to check-views-bad, where the disk filled; the remaining own checks and the release runs were lost when the machine was replaced; not a release run; WNS column is the 150 MHz grade's"
clean-09,sign-off,0.154,0.000,0.058,0,0,1494665,"make signoff SIGNOFF_FLAGS=--record on a clean checkout of 86b115b with an empty HOME, in a run folder without the lock files beside the checkout: both grades SIGNOFF PASS with 29 checks and the lock check not applicable (nothing compared), figures equal to clean-08's; every own check passed; not a release run"
ci-16,continuous integration,,,,,,,".ci/run on a clean checkout of 86b115b with an empty HOME, beside runs clean-09 (own checks) and clean-10: 26 of 26 steps pass in 1,123 s; the layout lane sets the time (flow 489 s, view check 558 s)"
clean-10,sign-off,0.154,0.000,0.058,0,0,1494665,"make signoff SIGNOFF_FLAGS=--record on a clean checkout of 86b115b (release 1.4) with an empty HOME: 140 MHz SIGNOFF PASS (setup +0.629 ns, hold +0.058 ns, 54.89 mW, goal 60.0), 150 MHz SIGNOFF PASS (setup +0.154 ns, 58.78 mW, goal 64.0), 30 checks each with the lock compared; every own check passed; exit 0 in 3,882 s; runs/signoff.csv unchanged from clean-08; WNS column is the 150 MHz grade's"
release-1.4,sign-off (release),0.154,0.000,0.058,0,0,1494665,"signoff run CONFIG --release of both configurations on the clean-10 checkout of 86b115b: SIGNOFF PASS with 31 checks each, nothing open (955 s and 972 s)"
ci-17,continuous integration,,,,,,,".ci/run on a clean checkout of b94dd11 with an empty HOME, nothing else running: 26 of 26 steps pass in 906 s (15.1 minutes); flow to placement 177 s, to GDS 172 s, view check 489 s, sign-off function steps 238 s"
rebuild-1.3,sign-off,0.177,0.000,0.061,0,0,1516911,"make signoff on a clean checkout of e85432f (release 1.3) with an empty HOME, then the rest of its recipe as separate commands: both grades pass every check but the record (the commit's runs/signoff.csv holds release 1.2's figures; 1.3's row for the 150 MHz grade came later), the lock compared and passing; setup +0.652 and +0.177 ns, hold +0.061 ns, 74.79 and 80.10 mW, 77,072 cells, as release 1.3; every own check passed"
equiv-units-02,equivalence,,,,,,,"make equiv-units on the working RTL at f30d4da: all nine changed units proven in 46 s; make equiv-units-bad with the new copy threshold-late (PEAK_THRESHOLD written one cycle late on C0's write gate): exit 1 at cfg_threshold[10], frame 8, as it must, beside the two earlier copies (12 s in all)"
cts-01,global route,0.385,0.000,0.095,1 crowded edge,,,"release 1.4's placement (kit Liberty) through the clock tree and global route with clock gate copies and the gates held while the tree is built: builder skew 304 to 186 ps, global route +0.051 to +0.385 ns; copies alone +0.379 ns, held gates alone -0.666 ns; every trial one crowded edge beside u_window3 (run record cts-01)"
corr-01,timing read,,,,,,,"release 1.4's routed layout read by the repair stage and by sign-off's inputs: three causes (cell Liberty, corner capacitance, via resistance); the stage's WNS went from 0.106 ns above sign-off to 0.012 ns below at both grades (run record corr-01)"
sq-01,global route,0.365,0.000,0.100,3 crowded edges,,1478172,"square layout, release 1.4's stages: placement 62.5%, plan and slice checks pass after the spares stage took a spot for a tile of fixed slice flops; three edges one track over at the west end of u_window1 (run record square-01)"
sq-02,global route,0.178,0.000,0.100,0,,1487304,"square layout with the clock gate copies: worst group u_merge0.s5_sum, 0.022 ns short of the repair's 0.2 ns margin"
sq-03,detailed routing,0.297,0.000,0.100,0,0,1480318,"square layout with the cell Liberty and repair of corr-01, to GDS; partial sign-off at 150 MHz (slack, clocks, electrical): setup +0.084 ns, hold +0.068 ns, skew 0.208 ns, insertion 1.80 ns; WNS column is global route"
gc-01,global route,0.251,0.000,0.100,0,,,"twelve trials on both layouts of the straps, the thinned strip beside the window column and relief rows beyond the capture rows (run record gc-01); the committed flow reaches global route with no crowded edge on both (+0.251 and +0.244 ns)"
try2,sign-off (partial),0.105,,0.065,0,0,1473151,"signoff run --only slack,clocks,electrical at 150 MHz on the layouts of ed714dc: 1.5 : 1 setup +0.105 ns, hold +0.065 ns, skew 0.303 ns; square setup +0.174 ns, hold +0.066 ns, skew 0.276 ns; WNS column is the 1.5 : 1 layout's"
ci-18,continuous integration,,,,,,,".ci/run on a clean checkout of f0ab495 with an empty HOME, beside clean-11's make signoff: 29 of 29 steps pass in 1,017 s (17.0 minutes), the square's lane 84 s; a first try on b3d86e5, stopped by hand, had built the square with the 1.5 : 1 outline, which the square's plan check failed as it must"
lock-1.4,sign-off (partial),,,,,,,"signoff run signoff/icicle_gss.toml --only lock on a clean checkout of 86b115b: the lock passes (3 of 3)"
clean-11,sign-off,0.105,0.000,0.065,0,0,1473151,"make signoff SIGNOFF_FLAGS=--record on a clean checkout of f0ab495 (release 1.5) with an empty HOME: both layouts built side by side; 1.5 : 1 at 140 MHz SIGNOFF PASS (setup +0.580 ns, hold +0.065 ns, 54.54 mW) and 150 MHz SIGNOFF PASS (setup +0.105 ns, 58.40 mW); square (3,063,725 um2) at 140 MHz SIGNOFF PASS (setup +0.649 ns, hold +0.066 ns, 54.68 mW) and 150 MHz SIGNOFF PASS (setup +0.174 ns, 58.55 mW); 30 checks each with the lock compared; every own check of each layout and of the RTL passed; exit 0 in 6,389 s; WNS and cell area columns are the 1.5 : 1 layout's at 150 MHz (square: +0.174 ns, 1,482,461 um2); the layouts equal those of the working build, DEF for DEF"
equiv-square-01,equivalence,,,,,,,"make LAYOUT=square equiv on the square's placed netlist (the layout of clean-11): equivalent to the RTL, exit 0, in 24 s; not part of CI or make signoff"
release-1.5,sign-off (release),0.105,0.000,0.065,0,0,1473151,"signoff run CONFIG --release of the four configurations on the clean-11 checkout of f0ab495: SIGNOFF PASS with 31 checks each, nothing open (984 s, 1,092 s, 925 s and 807 s); WNS and cell area columns are the 1.5 : 1 layout's at 150 MHz"
ci-19,continuous integration,,,,,,,".ci/run on a clean checkout of 327b78c with an empty HOME, nothing else running: 29 of 29 steps pass in 754 s (12.6 minutes), under the 20-minute aim"
ci-20,continuous integration,,,,,,,".ci/run on a clean checkout of acacd3d (interface and specification statements at the ports, documents only) with an empty HOME, nothing else running: 29 of 29 steps pass in 985 s (16.4 minutes), under the 20-minute aim"
lock-1.6,sign-off (partial),,,,,,,"signoff run signoff/icicle_gss.toml --only lock on clean checkouts of f0ab495 (release 1.5) and cfe8ca1 (release 1.0) after revision D0's limits were locked: 1 of 2 files pass in each, the missing one being signoff/icicle_gss_d0.limits.toml; with that file committed the lock check passes (2 of 2) in the working tree"
ci-21,continuous integration,,,,,,,".ci/run on a clean checkout of cb0c209 (revision D0's locked limits committed) with an empty HOME and the lock folder beside the checkout, so that sign-off's lock check compares (2 of 2 files for the 140 and 150 MHz configurations, 1 of 1 for the square), nothing else running: 29 of 29 steps pass in 768 s (12.8 minutes)"
