Icicle-GSS testbench
====================

The top-level testbench ``icicle_gss_tb`` drives Icicle-GSS at its ports and
checks everything that the interface document defines there. It instantiates
the design once, as ``dut``, with no parameter override, and never looks
inside it. Expected results come from two places: the cases that the
reference model writes to ``tests/cases/``, and scenes that the bench builds
itself, for which it works out the merged output and the event records from
the rules of the interface document. The bench uses no DPI and writes no
file. It was written from the interface document and the specification.

How the bench works
-------------------

``clk`` runs with the period given by ``+period_ns`` (7.142 ns) and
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
===========================  =================================================

The files are compiled in the order ``tb/gss_tb_pkg.sv``,
``tb/gss_tb_event_port.sv``, ``tb/icicle_gss_tb.sv``, after the RTL and the
SRAM models, with ``icicle_gss_tb`` as the top.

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
``apb.access_cycles``      an access phase lasts 5 to 7 ``apb_clk`` cycles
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
                    outside the set.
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

The mutant check of the sign-off run, on the RTL with two lanes and all
twelve runs, caught 28 of the 30 mutants drawn over all modules and 19 of the
20 drawn in control logic. Three earlier survivors are caught since the
``regression``, ``link`` and ``fit_wide`` cases were added or extended for
them (see the next section). Three survive, and none of them changes what
the interface defines at the ports:

* The fitter's grant of the window read port to the reporter without its
  ``!fitter_read`` term. The fitter only reads while rows of the pass are
  still to be swept (``needs_capture``), because it never sweeps a row that
  it has not read, and ``!needs_capture`` is already in the grant. A copy of
  the RTL that checked this in every cycle passed all twelve runs.
* The event output queue's entries left without reset. They show only on
  ``evt_data`` while ``evt_valid`` is 0, where the interface defines no
  value.
* The fitter's sweep counter left without reset. Every accepted event clears
  it, and the lanes use it only while a pass sweeps, which no state after a
  reset reaches without an accept.

Checks seen failing
-------------------

Every kind of check was seen to fail once. The bad inputs were made outside
the repository. Port faults come from a wrapper around a copy of the top
level that corrupts one port under a run-time switch. Wrong expectations
come from edited copies of the cases, read with ``+cases``, and from a copy
of the bench with one reset constant changed. One fault is in a copy of the
linker RTL whose descriptor clear is skipped at reset, and one is an earlier
draft of the fitter. The last three faults in the table are mutants of the
sign-off run's mutant check.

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
* The ``gap`` path of the linker that a full input queue causes
  is not forced by any run.
* Scan shift is not exercised. ``scan_en`` and ``scan_in`` are held at 0, and ``scan_mode`` is
  1 only at the end of ``apb_core_reset``.
