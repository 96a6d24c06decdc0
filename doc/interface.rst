Icicle-GSS interface
====================

Icicle-GSS sits between the converters of one scanner head and the defect-map
block. This document states what is seen at its ports and in its registers,
fully enough to verify the block from it. Cycle numbers count rising edges of
``clk`` (core) or ``apb_clk`` (APB) as stated in each section.

Ports
-----

=================  =====  ======  ========  =============================================
Port               Dir    Width   Clock     Meaning
=================  =====  ======  ========  =============================================
``clk``            in     1       --        core clock, 140 MHz (the converter sample clock); the
                                            block also meets a 150 MHz speed grade
``rst_n``          in     1       async     core reset, active low
``smp_valid``      in     1       clk       a sample of all four collectors is present
``smp_data``       in     112     clk       collector c: high gain ``[28c+13:28c]``, low gain ``[28c+27:28c+14]``
``smp_pos``        in     32      clk       track ``[31:16]``, scan angle ``[15:0]``
``mrg_valid``      out    1       clk       a merged sample is present
``mrg_data``       out    80      clk       collector c: intensity ``[20c+19:20c]``
``mrg_pos``        out    32      clk       the position that came in with the sample
``evt_valid``      out    1       clk       an event record is offered
``evt_data``       out    96      clk       event record, see `Event record`_
``evt_ready``      in     1       clk       the receiver takes the record in this cycle
``apb_clk``        in     1       --        APB clock, 50 MHz, asynchronous to ``clk``
``apb_rst_n``      in     1       async     APB reset, active low
``apb_psel``       in     1       apb_clk   APB select
``apb_penable``    in     1       apb_clk   APB enable (access phase)
``apb_pwrite``     in     1       apb_clk   1 for a write
``apb_paddr``      in     12      apb_clk   byte address; bits 1:0 are ignored
``apb_pwdata``     in     32      apb_clk   write data
``apb_prdata``     out    32      apb_clk   read data, valid with ``apb_pready``
``apb_pready``     out    1       apb_clk   the access completes in this cycle
``apb_pslverr``    out    1       apb_clk   the access completes with an error
``scan_en``        in     1       --        scan shift enable, 0 in functional mode
``scan_mode``      in     1       --        test mode, 0 in functional mode
``scan_in``        in     8       --        scan chain inputs (chains 0 to 6 on ``clk``, 7 on ``apb_clk``)
``scan_out``       out    8       --        scan chain outputs, tied low in the RTL until the chains are stitched
=================  =====  ======  ========  =============================================

Samples and merged intensities
------------------------------

A sample is taken at every rising edge of ``clk`` at which ``smp_valid`` is 1.
There is no back-pressure. A track boundary is the first valid sample whose
track (``smp_pos[31:16]``) differs from that of the previous valid sample. The
first valid sample after a core reset is a track boundary.

The merged output of a sample taken at edge k leaves the stage-7 register
after edge k+6, so the receiver samples it at edge k+7 with ``mrg_valid`` = 1.
The latency is exactly 7 cycles for every collector and for the position, and it
does not depend on any other activity in the block. ``mrg_valid`` is 0 in
every cycle that carries no sample. In such a cycle ``mrg_pos`` carries the
``smp_pos`` of the idle input seven cycles earlier, and ``mrg_data`` is free.

For collector c with high-gain code ``hi``, low-gain code ``lo`` and the
coefficient bank of the sample (threshold ``T``, gain ``G``, offset ``O``):

* if ``hi < T`` the intensity is ``hi``;
* otherwise the intensity is ``sat20((lo * G + O * 1024 + 2048) >> 12)``,
  where ``G`` is unsigned Q6.12 (18 bits), ``O`` is signed Q14.2 (16 bits),
  the shift is arithmetic and ``sat20`` limits the result to 0 .. 1,048,575.

The sample is *clipped* when it takes the low-gain path and ``lo`` = 16,383.
The clipped flag is not a port. It travels with the intensity into the
detector and into window memory.

Coefficient banks
~~~~~~~~~~~~~~~~~

Each collector has a pending set (threshold, gain, offset) and two active
banks. At every track boundary the pending set of every collector, as it was
before that cycle's writes, is copied into the idle bank, and the boundary
sample and every later one use that bank. A sample therefore never mixes
coefficients of two sets, and one track never uses two sets. Consecutive
track boundaries must be at least 4 valid samples apart; otherwise samples
still in the pipeline can see the newer bank.

After a core reset both banks and the pending set hold the reset values of
the coefficient registers.

Event record
------------

Each closed event leaves the block as one 96-bit record on ``evt_data``. A
record is transferred at a rising edge of ``clk`` with ``evt_valid`` and
``evt_ready`` both 1. Once ``evt_valid`` is 1 it stays 1 and ``evt_data``
stays unchanged until the transfer. ``evt_ready`` may be held low for any
time. Records leave in the order in which their events complete, which is not
the order of their tracks.

=========  ============  ========================================================
Bits       Field         Meaning
=========  ============  ========================================================
95:80      track         track of the event's first row
79:64      angle         scan angle of the first row's peak (the event angle)
63:40      amplitude     unsigned integer intensity, at most 16,777,200
                         (0xFFFFF0), the value of a fit that saturates
39:24      centre_scan   signed Q8.8 samples, relative to the event angle
23:12      centre_track  unsigned Q4.8 tracks, relative to the first row's track
11:9       rows          number of rows, 1 to 5
8          clipped       1 if any sample of any row is clipped
7          fitted        1 if the profile fit gave a result, see below
6:0        --            0
=========  ============  ========================================================

For an unclipped event (clipped = 0) the amplitude is the largest peak sample
of its rows, and the centres are the integer position of that sample: the
row's angle offset from the event angle in ``centre_scan`` and the row index in
``centre_track``, both with zero fraction. The first row in row order wins a
tie. ``fitted`` is 0.

For a clipped event (clipped = 1) the three fields come from the profile fit
defined in the specification. ``fitted`` is 1 when every pass solved a
non-singular system, and 0 otherwise, with the fields as the specification
gives for that case.

Register map
------------

Registers are 32 bits wide and live in the core domain. Bits not listed read
as 0 and ignore writes. An access to an address that is not listed completes
with ``apb_pslverr`` = 1 and read data 0, and changes nothing. A write to a
read-only register is ignored and completes without error, except where the
table says that it clears a counter.

==========  ================  ======  ============  ==============================================
Offset      Name              Access  Reset         Fields
==========  ================  ======  ============  ==============================================
0x000       CAPABILITY        RO      see fields    [3:0] fitter lanes (FIT_LANES), [7:4] collectors = 4,
                                                    [11:8] register-map revision = 1
0x004       CONTROL           RW      0x0000_0000   [0] cal_enable, [1] detect_enable
0x008       STATUS            RO      0             [0] descriptors_ready, [2:1] cal_collector, [3] fitter_busy,
                                                    [4] drops_seen
0x010       DETECT_CONFIG     RW (s)  0x0000_0450   [1:0] collector, [7:4] bin_shift (4 to 8), [10:8] tolerance
0x014       PEAK_THRESHOLD    RW (s)  0x0000_2000   [19:0] peak threshold
0x018       FIT_SHAPE         RW      0x8000_2000   [15:0] kx, [31:16] ky (unsigned Q0.16, 1/(2 sigma^2))
0x01C       CAL_FLOOR         RW      0x0000_0100   [13:0] low-gain floor for qualified samples
0x020       CAL_TURN_TRACKS   RW      0x0000_0008   [7:0] tracks per turn before a time-out (0 means 256)
0x030       DROP_COUNT        RO/C    0             [15:0] rows or events dropped by the detector or linker
0x034       CAL_UPDATES       RO/C    0             [15:0] solves that loaded a pending set
0x038       CAL_ERRORS        RO/C    0             [15:0] solves with a zero or negative denominator
0x03C       CAL_TIMEOUTS      RO/C    0             [15:0] turns ended by the track limit
0x040       EVENT_COUNT       RO/C    0             [15:0] event records handed to the output queue
0x044       FIT_CYCLES_MAX    RO/C    0             [15:0] longest fitter occupancy by one clipped event
0x100+16c   THRESHOLD_c       RW      0x0000_3800   [13:0] pending threshold of collector c
0x104+16c   GAIN_c            RW      0x0001_0000   [17:0] write: staged gain; read: pending gain
0x108+16c   OFFSET_c          RW      0x0000_0000   [15:0] write: offset, and commit; read: pending offset
==========  ================  ======  ============  ==============================================

(s) marks a shadowed register: a write is held until the next track boundary
at the detector, where every open event is closed first and the new value then
applies. RO/C marks a counter: it saturates at 0xFFFF, and any write clears
it to 0. A counter incremented and written in the same cycle reads 0 after it.

CAPABILITY[11:8] gives the register-map revision. It reads 1 in revision
B0: the register map of this document, with STATUS[4]. That map came with
revision A1 of release 1.2's layout, and B0 keeps it exactly, so the field
reads 1 in A1 and B0 alike and does not tell the two apart; revisions A0
(releases 1.0 and 1.1), whose map has no STATUS[4], read 0 in both fields.
The speed grade is chosen at test and is not held in a register.

STATUS[4] (``drops_seen``) is 1 while DROP_COUNT is not 0. It is 0 after
reset, becomes 1 with the first counted drop, stays 1 while the counter is
held at 0xFFFF, and is 0 again after the write that clears DROP_COUNT. In the
cycle where a drop and the clearing write meet, DROP_COUNT reads 0, so
``drops_seen`` reads 0 as well. A write to CAPABILITY or STATUS changes
nothing, as for every read-only register, and the write's response carries
no read data. Both fields are part of the word that the core takes when it
serves the read, like every other field, so a drop after that cycle does not
change the word that ``apb_prdata`` returns.

A write to OFFSET_c copies the staged gain of collector c and the written
offset into the pending set in one cycle, so software loads a gain and an
offset with two writes, gain first, and no track ever sees one without the
other. The staged gain resets to the reset value of GAIN_c. A write to
THRESHOLD_c goes into the pending set directly.

Outcomes where requests meet
----------------------------

======================================================  ==========================================================
Case                                                    Outcome
======================================================  ==========================================================
OFFSET_c commit and a regression result for c,          the APB values are taken, and the regression result is
same cycle                                              discarded; CAL_UPDATES still counts the solve
A pending write and a track boundary, same cycle        the boundary copies the values from before the write
Counter increment and counter write, same cycle         the counter reads 0; for DROP_COUNT, ``drops_seen``
                                                        reads 0 as well
Row write to window memory and a fitter or reporter     the row write goes first; the read waits a cycle
read, same cycle
Sweep and row update on one descriptor                  serialised; each descriptor is decided once a track
Shadowed register written with events open              all open events close at the next boundary, then the
                                                        new value applies
APB access while rst_n is low                           completes with apb_pslverr = 1 and prdata = 0, and
                                                        changes nothing
======================================================  ==========================================================

Resets
------

``rst_n`` and ``apb_rst_n`` are asserted asynchronously and released through
two-flop synchronizers in their own domain. With ``scan_mode`` = 1 the ports
drive the resets directly.

The exact cycle at which each port first accepts a transfer after its reset
ends, and the outcome of a reset that cuts an APB access, are given in the
specification's sections on the merge pipeline and the APB bridge, and
summarised in the table below.

==============================================  ============================================================
Event                                           Outcome
==============================================  ============================================================
``rst_n`` rises before clk edge E0              the sample presented before edge E0+2 is the first one taken
``rst_n`` rises before clk edge E0              STATUS ``descriptors_ready`` is 1 after edge E0+258
``rst_n`` rises before apb_clk edge B0          an access phase sampled at edge B0+4 or later completes
                                                normally, and one sampled at B0+3 or earlier ends with
                                                ``apb_pslverr`` = 1
``apb_rst_n`` rises before apb_clk edge A0      the first access phase accepted is at edge A0+4, and an
                                                earlier one is held with ``apb_pready`` = 0 until then
``rst_n`` pulse                                 must be at least 80 ns long
``rst_n`` low                                   the APB port keeps answering, as in the table of outcomes
                                                above
``apb_rst_n`` low                               the APB port accepts nothing, and the core keeps running
                                                on its register values
``rst_n`` falls, request not yet served         the access is not performed and ends with
                                                ``apb_pslverr`` = 1 and ``apb_prdata`` = 0
``rst_n`` falls, access acknowledged            the access was performed and ends either normally or with
                                                ``apb_pslverr`` = 1 and ``apb_prdata`` = 0
``rst_n`` falls, acknowledge seen               the access has already been answered normally
``apb_rst_n`` falls, request not yet taken      the access is not performed and not answered
``apb_rst_n`` falls, request taken by the core  the access is performed once as held, and is not answered
                                                unless the answer was already on the port
==============================================  ============================================================

A request counts as taken by the core once the first flop of the core's
request synchronizer holds it.
