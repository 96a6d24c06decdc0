Icicle-GSS floorplan
====================

Icicle-GSS is laid out flat, with its six SRAMs in two columns in the north
and east of the core and the four merge pipelines in one band along the south
edge. Samples enter on the west edge and merged intensities leave on the east
edge, so the merge data cross the block once, west to east. The window macros
stand near the east edge in facing pairs, and the fitter sits in the bands
between them, where every ``A_DOUT`` pin faces its capture register. The
figures below are those of revision C0: the synthesis of its frozen RTL
(commit e767d69, run c0-freeze), with which the outline is frozen, and its
layout, where the text says so. The scripts find every place by query, so
C0's smaller outline moved the macros, bands and straps by the rules below.
Where a figure further down is not restated for C0, it is revision B0's
(run int-02 and clean-06), whose core was 399 rows by 4,714 sites
(3,470,290 um2 of die). Release 1.1 had a core of 397 rows by 4,690 sites
(3,435,606 um2) and release 1.0 one of 407 rows by 4,808 sites
(3,609,277 um2).
Figures from earlier runs name their run.

Outline
-------

The core holds the standard cells, with every flop counted as its scan twin,
and the macros at 54% utilization, and it is 1.5 times as wide as it is high.
At RTL freeze the floorplan script computed this from the netlist of the
frozen RTL (72,158 cells), and the result is frozen in the Makefile:

====================================  ==================================
Figure                                Value
====================================  ==================================
cell area with scan flops             1,327,235 um2
macro area (4 x 256x64, 2 x 256x32)   471,699 um2
core area at 54%                      3,331,359 um2
core height, rounded up to rows       395 rows of 3.78 um = 1493.10 um
core width, 1.5 x height              4666 sites of 0.48 um = 2239.68 um
die                                   2255.04 x 1508.22 um = 3,401,096 um2
utilization as built                  53.8%
====================================  ==================================

The die adds 7.56 um north and south and 7.68 um west and east, two rows and
sixteen sites. The script takes the frozen rows and sites from ``CORE_ROWS``
and ``CORE_SITES`` (395 and 4666); with both empty it sizes the core from the
synthesis again. The die lies 208,204 um2 under the limits' 3,609,300 um2.

On C0's outline the rules below give fitter bands of 110 rows (415.80 um)
in place of B0's 112, the window column at x = 1332.48 um and the
descriptor column at x = 715.68 um (B0: 1355.52 and 738.72 um), with the
window macros at y = 1379.70, 842.94, 721.98 and 185.22 um and the
descriptors at 1379.70 and 842.94 um. The VDD straps are centred at
x = 12.48 + 80 k um, 28 of each rail. The plan check of C0's placement
read a utilization of 56.4%, scan chains of 1,690 and 1,691 flops on
``core_clk`` and 88 on ``apb_clk``, and 69 spare clusters of 690 cells.

Cell area by unit, with scan flops:

================  ========  ============
Unit              Cells     Area (um2)
================  ========  ============
u_merge0..3       6,833     132,544
u_position        290       16,402
u_regression      5,436     79,768
u_detector        4,375     82,445
u_linker          6,078     181,367
u_reporter        864       14,976
u_fitter          43,614    726,798
u_event_out       596       26,777
u_apb, u_regs     2,350     51,463
other             1,481     14,695
================  ========  ============

Bands
-----

The merge band is sized from the area of the merge pipelines and the position
pipeline (150,176 um2) at a density of 0.55 over the full core width. That
gives 32 rows, below the least of 40 rows (151.20 um) that the script allows
so that each of the band's five lanes keeps eight rows.

The window column takes what remains above the merge band, less six rows of
channel, through which the wires from band B turn round the west end of
``u_window3`` into the merge band. Its four macros need 32 rows each
(118.78 um rounded up), and the two fitter bands share the rest:

.. code-block:: text

   (399 - 40 - 6 - 4 x 32) / 2 = 112.5, rounded down to 112 rows = 423.36 um

The row that is left over lies between the channel and ``u_window3``,
under the macro's keep-out. Each fitter band is then 784.48 x 423.36 um
(332,118 um2). Both bands together hold 664,237 um2 against the fitter's
729,795 um2 of cells, so even at full density the fitter spills west of the
window column, into the space between the columns. The linker band between
the descriptor macros is made the same height as fitter band A, so both
pairs share their rows.

Macros
------

Macros are found by query (every block instance, sorted by name), placed in
R0 or MX only, since their pins are on Metal2, and fixed. Their pins all lie on
the bottom edge, so R0 faces them south and MX north.

================  ===========  ==================  ===============================
Macro             Orientation  Origin (um)         Faces
================  ===========  ==================  ===============================
u_window0         R0           1355.52 1394.82     fitter band A, from above
u_window1         MX           1355.52 850.50      fitter band A, from below
u_window2         R0           1355.52 729.54      fitter band B, from above
u_window3         MX           1355.52 185.22      fitter band B, from below
u_descriptor0     R0           738.72 1394.82      linker band, from above
u_descriptor1     MX           738.72 850.50       linker band, from below
================  ===========  ==================  ===============================

The window pair ``u_window1`` and ``u_window2`` stands back to back, a wall
of 785 x 240 um that no vertical wire can cross, since the SRAMs block Metal1
to Metal4 and Metal5 runs east to west. Every wire between the two fitter
bands goes round that wall, up one of the channels beside it. The window
column therefore ends 130 um from the east edge, and the east channel holds
no cells from one row below the pair to one row above it. The descriptor pair
stands 200 um west of the window column, and the cell density in that channel
is limited to 40% from the bottom of ``u_window2`` to the top of
``u_descriptor1``. With the column 55 um from the edge, as first planned, the
global route left about 4,000 tracks of overflow, 2,400 of them in the east
channel, and at 130 um none there (see the run record route-01). The APB bridge, the register
file and the regression engine fill the west part of the core, and the
detector, linker and the fitter's control and solver fill the space between
the columns. Each macro has a hard keep-out of one row (3.78 um) around it,
and the rows are cut there.

The solver does not fit between the columns, and the placer used to put its
overflow under the west end of ``u_window3``, in the merge band and in the
six-row channel above it. Those cells reach band B only round the west end
of the macro, and their wires, with the position bus that runs west to the
detector, filled the horizontal tracks of the channel and of the band's upper
lanes. Under the window column the channel and the gaps between the merge
slices are therefore held to the merge band's own density of 55% (run record
route-08).

Pins
----

======  ======  =======  ======  ==============================================================
Edge    Layer   Pitch    From    Pins, in order
======  ======  =======  ======  ==============================================================
west    Metal3  1.26 um  south   ``smp_data[0]`` .. ``[111]``, ``smp_pos[0]`` .. ``[31]``,
                                 ``smp_valid``, then ``rst_n`` and ``clk``
east    Metal3  1.68 um  south   ``mrg_data[0]`` .. ``[79]``, ``mrg_pos[0]`` .. ``[31]``,
                                 ``mrg_valid``, ``evt_data[0]`` .. ``[95]``, ``evt_valid``,
                                 ``evt_ready``
north   Metal2  2.88 um  west    ``apb_clk``, ``apb_rst_n``, APB inputs and outputs,
                                 ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
======  ======  =======  ======  ==============================================================

The west and east rows start 2.1 um above the core's south edge, so that the
sample pins run up the west end of the merge band in collector order and the
merged pins leave from its east end. The east pitch is fixed for all 211 pins,
because both neighbours have fixed pin rows. All pin centres lie on routing
tracks (0.42 um on Metal3, 0.48 um on Metal2).

Power grid
----------

The supply pins of the block are TopMetal1 straps running north to south,
4.0 um wide, in VDD and VSS pairs 4 um apart at an 80 um pitch (28 straps of
each). The cell rails on Metal1 (0.44 um) join them through via stacks two
cuts wide. Metal5 straps running east to west would lie parallel to the rails
over the core and block those stacks, so Metal5 carries supply only over the
SRAMs and is otherwise left to signals. TopMetal2 is not used.

The stacks cost routing tracks, and the grid is laid out to spend as few as
it can where the wires are densest. Every stack takes one Metal3 and one or
two Metal5 tracks at each rail that it crosses, so the global router's
horizontal capacity drops by about four tracks a gcell in every column under
a strap. The wires of both fitter bands and of the merge band turn round the
west end of the window column, and with straps every 20 um one always lay
there: the global routes of runs route-02 to route-07 ended with overflow on
edges right under a strap at that end. The pairs are therefore phased from
the column, so that its west end lies in the 68 um gap between two pairs.
Full-width stacks (4 um, ten cuts) also blocked every vertical track under
each strap on Metal2 and Metal4, a fifth of all of them; two cuts free most
of those tracks. Static IR drop rose from 0.03% to 0.24% with the sparser
straps (run route-08), far inside the 3% limit. The derivation and the
trials are in the run record route-08.

The script puts a VDD strap 26 um east of the column's west end and
repeats it every 80 um, with each VSS strap 8 um east of its VDD strap, so
that one pair stands over the west end of the SRAMs, where no rail and so no
via stack is, and the pair before it just west of the thinned strip beside
the column (see Routing). A pair inside the strip took three of the 24
Metal4 tracks of a gcell beside ``u_window3`` (run gc-01). On C0's outline
the VDD straps stand at x = 78.48 um and every 80 um, 28 of each, and the
column's west end (1,332.48 um) lies between the pair at 1,276.48 to
1,288.48 um and the one at 1,356.48 to 1,368.48 um. Until run gc-01 the
straps stood 40 um east of the column's west end, with the pair before it
in the strip.

Each SRAM has its own grid of Metal5 straps, 2.0 um wide at a 12 um pitch,
connected down to its Metal4 supply pins and up to the TopMetal1 straps. The
pins ``VDD!`` cover only the third of the macro next to its signal pins
(0 to 38.8 um in the LEF) and ``VDDARRAY!`` the rest (45.5 to 118.8 um), so
the script reads the ``VDD!`` pin shapes of each placed macro, mirrors them
for MX, and phases the straps 4 um inside that band. It then checks that a
power strap falls on both bands of every macro. ``VDDARRAY!`` joins VDD. In
route-09 every SRAM carries nine VDD straps, three over ``VDD!`` and six over
``VDDARRAY!``.

Slices
------

The registers of the merge pipelines, the fitter accumulators and the window
capture registers are placed and fixed by script before global placement.
Each slice is a box of rows. The bits of its registers run west to east along
the bottom row and then the next row up, in order of register name and bit
index, with one flop every 19.2 um (the widest scan flop plus 0.96 um).

The merge band is cut into five lanes of eight rows: collectors 0 to 3 from
the south, then the position pipeline. The slice of stage k (``s<k>_*``
registers) uses the middle six rows of its lane and is centred at (k - 1)/6 of
the core width, so stage 1 sits at the west edge, stage 7 at the east edge,
and the logic of each stage falls between two slices. For example, stage 3 of
collector 0 (54 flops) takes nine flops a row over six rows, 172.8 um wide,
and on this outline runs from x = 678.72 to 851.52 um.

The accumulators of fitter lane i (``u_fitter/gen_lane[i].u_lane/acc_q``)
are placed in the middle rows of the fitter bands. Band B holds two lanes and
band A any others (lane 0 at three or four lanes), with the band's width
shared between its lanes.
The row sums add the 200-bit sums of every lane, so lanes in different bands
would send one of those buses round the window pair. Their
flops abut, and a hard keep-out covers the rest of each slice row, so the
lane's multipliers stay out of those rows. A keep-out over the whole slice
would lie over the fixed flops, which the legality check refuses, and a soft
one let about 150 lane cells into the slice rows in a trial.

With two lanes, each takes half of band B (784.48 / 2 = 392.24 um). Less
10 um of margin that holds (392.24 - 10) / 19.2 = 19.9, so the slice is sized
for 19 flops a row (364.80 um) and 200 / 19 = 10.5, so 11 rows. On this
outline the slices run from y = 495.18 to 536.76 um, from x = 1,368.96 um for
lane 0 and 1,761.12 um for lane 1. The 200 accumulator flops of a lane
(``sg13g2_sdfrbpq_1``, 16.8 um) abut 21 to a row, so they fill nine rows and
half the tenth, and the keep-out covers the rest.

The capture register of each ``A_DOUT`` bit is found by query as the one flop
that the pin drives. It is centred on its pin in the two rows just outside
the macro's keep-out, even bits in the nearer row. The pins are 11.24 um apart,
so the flops of one row are 22.48 um apart.

The file ``slices.tsv`` of each run lists every scripted register with its
slice box, and the slice check reports any register outside its box after
detailed placement.

Scan chains
-----------

Every flop is swapped to its scan twin right after the pins are placed, before
the power grid (``sg13g2_dfrbp_1`` to ``sg13g2_sdfrbp_1``, ``sg13g2_dfrbpq_1``
to ``sg13g2_sdfrbpq_1`` and the ``_2`` sizes alike), with ``SCE`` on
``scan_en``. After global placement the flops are sorted by their clock port.
The core flops are split by x into seven columns of nearly equal count, and
each column is walked in bands of four rows from the north, east and west in
turn. The APB flops form chain 7 in the same way. A chain never ends on the
first stage of a synchronizer, because that stage would then drive a port as
well as its second stage. The chains replace the tie that the RTL puts on
``scan_out``.

=====  ==========  ===============
Chain  Clock       Flops
=====  ==========  ===============
0..6   core_clk    1,690 or 1,691
7      apb_clk     88
=====  ==========  ===============

The block holds 11,921 flops, 11,833 of them on core_clk and 88 on apb_clk.
Seven core chains of 11,833 / 7 = 1,690.4 flops give four of 1,690 and three
of 1,691 (chains 2, 4 and 6). The plan's 660 a chain assumed about 4,700
flops, and these lengths are now the plan. In ``scan_shift`` both clocks run
at 50 MHz (20 ns), so loading or unloading a pattern takes 1,691 shift
cycles, 33.82 us, and one pattern with its capture cycle 1,692 cycles,
33.84 us, since the next load overlaps the last unload.

Repair buffers ``scan_en`` before detailed placement, and the clock-tree stage
builds its tree anew (see below).

Spare cells
-----------

Clusters of spare gates wait for metal-only ECOs in the fitter, linker and
merge logic. They are made right after global placement, when the units have
their places. The core is cut into tiles of about 200 x 200 um: its width and
height are each divided by 200 um and rounded. On this outline that gives
2,262.72 / 200 = 11.31 and 1,508.22 / 200 = 7.54, so 11 x 8 tiles of
205.70 x 188.53 um. Each placed cell counts in the tile that holds its
centre. A tile gets a cluster when

* the cells of ``u_fitter``, ``u_linker``, ``u_merge0`` to ``u_merge3`` and
  ``u_position`` hold more than half of its cell area,
* its cells cover at least a tenth of it, and
* at least a fifth of it is open, that is, rows off the fixed slice
  registers and outside every keep-out, density-limited channels included.

Tiles that are mostly SRAM, keep-out or channel fail one of the last two tests
and are served from a neighbouring tile. The open-area test also keeps
clusters out of most of the merge band under the window column, whose only
open rows lie between the slices. On release 1.0's outline two tiles of that
band had 13% of their area open. With clusters there, the global route ended
one track over at the west end of ``u_window3``, where the corridor under the
column is already full (run spares-01).

On the placement of run int-02, revision B0's, the rule picked 69 of the 88
tiles (690 cells; 70 on release 1.1's placement of run route-09). Three
tiles of the merge band lie wholly under the window column. Two of them get
no cluster, with 8% (x8_y0) and 18% (x9_y0) of their area open, but x7_y0,
which holds most of the stage 5 slices, has 22% open and gets
``spare_x7_y0``. The global route of int-02 still ended with no crowded
gcell edge. Everything is found by query, so the grid and the clusters
follow the outline when the core shrinks.

A cluster stands in one row, 28.32 um long, at the open place of its tile
nearest the cell of those units that lies closest to the tile centre. The bins
of 40 um and eight rows around it must stay below 75% full with the cluster
added; a tile without such a place takes its nearest open place. The cells are
then fixed, and the legalizer moves the logic around them. In a trial of run
spares-01 where they were left movable, the clusters in the merge band under
the window column were pushed up to 212 um away and out of their tiles,
because repair fills that area with buffers after global placement. A fixed
cell may not lie under a keep-out, which is why the open rows exclude the
channels.

The cells are named after their tile: ``spare_x<column>_y<row>_<cell>_<index>``,
with columns counted from the west and rows from the south, both from 0
(``spare_x3_y5_nand2_0``). Every input is tied low by one of the cluster's
two ``sg13g2_tielo`` cells (nets ``spare_x<column>_y<row>_low_<index>``),
which drive at most eight inputs each, the kit's fanout limit. No output is
connected, and no spare is a flop. The cells and their tie nets are set
dont_touch, so that repair and buffer removal leave them alone. The stage
writes ``spares.tsv`` (one line per cluster) and ``spare_tiles.tsv`` (every
tile with its figures). The integration notes list the cells and the
clusters.

Clock trees
-----------

Both clocks get a buffer tree from the tree builder, with leaf clusters of at
most eight sinks and 60 um across, since the kit's Liberty limits every net,
clocks included, to a fanout of eight. The SRAMs' clock pins are sinks of the
``core_clk`` tree like the registers, so each macro is clocked with the
capture registers beside its ``A_DOUT`` pins. The skew is bounded at 0.25 ns,
which keeps the builder from spending skew on data paths, where the port
budgets and the hold of the SRAM inputs would pay for it. With the RTL at two
fitter lanes (86,892 cells) the trees came out as follows (run route-01):

=========  ======  ===============  ======  ================  ==========
Clock      Sinks   Clock buffers    Levels  Latency (slow)    Tree skew
=========  ======  ===============  ======  ================  ==========
core_clk   11,639  3,296            up to   1.65 to 1.90 ns   248 ps
                                    11
apb_clk    88      41               5       0.76 to 0.77 ns   8 ps
=========  ======  ===============  ======  ================  ==========

On the routed layout of route-07 the flow's layout figures
(``flow/layout_figures.tcl``, extracted wires, early and late derates
included) and sign-off's clock check read:

=========  ======  ======================  =============  ======================
Clock      Sinks   Insertion, slow         Spread, slow   Insertion, fast
=========  ======  ======================  =============  ======================
core_clk   11,703  1.42 to 1.90 ns         0.47 ns        0.66 to 0.92 ns
apb_clk    88      0.58 to 0.67 ns         0.09 ns        0.28 to 0.33 ns
=========  ======  ======================  =============  ======================

In route-07 the core_clk sinks were 11,697 registers and the six SRAMs.
Sign-off of route-07 gave a mean core_clk arrival of 1.728 ns at the slow
corner, 0.303 ns of skew between registers that a path joins, at most
0.092 ns between a port register and the mean, and a clock-pin slew of
66.5 ps at the typical corner.

On the routed layout of revision B0 (run clean-06) the same figures read as
follows:

=========  ======  ======================  =============  ======================
Clock      Sinks   Insertion, slow         Spread, slow   Insertion, fast
=========  ======  ======================  =============  ======================
core_clk   11,845  1.70 to 2.28 ns         0.58 ns        0.77 to 1.05 ns
apb_clk    88      0.50 to 0.58 ns         0.08 ns        0.22 to 0.27 ns
=========  ======  ======================  =============  ======================

The core_clk sinks are 11,839 registers and the six SRAMs. The earliest is
``u_descriptor1``'s clock pin and the latest a solver register. No clock
is delayed on purpose: release 1.1 put two buffers ahead of the lanes'
``base_1`` clock pins (run record route-09), and B0 cuts that path in the
RTL instead (specification, section "Speed grades"). Sign-off of clean-06
gave a mean core_clk arrival of 2.027 ns at the slow corner and 0.29 ns of
skew between registers that a path joins (0.49 ns in release 1.1).

Each clock gate goes to the centre of its registers before the tree is
built, and is held there while the builder runs, which otherwise moved 105
of 117 gates, some by 270 um (run cts-01). A gate whose registers lie more
than 600 um apart is copied, one copy on the same clock, enable and
``scan_en`` at each group of registers: the registers are cut in two at the
widest gap across the longer side of their box, with at least 128 on each
side, until each group spans 600 um or less. In C0 the fitter's datapath
gate drove 2,039 registers from 281 um off their centre, three buffer
levels deeper than the solver gates' trees, which cost the worst path
0.34 ns at C0's freeze. It now gets seven to nine copies in the 1.5 : 1
layout and six or seven in the square, and a solver gate whose 442
registers spread over 600 um gets one. The gate report lists every copy
with its original.

Once the trees stand, the stage sets ``clock_tree_built`` and reads the
functional constraints again, so the port budgets count from the mean clock
arrival at the registers, as sign-off counts them.

The resets and ``scan_en`` are not clocks, but each reaches about 11,000 pins
(every flop has a clear pin and a scan enable). Repair buffers such a net as a
chain, which on the core reset was 28 stages deep in run route-01. The
clock-tree stage takes out every buffer and inverter behind the net's driver
(the reset synchronizer's bypass mux, or the ``scan_en`` port), groups the
pins by place into clusters of at most eight, puts a buffer in the middle of
each cluster and repeats with those buffers. In run route-01 the core reset's
11,598 clear pins then hung on four levels of 1,658 buffers, where repair had
strung 2,169.

Timing is then repaired at both corners. Setup is repaired at the slow corner,
and hold at the slow and fast corners with a margin of 0.1 ns, which covers
the step from estimated to extracted wires. In runs flow-07 and route-01 the
SRAM inputs needed about 0.97 ns of hold at the slow corner and 0.42 ns at the
fast one, which the repair gives them with delay cells. The router's own cures
against crosstalk are turned off (``tools/layout_hooks.tcl``), because no
limit asks for them.

Routing
-------

Signals and clocks route on Metal2 to Metal5. Metal1 holds the cells' pins
and rails, and TopMetal1 the supply straps. The tracks are those of the
floorplan (0.48 um across, 0.42 um along the rows). The global route keeps 80%
of the tracks on Metal2 and Metal3, the rest being left for pin access, and
85% on Metal4 and Metal5 (``flow/route_layers.tcl``).

The window column shapes the route. Vertical wires can use only Metal2 and
Metal4, and neither crosses an SRAM, so every wire between the two fitter
bands passes the back-to-back pair ``u_window1`` and ``u_window2`` in one of
the channels beside it. Most of these wires have their pins in the east half
of the bands, so they take the east channel, about 360 of them at the middle
of the pair in run route-01. That channel is 130 um wide and holds
no cells beside the pair, which gives it about 420 tracks on Metal2 and Metal4
together. Cells in a 40 um strip along the column's west edge are kept to 25%
density, and to 10% beside ``u_window3`` and 40 um above it, where band B's
wires turn down into the merge band, and six rows separate the merge band
from ``u_window3``, so that wires can turn round the west ends of the
macros. Eight rows beyond the capture rows of ``u_window1`` and
``u_window2`` are kept to 40% for 60 um from the macros' west end, where
their captured bits turn west round the pair. The strip stood at 40% until
run gc-01, where the new gate copies and cell views left the global route
one track over beside ``u_window3``. The two fitter lanes stand
side by side in band B, so that their sums meet without crossing the pair, and
only the capture registers of ``u_window0`` and ``u_window1`` send data across
it.

Before it routes, the global-route stage puts an antenna diode
(``sg13g2_antennanp``) one row beyond the keep-out beside each of the 386
SRAM inputs that logic drives; tied inputs and the clock pins get none.
Sign-off had read a cumulative ratio of 200.7 against 200 at an SRAM address
pin whose net the router passed (runs route-04 and route-05). The stage then
repairs setup, with 0.2 ns in hand because extracted wires read that much
worse than global routes (run route-03), and hold on the routes, puts antenna
diodes on the nets that need them with a margin of 30% on the ratio, and
routes once more in full.

Detailed routing starts only from a global route without a crowded gcell
edge; the global-route stage writes the count that its final route left,
and the detailed-route stage stops on any. The global route of route-07
ended 2 tracks over on 2 edges by the west end of ``u_window3``, and that
of route-09 with no crowded edge. Detailed routing
ended with no violation in both. Fill cells (``sg13g2_fill_1`` to ``_8``) go
in before detailed routing. Decap cells are left out, because they break the
kit's rule M1.b.

A last stage repairs timing on extracted wires (``flow/eco.tcl``), once under
the functional constraints and once under ``scan_shift``, whose shift paths
the functional constraints hold still: each round repairs, routes the changed
nets again in detail and extracts again, and a round that makes timing worse
is undone. Each corner is timed on its own wires, as sign-off times it:
the stage writes a copy of the extraction rules with the capacitance times
1.12 for the slow corner and 0.88 for the fast one, extracts with the vias'
resistance, repairs setup on the slow corner's wires 0.05 ns past the
target and hold on the fast corner's wires 0.07 ns past it. On release
1.4's layout this reading lay at most 0.011 ns above sign-off's at any end
(run corr-01). Every timing stage reads the standard cells' Liberty that
sign-off reads, the flow platform's copy. It then keeps antenna ratios 10% under the limits and routes the nets
that this changes. The final stage writes the database, DEF and netlist that
sign-off reads.

Every switching port has a buffer of its own beside its pin, put in at
detailed placement; ``scan_en``, ``scan_mode`` and the clocks have none.

The GDS is merged by KLayout (``flow/gds.py``) with the flow platform's
technology file and layer map, the LEF views given by absolute path (KLayout
would look for the platform's relative paths in the DEF's folder and drop
every via with only a warning, as in run route-02), the platform's cell
layouts and the kit's SRAM layouts. The merge fails on any via or cell that
has no view. The platform's layer map
writes pin shapes on the drawing datatype as well as the pin datatype, and
the script copies the block's port shapes there again so that the decks see
their metal.

The square layout
-----------------

The derivative's slot is square, so revision C0 is laid out a second time
in a square outline at 60% utilization. One flow builds both layouts; they
differ only in the settings below, held in the Makefile, and in what the
scripts derive from them. ``make LAYOUT=square`` builds the square into
``build/flow_square``, with its own checks under ``build/own_square``.

=============================  =====================  =====================
Setting                        1.5 : 1 layout         Square layout
=============================  =====================  =====================
Utilization built              54%                    60%
Core aspect                    1.5 : 1, within 0.01   1 : 1, within one row
Rows x sites                   395 x 4,666            459 x 3,615
Core                           2,239.68 x 1,493.10    1,735.20 x 1,735.02
                               um                     um
Die                            2,255.04 x 1,508.22    1,750.56 x 1,750.14
                               um (3,401,096 um2)     um (3,063,725 um2)
Plan check utilization         52 to 60%              58 to 66%
Placement density, padding     0.62, one site         0.72, one site
Descriptor pair                rows of the upper      rows of the lower
                               window pair            window pair
Merge band, fitter bands       40 rows, 110 rows      42 rows, 141 rows
Window column, west end        x = 1,332.48 um        x = 828.00 um
Descriptor column, west end    x = 715.68 um          x = 211.20 um
Straps of each rail            28                     22
=============================  =====================  =====================

The square's core holds the cells with their scan twins and the six SRAMs at
59.75%; 60% would need 2,998,223 um2, which rounds up to 459 rows of 3.78 um
and 3,615 sites of 0.48 um. Requirement 4 stays the 1.5 : 1 layout's: the
square is the derivative's own requirement, so the plan check takes the
aspect and utilization bounds from the layout's settings, and ``make
check-plan-bad-outline`` shows it failing on a layout checked against the
other's settings.

The descriptor pair cannot stand on the upper rows in the square. There,
200 um west of the column as in C0, it would begin at x = 211 um, under the
north edge's pins, which reach 308 um from the core's west end, and Metal2
pin wires cannot escape over an SRAM. On the lower window pair's rows the
north edge's west 310 um stays free of macros, the APB bridge and register
file sit in the north-west corner under their pins, and the 200 um channel
beside the back-to-back pair stays open. The plan check fails on a macro or
keep-out within 40 um of a signal pin's edge in front of it, and on one in
the north edge's west 310 um (``make check-plan-bad-pin`` moves
``u_descriptor0`` there to show it).

Capacity of each band and region, in um2 of cells without their padding
that the placer's target density lets in, from the floorplans' free rows
(``1_floorplan.def``, macros and hard keep-outs taken out, density-limited
channels at their limits) and the padding's share of the average cell
(0.96 um on 4.87 um, 19.7%):

======================  ===========  ==========  ===========  ==========  ==========
Region                  1.5 : 1,     1.5 : 1,    Square,      Square,     Square,
                        raw area     0.62        raw area     0.62        0.72
======================  ===========  ==========  ===========  ==========  ==========
Merge band              338,640      169,313     275,480      139,158     156,920
Fitter band A           327,897      166,763     419,822      214,496     249,093
Fitter band B           327,897      164,177     419,822      211,708     245,855
East channel            174,984      73,052      205,544      88,841      102,953
West of the column      1,777,749    848,815     1,293,038    595,751     686,752
Core                    3,344,066    1,431,060   3,010,607    1,258,756   1,450,486
======================  ===========  ==========  ===========  ==========  ==========

The cells need 1,327,235 um2. At the 1.5 : 1 layout's density of 0.62 the
square would hold 105% of its capacity, so its density is 0.72, where it
holds 91.5%, close to the 92.7% of the 1.5 : 1 layout at 0.62. The fitter
(726,798 um2) then has 495,000 um2 in its bands against 331,000 um2 in the
1.5 : 1 layout, and the region west of the column holds the linker,
detector, regression engine, reporter, event output, APB and register file
(451,000 um2 together) with the fitter's spill. The window arrangement of
C0 was kept on these figures. Two facing pairs side by side would need
1,569 um of the 1,735 um core width and leave no room west of them for the
linker beside its descriptors. The first placement confirmed the column
(run square-01): the solver fills band A and the north-west region, the
lanes band B, and the global route of the first floorplan read +0.365 ns
with three edges one track over at the west end of ``u_window1``, which
the relief rows beyond its capture rows (see Routing) then cleared.

The merge slices keep their rule, each stage at (k - 1)/6 of the core
width, so in the square they stand 286 um apart in place of 370 um, and
the accumulator slices share band B's width as before. The spare tiles
follow the core: 9 x 9 tiles of 192.80 x 192.78 um. A tile of the merge
band under the square's window column held only fixed slice flops of the
spare units, so the spares stage found no spot for the cluster that the
rule asks; such a tile now takes its spot at the nearest other cell. The
straps keep their phase to the column, so the square has 22 pairs from
x = 54 um.

Checks
------

The flow fails on a constraint that matches nothing, an endpoint that no mode
times, a macro that is misplaced or turned, and a supply pin or grid piece
that is not connected. The plan check holds the placed design to this
document: outline ratio, utilization, macro column and orientation, keep-outs,
pin edges, layers, order and pitch, routing layers, and the eight chains. It
also applies the spare rule again to the tile figures of the spares stage
(cell area, the units' part of it and open area) and expects one cluster in
each tile that the rule picks, with all its cells,
every name giving its tile, every cell inside that tile and dont_touch, every
gate input tied by its own cluster's tie cells, every output open and no
sequential cell. ``make check-plan-bad`` runs it on a copy of the placement
with five planted faults (a cluster removed, a floating input, a wired
output, a flop and a misnamed spare), and it must report each. The slice
check holds every scripted register to its slice.
