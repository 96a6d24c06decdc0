c0-freeze: revision C0's RTL with its clock gates, to global route and the power estimate
=========================================================================================

Revision C0 puts the thirteen register banks of run record power-01 behind
53 instances of ``gss_clock_gate`` (commit e767d69) and changes nothing else.
The banks' hold multiplexers go, so synthesis has 4,920 fewer cells than B0
with the same 11,921 registers, and 110 gating cells (B0's 57 and the new
53). The clock tree stage moves each gate to the centre of its registers and
checks that every gate drives a tree (commit c098508). The flow ran at
6.667 ns with scan flops, OCV and uncertainty, and no deliberate clock
offset, first on B0's outline (runs c0-gr1 and c0-gr2, without and with the
gate move) and then on the outline derived from C0's synthesis (c0-freeze).
The power is the flow's estimate on the global-route database with the
workload's activity (``make power-estimate``, which read 1.5% above
sign-off on release 1.3's layout, run record power-estimate-01).

=================================  ================  ================  ================  ================
Figure                             B0 (int-02,       c0-gr1            c0-gr2            c0-freeze
                                   clean-06)
=================================  ================  ================  ================  ================
RTL                                5653c4c           e767d69           e767d69           e767d69
synthesized cells                  77,078            72,158            72,158            72,158
cell area with scan twins          1,367,963 um2     1,327,235 um2     1,327,235 um2     1,327,235 um2
outline (rows x sites)             399 x 4,714       399 x 4,714       399 x 4,714       395 x 4,666
utilization                        53.9%             52.7%             52.7%             53.8%
gates moved to their registers     no                no                yes               yes
setup WNS before repair            -0.479 ns         +0.292 ns         +0.339 ns         -0.299 ns
setup WNS at global route          +0.245 ns         +0.359 ns         +0.355 ns         +0.050 ns
hold WNS at global route, fast     +0.101 ns         +0.100 ns         +0.100 ns         +0.100 ns
overflow                           none              none              none              none
power estimate, 140 MHz            74.79 mW (sign-   n/a               54.01 mW          55.25 mW
                                   off, clean-06)
power estimate, 150 MHz            80.10 mW (sign-   n/a               57.83 mW          59.16 mW
                                   off, clean-06)
=================================  ================  ================  ================  ================

Both goals (60.0 and 64.0 mW) are met on the frozen outline, with 4.75 mW
to spare at 140 MHz and 4.84 mW at 150 MHz, about five times the estimate's
offset from sign-off.
The derivation at 54% and 1.5 : 1 gives 395 rows and 4,666 sites, a core of
2,239.68 x 1,493.10 um and a die of 2,255.04 x 1,508.22 um (3,401,096 um2,
69,194 um2 less than B0's). The LEF's signal pins keep their edges, order and
pitch, each at the same distance from the die's south-west corner as in
release 1.3; only the supply pins at the middle of the east edge move with
it (a comparison of the two LEFs, made once).

Timing at global route
----------------------

On B0's outline the flow reached +0.355 ns at global route. On the derived
outline it read +0.050 ns, with one path group below +0.2 ns: the solver's
``a22_q`` from ``finish_square_term_q`` (25 stages), launched 0.34 ns later
than it is captured, because the launch register sits three buffer levels
deeper in the tree of the fitter's datapath gate than the capture register
does behind solver gate 31. The next group was at +0.213 ns and the rest at
the repair's +0.3 ns. A trial with the tree's skew bound at 0.15 ns in place
of 0.25 ns (c0-gr4) gave a tree of 185 ps skew against 191 ps and +0.095 ns,
with a different group (``u_detector.d1_low_newer``) at the bottom, so the
bound was left at 0.25 ns. The group at the bottom moves from run to run, as
the placement noise of 0.3 to 0.7 ns before repair did for B0. The repair on
the routed and extracted layout, with its 0.3 ns margin, took the frozen
layout to +0.308 ns at the slow corner and +0.054 ns of hold at the fast one
(flow's extraction, ``8_final``; +0.260 ns and +0.060 ns after the slew
bound below). The freeze criterion of +0.2 ns at global
route is met on B0's outline and missed by 0.15 ns on the derived one; the
RTL was frozen on the power estimate and the routed result, and sign-off
judges both grades (run clean-07).

Clock gates and tree
--------------------

A first sign-off run of the 150 MHz grade on this layout (run pre150, not
recorded) failed its clock check on slew alone: 519 ps at the typical corner
where 150 ps is allowed, on 23 of 11,921 clock pins. Each was a register up
to 210 um from its leaf driver, and behind the solver's gates that driver was
the weakest inverter. The tree builder had no bound on the slew at the
registers. With ``-max_sink_slew 0.2`` (ns, at the slow corner) it drives
those sinks from strong buffers, and the next run of the clock, slack and
electrical checks passed (pre150b): slew 128.6 ps, setup +0.154 ns, hold
+0.058 ns at the fast corner. The figures below are of that layout.

The tree stage's gate report has 110 gates, none without a tree and none
that needed the added buffer. The 53 new gates drive their 3,088 registers
through 1,358 tree cells, with each gate on average 35 um from the centre of
its registers. The builder gives ``core_clk`` a latency of 2.06 to 2.37 ns
and a skew of 304 ps by its own count. The datapath gate of the fitter
(2,039 registers) stays 281 um from their centre after legalization.
Sign-off's skew figure at 150 MHz reads 0.42 ns, against 0.29 ns in B0.

Clock arrival at each SRAM and at its capture registers (``make
sram-clocks``, the worst read path of each macro, routed layout, extracted
wires, derates included):

=================  ==========  ==========  ==========  ==========
SRAM               Setup,      Hold,       Setup,      Hold,
                   slow (ns)   slow (ns)   fast (ns)   fast (ns)
=================  ==========  ==========  ==========  ==========
u_descriptor0      -0.100      +0.410      -0.060      +0.190
u_descriptor1      -0.070      +0.470      -0.030      +0.190
u_window0          -0.090      +0.420      -0.050      +0.190
u_window1          -0.140      +0.420      -0.080      +0.180
u_window2           0.000      +0.530       0.000      +0.250
u_window3          -0.180      +0.470      -0.090      +0.230
=================  ==========  ==========  ==========  ==========

Each figure is the capture register's clock arrival less the macro's, on the
path that the check takes, so the setup figures carry the early derate on the
capture side and the hold figures the late one. The capture registers stay on
free branches of the tree, and none is clocked more than 0.18 ns before its
macro.

Power of each bank
------------------

Flip-flop power of each bank in mW, before (B0, sign-off's power on release
1.3's layout, run clean-06) and after (C0, the flow's estimate at global
route on the frozen layout):

==============================  ==========  ==========  ==========  ==========
Bank                            B0,         B0,         C0,         C0,
                                140 MHz     150 MHz     140 MHz     150 MHz
==============================  ==========  ==========  ==========  ==========
Linker clipped queue            3.074       3.294       0.005       0.006
Linker unclipped queue          3.068       3.287       0.006       0.006
Linker input queue              0.705       0.755       0.049       0.052
Event output queue              1.994       2.136       0.012       0.013
Linker slot entries             1.078       1.155       0.038       0.041
Linker held push                0.381       0.408       0.007       0.007
Register file written values    1.279       1.370       0.004       0.004
Register file coefficients      0.732       0.784       0.001       0.001
Detector free map               1.400       1.500       0.003       0.003
Fitter event                    0.380       0.407       0.002       0.002
Fitter result                   0.496       0.531       0.007       0.008
Fitter release                  0.210       0.225       0.001       0.001
Merge coefficients              1.477       1.582       0.015       0.016
all                             16.274      17.434      0.150       0.160
==============================  ==========  ==========  ==========  ==========

By class, the estimate at 140 MHz gives flip-flops 30.88 mW, the clock tree
with its gates 14.28 mW, the SRAMs 1.81 mW and the other logic 8.27 mW,
against 47.13, 18.30, 1.81 and 7.54 mW in B0. The tree saves less than the
banks' share of it that run record power-01 counted, because the gated
branches bring 1,418 cells of their own, and the other logic grows by the
gates' enables and the free map's kept multiplexers.

Function
--------

The locked testbench passes at 7.142 ns and 6.666 ns (``make bench``,
``make bench-150``), and ``make lockstep`` finds every output port equal to
release 1.3's on every cycle of all twelve runs at both periods (24 of 24);
``make lockstep-bad`` differs as it must. The gates are each open in 0.10%
to 1.67% of cycles of the workload (``make gate-duty``). The equivalence
proof against release 1.3 is described in the verification document.
