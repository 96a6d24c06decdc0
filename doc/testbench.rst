Icicle-GSS testbench
====================

The top-level testbench ``icicle_gss_tb`` drives Icicle-GSS at its ports and
checks everything that the interface document defines there. It instantiates
the design once, as ``dut``, with no parameter override, and the bench itself
never looks inside it. Three checks inside the RTL, bound to RTL modules, cover
what no port shows (see `Checks inside the RTL`_). Expected results come from
two places: the cases that the
reference model writes to ``tests/cases/``, and scenes that the bench builds
itself, for which it works out the merged output and the event records from
the rules of the interface document. The bench uses no DPI and writes no
file. It was written from the interface document and the specification.

How the bench works
-------------------

``clk`` runs with the period given by ``+period_ns`` (7.142 ns at the
mission's grade, 6.666 ns in the 150 MHz grade's description, whose clock
is 6.667 ns; at the bench's 1 ps resolution 6.667 would apply 6.668 ns) and
``apb_clk`` with 20 ns. The APB clock starts 3.3 ns after time zero, so the
two clocks drift past each other during a run.

Everything that happens on the core side is done by one process at each
rising edge of ``clk``, in a fixed order. It first checks the outputs as the
receiver samples them at that edge, then notes the sample that the core takes
at that edge, and finally drives the next sample and ``evt_ready`` with
nonblocking assignments. A sample counts as taken when ``smp_valid`` is 1,
``rst_n`` is high and the edge is at least E0+2 after a core reset, as the
reset table of the interface document gives. The bench keeps a history of
the taken samples, so at edge k it expects the merged word of the sample
taken at edge k-7, and ``mrg_valid`` = 0 when there was none.

One process performs every APB access. It drives the setup phase, raises
``apb_penable`` at the next edge, waits for ``apb_pready`` for at most 400
cycles and drops the access when ``apb_rst_n`` falls. Other processes ask it
for an access and wait for the answer. Register writes of a case at cycle 0
are made after reset and after STATUS.descriptors_ready, and later ones when
the stimulus line with their cycle number has been presented.

In a case run the expected merged words are the lines of ``merged.hex``, in
order, and the expected records are the lines of ``events.hex``. In a scene
that the bench makes, it merges each sample itself with the coefficient bank
of its track. It follows every register write that changes a pending set and
copies the pending sets into the banks at each track boundary. It also models
the regression engine (turns, the track limit, the exact integer solve and
the update 128 cycles after the 4,096th qualified sample), so calibration can
run during a scene and the merged output is still checked exactly.

The bench scenes have tracks of 64 valid samples, padded with invalid
cycles carrying random position and data to 330 cycles, so every linker
sweep ends before the next boundary. The spots are isolated peaks on
collector 0 that repeat over one to five tracks with angle offsets of -2 to 2. Every fourth
spot has a clipped peak sample. For an unclipped spot the bench builds the
complete record. For a clipped spot it checks the track, angle, rows, clipped
flag and the zero low bits, and leaves amplitude, centres and ``fitted`` to
the fitter. Register writes in a scene fall in a stretch of 240 invalid
cycles well inside a track. In the ``registers`` and ``apb_reset`` scenes the
track number skips ahead by five in the middle of a five-row spot, which the
linker must treat as a gap. The spot then leaves as two records, one with
the rows before the jump and one with the rows after it.

Event records are matched as a set. Each record that leaves the port takes
the first unused expected record that it equals in the compared bits, exact
expected records first. At the end every expected record must have been
taken and no record may be left over.

Files and options
-----------------

===========================  =================================================
File                         Contents
===========================  =================================================
``tb/icicle_gss_tb.sv``      top module: clocks, stimulus, APB master,
                             scoreboards, scenes and the runs
``tb/gss_tb_event_port.sv``  valid/ready rules of the event port at every edge
``tb/gss_tb_pkg.sv``         register offsets, merge and solve arithmetic,
                             record layout, the check bookkeeping class
``tb/gss_tb_internal.sv``    checks inside the RTL, bound to ``gss_fitter``
                             and ``gss_fifo``
===========================  =================================================

The files are compiled in the order ``tb/gss_tb_pkg.sv``,
``tb/gss_tb_event_port.sv``, ``tb/icicle_gss_tb.sv``, after the RTL and the
SRAM models, with ``icicle_gss_tb`` as the top. ``tb/gss_tb_internal.sv`` is
not a bench file. It stands last in the design's RTL file list in
``design.json``, because the sign-off's design check counts a ``bind`` in a
bench file as the bench reaching inside the design. The synthesis reads
``rtl/files.f`` and never sees it.

================  ==========================================================
Option            Meaning
================  ==========================================================
``+test=NAME``    the run, one of the names below
``+period_ns=P``  ``clk`` period in ns (7.142 by default)
``+cases=DIR``    folder of the cases (``tests/cases`` by default)
``+case=NAME``    case of the backpressure run (``workload``) or the case
                  streamed after the reset in ``core_reset`` (``fit_worst``)
================  ==========================================================

The bench has twelve runs, the most that the sign-off allows. They are
``+test=workload``, ``merge``, ``regression``, ``link``, ``config``,
``fit_worst``, ``fit_wide``, ``backpressure``, ``core_reset``,
``apb_reset``, ``apb_core_reset`` and ``registers``, each from the top of the
repository.

Checks in every run
-------------------

Each run ends with one line per check, giving how often it was made and how
often it failed, and then ``BENCH PASS`` or ``BENCH FAIL``. A check that
cannot be made fails, for example when a case file is missing or holds fewer
lines than ``meta.hex`` says. A watchdog fails the run when it outlasts its
stimulus by about 200 us.

=========================  ======================================================
Check                      Rule
=========================  ======================================================
``merge.valid``            a taken sample leaves with ``mrg_valid`` = 1 at edge
                           k+7
``merge.idle``             ``mrg_valid`` is 0 at every other edge
``merge.data``             each collector's intensity equals the expected one
``merge.position``         ``mrg_pos`` equals the expected position
``reset.*_quiet``          ``mrg_valid`` and ``evt_valid`` are 0 while ``rst_n``
                           is low
``event.hold``             an offered record keeps ``evt_valid`` and
                           ``evt_data`` until it is taken
``event.format``           rows 1 to 5 and bits 6:0 zero, and for an unclipped
                           record ``fitted`` = 0 with whole-number centres
``event.set``              the records that left equal the expected set
``apb.no_error``           no ``apb_pslverr`` where none is expected
``apb.access_cycles``      an access phase lasts 5 to 7 ``apb_clk`` cycles (the
                           bench leaves one idle cycle between accesses, where
                           the wait for the previous acknowledge is at most one
                           cycle)
``apb.complete``           every access ends while ``apb_rst_n`` is high
``apb_reset.no_transfer``  no access ends while ``apb_rst_n`` is low
``reset_value.*``          every register reads its reset value after start-up
``reset.descriptor_*``     STATUS.descriptors_ready reads 1 no earlier than 256
                           cycles after ``rst_n`` rises and no later than 320
``counter.*``              DROP_COUNT, CAL_UPDATES, CAL_ERRORS, CAL_TIMEOUTS and
                           EVENT_COUNT equal ``meta.hex``, and EVENT_COUNT equals
                           the records that left
``case.status``            at the end STATUS shows the descriptors ready and the
                           fitter idle
``case.fit_cycles_bound``  FIT_CYCLES_MAX is at most 1,500 / FIT_LANES
=========================  ======================================================

Runs
----

==================  ====================================================================
Run                 Stimulus and checks
==================  ====================================================================
``workload``        The workload case with ``evt_ready`` held at 1. Checks every merged
                    word and the record set, the counters, and prints the figures below.
``merge``,          The case of the same name with ``evt_ready`` low in about one
``regression``,     cycle of four. Checks every merged word, the record set and the
``link``,           counters. ``fit_worst`` also checks FIT_CYCLES_MAX against the
``config``,         fitter schedule of the specification: between 268 + 360 /
``fit_worst``,      FIT_LANES and 12 cycles more for its five-row events.
``fit_wide``
``backpressure``    The workload with ``evt_ready`` low over two stretches of several
                    tracks (cycles L/8 to 3L/8 and L/2 to 11L/16 of a stream of L
                    cycles) and random from 3L/4. Merged words stay exact. Records
                    that left must match the file, at most DROP_COUNT expected records
                    may be missing and at most four times DROP_COUNT records may be
                    outside the set. Then the gap scene (see `Gap scene`_).
``core_reset``      A bench scene with detection on. Once STATUS shows the fitter
                    busy, ``rst_n`` falls between the setup and the access phase of
                    a read, which must end with an error and read data 0. While
                    ``rst_n`` is low the scene goes on, outputs stay quiet and
                    three accesses are answered at once with an error. Samples for
                    E0 and E0+1 must not be taken, those for E0+2 and E0+3 must be.
                    An access phase at B0+3 must end with an error. Then every
                    register must read its reset value and the ``fit_worst`` case must
                    pass in full, so no record of a stale descriptor can leave and
                    the fitter starts clean.
``apb_reset``       A bench scene runs to its end while ``apb_rst_n`` is pulsed: once
                    with the bus idle, and during a write and a read to CAL_FLOOR at
                    16 points each, half an ``apb_clk`` cycle apart. An access phase
                    at A0+2 must be held and complete in 7 or 8 cycles, and one at
                    A0+4 must complete normally. A cut write leaves the old or the
                    new value, the old one when the reset came before its access
                    phase and the new one when it was answered. A cut read changes
                    nothing. The records and counters must still be exact.
``apb_core_reset``  ``rst_n`` falls during a write and a read to CAL_FLOOR at 48 points
                    each, 0.75 ``clk`` cycles apart, held for 100 ns. The access must
                    end normally if it ended before the reset, and otherwise with an
                    error and read data 0, or normally within three ``apb_clk``
                    cycles. After the release an access phase at B0+3 must end with
                    an error, one at B0+4 must complete, and CAL_FLOOR and CONTROL
                    must read their reset values. Last, with ``scan_mode`` = 1, both
                    resets act directly: the sample presented for E0 is taken and
                    the bus still answers.
``registers``       Reset values, read/write masks with four patterns, staged gain
                    and commit, writes to read-only registers, byte addresses,
                    19 unmapped addresses (error, read data 0, nothing changed), then
                    a scene that starts on track 0 with a pending set written before
                    it, so its first sample must be a boundary, with coefficient
                    writes, a staged gain left uncommitted
                    for five tracks, a tolerance change and a peak threshold raised
                    and lowered with events open. Counters clear on a write. A
                    calibration scene of 12 long tracks gives an update on collector
                    0, an error on collector 1 and a time-out on collector 2, with
                    every turn starting on a low-gain sample that must not count,
                    which
                    the bench predicts and checks in the counters, STATUS.cal_collector
                    and the new pending set.
==================  ====================================================================

Gap scene
---------

The detector owes a marker when the linker's input queue (four entries) is
full at a track boundary, and a second boundary before the marker is sent
sets its ``gap`` flag. The queue can only fill while the linker holds a
marker at its head, which it does while the previous sweep runs. A sweep
stops when a step that closes an event finds its event queue full, and the
unclipped queue fills when the reporter cannot hand its result on, that is
when the output queue is full because ``evt_ready`` is low. So the scene
holds ``evt_ready`` low while a sweep closes more unclipped events than the
queues between the linker and the port can take (4 in the output queue, 1 in
the reporter, 8 in the unclipped queue and 4 steps in the close buffer).

The scene follows the workload in the ``backpressure`` run. It turns
calibration off, writes every collector's pending set to its reset value, so
the bench knows the banks again, sets DETECT_CONFIG to 0x440 (bin shift 4,
tolerance 4) and PEAK_THRESHOLD to 0x2000, and clears DROP_COUNT and
EVENT_COUNT. All spots are unclipped single peaks on collector 0, and the
scan angle of each track starts at 0x0100 (track 0) or 0x0C00 (later
tracks). Tracks are numbered from the scene's first track, 0x5000. A
lead-in track 0x4FFF without rows takes the flush of the new configuration.
Its marker jumps from the workload's last track, so the linker takes it as a
gap as well, with no event open.

=====  ====================  ===================================================
Track  Rows (peak angle)     What happens
=====  ====================  ===================================================
0      24, at 0x108 + 16j    one event in each of 24 bins
1      none                  ``evt_ready`` falls after the track's samples
2      0xC08, 0xC28, 0xC48   the marker's sweep closes the 24 events and stalls
                             after 14 of them; the rows open three events
3      0xC09, 0xC26, 0xC48   the marker waits at the head of the input queue;
                             two rows queue behind it (level 3), the third drops
4      0xC08                 the marker fills the queue, the row drops
5      0xC28                 the marker is owed, the row drops
6, 7   0xC48, 0xC08          the owed marker takes the gap flag and the new
                             track, the rows drop
8      0xC0A (late)          ``evt_ready`` rises 40 cycles after the track's
                             first 64 samples; the owed marker (track 8, gap)
                             is sent once the marker of track 3 is taken; the
                             row reaches the queue behind it about 520 cycles
                             later and waits for the gap sweep
9      0xC0B, 0xC2A          linked on track 9, after track 8 again
10-12  none                  close what is left
=====  ====================  ===================================================

The expected records follow from the linker rules. The sweep of track 4
closes the event at 0xC48 (one row, track 2). The gap sweep closes the two
events that rows of track 3 extended, as two-row records of track 2, because
T keeps the old track until the sweep ends. Without the gap these events
would look previous once T is 8, because 8 and 4 share their low two bits,
and the late row of track 8 and a row of track 9 would join the first one.
The late row instead opens a new event, which the row at 0xC0B joins. The
row at 0xC2A opens its own. That gives 29 records, all predicted in full,
and 5 drops, all before ``evt_ready`` rises.

=======================  ===========================================================
Check                    Rule
=======================  ===========================================================
``gap.drops_stalled``    DROP_COUNT, read between the rows of track 7 and the rise
                         of ``evt_ready``, is 5
``gap.stalled``          a record was held on the port for more than 500 cycles
``gap.event_set``        the 29 records that left equal the expected ones
``gap.drop_count``       DROP_COUNT is 5 at the end
``gap.event_count``      EVENT_COUNT equals the expected records and those that left
``gap.status``           STATUS shows the descriptors ready and the fitter idle
=======================  ===========================================================

The timing above was seen once with internal probes in a scratch build (run
``backpressure``, two lanes). The sweep of track 2 stalls 14 events in, the
owed marker leaves 280 cycles after ``evt_ready`` rises and 1,770 cycles
before track 9 begins, and the late row of track 8 enters the queue 270
cycles before the gap sweep starts. The bench sees none of this directly. It
relies on the drops before the rise and on the record set, which differs
when a step goes another way.

Checks inside the RTL
---------------------

Three mutants change nothing that the interface defines, so no port check can
catch them (see `Results`_). For each one the reason is checked instead, by
an assertion in a module bound to the RTL. The modules have no ports. They
reach the signals of the module that they are bound to by upward names, so
the front end that reads the RTL for the sign-off's mutant and coverage
checks adds no nets, and it drops their registers, which nothing reads once
the assertions are left out. A failing assertion stops the run with an error,
which fails it.

==============================  ===========  ==============================================
Assertion                       Bound to     Rule, every ``clk`` edge out of reset
==============================  ===========  ==============================================
``reads_apart``                 gss_fitter   no fitter read (``fitter_read``) in a cycle
                                             in which a reporter request would be served
                                             (``rep_req`` and not ``needs_capture``)
``sweep_count_from_accept``     gss_fitter   in every sweep cycle the sweep counter holds
                                             the count that an accept since the last
                                             reset started, counted by the module itself
``head_written``                gss_fifo     while a queue holds anything, its head entry
                                             was written since the last reset
==============================  ===========  ==============================================

The file is read only where ``SYNTHESIS`` is not defined. The sign-off's
RTL check reads the RTL list with the module boundaries kept, and upward names
cannot cross them, so its reader stopped on this file in run clean-02 (``error:
hierarchical reference across preserved module boundary``). Simulators do not
define the macro, so every run of the bench compiles the checks.

The sign-off's netlist runs compile the flat netlist ahead of the RTL file
list, so they read this file too. The checks are bound to the module types
``gss_fitter`` and ``gss_fifo``, never to an instance path of the top, and
the flat netlist has no instance of either, so nothing is attached there.
This follows from the compile commands of the netlist runs of sign-off run
full-05. No netlist run has been made with the checks in place. The mutant
check's runs use a flat copy of the design in the same way, so the checks
are not part of its verdicts. ``head_written`` holds for all six
queues, the event output queue among them.

Two more assertions, on the fitter's ``sample_select_q`` and the solver's
``level_argument_q``, are bound to the RTL from
``tests/own/gss_copy_checks.sv``. That file is not a bench file and no
sign-off list names it. An own check compiles it with this bench and runs
all twelve runs (Icicle-GSS verification, section "Register copies").

Workload figures
----------------

The workload run prints these lines for the locked goals.

===========================  ============================================================
Line                         Value
===========================  ============================================================
``fit_cycles_max``           FIT_CYCLES_MAX read at the end
``fit_lanes``                CAPABILITY[3:0]
``clipped_events``           records with ``clipped`` = 1 that left and matched the case
``clipped_interval_cycles``  stimulus cycles divided by ``clipped_events``, rounded down
``merged_dropped``           taken samples with no merged word at the measured latency
``events_dropped``           DROP_COUNT read at the end
``merge_latency_cycles``     the latency at which each collector's intensity matched most
                             often, which must be the same on all four collectors and on
                             the position
===========================  ============================================================

The run fails unless ``fit_cycles_max`` and ``clipped_interval_cycles`` are at most
1,500 / FIT_LANES and the latency is at most 7.

Results
-------

All twelve runs pass on the committed RTL and cases. The first eleven were
run twice: with FIT_LANES = 3, built with Verilator 5.046 (``--binary
--timing``) and the SRAM models of the PDK with ``FUNCTIONAL`` defined, and
with FIT_LANES = 2 in the bench check of the sign-off run, which took 5.6 s
of simulation for all runs. The workload gives these figures.

===========================  =============  =============
Figure                       FIT_LANES = 3  FIT_LANES = 2
===========================  =============  =============
``fit_cycles_max``           389            450
``fit_lanes``                3              2
``clipped_events``           80             70
``clipped_interval_cycles``  467            563
``merged_dropped``           0              0
``events_dropped``           0              0
``merge_latency_cycles``     7              7
===========================  =============  =============

The wall times of the runs with three lanes, on one thread of the shared
machine, are in the next table.

==================  =========
Run                 Wall time
==================  =========
``workload``        0.63 s
``merge``           0.29 s
``regression``      0.38 s
``link``            0.27 s
``config``          0.29 s
``fit_worst``       0.33 s
``backpressure``    1.04 s
``core_reset``      0.43 s
``apb_reset``       0.59 s
``apb_core_reset``  0.20 s
``registers``       0.79 s
==================  =========

The ``fit_wide`` run and the ``regression`` and ``link`` cases in their
present form have run with FIT_LANES = 2 only, in the bench check of the
sign-off run, where ``fit_wide`` took 0.11 s and ``fit_worst`` 0.14 s.

In the backpressure run 148 records leave, 38 of them as in the file, and
DROP_COUNT reaches 265, so the stalls reach the detector as counted drops.
With two lanes (run bench-4) the workload part gives 171 records and a
DROP_COUNT of 294.

The gap scene and the checks inside the RTL have run with FIT_LANES = 2 only.
In sign-off run bench-4 (``--only design,bench``, commit eb8f098) the design
check and all twelve runs passed, the gap checks among them, with 2.2 s of
simulation for all runs and 0.51 s for the ``backpressure`` run. Every check
inside the RTL was attached in that build, on the fitter and on all six
queues.

The mutant and coverage checks of sign-off run mut-2 (``--only
mutants,coverage``, the same commit) give the figures below. Its draw and
every verdict equal those of run full-05, and three mutants survive.

==========================  =================================  ==========================
Figure                      Run mut-2                          Limit
==========================  =================================  ==========================
mutants over all modules    28 of 30 caught (93.3%)            26 of 30
mutants in control logic    19 of 20 caught (95%)              14 of 20
lines                       2,104 of 2,123 (99.1%)             90%
branches                    855 of 870 (98.3%)                 90%
==========================  =================================  ==========================

The line and branch counts include the bound checks, because their file is
in the RTL list (full-05 counted 2,088 of 2,109 lines and 845 of 861
branches). The gap scene reaches one branch that no run reached before, the
clear of DROP_COUNT by a write.

Three earlier survivors are caught since the ``regression``, ``link`` and
``fit_wide`` cases were added or extended for them (see the next section).
The three that survive change nothing that the interface defines at the
ports, so no directed stimulus or stricter port check can catch them. The
reason of each is an assertion inside the RTL (see `Checks inside the
RTL`_), which held in all twelve runs of a copy of the RTL with the mutant
put in by hand, and failed on a copy where the reason is false (see the next
section).

==============================================  ==============================  ============================================
Survivor                                        Why no port shows it            Assertion
==============================================  ==============================  ============================================
``u_fitter.rep_grant`` with ``!fitter_read``    the fitter reads only while     ``reads_apart``
stuck at 1                                      rows of the pass are still to
                                                be swept (``needs_capture``),
                                                and ``!needs_capture`` is in
                                                the grant, so the term is
                                                redundant
``u_event_out.u_queue.entries`` never reset     the entries show only on        ``head_written``
                                                ``evt_data`` while
                                                ``evt_valid`` is 0, where the
                                                interface defines no value
``u_fitter.sweep_count_q`` never reset          every accept clears the         ``sweep_count_from_accept``
(control draw)                                  counter, and the lanes use it
                                                only while a pass sweeps,
                                                which no state after a reset
                                                reaches without an accept
==============================================  ==============================  ============================================

With the sweep counter's mutant, ``core_reset`` resets the fitter with the
counter at 7 in mid-sweep, and the first accept after the reset finds it
still at 7 and clears it, which is the case that the assertion covers.

Checks seen failing
-------------------

Every kind of check was seen to fail once. The bad inputs were made outside
the repository. Port faults come from a wrapper around a copy of the top
level that corrupts one port under a run-time switch. Wrong expectations
come from edited copies of the cases, read with ``+cases``, and from a copy
of the bench with one reset constant changed. One fault is in a copy of the
linker RTL whose descriptor clear is skipped at reset, and one is an earlier
draft of the fitter. The three faults after those are mutants of the
sign-off run's mutant check. The last nine are copies of one RTL file or of
the bench, each with the change that the first column gives. A failing
assertion stops the run at its first failure, at the time given.

=================================================  ==================  =============================================
Bad input                                          Run                 Checks that failed
=================================================  ==================  =============================================
``mrg_data`` bit 45 flipped on some positions      ``merge``           ``merge.data``
collector 2 intensity one cycle late               ``workload``        ``merge.data``, ``workload.latency_equal``
``mrg_pos`` bit 17 flipped on some positions       ``merge``           ``merge.position``
one merged word in 1,000 without ``mrg_valid``     ``workload``        ``merge.valid`` (``merged_dropped`` 37)
one ``mrg_valid`` in an idle cycle                 ``merge``           ``merge.idle``
``mrg_valid`` high while ``rst_n`` is low          ``core_reset``      ``reset.merged_quiet``
``evt_valid`` high while ``rst_n`` is low          ``core_reset``      ``reset.events_quiet``, ``event.reset_quiet``
``evt_data`` bit 20 changed while a record waits   ``backpressure``    ``event.hold``
amplitude bit 0 flipped in the sixth record        ``link``            ``event.set``
records taken while ``evt_ready`` is low           ``backpressure``    ``event.hold``, ``event.bounded_set``,
                                                                       ``counter.event_count_sent``
``apb_pready`` on every second answer only         ``registers``       ``apb.complete``, ``bench.watchdog``
answer delayed by three ``apb_clk`` cycles         ``registers``       ``apb.access_cycles`` and the register checks
``apb_prdata`` bit 3 flipped on CAL_FLOOR          ``registers``       ``reset_value.cal_floor``, ``registers.mask``
``apb_pslverr`` never set                          ``registers``       ``registers.unmapped_read``,
                                                                       ``registers.unmapped_write``
``apb_pslverr`` cleared while ``rst_n`` is low     ``apb_core_reset``  ``apb_core_reset.cut_access``
``apb_pready`` high while ``apb_rst_n`` is low     ``apb_reset``       ``apb_reset.no_transfer``
FIT_CYCLES_MAX read 1,000 too high                 ``workload``        ``case.fit_cycles_bound``
CAL_UPDATES read one too high                      ``regression``      ``counter.cal_updates``
DROP_COUNT read one too high                       ``link``            ``counter.drop_count``
STATUS.descriptors_ready forced to 1               ``registers``       ``reset.descriptor_clear_time``
linker copy without the descriptor clear           ``core_reset``      ``reset.descriptor_clear_time``, and an RTL
                                                                       assertion stops the run on a stale release
an earlier fitter draft, 385 cycles a 5-row event  ``fit_worst``       ``fit_worst.schedule``
one line of ``merge/merged.hex`` changed           ``merge``           ``merge.data``
one ``link`` record changed, its DROP_COUNT + 1    ``link``            ``event.set``, ``counter.drop_count``
``regression`` CAL_TIMEOUTS line + 1               ``regression``      ``counter.cal_timeouts``
``config`` made for 2 lanes                        ``config``          ``case.fit_lanes``
every second clipped ``workload`` record changed   ``workload``        ``event.set``, ``workload.clipped_interval``
``fit_worst/stimulus.hex`` removed                 ``fit_worst``       ``case.files``, ``case.ran``
bench expects the first sample at E0+3             ``core_reset``      ``core_reset.first_sample``, ``merge.idle``
bench expects the flag to clear at B0+5            ``apb_core_reset``  ``apb_core_reset.flag_edge``
unknown ``+test`` name                             none                ``bench.test_name``
``s1_use_high`` inverted for the next collector    ``regression``      ``merge.data`` (240 of 55,936 words)
``u_linker.p_row`` stuck at 1                      ``link``            ``event.set``, ``counter.drop_count``,
                                                                       ``counter.event_count`` (four rows dropped)
solver B operand without bit 1 of the A shift      ``fit_wide``        ``event.set`` (four of six records)
fitter with ``needs_capture`` held at 0            ``workload``        ``reads_apart`` at 83,494 ns (in ``link``
                                                                       ``event.set`` fails first, with no assertion)
fitter whose sweep counter resets to 3 and is not  ``fit_worst``       ``sweep_count_from_accept`` at 20,972 ns
cleared by an accept
queue copy whose write pointer resets to 1 in the  ``link``            ``head_written`` in ``u_event_out.u_queue``
96-bit queue only                                                      at 20,623 ns
linker that takes no marker as a gap               ``backpressure``    ``gap.event_set`` (3 missing, 2 outside),
                                                                       ``gap.event_count`` (28)
detector whose owed marker keeps its first track   ``backpressure``    ``gap.event_set``, ``gap.event_count`` (30),
and takes no gap flag                                                  ``case.status``
detector that counts no drop while a marker is     ``backpressure``    ``gap.drops_stalled``, ``gap.drop_count``
owed                                                                   (2 of 5)
STATUS.fitter_busy also set while DROP_COUNT is 5  ``backpressure``    ``gap.status``
bench whose ``evt_ready`` never falls in the gap   ``backpressure``    ``gap.drops_stalled``, ``gap.stalled``,
scene                                                                  ``gap.event_set``, ``gap.drop_count``,
                                                                       ``gap.event_count``
=================================================  ==================  =============================================

Note that the edge A0+4 after ``apb_rst_n`` is checked only to within one
cycle. An access takes 5 or 6 cycles depending on how the clocks line up, so
a copy of the bench that expected A0+5 still passed.

What the bench does not cover
-----------------------------

* The amplitude, centres and ``fitted`` of clipped records in bench scenes are
  not predicted. The cases cover them.
* A counter written in the cycle of an increment, and an OFFSET_c commit in
  the cycle of a regression result, cannot be placed from the ports. The
  bench keeps its own writes away from those cycles.
* The ``gap`` path that a full input queue causes is forced in one scene
  only, with unclipped events and no flush. An owed marker that carries a
  flush, a gap whose owed track is T+1 (a track number that returns, where
  only the flag makes the gap), and rows of the new track that reach the
  queue while it is still over two entries are not exercised. That the
  late row of track 8 waits for the gap sweep is shown only by its record,
  and the timing was seen with probes once.
* The checks inside the RTL run only in RTL runs. Netlist runs and the
  mutant check's runs have no instance to bind them to, so they are not part
  of those verdicts.
* Track boundaries on consecutive cycles, which the interface's rule of four
  samples excludes, are not exercised. An own check streams the ``refill``
  case for them (Icicle-GSS verification, section "Track boundaries on
  consecutive cycles"). The bench never reads that case.
* Scan shift is not exercised. ``scan_en`` and ``scan_in`` are held at 0, and ``scan_mode`` is
  1 only at the end of ``apb_core_reset``.

Register-map revision
---------------------

CAPABILITY[11:8] and STATUS[4] (``drops_seen``) came with revision A1 of
release 1.2, whose bench and model changes were written from the interface
document's register map as patches on release 1.0's bench. Revision B0
holds them in its sources, so the testbench above is release 1.0's with
those changes, and every one of its runs failed on release 1.1's RTL. The
changes:

* CAPABILITY must read revision 1 in bits 11:8 and 0 above, in place of 0
  in bits 31:8.
* The model writes two more lines to each case's ``meta.hex``: line 11 is
  the expected STATUS at the end of the case and line 12 the expected
  CAPABILITY. The end-of-case STATUS must equal line 11 in full, so the link
  case expects bit 4 set. In ``backpressure`` bit 4 follows the DROP_COUNT
  that was read, since the stalls make their own drops.
* Writes to STATUS and CAPABILITY must answer with data 0 and change
  nothing, also while ``drops_seen`` is 1. A STATUS read while ``rst_n`` is
  low must end with an error and data 0 (``core_reset``).
* The ``registers`` run ends with a drop scene driven from the ports: a long
  track whose rows after the first two are dropped, one every 7 cycles. It
  checks ``drops_seen`` before and after the first drop, sweeps the clearing
  write against a drop one clock at a time over 24 offsets (the outcome must
  change exactly once, at the offset where they meet, and DROP_COUNT and
  ``drops_seen`` must agree after every trial), sweeps a STATUS read the same
  way (the returned bit must change at that same offset, and the reads one
  and two cycles after the serve must return 0), and takes the counter to
  0xFFFF and some 700 rows beyond before the clearing write.

The sweeps rest on the two-flop synchronizer of the specification for the
cycles between the serve and the APB answer, which the bench does not
measure. A core reset that clears a DROP_COUNT that is not 0 is not
exercised.
