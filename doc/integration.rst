Icicle-GSS integration notes
============================

Icicle-GSS is a hard block on IHP SG13G2, in two layouts of the same
revision C0: a 1.5 : 1 layout of 2,255.04 x 1,508.22 um and a square one of
1,750.56 x 1,750.14 um for chips with a square slot. Both use Metal1 to
TopMetal1 and leave TopMetal2 to the chip. The chip places the block with
its samples arriving on the west edge, its merged intensities and event
records leaving on the east edge, and the APB and scan pins on the north
edge. These notes give what the chip must bring and what it may assume.
Each layout is signed off at two speed grades, the mission's 140 MHz and
the 150 MHz grade at which it is built. The measured figures of each
layout at both grades stand in the tables of section "Figures" at the end,
which name the sign-off run they come from. Section "A chip that takes the
square layout" lists what differs between the two.

C0 is revision B0 with clock gates on its rarely loaded register banks, so
its ports, register map and cycle counts are B0's, and its power at the
workload is about 20 mW lower. What the chip sees change from B0 (release
1.3) is the outline and the pins' places. The die is 23.04 um narrower and
15.12 um lower. Every signal pin keeps its edge, layer, order and pitch, and
its distance from the die's south-west corner, so the east pins keep their
heights and the north pins their x positions. The supply straps keep their
80 um pitch on a new phase, and the supply pins in the middle of the east
edge move down with it. The timing models are C0's, and the clock skew
inside the block was larger (0.42 ns against 0.29 ns). Release 1.5 builds
the same revision again with copies of the fitter's large clock gate at its
register clusters and repair aimed at sign-off's timing, so its figures
differ from release 1.4's.

Views
-----

``make views`` builds every view of the 1.5 : 1 layout from its routed
database into ``build/views/``, and ``make LAYOUT=square views`` those of
the square into ``build/views_square/``. The LEF and the Liberty models
are also committed under ``views/`` and ``views/square/``, and sign-off
checks that they equal the ones just built. The files have the same names
in both, and the block and its LEF macro are ``icicle_gss`` in both.

====================================  ============================================
File                                  Contents
====================================  ============================================
``icicle_gss.gds``                    layout, the SRAMs' own GDS merged in
``icicle_gss.lef``                    abstract, with antenna figures
``icicle_gss_func_slow.lib``          timing model, mode ``func``, 1.08 V, 125 C
``icicle_gss_func_fast.lib``          timing model, mode ``func``, 1.32 V, -40 C
``icicle_gss_scan_shift_slow.lib``    timing model, mode ``scan_shift``, slow
``icicle_gss_scan_shift_fast.lib``    timing model, mode ``scan_shift``, fast
``icicle_gss.v``                      final netlist, every cell
``icicle_gss_sim.v``                  netlist without fill cells and antenna diodes
``icicle_gss_slow.spef``,             extracted wires at each corner, the nominal
``icicle_gss_fast.spef``              capacitance times 1.12 (slow) or 0.88 (fast)
``icicle_gss_func_140.sdc``,          the block's constraints of each mode at each
``icicle_gss_func_150.sdc``,          speed grade, standing alone (no other file is
``icicle_gss_scan_shift_140.sdc``,    sourced); they differ in the core period and
``icicle_gss_scan_shift_150.sdc``     the bounds of one core period
====================================  ============================================

The fast models use the SRAMs' -55 C views, since the kit has no -40 C view
of them. The models are written with the 150 MHz grade's constraints. Their
clocked arcs do not depend on the period, and the view check compares them
with the layout under the constraints of both grades.

Sign-off times the slow corner with maximum RC and the fast corner with
minimum RC. It extracts the routed layout once, at nominal, and its corners
take that extraction's capacitance times 1.12 (slow) and 0.88 (fast) with
the resistance unchanged, and with the kit's via resistance from the
technology LEF. ``make views`` builds its parasitics in the same way,
with the vias' resistance from the technology LEF as well, but with the
wires' resistance also from the LEF, 11 to 23% above the extraction
rules' (run corr-01), so the views read a little slower. The router
extracts the layout once, and each corner's SPEF is that file with
its ``C_UNIT`` scaled, so both files hold the same nets. Each Liberty model
is then written in a session of its own, with one corner loaded and that
corner's SPEF read. With both corners in one session the fast model would
take the slow clock-to-output delays, which hides hold misses at the chip.

``make check-views`` holds the views to the routed layout. The two corner
SPEFs must be the nominal extraction with exactly the corner's factor. For
both modes at both corners, the setup and hold arcs of every clocked input
and the clock-to-output arcs of every clocked output are looked up in the
model at the slew and load that the chip's timer would use, and compared
with OpenSTA on the routed netlist with that corner's SPEF and the mode's
constraints. A model that is easier on the chip than the layout (an early
late output, a late early output, too little setup or hold) may differ by 5
ps, which covers the table lookup and the two timers' delay calculation. The
other side only costs the chip margin and may differ by 10 ps, because the
model writer's own tables were seen to stand 8 ps above its flat timing at
their sample loads (``scan_out[6]`` at the slow corner, run views-02). The
LEF must match the DEF in size, pins, pin shapes and directions, carry an
antenna figure on every signal pin, and give ``clk`` and ``apb_clk`` USE
CLOCK. ``make check-views-bad`` shows the check failing on a slow model
given as the fast one, on a slow model written from the unscaled extraction
and on the unscaled SPEF given as the slow one.

Outline and pins
----------------

The 1.5 : 1 die is 2,255.04 x 1,508.22 um (3,401,096 um2) and the square
die 1,750.56 x 1,750.14 um (3,063,725 um2). Every signal pin is a
0.30 x 0.80 um rectangle on the die edge, its centre on a routing track.
The pins stand at the same distances from the die's south-west corner in
both layouts, so only the x of the east edge and the y of the north edge
differ.

======  ======  =======  ============================  ==============================================
Edge    Layer   Pitch    First pin centre              Pins, in order
======  ======  =======  ============================  ==============================================
west    Metal3  1.26 um  y = 9.66 um, from the south   ``smp_data[0]`` .. ``[111]``, ``smp_pos[0]`` ..
                                                       ``[31]``, ``smp_valid``, ``rst_n``, ``clk``
east    Metal3  1.68 um  y = 9.66 um, from the south   ``mrg_data[0]`` .. ``[79]``, ``mrg_pos[0]`` ..
                                                       ``[31]``, ``mrg_valid``, ``evt_data[0]`` ..
                                                       ``[95]``, ``evt_valid``, ``evt_ready``
north   Metal2  2.88 um  x = 27.84 um, from the west   ``apb_clk``, ``apb_rst_n``, APB, ``scan_en``,
                                                       ``scan_mode``, ``scan_in``, ``scan_out``
======  ======  =======  ============================  ==============================================

The east pitch of 1.68 um matches the fixed pin rows of both neighbours, so
the merged and event buses run straight across. The LEF obstructs Metal1 to
TopMetal1 over the whole die but for the pin shapes, so the chip routes over
the block on TopMetal2 only. ``clk`` and ``apb_clk`` are USE CLOCK, the
supplies USE POWER and USE GROUND, and every other pin USE SIGNAL.

Each signal pin carries its antenna figures in the LEF: ANTENNAGATEAREA on
an input (the gate area of every load on its net in the block) and
ANTENNADIFFAREA on an output (the diffusion area of its driver, with any
diode on its net). The table "Antenna figures" gives their ranges and the
largest inputs. ``apb_paddr[1:0]`` are not read, because every register is
a 32-bit word, and have no gate area.

Supplies
--------

VDD and VSS are TopMetal1 straps running north to south over the full
height, 4.0 um wide, in VDD and VSS pairs 4 um apart every 80 um, with VSS
8 um east of VDD: 28 straps of each in the 1.5 : 1 layout (VDD at
x = 78.48 + 80 k um) and 22 of each in the square (VDD at x = 54 + 80 k um).
The pairs are phased from the SRAM column, so they stand elsewhere than in
release 1.4 (x = 12.48 + 80 k um). The SRAMs' array
supply ``VDDARRAY!`` is joined to VDD inside the block. The chip brings its
TopMetal2 grid across the block and drops vias onto these straps, where it
crosses them.

Static IR drop inside the block at the workload is given for each rail in
the table of sign-off figures. It was computed with ideal supplies on every
TopMetal1 strap along its full length. That asks the chip to hold each strap
at the supply everywhere, so a TopMetal2 strap should cross every TopMetal1
pair at least every 80 um or so of its length, and the chip's own drop down
to TopMetal1 adds to the block's. The limit of 3% is shared between the two
levels.

Power at the workload (same table) is taken at the typical corner (1.20 V,
25 C), from the sustained workload's activity on the routed netlist without
cell delays, so glitch power is left out.

Clocks
------

==========  ===========  ==================================  ===============================
Clock       Port         Period                              Domain
==========  ===========  ==================================  ===============================
core_clk    ``clk``      7.142 ns (140 MHz) or 6.667 ns      samples, merge, fitter, events
                         (150 MHz), 20 ns in shift
apb_clk     ``apb_clk``  20 ns (50 MHz)                      APB bridge and registers
==========  ===========  ==================================  ===============================

The two clocks are asynchronous to each other. Each has a buffer tree
inside the block. Its insertion delay from the port to the registers, as the
Liberty models give it (``min_clock_tree_path`` to ``max_clock_tree_path``,
rising, at the smallest input slew), is in the table "Clock insertion".

The Liberty models already count this insertion in every arc, so the chip
balances its tree to the clock port and adds nothing for the block's tree.
The models carry no clock uncertainty, which the chip adds. Their
clock-to-output arcs carry no derate, and the chip's own ``set_timing_derate
-cell_delay`` (0.95 early, 1.05 late in the block's sign-off) applies to
them. Their setup and hold arcs already hold the block's derates. Note that
the router's extraction, from which the views are written, is not
sign-off's. With the same corner factors it still puts the mean arrival of
each clock at the registers 6 to 22 ps before sign-off's at both corners in
run clean-11 (tables "Mean clock arrival"), so the models can be that much
early on the clock path against sign-off. The view check compares the models
with the router's extraction only. Sign-off's skew between registers that a
path joins is in the table of sign-off figures.

Resets
------

``rst_n`` (core) and ``apb_rst_n`` (APB) are active low. Each is asserted
asynchronously and released through a two-flop synchronizer in its own
domain, so the chip may release them at any time relative to the clocks.
An ``rst_n`` pulse must be at least 80 ns long. A reset of one domain alone
is allowed, and the Icicle-GSS interface specification (section "Resets")
gives what each port does during and after it. With ``scan_mode`` = 1 the
ports drive the resets directly, for test.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers.
The stand-alone SDC names one register clock pin near that mean as the
reference pin of each clock, so that the budgets follow the clock at each
corner. A chip that times the block with the Liberty models needs none of
this, since the models hold the block's own side of every path.

======================================  =========  ============  ============
Ports                                   Clock      Input delay   Output delay
                                                   max / min     max / min
======================================  =========  ============  ============
``smp_valid``, ``smp_data``,            core_clk   2.9 / 0.0
``smp_pos``
``evt_ready``                           core_clk   3.6 / 0.0
``mrg_*``, ``evt_valid``, ``evt_data``  core_clk                 3.6 / 0.0
APB inputs                              apb_clk    9.0 / 0.0
``apb_prdata``, ``apb_pready``,         apb_clk                  9.0 / 0.0
``apb_pslverr``
``scan_in``, ``scan_out`` (scan_shift)  own clock  8.0 / 0.0     8.0 / 0.0
======================================  =========  ============  ============

In ``func`` the scan pins are bounded like asynchronous pins (one core
period, 7.142 or 6.667 ns, from ``scan_in`` and to ``scan_out``), and
``scan_en`` and ``scan_mode`` must be held at 0. The budgets are the same in
ns at both speed grades.

Scan
----

Every flop is a scan flop (11,921 in all) on eight chains. Chains 0 to 6
hold 1,690 or 1,691 flops each on ``core_clk``, and chain 7 holds 88 on
``apb_clk``.
``scan_in[i]`` feeds chain i and ``scan_out[i]`` ends it. ``scan_en`` = 1
shifts. ``scan_mode`` = 1 during test hands the resets to the ports. In
shift both clocks run at 50 MHz (20 ns), so loading a pattern takes 1,691
cycles, 33.82 us. The chip times shift with the ``scan_shift`` models, or
with the ``scan_shift`` constraints of its grade on the netlist and SPEF. The chains were
shifted through in simulation on the routed netlist, but no test patterns
were generated.

SRAMs
-----

The six SRAMs (four RM_IHPSG13_1P_256x64_c2_bm_bist and two
RM_IHPSG13_1P_256x32_c2_bm_bist) have their BIST pins tied off inside the
block, so the chip cannot test them through BIST. Their delay inputs are
tied to 1, as the datasheet asks.

Spare cells
-----------

The block holds clusters of spare gates for metal-only ECOs, one in each
tile where the fitter, linker and merge logic holds most of the cell area
(Icicle-GSS floorplan, section "Spare cells"): 63 clusters in tiles of
about 206 x 189 um in the 1.5 : 1 layout and 65 in tiles of 192.80 x
192.78 um in the square. A
cluster is one row of fixed cells, from west to east:

================  =====  ==========================================================
Cell              Count  Use in an ECO
================  =====  ==========================================================
sg13g2_nand2_2    2      any two-input function with the inverters
sg13g2_nor2_2     2      any two-input function with the inverters
sg13g2_inv_2      2      an inverted signal, or with a NAND2 or NOR2 an AND or OR
sg13g2_buf_4      1      a repeater on a long or newly loaded net, or a delay
sg13g2_mux2_2     1      a select between an old and a new signal
sg13g2_tielo      2      ties the gate inputs low, at most eight each
================  =====  ==========================================================

The farthest corner of a tile is typically 150 um from its cluster, and
200 um at most, so a spare's output wire is longer than that of the gate
that it patches. The gates therefore take drive 2, with half the
output resistance of drive 1 at twice its input capacitance, and the buffer
drive 4, the cell for a patched net that gains loads or length.

To use a spare, the ECO picks the nearest cluster, cuts the gate's inputs off
the tie net and wires them to the new signals, and wires the output to its
loads, on Metal1 to Metal5 only. The cells and tie nets are dont_touch in the
database, which refuses to connect or disconnect their pins, so the ECO
script clears dont_touch (``unset_dont_touch``) on exactly the cells and nets
that it changes. Inputs that the function does not use stay on the tie
net. The ties give only a low level, so a NAND2 with one input held high is
not available, and an inverter is taken from the inverters or from a NOR2
with one input left tied.

An ECO comes with a table of the cells that it uses and the pins that it
moves, one row per cell with its pins given as PIN=NET. The plan check holds
the layout to that table when it is given one. A listed spare must have
exactly the listed connections, with its other inputs still on a tie net of
its own cluster, and every spare that the table does not list must still
pass the rules for an unused spare (inputs tied within the cluster, output
open). A tie net that loses every load is removed and its tie cell's output
is left open, and the check then requires every pin that the net tied in the
base layout to be a listed pin.

The clusters of the 1.5 : 1 layout of run clean-11, with the share of each
tile's cell area that the fitter, linker and merge units held at global
placement:

.. include:: spare_cells.rst

The clusters of the square layout of the same run:

.. include:: spare_cells_square.rst

Keep-outs and routing over the block
------------------------------------

The chip may route over the block on TopMetal2 only, and places nothing
inside its outline. Signals meet the pins on the same layer at the edge.

Figures
-------

The tables below are generated by ``make integration-figures RUN=NAME
SIGNOFF_REPORT=PATH`` (and ``make LAYOUT=square integration-figures``)
from the built views and the report of a whole sign-off run. The generator
stops if a figure is missing or the report is of another layout than the
views, so it is run again, and these notes with it, whenever the layout
changes.

The 1.5 : 1 layout:

.. include:: integration_figures.rst

The square layout:

.. include:: integration_figures_square.rst

A chip that takes the square layout
-----------------------------------

The square layout is the same revision C0, with the same ports, register
map, cycle counts, modes, clocks, budgets and scan chains. A chip that
takes it instead of the 1.5 : 1 layout sees these differences:

* The die is 1,750.56 x 1,750.14 um, 504.48 um narrower and 241.92 um
  higher, 337,371 um2 smaller.
* Measured from the die's south-west corner, the west pins keep their
  places, the east pins their heights and the north pins their x
  positions, with the same order, layers and pitch. The east edge lies
  504.48 um further west and the north edge 241.92 um further north.
* There are 22 supply straps of each rail in place of 28, at
  x = 54 + 80 k um.
* The LEF, Liberty models, netlists and SPEF are the square's own, from
  ``views/square`` and ``build/views_square``; the models' insertion delays
  and arcs, the power, the IR drop and the clock skew are those of the
  square's table above.
* The spare clusters stand in other places (65 in 9 x 9 tiles), so an ECO
  of one layout does not carry over to the other.

What sign-off did not check
---------------------------

* The kit's extra DRC rules, which the sign-off command leaves out above
  10,000 cells, and metal density were not run. The chip's DRC with fill
  covers both.
* The SRAMs are black boxes in DRC and LVS.
* IR drop assumed ideal supplies on every TopMetal1 strap (see Supplies),
  in both layouts.
* Power leaves out glitch power.
* The block's worst hold margin and its path are in the table of sign-off
  figures. The path lies inside the block and no port budget moves it, but
  the clock uncertainty that the block's sign-off assumed (0.05 ns for
  hold) must cover the chip's jitter at the ``clk`` port.
* The view check compares the models with the router's extraction, not
  with sign-off's (see Clocks).
* In each mode, the ports that only the other mode times also carry arcs in
  the models: the model writer turns the bounds on asynchronous inputs into
  setup arcs and drops the bounds on outputs. The chip sets its own
  exceptions for those ports, and the view check does not compare them.
