cts-01: copies of a clock gate at its register clusters
=======================================================

In revision C0 the fitter's datapath gate (``u_fitter.u_clock_gate``)
drives 2,039 registers from 281 um off their centre, and its tree was three
buffer levels deeper than the solver gates' trees. At C0's freeze that cost
the worst path 0.34 ns (run record c0-freeze), and sign-off's skew figure
rose from B0's 0.29 ns to 0.42 ns. We ran the clock-tree and global-route
stages on release 1.4's placement (``4_detail_place.odb`` of the flow at
f30d4da, kit Liberty, 8 threads), first as committed, which gave release
1.4's database byte for byte, then with three changes to ``flow/cts.tcl``.

Copies. A gate's registers are cut in two across the longer side of their
box, at the widest gap between neighbouring registers that leaves at least
128 on each side, for as long as a group spans more than 600 um. Each group
after the first gets a copy of the gate with the same CLK, GATE and SCE
nets, named ``<gate>_copy<n>``, and every gate goes to the centre of its
group. This is done before the ``scan_en`` tree is rebuilt, so that the
tree reaches each copy's test enable. On this placement only the datapath
gate is split, into eight groups of 129 to 637 registers.

The first trial (copies alone) hardly moved the skew. Its tree showed that
the builder moves clock gates: 105 of 117 by more than 1 um, some by 270 um,
which undid their move to the registers and is where the datapath gate's
281 um came from. The gates are therefore held in place while the tree is
built. A third trial held the gates without making copies.

=========================================  ==========  ==========  ==========  ============
Figure                                     As          Copies      Copies,     Held, no
                                           committed               held gates  copies
=========================================  ==========  ==========  ==========  ============
Builder's skew, ``core_clk``               304 ps      297 ps      186 ps      162 ps
Builder's latency                          2.06 to     2.03 to     2.21 to     2.20 to
                                           2.37 ns     2.32 ns     2.40 ns     2.36 ns
Datapath gate to its registers' centre     281 um      2 to 147    0.3 to      2.2 um
                                                       um          6.1 um
Setup WNS at the clock tree stage          -3.147 ns   +0.117 ns   +0.053 ns   -1.281 ns
Setup WNS at global route                  +0.051 ns   +0.379 ns   +0.385 ns   -0.666 ns
Hold WNS at global route, fast corner      +0.100 ns   +0.100 ns   +0.095 ns   +0.100 ns
Crowded gcell edges at global route        0           1           1           1
=========================================  ==========  ==========  ==========  ============

Holding the gates lowers the builder's skew, and the copies bring every
copy within a few microns of its registers, so that no gate drives 2,000
registers from afar. Without the copies, global route read -0.666 ns, on
``u_position.s5_boundary`` to ``u_detector.d1_low_newer``, a path that
neither change touches; the placement noise of 0.3 to 0.7 ns before repair
shows here as well. Both changes stay. All three trials ended global route
with one crowded gcell edge beside the north-west corner of ``u_window3``,
which was already at 116% of the detailed router's capacity in release
1.4's route and which run gc-01 treats.

The gate report (``reports/5_cts_gates.txt``) has a sixth column that names
the original of each copy. The first layout on which the builder left a
few registers directly on a gate copy showed that the added buffer took
the whole net, tree included, and that the check read the old net; the
buffer now takes the direct sinks alone, and the check reads the gate's
net again (commit 1fab595). A trace of every copy's SCE, GATE and CLK
back to ``scan_en`` and the original's nets passed on all 117 gates and
failed when pointed at ``rst_n``, in this run only; it is not part of the
flow.

The builder's skew is the tree builder's own figure. The run records of
the layouts give sign-off's ``clock_skew_ns`` on the layouts that the flow
now builds (runs square-01 and release-1.5).
