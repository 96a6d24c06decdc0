route-07: timing and antennas closed, SIGNOFF PASS, RTL frozen
===============================================================

Runs route-03 to route-07 took the layout of route-02 to a whole sign-off
run that passes (sign-off run full-04, commit bea1b95 with the RTL of
commit f9b3ae6). Each run was built by ``make gds`` and judged
by ``signoff run`` in full or with ``--only``. The figures of each are in the
runs table.

route-03: port buffers, scan tie net, repair on extracted wires
----------------------------------------------------------------

With the fixes of route-02 (port buffers, the renamed tie net) and a new
stage that repairs on extracted wires, first in ``func`` and then, for the
shift paths' hold, in ``scan_shift``, structure and electrical passed, but
sign-off's setup read worse than the stage's own:

.. code-block:: text

   flow, after the repair on extracted wires   setup WNS -0.044 ns (slow)
   FAIL  slack  fail setup/func/slow_1p08V_125C: -0.10065 ns, u_fitter.u_solver.step_q[5]
                to u_fitter.u_solver.mac_a_q[12]; 29 of 23829 endpoints miss, by 1.171 ns in all

The path runs from the solver's program counter through its step decoder
(``and3``, ``and2``, ``nand2`` ...), the 30-way operand multiplexer, the
block-shift barrel shifter and the clamp into ``mac_a_q``: 21 cells, several
of them on long wires. The global route had read -0.005 ns and the
extracted wires before repair -0.218 ns. Aiming the repair 0.1 ns past the
target (trial-eco-a) kept only one round, at -0.085 ns.

route-04: solver operand sources registered, setup margin at global route
--------------------------------------------------------------------------

The operand sources are now decoded from the next program step and
registered, so the fetch starts from flip-flops (trial-rtl-a, -0.048 ns in
the flow), and setup repair at global route keeps 0.2 ns in hand for the
step to extracted wires. The flow read +0.013 ns and sign-off +0.040 ns, with
28 checks passing in full-02. One check failed:

.. code-block:: text

   FAIL  antenna  fail nets: 1 nets break an antenna rule: net26399 on Metal4 at
                  u_window2.u_macro/A_ADDR[3] (ratio 200.70, at most 200.00)
         Metal4   Partial area ratio 157.15   Cumulative area ratio 200.70 (VIOLATED)

route-05 and route-06: antennas at the SRAM inputs
--------------------------------------------------

Keeping antenna ratios 10% under the limits after the repair (route-05)
left that net as it was, since the router read it well within its limits,
and full-03 failed on the same figure. route-06 puts an antenna diode
(``sg13g2_antennanp``) beside each of the 386 SRAM inputs that logic drives,
before global routing, with the repairs kept off them. Antenna then passed,
but setup missed again on the fetch path, which now started at the
registered source code:

.. code-block:: text

   FAIL  slack  fail setup/func/slow_1p08V_125C: -0.014465 ns, u_fitter.u_solver.source_a_q[3]
                to u_fitter.u_solver.mac_a_q[7]; 1 of 23853 endpoints miss

route-07: one-hot operand selects
---------------------------------

The sources are now registered as one-hot selects with their block-shift
group and clamp flag, so no source code is decoded on the way to the
multiplier (RTL commit f9b3ae6, 64 flip-flops more than before route-03,
testbench figures unchanged). Flow figures at the slow corner:

===================================  =============  ============  =============
Figure                               global route   extracted,    after repair
                                                    before repair
===================================  =============  ============  =============
setup WNS (ns)                       0.109          0.056         0.138
hold WNS, slow / fast (ns)           0.230 / 0.080  0.170 / 0.066 0.170 / 0.066
overflow (tracks)                    2 on 2 edges
detailed-routing violations                                       0
cells (fill aside)                   103,322                      103,324
===================================  =============  ============  =============

.. code-block:: text

   global route:  2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   detailed route: Number of violations = 0.

Sign-off run full-04 (``signoff run signoff/icicle_gss.toml --record``, 14
minutes) ended in SIGNOFF PASS: 29 checks passed, and frozen, rebuilt,
levels, faults and record had nothing to judge (record: the figures were
written to ``runs/signoff.csv``). Excerpts:

.. code-block:: text

   PASS  slack   setup/func/slow_1p08V_125C: 0.052779 ns, u_fitter.u_solver.select_a_q[7] to u_fitter.u_solver.mac_a_q[1]
                 hold/func/fast_1p32V_m40C: 0.030742 ns, u_detector.window_clipped[0] to u_window3.u_macro/A_DIN[62]
                 hold/scan_shift/fast_1p32V_m40C: 0.030761 ns, same path
                 hold/func/slow_1p08V_125C: 0.27602 ns, u_detector.window_value[231] to u_window0.u_macro/A_DIN[11]
   PASS  clocks  clock_latency 1.728 ns, clock_skew 0.303 ns, port_skew 0.092 ns, clock slew 66.5 ps (typ)
   PASS  ir      drop/VDD 0.03225 % (at most 3), drop/VSS 0.028583 %
   PASS  power   89.83 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  coverage lines 98.767 % (2083 of 2109), branches 97.909 % (843 of 861)
   PASS  mutants all 90 % (27 of 30), control 85 % (17 of 20)
   PASS  drc     ran 590 KLayout rules, 0 violations
   PASS  lvs     compared 247461 instances, 103466 nets and 461 ports
   PASS  size    82816 cells (at most 93000), buffers and ties aside; 62000 planned
   figures: synth_cells=86438 die_area_um2=3.6093e+06 cell_area_um2=1.5854e+06
            setup_slack_ns=0.052779 hold_slack_ns=0.030742 power_mw=89.828

What this sign-off left out or estimated, as its notes say: the kit's extra
DRC rules (``extra_rules = false`` above 10,000 cells) and metal density were
not checked; the SRAMs are black boxes in DRC and LVS; static IR drop was
computed with ideal supplies on all 58 VDD and 57 VSS pin shapes on
TopMetal1, since no chip-level feed points are given; the workload's
activity comes from a run without cell delays, so glitch power is left out.
Three mutants of 30 survive (``!fitter_read`` stuck at 1 in
``u_fitter.rep_grant``, ``u_event_out.u_queue.entries`` never reset, and
``group_b_q[0]`` stuck at 0, which drops the block shift of a matrix operand
on the multiplier's B side), and three of 20 control mutants.

Layout figures
--------------

``make layout-figures`` (``flow/layout_figures.tcl`` in OpenROAD, on the
routed DEF with the kit's extraction rules, one corner a run):

==================================  =============  =============
Figure                              slow           fast
==================================  =============  =============
core_clk sinks (with 6 SRAMs)       11,703         11,703
core_clk insertion, min to max      1.42-1.90 ns   0.66-0.92 ns
core_clk spread of arrivals         0.47 ns        0.26 ns
apb_clk sinks                       88             88
apb_clk insertion, min to max       0.58-0.67 ns   0.28-0.33 ns
apb_clk spread of arrivals          0.09 ns        0.05 ns
utilization, cells and SRAMs        57.9 %         (core 3,550,520 um2)
utilization of the free area        51.5 %
==================================  =============  =============

The spreads are those of report_clock_latency, early and late derates
included, over every register and SRAM clock pin, so they exceed sign-off's
skew between registers that a path joins (0.303 ns). report_clock_skew in
the same session gave 1.44 ns (slow), a figure that sign-off's clock check
does not bear out; it is kept in the report file but not used.

The own simulations ran on the routed netlist (``make own-final``): four-state
reset (XRESET PASS with the SRAMs starting unknown and with random words),
merge latency of 7 cycles on all four collectors (597 outputs each, no
mismatch) and a shift through all eight chains (SCAN PASS). ``make own-bad``
and ``make layout-figures-bad`` saw each check fail on its bad input.

From a clean checkout, and with the new test cases
--------------------------------------------------

``make signoff`` on a fresh clone of commit d1c2763, with an empty HOME,
rebuilt the flow from the sources to GDS, ran the whole sign-off and then the
own checks (run clean-01, 22 minutes). It ended in SIGNOFF PASS with 30 checks
passing, record among them (all 24 recorded figures within 2% of full-04's;
every figure printed was equal), and every own check passed: flow, plan and
slice checks, four-state reset on the RTL and the three netlists, merge
latency and scan shift on the synthesized, placed and routed netlists, and
the layout figures.

The testbench then gained the case ``fit_wide`` and longer ``link`` and
``regression`` cases (commit 3620f51), which catch three of the mutants that
had survived. Run full-05, on the same layout, ended in SIGNOFF PASS:

.. code-block:: text

   PASS  bench     16 of 16 items passed
   PASS  gatesim   24 of 24 items passed
   PASS  coverage  lines 99.004 % (2088 of 2109), branches 98.142 % (845 of 861)
   PASS  mutants   all 93.333 % (28 of 30), control 95 % (19 of 20)
   PASS  record    24 of 24 items passed
   SIGNOFF PASS icicle_gss: 30 passed; not applicable: frozen, rebuilt, levels, faults

Three mutants survive: ``!fitter_read`` stuck at 1 in ``u_fitter.rep_grant``,
``u_event_out.u_queue.entries`` never reset, and ``u_fitter.sweep_count_q``
never reset. The testbench document gives the reasoning for each. None
changes what the interface defines at the ports, which was checked for the
first by a simulation with an added assertion and for the third by reading
the RTL only, not by a proof.
