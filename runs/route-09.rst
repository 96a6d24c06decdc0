route-09: layout of the reworked solver, with spare clusters
=============================================================

Route-09 is the layout of release 1.1: the RTL frozen at commit 1ada040
(run solver-02), the outline derived again from its synthesis (397 rows of
4,690 sites, die 2,266.56 x 1,515.78 um), and 70 clusters of spare gates
placed after global placement (run spares-01 gives the rule). It was built
by the flow from synthesis to GDS at commit 78a7044.

Lanes' clock
------------

Without spares the layout met setup at global route by +0.208 ns (solver-02,
a4). With the spares in, the same flow ended global route at +0.111 ns, under
the 0.2 ns that the placed layout must keep before detailed routing. The
worst path was the same in both, and in release 1.0 too: the fitter's sweep
counter selects the column factor that the lanes' first sample registers
take::

    u_fitter.sweep_count_q[1]/CLK     clock network delay 2.29
    ...  5.8 ns of select and lane logic
    u_fitter.gen_lane[1].u_lane.base_1[16]/D    arrival 8.47
    capture clock network delay 1.97, setup 0.39      slack +0.11

The counter is clocked from the free tree, the lanes from behind the
fitter's clock gate, and the tree builder left the counter's clock about
0.3 ns late against the lanes'. The spares did not lie on the path; they
moved the placement enough to shift the clocks. Paths out of ``base_1`` keep
over 5 ns of slack and hold into it over 1.4 ns, so the clock tree stage now
puts two buffers ahead of the ``base_1`` clock pins on each of their 15 leaf
nets, which delays those 44 registers' clock by about 0.3 ns.

Trials on the same placement, judged at global route (slow corner, scan
flops, clock gates, OCV and uncertainty):

=========================================  ===============  =============
Trial                                      Setup WNS (ns)   Overflow
=========================================  ===============  =============
spares, flow as in solver-02 (f1)          +0.111           none
repair pricing slack higher (f2)           -0.135           1 edge
tree skew bound 0.15 ns instead of 0.25    -0.016           none
tree-stage repair with 0.2 ns margin       +0.066           none
one buffer ahead of ``base_1`` clocks      +0.064           none
two buffers ahead of ``base_1`` clocks     +0.251           none
=========================================  ===============  =============

Only the last was kept. The two trials of repair settings and the tree's
skew bound left the counter's clock as late as before, and so did not reach
the cause. With the two buffers the worst paths at global route are spread
over the solver (``partial_0_q[48]``, +0.25 ns), the lanes and the merge
pipelines.

Results
-------

The flow's own figures (``build/flow/reports``):

=============================  ==============  ==============
Figure                         route-08        route-09
=============================  ==============  ==============
Setup WNS at global route      +0.234 ns       +0.251 ns
Hold WNS at global route       0.184 / 0.101   0.221 / 0.100
(slow / fast)
Setup WNS, routed, slow        +0.217 ns       +0.120 ns
Hold WNS, routed, fast         0.064 ns        0.060 ns
Global route overflow          none            none
Detailed route violations      0               0
Antenna violations             0               0
Cells (fill aside)             103,799         92,893
Cell area (um2)                1,582,926       1,495,790
=============================  ==============  ==============

After detailed routing the worst path is in the merge pipelines
(``u_merge1.s4_bank`` to ``s5_sum[19]``, +0.12 ns in the flow's timing), not
in the solver. Sign-off's figures of this layout are in the run records that
follow (clean-04 and release-1.1).

Not checked in this run: the spares were not used in a trial ECO, and the
clusters' pin access was not tried.
