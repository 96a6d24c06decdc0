Icicle-GSS specification
========================

Icicle-GSS merges the high-gain and low-gain samples of four light collectors
into one 20-bit intensity stream, keeps the gain and offset of each collector
calibrated from the samples themselves, and sizes the events that clip. It is
one flat block, ``icicle_gss``, on IHP SG13G2 with six single-port SRAMs.
It is laid out at a speed grade of 150 MHz and signed off there and at the
mission's 140 MHz, at the slow corner (1.08 V, 125 C). What the ports and
registers show is in the interface document; this document says how the
block is built.

Clocks, resets and modes
------------------------

==========  ============  =========================  ====================================
Clock       Port          Period                     Domain
==========  ============  =========================  ====================================
core_clk    ``clk``       7.142 ns (140 MHz) or      every unit except the APB bridge
                          6.667 ns (150 MHz grade)
apb_clk     ``apb_clk``   20 ns (50 MHz)             the APB side of the bridge
==========  ============  =========================  ====================================

The two clocks are asynchronous. Each has its own reset, released through a
two-flop reset synchronizer (``gss_reset_sync``) in its own domain and
bypassed when ``scan_mode`` is 1. Every flip-flop has an asynchronous reset,
except the held registers of the APB bridge (see below).

There are two timing modes. In ``func`` both ``scan_en`` and ``scan_mode`` are
0. In ``scan_shift`` both are 1 and both clocks run at 20 ns. Setup
uncertainty is 0.215 ns on ``core_clk`` (3% of 7.142 ns, 3.2% of 6.667 ns)
and 0.6 ns on the 20 ns clocks, and hold uncertainty is 50 ps.

Only these signals cross between the domains: the APB request level and the
held access (address, data, direction) into the core domain, the
acknowledge level and the held read data and error back, and the core-reset
flag into the APB domain. Levels go through ``gss_sync`` (two flops). Held
words are read only while the synchronized level says that they are stable.

Units
-----

=====================  ==================  =====================================================
Instance               Module              Work
=====================  ==================  =====================================================
``u_core_reset``       gss_reset_sync      core reset synchronizer
``u_apb_reset``        gss_reset_sync      APB reset synchronizer
``u_position``         gss_position        valid and position pipeline, track boundaries
``u_merge0..3``        gss_merge           merge pipeline of collector c, coefficient banks
``u_regression``       gss_regression      sums, serial solve, turn time-out
``u_detector``         gss_detector        peak search, rows, window writes, free-row map
``u_linker``           gss_linker          descriptors, sweep, event queues
``u_reporter``         gss_reporter        peak report of unclipped events
``u_fitter``           gss_fitter          profile fit of clipped events, window read port
``u_event_out``        gss_event_out       event output queue and valid/ready port
``u_apb``              gss_apb             APB side of the bridge
``u_regs``             gss_regs            core side of the bridge, register file
``u_window0..3``       gss_window_ram      wrapper of RM_IHPSG13_1P_256x64_c2_bm_bist
``u_descriptor0..1``   gss_descriptor_ram  wrapper of RM_IHPSG13_1P_256x32_c2_bm_bist
=====================  ==================  =====================================================

Small shared modules: ``gss_sync`` (two-flop synchronizer), ``gss_clock_gate``
(wrapper of sg13g2_slgcp_1, test enable on ``scan_en``), ``gss_fifo``
(flip-flop FIFO), ``gss_divider`` (serial restoring divider). The package
``gss_pkg`` holds ``FIT_LANES`` and the register offsets.

Every module is in its own file under ``rtl/``, named as the module.

Size and lane count
-------------------

The lane count ``FIT_LANES`` (2 to 4) is the sizing parameter, set from the
first synthesis to come nearest the estimate of about 31,000 cells. That
synthesis (run trial-fit-01 in the runs table, slow corner, three lanes) counted
106,992 cells, 74,988 of them in the fitter. Even without lanes the block is
above 31,000 cells, so the rule gives two lanes, and the fitter's bound is
1,500 / 2 = 750 cycles per clipped event.

The table gives the cells by unit in the synthesis of revision C0's frozen
RTL (commit e767d69, run c0-freeze), two lanes, with the area of each
flip-flop's scan twin. Revision B0's frozen RTL (commit 5653c4c, run int-02)
is given beside it. The clock gates of C0 take the place of hold
multiplexers, so the linker and the event queue shrink, while the detector's
free map keeps its multiplexers behind its gates and grows by the gates.

=================  ======  ===========  ===========  ===========
Unit               Cells   Area (um2)   Cells        Area (um2)
                                        B0           B0
=================  ======  ===========  ===========  ===========
``u_merge0..3``    6,833   132,544      7,010        133,837
``u_position``     290     16,402       288          16,339
``u_regression``   5,436   79,768       5,489        80,187
``u_detector``     4,375   82,445       4,375        81,125
``u_linker``       6,078   181,367      9,745        212,256
``u_reporter``     864     14,976       869          15,027
``u_fitter``       43,614  726,798      44,022       729,795
``u_event_out``    596     26,777       1,420        33,597
``u_apb``          246     6,938        243          6,864
``u_regs``         2,104   44,525       2,085        44,300
other              1,481   14,695       1,526        14,635
whole block        72,158  1,327,235    77,078       1,367,963
=================  ======  ===========  ===========  ===========

The whole block has 77,078 standard cells and the six SRAMs. Release 1.0
had 86,438 cells (1,440,158 um2), with a solver of 37,719 cells that
release 1.1 brought down to 27,954. Small differences outside the changed
units come from synthesis, which optimizes across the unit borders.

The plan estimated 31,200 cells with about 4,700 flip-flops. The fitter's
solver and lanes and the linker's two event queues account for most of the
difference. The solver was reduced by a quarter without changing its
schedule (run solver-02). Sharing its dividers or exponential units in time
would save more, but the two-lane workload brings a clipped event about
every 504 cycles, so a slower fitter would drop rows although the bound is
750 cycles.

RTL freeze and outline
----------------------

Revision C0's RTL is frozen at commit e767d69. It is revision B0's RTL with
53 clock gates on register banks that load in fewer than 2% of cycles
(section "Clock gating"), and no other change, so every port shows B0's
values in the same cycles. The freeze needed the placed layout's power at the
workload, estimated with the workload's activity, to meet both power goals
with some margin, and the flow at 6.667 ns to reach global route at +0.2 ns
or better without a deliberate clock offset. The estimate gave 54.01 mW at
140 MHz and 57.83 mW at 150 MHz against 60.0 and 64.0 mW, and global route
reached +0.355 ns on B0's outline. On the outline derived from C0's own
synthesis it read +0.050 ns (run c0-freeze), with one path group of the
solver below +0.2 ns, and the routed repair then closed it (section "Speed
grades"). Revision B0 was frozen at commit 5653c4c, release 1.1 at 1ada040
and release 1.0 at f9b3ae6. Later changes need a reason from a report, a
review or a failing test.

The outline is sized from the frozen RTL's synthesis: standard cells with
their scan twins (1,327,235 um2) and the six SRAMs (471,699 um2) fill 54% of
a core that is 1.5 times as wide as high. That gives 395 rows of 3.78 um and
4,666 sites of 0.48 um:

=========  ===========================  ===============  ================  ================
Outline    Size (um)                    Area (um2)       Revision B0       Release 1.1
=========  ===========================  ===============  ================  ================
core       2,239.68 x 1,493.10          3,344,066        3,412,680         3,378,286
die        2,255.04 x 1,508.22          3,401,096        3,470,290         3,435,606
=========  ===========================  ===============  ================  ================

The die adds a ring of 7.56 um above and below the core and 7.68 um on either
side. The floorplan script takes the rows and sites from the Makefile
(``CORE_ROWS``, ``CORE_SITES``) instead of sizing the core from synthesis.
The pins keep their edges, their order and their pitch, and move with the
smaller edges.

Clock gating
------------

Most of the block's power follows the clock. In revision B0 the flip-flops
took 47.1 mW and the clock tree 18.3 mW of 74.79 mW at 140 MHz, and 3,088
flip-flops in a few register banks took a clock edge in every cycle while
they load in fewer than 2% of them (run record power-01). Revision C0 puts
each such bank behind a clock gate.

Every gate is an instance of ``gss_clock_gate``, the wrapper of the kit's
latch-based gating cell, with ``scan_en`` on its test enable, so scan shift
and capture clock every flip-flop as before. Synthesis infers no gates and
keeps its register policy. A gated bank has at least 12 bits and loads under
one enable. Where bits of a group load under enables of their own (the free
map, the register file), the gate opens on any of them and each bit keeps
its own multiplexer behind the gate. Every new gate is also open while the
core reset is low. The flip-flops are held by their asynchronous reset then
anyway, and a simulation whose reset is low from the start, with no edge,
only resets a register at a clock edge.

==============================  ====  =====  ========================================  =======  =================
Bank                            Bits  Gates  Enable                                    Loads    Saving (mW),
                                                                                                140 / 150 MHz
==============================  ====  =====  ========================================  =======  =================
Linker clipped queue            608   8      push into the entry                       0.10%    3.99 / 4.27
Linker unclipped queue          600   8      push into the entry                       0.11%    3.97 / 4.25
Linker input queue              140   4      push into the entry                       0.49%    0.91 / 0.97
Event output queue              384   4      push into the entry                       0.18%    2.57 / 2.75
Linker slot entries             192   3      descriptor read into the slot             1.67%    1.34 / 1.44
Linker held push                76    1      closed event pushed to a queue            0.46%    0.49 / 0.53
Register file written values    213   1      synchronized register write               0.12%    1.60 / 1.72
Register file coefficients      136   1      register write or regression update       0.14%    0.94 / 1.00
Detector free map               256   16     release or row write in the group of 16   0.28%    1.76 / 1.88
Fitter event                    76    1      event accepted                            0.25%    0.49 / 0.53
Fitter result                   96    1      last pass solved                          0.25%    0.64 / 0.69
Fitter release                  43    1      result taken                              0.25%    0.27 / 0.29
Merge coefficients              268   4      track boundary (one gate a collector)     0.13%    1.88 / 2.01
all                             3088  53                                                        20.9 / 22.3
==============================  ====  =====  ========================================  =======  =================

*Loads* is the share of cycles the bank loads in the workload run, read from
the gates' enables (``make gate-duty``). The expected saving is the bank's
flip-flop power and its share of the tree's power in B0, times the share of
cycles in which the gate stays closed, less 2 uW a gate. The written values
are CONTROL, DETECT_CONFIG, PEAK_THRESHOLD, FIT_SHAPE, CAL_FLOOR,
CAL_TURN_TRACKS, the pending thresholds and the staged gains. The
coefficients are the pending gains and offsets.

These registers stay on the free clock:

* Registers that load on every valid sample, where the value rarely moves
  but a gate would change a port: the position pipeline takes ``smp_pos``
  on every cycle and passes it to ``mrg_pos`` seven cycles later, and the
  merge stages and the detector's window do the same with the samples.
* The SRAM capture registers ``u_fitter.capture_q`` and ``u_linker.captured``,
  which ``A_DOUT`` drives directly. On a gated branch their clock would come
  earlier against the macros' free clock, and the read path is where the
  150 MHz margin lies.
* The lane and solver registers of the fitter, which already sit behind the
  fitter's datapath gate (open in 72% of cycles) or the solver's own gates.
* Smaller banks outside the plan's table (the reporter's record, the
  linker's descriptor write data, the regression sums, the register file's
  counters and held read data). They are left as they are in B0.

The clock tree stage moves each gate to the centre of its registers before
the tree is built, so that the gated branch is short and the enable path
takes the distance. A gate whose registers lie more than 600 um apart is
copied: its registers are cut in two at the widest gap across the longer
side of their box, leaving at least 128 on each side, until each group
spans 600 um or less, and each group gets a copy of the gate on the same
clock, enable and ``scan_en``, at its centre (``<gate>_copy<n>``). The
gates are held in place while the tree is built. Registers that the tree
builder leaves on a gate directly get a buffer, and the stage stops if a
gate still drives one. The stage writes each gate's sinks, buffers,
distance to its sinks and, for a copy, its original (``5_cts_gates.txt``).

Unit interfaces
---------------

All core-domain units take ``clk`` and the synchronized active-low reset
``rst_n`` (the output of ``u_core_reset``). Stage numbers are those of the
merge pipeline: stage s holds a sample s-1 cycles after it was captured.

``gss_position`` carries ``smp_valid`` and ``smp_pos`` through seven
stages. It outputs ``s1_valid``, ``s1_boundary`` (combinational from its
stage-1 registers: the stage-1 sample is valid and its track differs from the
last valid track, or it is the first valid sample since reset), ``s5_valid``,
``s5_pos``, ``s5_boundary`` (the boundary flag carried to stage 5) and the
stage-7 ``mrg_valid`` and ``mrg_pos``.

``gss_merge`` takes its collector's ``hi`` and ``lo`` codes from the pins,
``s1_valid`` and ``s1_boundary``, and the pending set (``pend_threshold``,
``pend_gain``, ``pend_offset``) from ``u_regs``. It outputs the stage-1
codes ``s1_hi``, ``s1_lo`` and ``s1_use_high`` for the regression engine,
``s5_intensity`` and ``s5_clipped`` for the detector, and the stage-7
``mrg_intensity``.

``gss_regression`` takes ``s1_valid``, ``s1_boundary`` and the four
collectors' ``s1_hi``, ``s1_lo`` and ``s1_use_high``, and ``cal_enable``,
``cal_floor`` and ``cal_turn_tracks`` from ``u_regs``. It outputs one update
port (``upd_valid``, ``upd_collector``, ``upd_gain``, ``upd_offset``) into
the pending sets, one-cycle pulses ``cal_update``, ``cal_error`` and
``cal_timeout`` for the counters, and ``cal_collector``.

``gss_detector`` takes ``s5_valid``, ``s5_pos``, ``s5_boundary`` and the
four collectors' ``s5_intensity`` and ``s5_clipped``, the live values of
DETECT_CONFIG and PEAK_THRESHOLD with a ``config_changed`` flag from
``u_regs`` (set by a write to either, cleared by ``config_taken``),
``detect_enable``, and ``descriptors_ready`` from the linker. It drives the
window write port (``win_we``, ``win_waddr``, ``win_wdata[255:0]``, one
64-bit word a macro), keeps the 256-bit free-row map, and sends rows and
track markers to the linker. It takes row releases from the linker, the
reporter and the fitter, one pointer each per cycle.

``gss_linker`` takes rows and markers from the detector, drives the
descriptor RAM port (``desc_enable``, ``desc_write``, ``desc_addr``,
``desc_wdata[63:0]``, ``desc_rdata[63:0]``) and holds the clipped-event
queue (read by the fitter) and the unclipped-event queue (read by the
reporter), each with valid/ready. It outputs ``descriptors_ready``, a drop
pulse for DROP_COUNT and a release port for rows that it drops.

``gss_fitter`` takes clipped events, FIT_SHAPE, the window read data
``win_rdata[255:0]`` (A_DOUT of the four macros, straight into its capture
registers) and ``win_we`` from the detector. It drives the window read
request (``win_re``, ``win_raddr``), serves read requests of the reporter in
cycles that it leaves idle, returns captured words to the reporter, releases
rows, and offers results to ``u_event_out``. It keeps FIT_CYCLES_MAX.

``gss_reporter`` takes unclipped events, requests window reads through the
fitter, releases rows and offers results to ``u_event_out``.

``gss_event_out`` takes results from the fitter and the reporter (each with
valid/ready), queues them and drives ``evt_valid``, ``evt_data`` and takes
``evt_ready``. It counts EVENT_COUNT with a pulse to ``u_regs``.

``gss_apb`` and ``gss_regs`` form the bridge, described below.

The window macros' ports are driven at the top: in a cycle with ``win_we``
all four macros write ``win_wdata`` at ``win_waddr``; otherwise, with
``win_re``, all four read at ``win_raddr``. A row write always wins the port.

Merge pipeline
--------------

Each collector has seven register stages from the sample pins to the merged
pins, and ``u_position`` carries valid and position beside them with the
same seven stages, so a sample captured at edge k is at the outputs after
edge k+6 and is taken by the receiver at edge k+7.

The work of stage s is done on the stage-s registers, and its result is
written into the registers of stage s+1. Stage 1 is therefore a plain capture
of the pins followed by a short compare, and stage 7 is the output register,
with no logic between it and the pins.

=====  ======================================================================
Stage  Work
=====  ======================================================================
1      capture at the west edge, boundary detection, threshold select,
       ``hi < T`` and the clipped flag
2      ``lo`` times gain as two partial products (gain bits 8:0 and 17:9)
3      sum of the partial products, keeping product bits 31:10
4      add ``O`` and the rounding half in units of 1024, keeping bits 33:12
       of the sum (signed, 22 bits)
5      saturate to 0 .. 2^20-1, select ``hi`` or the scaled value
6      transport towards the east edge
7      output register at the east edge
=====  ======================================================================

The low ten product bits are not kept, because the offset term
``O * 1024 + 2048`` is a multiple of 1024 and they can't change the result
of the shift by 12. For the same reason the low partial product keeps only
its bits 22:9, since nothing is added below bit 9 and those bits can't carry.
Stage 4 forms ``(P >> 10) + O + 2``, which is the full sum divided by 1024
exactly, and drops its two low bits. The offset banks hold ``O + 2`` (17
bits), so this is an add of two operands. Stage 5 gives 0 when that value is
negative, 2^20-1 when its bit 20 is set, and bits 19:0 otherwise. For
example, ``lo`` = 1000 with G = 0x10400 (16.25) and O = -14 (-3.5) gives
P = 66,560,000, a stage-4 value of 65,000 - 14 + 2 = 64,988 and an
intensity of 16,247.

Registers are named after their stage (``s<k>_<what>``) so that the
placement script can find each stage by name, and the bits of one register
are kept in one vector.

=====  ======================================================================  ====
Stage  Registers                                                               Bits
=====  ======================================================================  ====
1      ``s1_hi``, ``s1_lo``                                                    28
2      ``s2_hi``, ``s2_lo``, ``s2_use_high``, ``s2_clipped``                   30
3      ``s3_hi``, ``s3_partial_low``, ``s3_partial_high``, ``s3_use_high``,    54
       ``s3_clipped``, ``s3_bank``
4      ``s4_hi``, ``s4_product``, ``s4_use_high``, ``s4_clipped``,             39
       ``s4_bank``
5      ``s5_hi``, ``s5_sum``, ``s5_use_high``, ``s5_clipped``                  38
6      ``s6_intensity``                                                        20
7      ``s7_intensity`` (drives ``mrg_intensity``)                             20
=====  ======================================================================  ====

``u_position`` has the registers ``s1_valid`` to ``s7_valid`` and ``s1_pos``
to ``s7_pos``, and ``s2_boundary`` to ``s5_boundary``. It also keeps the last
valid track and a flag that a valid sample has arrived since reset, both
loaded by every valid stage-1 sample. ``s1_boundary`` is 1 only for a valid
sample.

The outputs ``s1_use_high`` and ``s5_intensity`` are combinational.
``s1_use_high`` follows ``s1_boundary`` through the threshold select and
compare, so it settles late in the cycle, and ``s5_intensity`` comes out of
the saturation and select of stage 5. Their readers should register them
before any further logic. ``s1_hi``, ``s1_lo``, ``s5_clipped`` and
``mrg_intensity`` come straight from registers.

Coefficients
~~~~~~~~~~~~

The threshold is used at stage 1, the gain at stage 2 and the offset at
stage 4, and each must come from the set of the sample's own track. At a
boundary sample the stage-1 compare uses ``pend_threshold`` directly, and the
pending set is loaded at the end of that cycle. A sample carries its bank bit
to stage 4, so it never mixes coefficients of two sets.

Only the offset has two banks. In the cycle after a boundary the
sample at stage 2 is the boundary sample itself, so no sample in flight still
needs the old threshold or gain. The boundary therefore loads the pending
threshold and gain into one register each (``active_threshold`` and
``active_gain``), and the idle bank of the other two coefficients would never
be read. The offset is read two stages later, while the last samples of the
old track are still in stages 3 and 4. The boundary loads the pending offset
into the idle bank of ``bank_offset`` and makes it active (``active_bank``).
The bank bit enters the pipeline at stage 3 and reaches stage 4 with the
sample. The intensities at the pins are the same as with two full banks.

The pipeline itself needs consecutive boundaries to be at least two cycles
apart. The interface's rule of four valid samples covers this.

After a core reset the coefficient registers hold the reset values of
THRESHOLD_c, GAIN_c and OFFSET_c (0x3800, 0x10000 and 0, kept as 2), the bank
bit is 0 and all stages are cleared, so ``mrg_valid`` stays 0 until the first
sample after the reset reaches stage 7. These values are never used by a
sample, because the first valid sample after a reset is a boundary and loads
the pending set.

Regression engine
-----------------

The engine serves one collector at a time in the order 0, 1, 2, 3, 0 and so
on. A turn begins at a track boundary, and the boundary sample is the first
sample of the turn. When ``cal_enable`` rises the first turn, for collector 0,
begins at the next boundary, which is the first boundary captured at or after
the edge at which ``cal_enable`` became 1. When it falls the turn is
abandoned at once and the next enable starts again at collector 0.

A sample of the served collector is qualified when it is valid at stage 1,
takes the high-gain path (``s1_use_high``) and its low-gain code is at least
CAL_FLOOR. With x the low-gain and y the high-gain code the engine keeps

* N, the count, up to 4096 (13 bits);
* Sx and Sy, up to 4096 x 16383 (26 bits each);
* Sxx and Sxy, up to 4096 x 16383^2 (40 bits each).

At the 4096th qualified sample the turn ends and the solve starts. With all
arithmetic exact in integers:

* ``den = 4096 * Sxx - Sx * Sx`` and ``num = 4096 * Sxy - Sx * Sy``;
* if ``den <= 0`` there is no update, CAL_ERRORS counts one, and nothing else
  changes;
* otherwise ``G = 0`` if ``num <= 0``, else ``G = min(floor(num * 4096 / den), 2^18 - 1)``;
* ``X = 4096 * Sy - G * Sx`` and ``O = (X + 2^21) >> 22`` (arithmetic),
  limited to -32768 .. 32767.

G is the new gain (Q6.12) and O the new offset (Q14.2). The solve has a fixed
latency: if the 4096th qualified sample was captured at edge k, the pending
set of that collector holds G and O after edge k+128, and CAL_UPDATES (or
CAL_ERRORS) counts at that edge. A boundary sample captured at edge k+128 or
later therefore uses the new set. The next turn, for the next collector,
begins at the first track boundary captured after edge k+128, that is at edge
k+129 or later. The next collector is served after an error as well.

A turn also ends at the boundary that begins its (CAL_TURN_TRACKS+1)-th track
when it has not reached 4096 qualified samples. The sums are discarded,
CAL_TIMEOUTS counts one, and that boundary begins the turn of the next
collector. With CAL_TURN_TRACKS = 8 a turn that began with track t covers
tracks t to t+7 at most. CAL_TURN_TRACKS is read at each boundary, so a turn
that has already covered a newly written limit ends at its next boundary.

The engine only reads the stage-1 registers, so it never stalls the merge
pipeline. The solver is clock-gated between solves.

Cycles and outputs
~~~~~~~~~~~~~~~~~~

The table gives the cycle of every output of the engine, with k the capture
edge of the 4096th qualified sample and b the capture edge of a boundary.

==================================  =====================================================
Event                               Outputs
==================================  =====================================================
solve with ``den > 0``              ``upd_valid`` and ``cal_update`` are 1 in the cycle
                                    before edge k+128, with ``upd_collector``,
                                    ``upd_gain`` and ``upd_offset``
solve with ``den <= 0``             ``cal_error`` is 1 in the cycle before edge k+128
time-out at boundary b              ``cal_timeout`` is 1 in the cycle before edge b+2
served collector                    ``cal_collector`` moves to the next collector at
                                    edge k+128 or at the time-out edge b+1, and to 0
                                    at an edge after a cycle with ``cal_enable`` = 0
==================================  =====================================================

A solve is dropped when ``cal_enable`` is 0 in any cycle from the stage-1
cycle of its 4096th sample up to edge k+128. It then loads nothing and counts
nothing. The pulses are gated with ``cal_enable`` itself, so a disable in the
last cycle before edge k+128 still drops it. A time-out is decided in the
cycle before edge b+1, with ``cal_enable`` as it is in that cycle, and is
then counted even if ``cal_enable`` falls.

Sums and solver
~~~~~~~~~~~~~~~

The engine qualifies the sample of the served collector and, at a time-out
boundary, the sample of the next one. Both come straight from the stage-1
registers, and the time-out decision only picks one of them. The qualified
sample is captured at edge k+1, its products x*x and x*y are registered at
edge k+2, and the sums take Sx and Sy at edge k+2 and Sxx and Sxy at edge
k+3. A turn start clears the sums on the way in. During a solve no turn runs,
so the solver reads the sums in place.

The solver has one shift-add multiplier, which multiplies Sx by a 26-bit
operand one bit a cycle, and the serial divider ``gss_divider``, which takes
``start`` at edge E and has the quotient from edge E+18 on. The edges of a
solve are as follows.

==============  ========================================================
Edge            Step
==============  ========================================================
k+1             the solve starts and the clock gate opens
k+3             Sx is loaded into the multiplier
k+4 .. k+29     Sx times Sx
k+30            ``den`` is taken and Sy is loaded
k+31 .. k+56    Sx times Sy
k+57            ``num`` is taken into the multiplier register
k+58            the divider starts on ``num * 4096`` and ``den``
k+76            the quotient is ready (all ones when it overflows)
k+77            G is taken and loaded into the multiplier
k+78 .. k+103   G times Sx
k+104           O is taken, the last edge through the clock gate
k+127           the result pulses rise
k+128           the pending set is written and the counters count
k+129           the solve ends
==============  ========================================================

The multiplier, its product register, ``den``, G, O and the divider run on a
clock gated by ``gss_clock_gate`` (test enable on ``scan_en``), which passes
edges k+2 to k+104 only. The step counter and the pulses stay on the core
clock.

Event detector and linker
-------------------------

Peak search
~~~~~~~~~~~

The detector watches the valid stage-5 samples of the collector that the
active DETECT_CONFIG selects. Within one track, let v[i] be the intensity of
the i-th valid sample of the track, from i = 0. Sample i is a peak when

* v[i] is above the active peak threshold,
* v[i] > v[i-k] for k = 1 to 6, and
* v[i] >= v[i+k] for k = 1 to 6,

with i >= 6 and sample i+6 in the same track. Equal values therefore resolve
to the first of them, and two peaks are at least 7 samples apart, so the
detector makes at most one row in 7 cycles. Peaks in the first and last six
samples of a track are not reported.

A row is the 12 samples i-5 to i+6 (row sample j = 0 to 11, peak at j = 5),
each as the clipped flag above the 20-bit intensity, with the peak angle (the
angle of sample i), the track and the row's clipped flag (the OR of its 12
flags).

Search runs from the first track boundary at which both ``detect_enable``
and ``descriptors_ready`` are 1, and stops at the first boundary at which
``detect_enable`` is 0.

Rows and markers
~~~~~~~~~~~~~~~~

For each row the detector takes the lowest-numbered free window row, writes
the row there in one cycle (all four macros) and sends the linker the row
pointer, the peak angle and the clipped flag. A row is dropped, and
DROP_COUNT counts one, when no window row is free or when the linker's input
queue has fewer than two free entries. The linker's input queue holds four
entries.

At every stage-5 track boundary, once ``descriptors_ready`` is 1, the
detector sends the linker a marker with the new track number and the active
bin shift and tolerance. If the shadowed registers were written
(``config_changed``), the detector takes their new values at this boundary:
the collector and threshold apply to the new track at once, and the marker
carries ``flush``. A marker always has room, since a row leaves one entry
free. If it still finds the queue full, the detector keeps one owed marker
(the latest track, its flush and configuration, and a ``gap`` flag when a
second boundary came before it was sent) and drops the rows of that track
until the marker is sent.

=========  =====================  =====================================
Field      Row                    Marker
=========  =====================  =====================================
marker     0                      1
value      peak angle             new track
pointer    window row             0
clipped    row's clipped flag     0
flush      0                      shadowed registers taken
gap        0                      a boundary was missed
bin_shift  0                      active DETECT_CONFIG bin shift, as written
tolerance  0                      active DETECT_CONFIG tolerance
=========  =====================  =====================================

Detector pipeline
~~~~~~~~~~~~~~~~~

Let a sample be at stage 5 in cycle t. In cycle t the detector selects its
collector and registers it. In cycle t+1 the sample is compared with the six
samples before it in its track. Each compare serves twice: it is one of the
new sample's left tests and one of the right tests of the older sample, so
sample i has all twelve tests when sample i+6 arrives, and the threshold test
is made beside them. A peak found in cycle t+1 is written to window memory
and pushed to the linker in cycle t+2. A row is therefore written two cycles
after its last sample, i+6, was at stage 5. The twelve row samples are taken
straight from the detector's sample window, so the write needs no extra
cycle.

A boundary sample that takes new shadowed values already uses the new
collector in cycle t, because the collector select bypasses the shadow in that
cycle, and ``config_taken`` is 1 in that cycle. Its marker is pushed in cycle
t+2 when ``link_room_marker`` is 1, and is owed from then on otherwise. The
last row of the old track is written in cycle t+1 at the latest and the first
row of the new track in cycle t+14 at the earliest, so rows and markers never
meet in one cycle. A row whose write cycle falls while a marker is owed,
including the cycle in which it is sent, is dropped.

The free-row map has one bit a window row, and all rows are free after reset.
A write takes its row at the end of its cycle, and a release frees its row at
the end of the cycle in which it is presented. The lowest free row is encoded
into a register every cycle to keep the 256-bit search out of the write
cycle, so a row written in cycle t goes to the lowest row that was free at the
start of cycle t-1. Releases presented in cycles t-1 and t are not seen by
that write. Releasing a row that is already free, or one row on two ports in
one cycle, is an error and is caught by assertions.

Descriptors
~~~~~~~~~~~

Descriptor bits, 64 in all:

=======  ==========  ===========================================
Bits     Field       Meaning
=======  ==========  ===========================================
63       valid       the descriptor holds an open event
62:60    rows        rows so far, 1 to 5
59:58    tag         low two bits of the track last extended
57       clipped     any row clipped
56:41    angle       the event angle (first row's peak angle)
40:1     pointers    window rows, row r in bits [8r+8:8r+1]
0        --          0
=======  ==========  ===========================================

The linker keeps the current track T. An event is *current* if its tag is T,
*previous* if its tag is T-1 (modulo 4) and *stale* otherwise. Bins are
``w = 2^s`` angles wide, with s the active bin shift (4 to 8; other values
are taken as the nearer end), and the home bin of angle a is
``h(a) = (a >> s) mod 256``. The nearer neighbour of a is h(a)-1 when
``a mod w < w/2`` and h(a)+1 otherwise. An event of angle A is stored at
h(A) or h(A)+1 (modulo 256).

A 2-bit tag only tells tracks apart while they are consecutive. A marker
whose track is not T+1 (modulo 2^16) is therefore taken as a ``gap``, so that
no event of an earlier track is ever read as current or previous. The first
marker after a reset is never taken as a gap, since no event is open then.

Row update
~~~~~~~~~~

A row of track T with peak angle a reads three descriptors: h(a)-1, h(a) and
h(a)+1 when the nearer neighbour is below, or h(a) to h(a)+2 when it is
above. An event *matches* when it is valid, previous, has fewer than 5 rows
and ``|a - A| <= tolerance``, with the difference taken as a signed 16-bit
number (modulo 2^16). Because the tolerance is at most 7 and a bin at least
16 angles wide, every event that can match lies in those three addresses.

* If events match, the row joins the one with the smallest ``|a - A|``, the
  first in address order (from the lowest address read, modulo 256) on a
  tie. Its pointer goes into the next row slot, the row count grows by one,
  the tag becomes T and the row's clipped flag is ORed into the event's.
* Otherwise the row opens a new event at h(a), or at h(a)+1 if h(a) is not
  free. A descriptor is free when it is invalid or stale. A stale event in
  the chosen descriptor is closed first. The new event has one row, tag T,
  the row's clipped flag and angle a. If neither address is free, the row
  is dropped, DROP_COUNT counts one and its window row is released.
* An event that reaches 5 rows is closed at once.

During a flush (a marker with ``flush`` or ``gap``) every event that is not
current counts as stale, so a row never joins an event of the old
configuration.

Sweep
~~~~~

Each marker starts a sweep of addresses 0 to 255 in order once the previous
sweep has ended. With the marker the linker sets T to the new track and takes
the bin shift and tolerance that it carries. The sweep closes every stale
event and every event with 5 rows. With ``gap`` the sweep closes every open
event, T keeps the old track until the sweep ends, and no row of the new
track is taken before then. Rows behind any other marker are linked while the
sweep runs. Row updates and sweep steps share one read-modify-write pipeline
with a same-address interlock, so the result is that of some serial order of
the two, and each descriptor is decided once a track. The records that leave
do not depend on that order.

Closing an event puts it into the clipped queue or the unclipped queue
(depth 8 each) and writes its descriptor invalid. The event's first track is
its last extended track minus (rows - 1), with the last extended track
rebuilt from the tag and the linker's track. A full queue delays linking but
changes no decision, and the wait reaches the detector only through its
input queue, as counted drops.

After every core reset the linker writes all 256 descriptors invalid, one a
cycle, and then raises ``descriptors_ready``.

Linker pipeline
~~~~~~~~~~~~~~~

The descriptor port is driven from registers. A read issued in cycle t
(``desc_enable`` = 1 and ``desc_write`` = 0 in that cycle) returns its data
late in cycle t+1, straight into the capture register, and the data are used
in cycle t+2. A write in cycle t is seen by a read issued in cycle t+1.
Each cycle an arbiter picks the access for the next cycle, in this order:

========  ===========================================================
Priority  Access
========  ===========================================================
1         descriptor clear after reset
2         the decision of the row in flight, which writes or leaves the
          port idle
3         the next read of the row in flight
4         the write of the oldest sweep step that closes an event
5         the next sweep read
========  ===========================================================

One row is in flight at a time. A row taken from the input queue in cycle L
reads its three descriptors in cycles L+2 to L+4, in address order, and
decides in cycle L+6, when its third descriptor becomes usable. Its write
goes out in cycle L+7, and the next row is taken in cycle L+6. A row that
drops releases its window row on ``release_valid`` and ``release_ptr`` and
pulses ``drop`` in cycle L+7.

A sweep step reads one descriptor and decides when the data are usable. A
step that closes an event waits in a buffer of four for a write cycle and for
room in its queue, and leaves with its write. Up to four steps are in flight
between their read and their end, and without rows the sweep reads one
address a cycle.

The interlock works on addresses. The sweep steps in flight cover the
addresses from the oldest unfinished step up to the sweep pointer. A row
does not read an address in that range, and it tests against the lower end
of the previous cycle, which is never higher than the present one. The
sweep does not read any of the three addresses of the row in flight, from the
row's load to its write. A row that finds a sweep step on one of its
addresses waits for it, at most four cycles. The sweep waits for the row.

A closed event enters a push register in the cycle of its write and its
queue one cycle later, and the room test of the queue counts it. A row
decision that needs a queue without room waits and keeps the port idle, so
no other access goes ahead until the queue takes the event. A sweep step
that needs a full queue waits in its buffer, and the rows go on.

The sweep pointer and the close buffer (about 300 flip-flops) run on a clock
gated with ``gss_clock_gate``, enabled while a sweep or the clear runs and
forced on by ``scan_en``. They would otherwise see a clock in every cycle of
a track, most of which passes after the sweep has ended.

Throughput and sweep time
~~~~~~~~~~~~~~~~~~~~~~~~~

A row holds the port for four of its six cycles, so with rows at the
detector's full rate of one in 7 cycles the sweep has three port cycles in
seven. The figures below were measured in the linker unit testbench with the
event queues taking every event. Cycle F is the first ``clk`` edge at which
the core registers run, E0+2 in the interface's reset table.

===========================================  ====================================
Case                                         Figure
===========================================  ====================================
row, load to decision                        6 cycles, up to 10 behind sweep steps
rows that never drop for lack of room        one every 6 cycles, outside a gap
                                             sweep
sweep without rows                           256 cycles, plus one for each event
                                             closed, plus 5
sweep under rows at one in 7 cycles          about 7/3 x (256 + events closed),
                                             1,175 cycles with 256 closed
sweep held by rows that follow its front     one step a row, 1,910 cycles at most
                                             seen
descriptor clear                             ``descriptors_ready`` is 1 after
                                             edge F+256
===========================================  ====================================

A sweep that has not ended when the next marker reaches the head of the
input queue holds that marker and the rows behind it, so the detector drops
rows. With the event queues taking every event, tracks of at least 2,000
valid samples always see their sweep end before the next boundary. Rows that
advance by less than one bin a row cannot hold the sweep at their pace, and
for them tracks of 1,250 valid samples are enough.

While a gap sweep runs, no row of the new track is taken, so about three of
its rows wait in the input queue and its later rows drop, counted, until the
sweep ends: 256 cycles plus one for each event closed, plus a few.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

DETECT_CONFIG and PEAK_THRESHOLD are shadowed. A write sets
``config_changed``. At the next track boundary at stage 5 the detector takes
the new values, the linker closes every open event in the flush that this
boundary starts, and the new bin shift and tolerance apply to the rows of the
new track. No event mixes collectors, thresholds or bin maps.

Peak reporter and profile fitter
--------------------------------

Closed events leave the linker through two queues. Unclipped events go to
the peak reporter and clipped events to the profile fitter, so an unclipped
event never waits behind a fit. Results go to the event output queue in the
order in which they complete, the fitter's first when both complete in one
cycle. A full output queue holds the fitter or the reporter, never the
linker.

Window reads
~~~~~~~~~~~~

The fitter owns the window read port and the capture registers. A read at
row address p in cycle t (``win_re`` = 1 and no row write in that cycle)
reads all four macros. The macros take the address at the edge that ends
cycle t, and their data are in the capture registers after the next edge, so
the 256 captured bits can be used from cycle t+2. A row write in cycle t
takes the port and the read is issued again later. The reporter asks for a
read with ``rep_req`` and ``rep_addr``; ``rep_grant`` is 1 in a cycle in
which the fitter issues no read and no row is written, and the captured bits
are offered to the reporter with ``rep_rdata_valid`` in cycle t+2.

A row's angle offset from its event is rebuilt from the four bit-63 flags:
with ``L`` the row's peak angle modulo 16 and ``A`` the event angle,
``offset = ((L - A) mod 16)`` taken as a signed 4-bit number, which is exact
because the offset is at most 7 in size.

Peak reporter
~~~~~~~~~~~~~

For an unclipped event the reporter reads its rows in order, one read per
row, and takes row sample 5 (the peak) and the row's angle offset. The
result has the largest peak intensity as amplitude, and that row's offset
times 256 and row index times 256 as the two centres, the first row on a
tie. Once the output queue has taken the result the reporter releases the
event's rows, one a cycle.

Profile fitter
~~~~~~~~~~~~~~

For each clipped event the fitter fits the spot
``P * exp(-kx (x-cx)^2 - ky (y-cy)^2)`` to the unclipped samples of the
event's rows. Sample j (0 to 11) of row r (0 to rows-1) lies at
``x = offset_r + j - 5`` (-12 to 13) and ``y = r``, with ``offset_r`` the
row's angle offset. The widths kx and ky come from FIT_SHAPE as it was when
the fitter accepted the event. Three least-squares passes run over the rows:
a log-linear pass that gives a first amplitude and centre, then two
Gauss-Newton steps on amplitude and both centres. The result is the amplitude
``P``, ``cx`` in ``centre_scan`` and ``cy`` in ``centre_track``. Every
operation below is on integers, so the result is exact and the reference
model gives the same bits.

Notation and tables
^^^^^^^^^^^^^^^^^^^

``a >> s`` is an arithmetic shift (rounding towards minus infinity) and
``rnd(a, s) = (a + 2^(s-1)) >> s`` rounds half up. ``clamp(a, lo, hi)``
limits a to the range. Q formats give integer and fraction bits (Q8.8 is a
value times 256).

==============  ==========================  ======================================
Quantity        Format                      Notes
==============  ==========================  ======================================
cx              signed Q8.8                 held in -3,072 to 3,328 (x = -12 to 13)
cy              unsigned Q4.8               held in 0 to 256 (rows-1)
kx2, ky2        unsigned Q1.16              width in base-2 units
rkx, rky        unsigned, 2^27 / k          1/(2k) in Q.12
rkx2, rky2      unsigned                    1/(2 k2) in Q.12
P               mantissa ``m``, exponent e  ``P = m * 2^(e-19)``, m 2^19 to 2^20, e 0 to 23
column, row     unsigned Q0.16              factors, 65,536 is 1.0
lane sums       40-bit signed               saturating
pass totals     48-bit signed               every term is below 2^39
quotients       28-bit magnitude and sign   Q16.12 of the scaled ratio, saturating
alpha           32-bit magnitude and sign   saturating at 2^31-1
==============  ==========================  ======================================

Two tables of 33 entries, for i = 0 to 32, hold
``EXP[i] = round(65536 * 2^(-i/32))`` (65,536 down to 32,768) and
``LOG[i] = round(65536 * log2(1 + i/32))`` (0 up to 65,536), rounded to the
nearest integer. They are evaluated with linear interpolation:

* ``exp2n(t)`` for t >= 0 in Q.16 is 2^-t in Q0.16. With ``n = t >> 16``,
  the result is 0 when n >= 17. Otherwise ``i = (t >> 11) mod 32``,
  ``f = t mod 2048``, ``m = EXP[i] + rnd((EXP[i+1] - EXP[i]) * f, 11)``,
  and the result is ``m`` for n = 0 and ``rnd(m, n)`` for n >= 1.
* ``log2s(v)`` for 1 <= v < 2^20 is log2(v) in Q5.16. With ``e`` the
  position of the leading one of v and ``g = v * 2^(19-e) - 2^19``,
  ``i = g >> 14`` and ``f = g mod 16384``, the result is
  ``e * 65536 + LOG[i] + rnd((LOG[i+1] - LOG[i]) * f, 14)``.

=====  =======  =======  ====  =======  =======  ====  =======  =======
i      EXP      LOG      i     EXP      LOG      i     EXP      LOG
=====  =======  =======  ====  =======  =======  ====  =======  =======
0      65536    0        11    51642    27936    22    40693    49472
1      64132    2909     12    50535    30109    23    39821    51207
2      62757    5732     13    49452    32234    24    38968    52911
3      61413    8473     14    48393    34312    25    38133    54584
4      60097    11136    15    47356    36346    26    37316    56229
5      58809    13727    16    46341    38336    27    36516    57845
6      57549    16248    17    45348    40286    28    35734    59434
7      56316    18704    18    44376    42196    29    34968    60997
8      55109    21098    19    43425    44068    30    34219    62534
9      53928    23433    20    42495    45904    31    33486    64047
10     52773    25711    21    41584    47705    32    32768    65536
=====  =======  =======  ====  =======  =======  ====  =======  =======

Shape constants
^^^^^^^^^^^^^^^

When the fitter accepts an event it takes ``k = max(kx, 64)`` (so a spot is
never wider than about 23 samples), and from it ``kx2 = rnd(k * 94548, 16)``
(94,548 is log2(e) in Q1.16), ``rkx = min(floor(2^27 / k), 2^28-1)`` and
``rkx2 = rnd(rkx * 45426, 16)`` (45,426 is ln 2 in Q0.16). ky gives ky2, rky
and rky2 in the same way.

Pass sums
^^^^^^^^^

Each pass forms the same nine totals from per-sample values ``p`` and
weights ``h`` and per-row factors ``F`` and ``F2``. The coordinates are
taken from a reference point ``(X0, Y0)`` as ``xi = x - X0`` and
``eta = r - Y0``. For each row the lanes form five sums over the samples that
the pass uses, each saturated to 40 bits:

* ``T0 = sum p``, ``T1 = sum p * xi``,
* ``G0 = sum h``, ``G1 = sum h * xi``, ``G2 = sum h * xi^2``.

No row sum can exceed 2^38 in size, so the order of the additions does not
matter and the limits never act on valid data. The row is then finished with
``p0 = rnd(F * T0, 16)``, ``p1 = rnd(F * T1, 16)`` and
``qk = rnd(F2 * Gk, 16)``, and these terms are added to the totals:

=======  ==================  =======  ==================  =======  ==================
Total    Term                Total    Term                Total    Term
=======  ==================  =======  ==================  =======  ==================
b0       p0                  A00      q0                  A02      eta * q0
b1       p1                  A01      q1                  A12      eta * q1
b2       eta * p0            A11      q2                  A22      eta^2 * q0
=======  ==================  =======  ==================  =======  ==================

Solve
^^^^^

Every pass solves ``A * alpha = b`` for the symmetric matrix A of the totals.
For a one-row event the pass sets ``A02 = A12 = b2 = 0`` and ``A22 = A00``,
which holds the third unknown at 0 and leaves the 2x2 fit of amplitude and
cx. The solve works on block-scaled copies. For a group of values the shift
is ``s = max(0, L - 23)``, with L the bit length of the OR of their
magnitudes (the magnitude of a negative value v is taken as ``-v-1``), and
each value becomes ``v >> s``, which fits in 24 bits. The steps are:

1. Scale the six A values with their shift ``sA`` and the three b values
   with ``sb``.
2. Form the six cofactors exactly, ``C00 = A11 A22 - A12^2``,
   ``C11 = A00 A22 - A02^2``, ``C22 = A00 A11 - A01^2``,
   ``C01 = A02 A12 - A01 A22``, ``C02 = A01 A12 - A02 A11`` and
   ``C12 = A01 A02 - A00 A12``. The shift of the group C00, C11, C22
   scales all six, and the three off-diagonal results are then limited to
   24-bit signed numbers, a limit that a positive definite system never
   reaches.
3. ``D = A00 C00 + A01 C01 + A02 C02``. If D <= 0 the fit fails.
4. ``N0 = C00 b0 + C01 b1 + C02 b2``, ``N1 = C01 b0 + C11 b1 + C12 b2`` and
   ``N2 = C02 b0 + C12 b1 + C22 b2``.
5. ``Qi = min(floor(|Ni| * 2^12 / D), 2^28-1)`` with the sign of Ni.
6. ``alpha_i = align(Qi, sb - sA - 12 + K)``, where K depends on the pass.
   ``align(Q, s)`` shifts ``|Q|`` left by s (saturating at 2^31-1) or right by
   -s (dropping the bits shifted out) and gives the result the sign of Q.

Log-linear pass
^^^^^^^^^^^^^^^

This pass uses the unclipped samples with nonzero intensity. If there are
fewer of them than unknowns (three, or two for a one-row event) the fit
fails. ``X0 = Y0 = 0``, ``F = F2 = 65536``, ``h = 65536`` and

``p = log2s(v) + kx2 * x^2 + ky2 * r^2``,

so the pass fits ``log2(v) + kx2 x^2 + ky2 y^2 = c0 + c1 x + c2 y``. With
``K = 16``, alpha gives ``c0``, ``c1`` and ``c2`` in Q.16, and then

* ``cx = clamp(rnd(c1 * rkx2, 20), -3072, 3328)``,
* ``cy = clamp(rnd(c2 * rky2, 20), 0, 256 (rows-1))``, 0 for one row,
* ``lambda = clamp(c0 + rnd(c1 cx + c2 cy, 9), 0, 24 * 65536 - 1)``, the
  log2 of the amplitude in Q.16,
* ``e = lambda >> 16`` and ``m = exp2n(65536 - (lambda mod 65536)) * 16``.

Gauss-Newton passes
^^^^^^^^^^^^^^^^^^^

Each step linearises the spot at the current amplitude and centres and
solves for the new amplitude and the two centre steps in the basis ``g``,
``g xi``, ``g eta``, with ``g = E(x) F(r)`` the spot shape. It uses every
unclipped sample, zeros included. ``X0 = (cx + 128) >> 8``,
``Y0 = (cy + 128) >> 8``, ``dx = cx - 256 X0`` and ``dy = cy - 256 Y0``. The column factors for
x = -12 to 13 and the row factors for r = 0 to 4 are tabulated once a pass:

* ``tx = rnd(kx2 * (256 x - cx)^2, 16)``, ``E(x) = exp2n(tx)``,
* ``ty = rnd(ky2 * (256 r - cy)^2, 16)``, ``F = exp2n(ty)``,
  ``F2 = exp2n(2 ty)``.

For a sample of intensity v at x, ``p = rnd(v * E(x), 8)`` and
``h = rnd(E(x)^2, 16)``. Before the sums the step also forms
``R = min(floor(2^39 / m), 2^28-1)``, ``gx = rnd(rkx * R, 17)`` and
``gy = rnd(rky * R, 17)``. With ``K = 31 - e`` the alphas are a0, a1 and a2,
where a0 is the new amplitude in units of 2^(e-23), and a1 and a2 are the
centre steps in samples times 2 kx P and 2 ky P, in the same units. Then

* ``L = a0 + rnd(a1 dx + a2 dy, 8)``. If L <= 0 the fit fails.
* ``cx = clamp(cx + rnd(a1 * gx, 30), -3072, 3328)``,
* ``cy = clamp(cy + rnd(a2 * gy, 30), 0, 256 (rows-1))``, 0 for one row,
* with ``n`` the bit length of L, ``m = L >> (n - 20)`` (or
  ``L * 2^(20-n)`` when n < 20) and ``e = e + n - 24``. If e < 0 they become
  m = 2^19 and e = 0, and if e > 23 they become m = 2^20-1 and e = 23.

Both steps use the same rules, the second starting from the result of the
first.

Result
^^^^^^

After the second step the record takes ``amplitude = min(rnd(m * 2^e, 19),
2^24-1)``, ``centre_scan = cx``, ``centre_track = cy`` and ``fitted = 1``.
Since m is at most 2^20-1 and e at most 23, the amplitude is at most
16,777,200 (0xFFFFF0), the value of a fit that saturates, and 2^24-1 never
appears.
When the fit fails in any pass (too few samples, D <= 0, or L <= 0), the
record takes ``fitted = 0`` and the largest unclipped sample instead: its
intensity as amplitude, ``256 x`` as centre_scan and ``256 r`` as
centre_track, the first in row order and then sample order on a tie. With no
unclipped sample at all the three fields are 0. The fitter always runs every
pass, so a failure does not change its timing.

Schedule
^^^^^^^^

The fitter accepts an event when it is idle and latches the event and
FIT_SHAPE. Each pass reads the event's rows in order, one read a row, and
lane l of FIT_LANES takes the samples ``j = l, l + FIT_LANES, ...`` of the
row in the capture registers, two cycles a sample (the value product and the
weight product). A row therefore takes ``2 * 12 / FIT_LANES`` cycles, and the
next row's read is issued two cycles before the row ends, so the lanes run
without a gap. The solver multiplier finishes each row with its factors
while the lanes work on the next one. Between the passes the solver forms
the cofactors, runs the three divisions in parallel (14 cycles, two quotient
bits a cycle), updates the amplitude and centres, and tabulates the next
pass, two columns a cycle. The first row of the next pass is read while the
tables are built. Each group of solver registers that is written under one
condition (a total, a cofactor, a stored product, the accumulator, a
divider) has a clock gate of its own, so it holds without a multiplexer,
and the tables fill as gated shift registers, one column pair and one row
factor a cycle, in the order of the tabulation. None of this depends on the lane count, so an event of
``n`` rows takes

``268 + 3 * n * 2 * 12 / FIT_LANES`` cycles

from the cycle in which it is accepted to the cycle in which its result is
transferred, when no row write takes the port. A row write that meets a
fitter read delays it by one cycle. The first read of each pass has slack,
and row writes come at most once in 7 cycles, so writes add at most one cycle
for each of the other 12 reads of a 5-row event.

=========  ==========================  =============  ===========
Lanes      5 rows, no row writes       worst case     limit
=========  ==========================  =============  ===========
2          448                         460            750
3          388                         400            500
4          358                         370            375
=========  ==========================  =============  ===========

The result is offered with ``result_valid`` and held until ``result_ready``.
In the cycle after the transfer the fitter is ready for the next event, and
it releases the event's rows one a cycle (``release_valid``,
``release_ptr``) while it may already read the next event's rows.
FIT_CYCLES_MAX holds the longest occupancy seen, counted from the accept
cycle to the transfer cycle without the cycles in which the result waits for
``result_ready``. An assertion in the RTL checks each occupancy against
1,500 / FIT_LANES.

The lanes, tables and solver run on a clock that is gated off while no event
is held. The capture registers, the read port, the reporter service and the
control run on the ungated clock. Reporter reads are granted only while the
fitter has no row read pending or in the capture registers.

APB bridge and register file
----------------------------

The registers live in the core domain, so every APB access crosses the clock
boundary twice. ``gss_apb`` is the APB half of the bridge and runs on
``apb_clk``. ``gss_regs`` is the core half and holds the register file. Only
levels cross between them, and the words that go with each level are read
only while that level says they are stable.

Handshake
~~~~~~~~~

When an access phase finds the bridge idle, ``gss_apb`` copies the address,
write data and direction into its held registers and raises ``req`` at the
same edge. ``gss_regs`` sees the request through ``gss_sync`` and serves it in
one cycle. It performs the write or selects the read data, loads its held read
data and error, and raises ``ack``. The APB half sees ``ack`` through its own
``gss_sync``, answers with ``apb_pready`` for one cycle and lowers ``req``. The
core lowers ``ack`` when it sees ``req`` low, and the APB half takes the next
access once it has seen ``ack`` low. ``apb_prdata``, ``apb_pready`` and
``apb_pslverr`` come straight from flip-flops, because the APB outputs have
to leave 9 ns before the next ``apb_clk`` edge.

A write takes effect at the third ``clk`` edge after the ``apb_clk`` edge
that raises ``req``, and a read returns the register values of the cycle
before that edge.

At 140 MHz and 50 MHz an access that finds the bridge idle spends 5 or 6
``apb_clk`` cycles in its access phase. An access that starts within one
idle ``apb_clk`` cycle of the previous one can wait up to two cycles more
while the previous acknowledge falls: up to two with no idle cycle between
the accesses, at most one with one idle cycle. With two or more idle cycles
between them it finds the bridge idle.

The held address, data and direction on the APB side and the held read data
and error on the core side have no reset. Each word is loaded only at the
edge that raises its level, and the other side reads it at least two of its
own cycles after that, so the timing constraints can bound these paths with a
maximum delay of one period of the receiving clock. Because a reset never
clears them, a reset in the middle of a handshake can cancel an access but
never turn it into an access with another address, direction or data.

The reset sections below refer to these phases of one access:

====================  ===============================================================================
Phase                 State
====================  ===============================================================================
request raised        ``req`` is 1 and the first flop of the core synchronizer has not taken it
seen by the core      the first flop of the core synchronizer has taken the request, not yet served
acknowledged          the access is served and ``ack`` is 1, not yet seen by the APB half
acknowledge seen      the APB half has answered and lowered ``req``, ``ack`` is still 1
====================  ===============================================================================

Core-reset flag
~~~~~~~~~~~~~~~

A ``gss_reset_sync`` on ``apb_clk``, reset by the ``rst_n`` port, asserts as
soon as ``rst_n`` falls and releases two ``apb_clk`` edges after it rises. Its
output then goes through two more ``apb_clk`` flip-flops before any bridge
logic uses it, because its assertion is asynchronous to ``apb_clk``. While the
resulting flag is set, an access phase that finds the bridge idle is answered
in the next cycle with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0, and no
request is raised. An access that is waiting for its acknowledge when the flag
rises is ended the same way and its request is withdrawn. The bridge acts on
the flag from the third ``apb_clk`` edge after ``rst_n`` falls.

The core half never serves a request that was raised before its own reset
ended. Its request synchronizer carries the inverted level, so it reads
"request present" straight after reset, and the core serves nothing until it
has seen the request low once.

``rst_n`` must be held low for at least 80 ns (four ``apb_clk`` periods). In
the two ``apb_clk`` cycles before the flag arrives the APB half can still
accept an access. With a very short pulse the core domain has already left
reset and seen ``req`` low when that request reaches it, so it serves the
access while the APB half ends it with an error. A simulation with a 2 ns
pulse shows this. In the worst alignment of the two clocks the
fault needs a pulse shorter than about 26 ns, so 80 ns leaves a wide margin.
With a longer pulse the core synchronizer sees that request high when it
leaves reset, waits for it to fall and never serves it.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted from the first ``apb_clk`` edge after the reset input rises
with its recovery time met. A0 is that edge for ``apb_rst_n`` and B0 for
``rst_n``.

While ``apb_rst_n`` is low the bridge accepts nothing and ``apb_pready`` is 0.
After ``apb_rst_n`` rises before A0, ``u_apb_reset`` releases the APB half
after A0+1. The acknowledge synchronizer in ``gss_apb`` also carries the
inverted level, so it resets to "acknowledge high". The bridge therefore never
raises a request while the core may still hold the acknowledge of an access
that the reset cut. The real level is in the synchronizer after A0+3, and the
first access phase is accepted at edge A0+4. An access phase presented
earlier, even in the first cycle after the reset, is held with ``apb_pready``
= 0 until then and completes normally.

After ``rst_n`` rises before B0, the flag clears after B0+3. An access phase
sampled at B0+3 or earlier ends with ``apb_pslverr`` = 1. One sampled at B0+4
or later is passed to the core and completes normally. The core half is
ready well before that request reaches it. Its own reset releases at the
second ``clk`` edge after the rise, and it has seen ``req`` low and is ready
by the fifth, within about 36 ns.

Resets during an access
~~~~~~~~~~~~~~~~~~~~~~~

A reset that falls during an access has these outcomes. A core reset then
returns every register to its reset value, whether or not the access was
served before it.

=====================  ==================================================  ================================================
Phase at the reset     ``rst_n`` falls                                     ``apb_rst_n`` falls
=====================  ==================================================  ================================================
before the request     if the access is accepted before the flag           the access is not served and not answered
                       arrives, it is not served and ends with
                       ``apb_pslverr`` = 1
request raised         not served, ends with ``apb_pslverr`` = 1           not served and not answered
seen by the core       not served, ends with ``apb_pslverr`` = 1           served once as held, not answered
acknowledged           served, and ends either normally with its read      served once as held, not answered
                       data (when ``ack`` reaches the APB half before
                       the flag) or with ``apb_pslverr`` = 1 and
                       ``apb_prdata`` = 0
acknowledge seen       already answered normally                           served, and the answer is cut if
                                                                           ``apb_pready`` was still pending
=====================  ==================================================  ================================================

Note that an APB master which does not see an APB reset and keeps its access
phase will have that access accepted again at A0+4, as a new access.

Each reset alone leaves the other domain working. During an APB reset the
core keeps running on its register values and its counters keep counting.
During a core reset the APB half answers every access with
``apb_pslverr`` = 1 and ``apb_prdata`` = 0, and it never waits on the core.

Register file
~~~~~~~~~~~~~

The register file follows the register map of the interface document. The
address is decoded from ``hold_addr[11:2]``, and a served access that matches
no register returns ``ack_error`` with read data 0 and writes nothing.

The coefficient registers hold a staged gain and a pending set for each
collector. A write to GAIN_c goes to the staged gain. A write to OFFSET_c
copies the staged gain and the written offset into the pending set at the
same edge and takes priority over ``upd_valid`` for that collector, so the
regression result of that cycle is dropped. The pending sets drive the merge
pipelines directly and change only at the end of a cycle, so a track boundary
in the cycle of a write copies the values from before the write.

DETECT_CONFIG and PEAK_THRESHOLD drive the detector with their written values,
and a write to either sets ``config_changed``. The detector takes the values
at its next boundary and pulses ``config_taken``, which clears the flag. A
write in the cycle of ``config_taken`` leaves the flag set, because the
detector took the values from before that write. The bin shift is stored as
written, and the linker takes an out-of-range value as the nearer end.

The five counters kept here are 16-bit saturating adders. DROP_COUNT adds
``drop_detector`` and ``drop_linker``, so two drops in one cycle count two. A
write to a counter clears it and wins over an increment in the same cycle.
FIT_CYCLES_MAX is kept by the fitter, and a write to it gives the fitter one
``fit_cycles_clear`` pulse. CAPABILITY reads ``FIT_LANES`` from ``gss_pkg``
and 4 collectors.

CAPABILITY[11:8] reads the register-map revision, 1, and STATUS[4]
(``drops_seen``) is the OR of the sixteen DROP_COUNT bits, without a
flip-flop, so it follows the counter in the same cycle and reads 0 wherever
the counter does. Both join the read value ahead of the write gate and the
``serve`` load of the held read data, like every other field, so a write or
an unmapped address still answers 0 and the word does not change while the
APB half copies it.

Memories
--------

=====================  ==================================  ===================
Use                    Macro                               Size
=====================  ==================================  ===================
``u_window0..3``       RM_IHPSG13_1P_256x64_c2_bm_bist     784.48 x 118.78 um
``u_descriptor0..1``   RM_IHPSG13_1P_256x32_c2_bm_bist     416.64 x 118.78 um
=====================  ==================================  ===================

Window row r is at address r in all four window macros. Macro k holds row
samples 3k, 3k+1 and 3k+2 in bits [20:0], [41:21] and [62:42] (a 21-bit
sample is the clipped flag above the 20-bit intensity), and in bit 63 bit k of
the row's peak angle. The descriptor of address b is split with bits [31:0]
in ``u_descriptor0`` and [63:32] in ``u_descriptor1``. Each wrapper ties the
BIST inputs low, ``A_DLY`` high and the bit mask to all ones.

The read data of a macro appear about 5.4 ns after the clock edge at the slow
corner, so ``A_DOUT`` drives nothing but a capture register, and data read at
edge k are used from edge k+1 on.

Revisions
---------

Revision A0 is the layout of releases 1.0 and 1.1. Revision A1 (release 1.2)
added CAPABILITY[11:8] and STATUS[4] on the metal and via layers alone, with
A0's spare cells, and kept its RTL change as a patch. Revision B0 is the next
all-layer revision. Its sources hold A1's function, so its register map is
A1's exactly, and it is laid out and closed at a faster speed grade (section
"Speed grades"). Revision C0 (release 1.4) is B0 with clock gates on its
rarely loaded register banks (section "Clock gating"), on an outline derived
again from its synthesis, with B0's function at every port.

Speed grades
------------

Revisions B0 and C0 have one layout and two speed grades each. The mission runs the core
clock at 140 MHz (7.142 ns), and the layout is closed at 150 MHz (6.667 ns),
so that the mission's grade keeps about 0.47 ns of setup margin more than the
faster one. The grade is chosen at test and no register tells the two apart.
Every cycle count is the same at both grades: the merge latency of 7 cycles,
the fitter's ``268 + 72 n / FIT_LANES`` cycles, the row writes, the linker's
pipeline and the APB handshake in core cycles.

The SRAMs set the faster grade. At the slow corner the window and descriptor
macros give their read data 5.04 to 5.46 ns after ``A_CLK``, and 5.7 ns with
the 5% late derate. At 6.667 ns, after the 0.215 ns setup uncertainty and the
capture flop's setup, about 0.6 ns is left for the wire into the capture
register and the clock difference between macro and register. At 6.25 ns
(160 MHz) less than 0.2 ns would be left.

Both functional constraints files take the period from ``CORE_PERIOD_NS``
and default to 6.667 ns, which synthesis, the flow and the views at 150 MHz
use. The 140 MHz sign-off sets it to 7.142 ns. The port budgets (2.9 ns in,
3.6 ns out, 9 ns on the APB) stay in ns at both grades, and so do the APB and
scan shift clocks at 20 ns.

Without the skew buffers that release 1.1 put ahead of the lanes' first
sample registers, revision A1's RTL reached global route at 6.667 ns with
+0.048 ns after repair and -0.614 ns before it (run b0-base3). B0 cuts the
long paths in the RTL and keeps every cycle count:

* The fitter keeps ``sweep_count_q`` and beside it a one-hot register of the
  lanes' sample step (``sample_select_q``), loaded under the same conditions
  with the step of the counter's next value, so each lane selects its sample
  from a flop. The row term is registered once (``row_term_q``) and added in
  the lanes' second stage, and the best sample is found by comparing the
  candidates side by side.
* The lanes register the whole addend of their third stage, so the rounded
  value is one three-operand sum (``value_3``), and the parts of x and xi
  that do not depend on the row's angle are formed ahead of it.
* The solver forms its finishing terms from the accumulator as carry-save
  sums, with the square term in a register of its own, decodes its store
  rounding, alignment shift and step a cycle ahead into one-hot registers,
  forms the gain and level sums side by side, and holds the level's
  exponential argument from the level store on (``level_argument_q``).
* Each merge pipeline takes the selected offset into ``s4_offset`` at the
  end of stage 3, read from the banks as they will stand a cycle later in
  case a boundary refills the sample's own bank.
* The detector forms bits 7:0 of its window and threshold compares a cycle
  ahead (``d1_low_newer``, ``d1_low_above``) and searches the free rows in
  groups of 16.

The run records rtl-fitter-01, rtl-solver-01, rtl-stream-01 and int-02 give
the paths before and after. Run int-02 reached global route at +0.245 ns.
