Icicle-GSS specification
========================

Icicle-GSS merges the high-gain and low-gain samples of four light collectors
into one 20-bit intensity stream, keeps the gain and offset of each collector
calibrated from the samples themselves, and sizes the events that clip. It is
one flat block, ``icicle_gss``, on IHP SG13G2 with six single-port SRAMs,
closed at 140 MHz at the slow corner (1.08 V, 125 C). What the ports and
registers show is in the interface document; this document says how the
block is built.

Clocks, resets and modes
------------------------

==========  ============  ==================  ====================================
Clock       Port          Period              Domain
==========  ============  ==================  ====================================
core_clk    ``clk``       7.142 ns (140 MHz)  every unit except the APB bridge
apb_clk     ``apb_clk``   20 ns (50 MHz)      the APB side of the bridge
==========  ============  ==================  ====================================

The two clocks are asynchronous. Each has its own reset, released through a
two-flop reset synchronizer (``gss_reset_sync``) in its own domain and
bypassed when ``scan_mode`` is 1. Every flip-flop has an asynchronous reset.

There are two timing modes. In ``func`` both ``scan_en`` and ``scan_mode`` are
0. In ``scan_shift`` both are 1 and both clocks run at 20 ns. Setup
uncertainty is 3% of each period and hold uncertainty 50 ps.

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

=====  ======================================================================
Stage  Work
=====  ======================================================================
1      capture at the west edge; boundary detection; bank select; ``hi < T``
2      ``lo`` times gain as two partial products (gain bits 8:0 and 17:9)
3      sum of the partial products into the 32-bit product (Q20.12)
4      add ``O * 1024`` and the rounding half 2048 (signed, 34 bits)
5      shift right by 12, saturate to 0 .. 2^20-1, select ``hi`` or the
       scaled value, clipped flag
6      transport towards the east edge
7      output register at the east edge
=====  ======================================================================

The bank bit of a sample is chosen at stage 1 and travels with it to stage
4, so the threshold (stage 1), gain (stage 2) and offset (stage 4) all come
from the sample's own bank. At a boundary sample the stage-1 compare uses the
pending threshold directly, and the pending set is written into the idle bank
at the end of that cycle. The select and the clipped flag travel from stage 1
with the sample.

Regression engine
-----------------

The engine serves one collector at a time in the order 0, 1, 2, 3, 0 and so
on. A turn begins at a track boundary, and the boundary sample is the first
sample of the turn. When ``cal_enable`` rises the first turn, for collector 0,
begins at the next boundary. When it falls the turn is abandoned at once and
the next enable starts again at collector 0.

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
begins at the first track boundary captured after edge k+128.

A turn also ends at the boundary that begins its (CAL_TURN_TRACKS+1)-th track
when it has not reached 4096 qualified samples. The sums are discarded,
CAL_TIMEOUTS counts one, and that boundary begins the turn of the next
collector. With CAL_TURN_TRACKS = 8 a turn that began with track t covers
tracks t to t+7 at most.

The engine only reads the stage-1 registers, so it never stalls the merge
pipeline. The solver is clock-gated between solves.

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
queue has fewer than two free entries.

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
the end of the cycle in which it is presented. We encode the lowest free row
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
event queues taking every event. Cycle F is the first rising edge of ``clk``
at which the synchronized reset is released.

===========================================  ====================================
Case                                         Figure
===========================================  ====================================
row, load to decision                        6 cycles, up to 10 behind sweep steps
rows that never drop for lack of room        one every 6 cycles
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

(To be written with the fitter RTL: fixed-point formats, tables, rounding,
the three passes, singular cases, and the cycle table for 2, 3 and 4 lanes.)

APB bridge and register file
----------------------------

(To be written with the bridge RTL: the four-phase handshake, the core-reset
flag, and the exact first cycles after each reset.)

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
