Icicle-GSS verification
=======================

Reference model and test cases
------------------------------

The reference model is a Python program in ``model/`` that takes a stream of
samples and a list of register writes and returns what the block must show at
its ports: one merged word for every valid sample, the set of event records,
and the counters. It is written from the interface document and the
specification alone, uses the standard library only, and computes in integers.
The profile fit of clipped events is the fitter's own bit-exact reference,
``model/fitter.py``, which the model calls for every clipped event.

=========================  ==================================================
File                       Contents
=========================  ==================================================
``model/gss_model.py``     merge, coefficient banks, regression engine,
                           detector, linker, peak reporter, records, counters
``model/fitter.py``        profile fit, ``fit_event(rows, kx, ky)``
``model/scene.py``         spot shapes, converter model, noise generator
``model/gen_cases.py``     the cases below, written to ``tests/cases/``
``model/test_model.py``    self-test on hand-worked examples
=========================  ==================================================

Both scripts exit non-zero on a failure:

.. code-block:: sh

   python3 model/test_model.py
   python3 model/gen_cases.py

The second rebuilds every case byte for byte. It also refuses to write a case
that breaks one of the rules in `What a case relies on`_, and names the rule.

What the model covers
~~~~~~~~~~~~~~~~~~~~~

The merged stream is exact to the sample. Each sample is merged with the bank
that its track boundary copied, regression results land in the pending set
exactly 128 cycles after the 4,096th qualified sample, and an APB write to a
pending register takes effect at the next track boundary.

Boundaries on two consecutive cycles break the interface's rule of four
valid samples, and there the model follows the merge pipeline of the
specification (section "Coefficients"). A sample takes its offset from its
bank as the bank stands when the sample enters stage 4. The second of two
such boundaries refills the bank of the sample captured just before the
first, so that sample keeps its own threshold and gain but takes the offset
that the second boundary loads. With three boundaries in a row the first
boundary sample is refilled the same way by the third. The model looks that
offset ahead, from the writes and the solve landing of the next two cycles,
and stops with an error when the boundary copies another. Only the
``refill`` case has such boundaries.

Events are modelled as a set. The detector finds peaks track by track and
hands rows and markers to the linker in stream order, and the linker applies
each rule of the specification in one serial order, with the sweep of a
marker taken ahead of the rows of its track. The specification leaves the
order of sweep steps and row updates free and states that the records do not
depend on it, so any serial order gives the same set. Record order is not
modelled at all.

The model does not say when a window row or a queue entry runs out, because
that depends on how long the fitter, the reporter and the output queue take.
Instead the generator works out a pessimistic schedule of every case and
refuses a case that comes near such a limit. It takes the sweep and row
figures of the linker section (a sweep of 261 cycles plus one for each event
that it closes, four port cycles for each row), the fitter schedule of the
specification with one extra cycle for each read that a row write could delay
(265 + 3n x 24 / FIT_LANES + 3(n - 1) cycles for n rows, 397 for five rows at
3 lanes), and 8 + 4n cycles for the reporter. A case is refused when its
event queues could fill, when it could use more than 200 of the 256 window
rows, or when a sweep could run past the next boundary. Drops in a case
therefore come only from the linker's rule that a row is dropped when neither
of its two bins is free. The same schedule gives the drain time of
``meta.hex``, with 1,000 cycles added and 2,000 at least.

Rules chosen by the model
~~~~~~~~~~~~~~~~~~~~~~~~~

Where the specification leaves a behaviour open, the model takes the rule
below. Each is marked (chosen), and the cases are built so that none of them
decides a result.

* (chosen) After a solve whose 4,096th sample was captured at edge k, the
  next turn begins at the first boundary captured at edge k+128 or later, the
  same edge from which a boundary takes the new set. Note that the
  specification (section "Regression engine") puts that start at edge k+129
  or later. Every case but ``refill`` keeps its boundaries at least 8 cycles
  away from edge k+128. ``refill`` has a boundary at k+128, and the generator
  runs it with both starts (``turn_delay`` 0 and 1 in the model) and refuses
  it unless the merged words, counters and updates are the same.
* (chosen) A fall of ``cal_enable`` while a solve is pending is not modelled.
  The model stops with an error, so no case contains one.
* (chosen) The detector's active collector, threshold, bin shift and tolerance
  start at the register reset values. A write at cycle 0 still sets
  ``config_changed``, so the first marker of such a case carries ``flush``.
* (chosen) The model takes FIT_SHAPE as it stands when an event closes,
  where the fitter latches it when it accepts the event. Cases write
  FIT_SHAPE only at cycle 0, so the two agree.

What a case relies on
~~~~~~~~~~~~~~~~~~~~~

* Consecutive track boundaries are at least 4 valid samples apart, except in
  ``refill``, and each track number is one more than the last (modulo 2^16).
  The linker takes any other step as a ``gap``, which the model leaves out.
* A write with cycle N > 0 is at least 400 cycles before the next boundary
  and at least 8 cycles after the previous one, so it lands inside one track
  at stage 1 and at stage 5 alike.
* Writes after cycle 0 go only to CONTROL, DETECT_CONFIG, PEAK_THRESHOLD and
  the coefficient registers. A coefficient write of collector c never has a
  regression result for c landing within 400 cycles after it, and a CONTROL
  write never meets a solve.
* No boundary lies within 8 cycles of a regression result landing, except
  in ``refill``.
* ``refill`` has no rows, so its sweeps may run past the next boundary. The
  generator refuses it if more than three markers could wait for the linker
  at once.
* Every event has closed by the end of the stimulus, so the expected records
  are complete.
* The testbench holds ``evt_ready`` at 1 in the workload. In the other cases the
  event path is lightly loaded, and any ``evt_ready`` pattern gives the same
  records within the drain time.
* A marker never finds the linker's input queue full, so the ``gap`` path is
  not exercised by these cases. The model is not extended for it. The
  testbench forces it in a scene of its own in the backpressure run and
  works out those records itself (Icicle-GSS testbench, section "Gap
  scene").

Case files
~~~~~~~~~~

Each case is a folder ``tests/cases/NAME/`` of plain hexadecimal files for
``$readmemh``, one number a line, with no comments and no address markers.
Stimulus cycle 0 is the first cycle that the testbench streams after
configuration, and its first valid sample is a track boundary.

================  ======  ==================================================
File              Digits  Line
================  ======  ==================================================
``meta.hex``      8       fixed lines, see the next table
``stimulus.hex``  37      one core cycle: ``{smp_valid[144],
                          smp_pos[143:112], smp_data[111:0]}``
``apb.hex``       20      one APB write: ``{cycle[79:48], write[47:44],
                          addr[43:32], data[31:0]}``, write = 1
``merged.hex``    28      one valid input sample in order:
                          ``{mrg_pos[111:80], mrg_data[79:0]}``
``events.hex``    24      one expected event record, 96 bits, in any order
================  ======  ==================================================

=====  ==============================================================
Line   meta.hex
=====  ==============================================================
0      number of stimulus cycles
1      number of merged lines
2      number of event lines
3      number of APB lines
4      expected DROP_COUNT
5      expected CAL_UPDATES
6      expected CAL_ERRORS
7      expected CAL_TIMEOUTS
8      expected EVENT_COUNT
9      FIT_LANES the case was generated for
10     cycles to keep running after the last stimulus cycle before checking
11     expected STATUS at the end
12     expected CAPABILITY
=====  ==============================================================

An APB line with cycle 0 is performed before streaming, in file order, after
reset and after STATUS.descriptors_ready. A line with cycle N > 0 is started
when the testbench presents stimulus cycle N. Lines of one case are in cycle
order, and those after cycle 0 are at least 40 cycles apart.

A case without events has an empty ``events.hex``, so the testbench reads
that file only when line 2 is not 0. Invalid cycles carry pseudo-random
``smp_pos`` and ``smp_data``, which must have no effect. The workload has no
invalid cycles. Counters are read at the end and compared with lines 4 to 8.
The clipped-event interval of the workload is line 0 divided by the number of
records with clipped = 1.

Cases
~~~~~

Every case uses the converter model below unless it says otherwise. The
high-gain code is ``clamp(round(I), 0, 16383)`` and the low-gain code is
``clamp(round((I - offset) / gain), 0, 16383)``, with true gains near 16 and
small offsets per collector, and with small noise from a seeded linear
congruential generator. Spots are two-dimensional Gaussians with the widths
of the reset FIT_SHAPE (kx = 0.125 per sample squared, ky = 0.5 per track
squared).

==============  ==============================================================
Case            Contents
==============  ==============================================================
``workload``    A sample every cycle on all four collectors, 18 tracks of
                2,048 samples and two quiet tracks of 448 and 64. Every
                collector sees the same scene at its own scale over a
                rippling background in the overlap range, so calibration
                updates every collector in turn. Spots repeat every seven
                tracks in 63 angle slots 32 samples apart. 39 slots carry
                clipped spots of 330,000 to 600,000, placed so that exactly
                five rows pass the threshold and the event closes at its
                fifth row, and the others unclipped spots of 25,000 to
                225,000. The peak threshold is 20,000, the bin shift 4, and
                the angle wraps in mid-track.
``merge``       Random and physical code pairs with the threshold edges, full
                scale and zero, gaps of invalid cycles, extreme coefficient
                sets (gain 0x3FFFF with offset +32,767, offset -32,768,
                threshold 0), a staged gain committed two tracks later, and
                one calibration update of collector 0.
``regression``  Collector 0 dark, 1 saturated, 2 normal and 3 with a constant
                low-gain code, CAL_TURN_TRACKS = 2. It gives time-outs for 0
                and 1, an update for 2 and an error for 3, then a disable in
                the turn of collector 1 and a new enable that starts again at
                collector 0. The turn of collector 2 begins at a time-out
                boundary whose sample lies far off the line (hi 9,000, lo
                700), so the solved gain shows that this first sample of the
                turn was counted.
``link``        Hand-placed rows on tracks 0xFFFA to 0x000E with no noise.
                The scan angle runs in four segments of 120 samples (from
                0xFF90, 0x1200, 0x2200 and 0x1A00), so that spots 2,048 and
                4,096 apart fit on one track. It covers bin edges, the angle
                and track wraps, a tie between two events, two events in one
                bin, a dropped row, a six-row spot, one- and two-row clipped
                events, early rows under the sweep, and a change to bin shift
                3 (taken as 4) and tolerance 7 with an event open. On tracks
                0x000A to 0x000C, ten rows a track follow the sweep front.
                Each row of track 0x000C finds its home bin taken and opens
                its event in its third descriptor, where the sweep is closing
                a stale event, so its third read waits for that sweep step.
``config``      DETECT_CONFIG and PEAK_THRESHOLD written in mid-track with
                events open: collector 0 to 2, a higher threshold, the same
                value again, bin shift 12 (taken as 8), and detect_enable off
                for one track.
``fit_worst``   Five-row clipped events with one clipped sample (59 usable
                samples) and with clipped plateaus, one-row clipped events
                with a narrow and a wide plateau, and a row that rises from
                zero straight to full scale, which leaves no usable sample, so
                the fit fails and the record carries ``fitted`` = 0.
``fit_wide``    The fit_worst scene with FIT_SHAPE written 0, which the fitter
                takes as kx = ky = 64. With every sample weighted almost
                alike, the Gauss-Newton passes scale their matrix by block
                shifts of 3 and 6, where the other cases leave them at 0.
``refill``      Track boundaries on consecutive cycles on every collector,
                with detection off. Four calibration turns, one for each
                collector (CAL_TURN_TRACKS = 64, CAL_FLOOR = 0x80). In each
                turn, new sets for all four collectors are written over APB
                and loaded by boundaries on two consecutive cycles (a track of
                one sample), then written again and loaded by boundaries two
                cycles apart, which the pipeline takes without a refill. The
                served collector's solve then lands at edge k+128 between
                boundaries at k+127 and k+128, and a third boundary follows at
                k+129, so the set changes between two consecutive samples. The
                samples next to these boundaries take the low-gain path on
                every collector. Twelve samples are refilled, and on each
                collector nine of them take a newer offset that changes their
                intensity, which the generator requires.
==============  ==============================================================

A clipped event holds at least one clipped sample, so 59 usable samples is
the most that one can have. The fitter's time depends on the row count only,
so the five-row events of fit_worst are its worst case.

The link, config, fit_worst and fit_wide cases use tracks of 480 samples,
shorter than the 2,000 that the linker section gives as always safe. They
carry at most a dozen rows a track, and the schedule above shows every sweep
ending well inside its track.

The figures of each case, as the generator prints them, are in the next
table.

.. The table below is updated from the output of model/gen_cases.py.

==============  ======  =======  =======  =====  =======  ======  ========  =====
Case            Cycles  Records  Clipped  Drops  Updates  Errors  Timeouts  Drain
==============  ======  =======  =======  =====  =======  ======  ========  =====
``workload``    39,424  160      70       0      6        0       0         2,000
``merge``       8,468   0        0        0      1        0       0         2,000
``regression``  14,782  0        0        0      1        1       4         2,000
``link``        9,674   53       4        1      0        0       0         2,000
``config``      8,650   13       1        0      0        0       0         2,000
``fit_worst``   9,130   6        6        0      0        0       0         2,000
``fit_wide``    9,130   6        6        0      0        0       0         2,000
``refill``      22,509  0        0        0      4        0       0         2,000
==============  ======  =======  =======  =====  =======  ======  ========  =====

The cases are generated for FIT_LANES = 2, the value of the RTL, and the
workload then has 19 tracks of 2,048 and 70 clipped events, one every 563
cycles against the limit of 750. The workload layout depends on the lane
count. At 3 lanes it has one clipped event every 467 cycles against 500. At
4 lanes the generator refuses it. A five-row fit then takes up to 367 cycles
against a spacing of 375, and no clipped event can close in the first three
tracks, so a stream of
at most about 40,000 cycles cannot reach one clipped event every 375 cycles
without filling the clipped queue.

Self-test
~~~~~~~~~

``model/test_model.py`` checks the model against small examples worked by
hand from the two documents: merge rounding and saturation, a regression
solve (y = 16x + 10 gives gain 65,536 and offset 40), the limits of the
solve, the peak rule, the row window, each linker rule (open, join, nearest
and tie, drop, two events in one bin, angle wrap, five rows, stale close,
flush), record packing, bank copies at boundaries, the refill at boundaries on
consecutive cycles, and the turns, time-outs, errors and enable of the
regression engine.

Own checks
----------

Three simulations cover what the sign-off run leaves out: a start from
unknown values in four states, the scan shift path of the stitched netlist,
and the merge latency on the gate-level netlists. Each runs from the top of
the repository through ``make`` and takes under a minute a design.

======================  =====================================  ===============================
Target                  Designs                                Testbench
======================  =====================================  ===============================
``xreset``              RTL, synthesized and placed netlists   ``tests/own/gss_xreset_tb.sv``
``scan-shift``          placed netlist                         ``tests/own/gss_scan_tb.sv``
``netlist-latency``     synthesized and placed netlists        ``tests/own/gss_latency_tb.sv``
``own-bad``             one faulty netlist for each check      all three
======================  =====================================  ===============================

``xreset`` and ``netlist-latency`` run each design at the core periods of
both speed grades, 7.142 ns and 6.666 ns (``OWN_GRADES``, passed as
``+period_ns``; 6.666 ns because the simulators' 1 ps grid would apply
6.668 ns for 6.667), and each run prints the period that it applied. The
scan shift runs at the 20 ns shift clock, which both grades share.

The designs are set with the lists ``OWN_XRESET_DESIGNS`` and
``OWN_LATENCY_DESIGNS`` and with ``OWN_SCAN_DESIGN``, whose words are
``rtl``, ``synth``, ``placed`` or the path of a netlist. A netlist is copied to ``build/own/`` and simulated there, because the
flow may write a new one during the run, and its size and checksum are
printed. Netlists run with the PDK's cell and SRAM models from
``$PDK_ROOT`` without their timing blocks, so every cell has zero delay. The
simulator's command line is kept in ``tools/own_sim.sh``.

A check that cannot run fails with a non-zero exit. That happens when the
simulator is not on the path, a netlist or a listed source is missing, the
run takes longer than ``OWN_SIM_SECONDS`` (300 s by default), the simulator
reports an error, or the log lacks exactly one verdict line of the
testbench. ``tests/own/verdict.py`` reads that line, and a run passes only
when it says PASS and the testbench printed no error.

Reset from an unknown state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register and every SRAM word starts unknown. Both resets are asserted
1 ns after the start, before the first clock edge, and released apart from
the clock edges, ``apb_rst_n`` after 200 ns and ``rst_n`` 37 ns later. The
clocks then run for 2,500 core cycles with quiet inputs, STATUS is read over
APB, 16 samples are sent on one track, and the run ends 500 core cycles
later. From the fourth edge of each clock after the reset assertion the
testbench checks at every falling edge that

* ``mrg_valid``, ``evt_valid``, ``apb_pready`` and ``apb_pslverr`` are known,
* ``mrg_data`` and ``mrg_pos`` are known while ``mrg_valid`` is 1, and the
  same holds for ``evt_data`` with ``evt_valid`` and ``apb_prdata`` with
  ``apb_pready``,
* ``mrg_valid`` is 1 only 7 cycles after a sample, and 16 merged words leave,
* ``evt_valid`` stays 0, because detection is off after reset and no event
  may come from the memory contents,
* STATUS completes without error, is fully known and has
  ``descriptors_ready`` = 1.

Each design runs twice, once with the SRAM words unknown and once with
random words (only the SRAM model starts from random values, seed 7). The
second run is needed because an unknown descriptor looks invalid in the RTL,
where an ``if`` on an unknown condition takes its else branch. An
RTL whose linker read instead of writing during the descriptor clear was tried: it
passed with unknown words and failed with random ones, offering 6 events
from stale descriptors.

Note that the resets come before the first clock edge. The queue level
assertions of ``gss_fifo`` fail on a clock edge that finds the state
unknown, so clocks running before the first reset are not covered.

Scan shift
~~~~~~~~~~

``tests/own/scan_chains.py`` traces each chain in the netlist from
``scan_in[c]`` through the SCD input and Q output of every scan flop, and
through buffers and inverters, to ``scan_out[c]``. It fails on a fork, a
loop, a chain that ends anywhere but its own ``scan_out``, a scan flop on no
chain, and a flop clocked from another clock port than its chain's (chains 0
to 6 on ``clk``, 7 on ``apb_clk``). It also compares the length and the first
and last flop of each chain with the chain table that the flow writes with
the stitched netlist (``build/flow/reports/chains.tsv``). The lengths and the
inversion of each chain go to the testbench in ``build/own/scan/chains.hex``.

The testbench holds ``scan_mode`` and ``scan_en`` at 1 and both resets high,
runs both clocks at 20 ns (``apb_clk`` 5 ns after ``clk``) and shifts all
chains at once. Each chain takes its length plus 64 zeros, then a single
one, then a pseudo-random pattern of twice its length plus 63 bits. The
number of edges from that one to its arrival at ``scan_out`` is the measured
length. From the chain's length on, every bit out is compared with the bit
shifted in that many edges before. A chain passes when the measured and
traced lengths agree and no bit differs.

Note that this run has no delays, so it cannot show a hold fault in the
chain or a shift that depends on clock skew. Those belong to the timing of
the ``scan_shift`` mode.

Merge latency
~~~~~~~~~~~~~

The testbench streams 400 cycles on track 1 with the reset coefficients and
400 cycles on track 2 with the sets below, written over APB between the two
tracks. One cycle in four carries no sample, only random data. The codes lean
towards each threshold, full scale and zero. At every falling edge the
testbench compares ``mrg_valid``, ``mrg_pos`` and each collector's intensity
with the sample captured seven rising edges before, merged with the formula
of the interface document. For every merged word it also records how many
edges back the matching sample was taken.

=========  =========  ========  ========
Collector  Threshold  Gain      Offset
=========  =========  ========  ========
0          0x2000     0x0C000   -200
1          0          0x3FFFF   32767
2          0x3FFF     0x10123   -32768
3          0x3000     0x00800   5
=========  =========  ========  ========

Results
~~~~~~~

The runs below used the RTL and the netlists of run route-07 (frozen RTL,
commit f9b3ae6): synthesized, placed with its chains stitched, and routed
(``make own-final`` sets the routed netlist, ``build/flow/8_final.v``, as
the design of all three checks). Each simulation takes a few seconds, except
the runs with random SRAM words, which take about half a minute.

=======================  ============================  ======  ==============================================
Check                    Design                        Result  Figures
=======================  ============================  ======  ==============================================
``xreset``               RTL, both starts              pass    3,064 core and 1,092 APB cycles checked
``xreset``               synthesized, both starts      pass    the same
``xreset``               placed, both starts           pass    the same
``xreset``               routed, both starts           pass    the same
``netlist-latency``      synthesized                   pass    597 merged words on each collector, every
                                                               one 7 cycles after its sample, no mismatch
``netlist-latency``      placed                        pass    the same
``netlist-latency``      routed                        pass    the same
``scan-shift``           placed                        pass    every chain as in the next table
``scan-shift``           routed                        pass    the same
=======================  ============================  ======  ==============================================

The chains hold all 11,785 scan flops, none inverted:

=====  ========  ======  ========  =============
Chain  Clock     Length  Measured  Bits compared
=====  ========  ======  ========  =============
0      clk       1,671   1,671     3,471
1      clk       1,671   1,671     3,471
2      clk       1,671   1,671     3,471
3      clk       1,671   1,671     3,471
4      clk       1,671   1,671     3,471
5      clk       1,671   1,671     3,471
6      clk       1,671   1,671     3,471
7      apb_clk   88      88        305
=====  ========  ======  ========  =============

On the layout of release 1.1 (run clean-04: RTL frozen at commit 1ada040,
layout of route-09 with its spare clusters) the same checks passed on the
synthesized, placed and routed netlists, with the same cycle and word
counts. Its chains hold the 11,717 scan flops, none inverted: chains 0, 1,
2, 4 and 5 measured 1,661 flops (3,451 bits compared), chains 3 and 6 1,662
(3,453 bits), and chain 7 88 (305 bits), with no mismatch and no unknown.

Faulty inputs
~~~~~~~~~~~~~

``make own-bad`` changes one pin in a copy of a netlist with
``tests/own/bad_netlist.py`` and passes only when the testbench runs to its
end and reports the failure.

===================  ==================================================  ==========================================
Check                Fault                                               Result
===================  ==================================================  ==========================================
``xreset``           synthesized netlist, ``RESET_B`` of                 ``evt_valid`` unknown in all 3,064 checked
                     ``u_event_out.u_queue.level[0]`` tied high          cycles, FAIL
``scan-shift``       placed netlist, ``SCE`` of ``u_position.s7_valid``  chain 6 reads unknown at ``scan_out[6]``
                     tied low                                            from edge 1,671 on, FAIL
``netlist-latency``  synthesized netlist, ``D`` of                       collector 2 wrong in 307 of 597 words,
                     ``u_merge2.s7_intensity[3]`` taken from the input   FAIL
                     of stage 6
chain trace          placed netlist, ``SCD`` of ``u_position.s7_valid``  chain 6 ends without reaching
                     tied low                                            ``scan_out[6]``, exit 1
``xreset``           RTL linker reading instead of writing during the    pass with unknown words, 6 events and
                     descriptor clear (by hand, not in ``own-bad``)      FAIL with random words
===================  ==================================================  ==========================================

The checks were also seen to stop with a non-zero exit when the simulator was
taken off the path, when the netlist named in ``OWN_NETLIST_synth`` did not
exist, when ``OWN_SIM_SECONDS`` was 0.5, and when ``verdict.py`` read an empty
log.

Layout figures
~~~~~~~~~~~~~~

``make layout-figures`` runs ``flow/layout_figures.tcl`` in OpenROAD on the
routed DEF, once for each corner: it extracts the wires with the kit's rules
(each cut layer with the technology LEF's resistance per cut), then reports
utilization, the registers of each clock, and the earliest and latest clock
arrival at the register and SRAM clock pins. It fails when a net has no
wires, a register has no clock, a clock reaches no register, an SRAM's clock
pin has no clock, or a line of the latency report can't be read. The figures
of run route-07 are in its run record. ``make layout-figures-bad`` takes one
flop's clock pin off its net in a copy of the DEF (``tests/own/bad_def.py``)
and passes only when the script stops on it; on route-07 it stopped with
"1 of 11791 registers have no clock". On the placed DEF, which has no wires,
it stopped with "98023 of 98023 nets have no wires".

Power estimate
~~~~~~~~~~~~~~

``make power-estimate`` gives the power of a layout at the workload before it
is routed, so that an RTL change can be judged against a power goal without a
whole sign-off run. It takes a database after the clock tree or global
routing (``POWER_DB``, ``build/flow/6_global_route.odb`` by default), has the
router write its netlist and the global-route stage's wire estimate, runs the
``workload`` test on that netlist at ``POWER_PERIOD`` (7.142 ns, or 6.666 ns
for the 150 MHz grade) and counts each net's toggles from the release of the
core reset. OpenSTA then gives every pin its net's activity and reports the
power at the typical corner (1.20 V, 25 C) in total, by class (flip-flops,
clock tree with clock gates, SRAMs, other logic) and by unit, with a table of
every instance, under ``POWER_OUT``. It fails when the workload fails, when
fewer than 99% of the pins get an activity, or when a part of the report is
missing, and ``make power-estimate-bad`` shows each. On release 1.3's layout
(run power-estimate-01) the global-route database gave 75.93 mW at 140 MHz and
81.32 mW at 150 MHz, 1.5% above sign-off's 74.79 mW and 80.10 mW, and the
final database gave the same within 0.01 mW. Flip-flops and SRAMs agree
within 0.3%, while the clock tree reads 5.3% and the other logic 4.3% high,
so an estimate below a goal leaves about 1.5% of margin at sign-off. A run
takes about two minutes on 4 threads.

Other lane counts
~~~~~~~~~~~~~~~~~

The sign-off runs the testbench at the package's lane count only, which is
two. ``make lanes`` runs it at FIT_LANES = 3 and 4 as well, so that a change
to the fitter is seen at every lane count that the specification accepts.
For each count, ``tests/own/lane_copy.py`` copies the RTL to
``build/lanes/N/rtl/`` with only the FIT_LANES line of the package changed,
and the model writes the cases for that count to ``build/lanes/N/cases/``.
The testbench files are compiled with the copy as they are. Its schedule
check in ``fit_worst``, its bound and the assertions bound to the fitter take
the lane count from the package, so they follow the copy. Each run passes
when the simulator exits 0 and the log ends in exactly one verdict line,
BENCH PASS. A missing log, a verdict that can't be read, a run longer than
``LANES_SECONDS`` (60 s) or a missing end time fails the check.

The model's results do not depend on the lane count. Apart from the
workload, the cases for 3 and 4 lanes hold the same stimulus, writes, merged
words and records as the committed ones, and their ``meta.hex`` differs only
in word 9. The check compares them on every run and fails on any other
difference. The workload is laid out for its lane count (see `Cases`_), and
at 4 lanes the generator refuses it. The ``workload`` and ``backpressure``
runs, which read that case, are therefore left out at 4 lanes and reported
as left out.

``make lanes`` takes about 10 s on four threads (two runs at a time). In run
lanes-01 every run passed, and ``fit_worst`` gave the shortest schedule of
the specification at both counts.

=====  ==============  ===================================  =====================
Lanes  Runs passed     ``fit_worst`` FIT_CYCLES_MAX         workload
                       (schedule check window)
=====  ==============  ===================================  =====================
3      12 of 12        388 (388 to 400)                     389 cycles, one clipped
                                                            event every 467
4      10 of 10        358 (358 to 370)                     not run
=====  ==============  ===================================  =====================

``make lanes-bad`` runs the same script on two faulty copies and passes only
when the testbench fails a run on the named check. With the row sums taken
over lanes 0 and 1 only, which two lanes cannot show, six runs at 3 lanes
fail on ``event.set``. With every solve between passes seven steps late,
``fit_worst`` at 4 lanes fails on ``fit_worst.schedule`` with 372 cycles.
Note that a slip of one step a solve (two cycles an event) passes, because
the window allows 12 cycles for row writes and ``fit_worst`` meets none.
The check's summary therefore prints the ``fit_worst`` figure against
268 + 360 / FIT_LANES, where such a slip shows as +2.

Fitter schedule against the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change to the fitter must leave its schedule exactly as in release 1.1
(commit 8ddd2c3), at every lane count; release 1.1 had release 1.0's
schedule, cycle for cycle (run schedule-01). The working testbench checks
the register map of revision A1, which release 1.1's RTL fails before any
fitter output is compared, so the reference takes release 1.2's
register-file patch (``eco/a1/rtl.patch`` of commit 2d37af8, read from git
and applied with ``patch --forward``, which refuses a patch that is already
in), which changes ``gss_regs.sv`` alone. Given the patch twice, the check
stops with "does not apply to the release" before any simulation. The testbench cannot show
that on its own. Its schedule window in ``fit_worst`` allows 12 cycles for
row writes, so a solver that is up to six steps late a solve still passes.
``make schedule`` therefore compares the fitter's outputs cycle by cycle
between the release RTL and the working RTL.

For each of 2, 3 and 4 lanes, ``tests/own/schedule.py`` copies two RTL trees
to ``build/schedule/N/``: the reference, which is ``rtl/`` of the release taken
out of git with ``git archive``, and the candidate, which is the working
``rtl/``. Only the FIT_LANES line of the package is changed, as in `Other
lane counts`_, and both copies read the cases that the model writes for that
count. Every bench run is made on both copies with
``tests/own/gss_schedule_monitor.sv`` added to the file list. That file binds
a monitor to ``gss_fitter``, is read under ``ifndef SYNTHESIS`` and is named in
no sign-off file list. The monitor samples at the falling edge of ``clk`` and
writes a line for each cycle in which a value below changes or a valid or
strobe (``win_re``, ``rep_grant``, ``rep_rdata_valid``, ``release_valid``,
``result_valid``) is high.

===========================  ===================================================
Field                        Signals
===========================  ===================================================
cycle                        rising edges of ``clk`` since the first release of
                             the fitter's ``rst_n`` (a later core reset does not
                             restart the count)
reset                        ``rst_n``
fitter outputs               ``event_ready``, ``busy``, ``win_re``,
                             ``win_raddr``, ``rep_grant``, ``rep_rdata_valid``,
                             ``rep_rdata``, ``release_valid``, ``release_ptr``,
                             ``result_valid``, ``result_data``,
                             ``fit_cycles_max``
solver state                 ``busy``, ``setting_up`` and ``building`` of
                             ``u_solver``
===========================  ===================================================

The file starts with the package's lane count and ends with the number of
cycles and lines, so that a record of the wrong copy or one cut short is
caught. The two records of a run must be equal line for line. For the first
line that differs, the check prints the lane count, the run, the cycle and
both lines, and names the fields that differ at that cycle. A run also fails
when either copy's bench verdict is not BENCH PASS, when the simulator fails
or runs longer than 60 s, or when a record is missing, empty, unreadable or
has no end line. The ``workload`` and ``backpressure`` runs are left out at
4 lanes, for want of a 4-lane workload case, and reported as left out.

In run schedule-01 the reworked solver (the RTL of commit 7c428c8, run at
commit 792f2f8) gave the same record as the release in all 34 runs that were
made, 12 at 2 lanes, 12 at 3 and 10 at 4. The records ran from 2 lines in
``merge`` and ``regression``, where nothing reaches the fitter, to 17,823 in
``backpressure`` at 2 lanes. The check took 25 s, two runs at a time on one
simulator thread each.

``make schedule-bad`` gives the candidate a solve that ends one step late
between passes (the fault ``solve-slip-1`` of ``tests/own/lane_copy.py``). It
passes only when every bench run passes on both copies and at least one
record differs. In schedule-01 every bench run passed and 25 of the 34
records differed, all of the runs that fit an event. In ``fit_worst`` at
2 lanes, for example, the first difference is the solver's ``busy`` flag,
which falls at cycle 3,055 in the release and at 3,056 with the fault.

Track boundaries on consecutive cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each merge pipeline takes a sample's offset into ``s4_offset`` at the end of
stage 3, from the offset banks' next state (``bank_offset_next``). When a
boundary in that cycle refills the sample's own bank, the sample gets the
new offset, as it did when the offset was read at stage 4. That happens only
with boundaries on two consecutive cycles, which the locked testbench never
makes. ``make boundary-refill`` therefore streams the ``refill`` case into
the RTL with ``tests/own/gss_refill_tb.sv``, at 7.142 ns and 6.666 ns.

The testbench keeps the conventions of `Case files`_. Writes of cycle 0 go
out after reset and STATUS.descriptors_ready, and later writes start when
their stimulus cycle is presented. At every falling edge it compares
``mrg_valid``, ``mrg_pos`` and each collector's intensity with the line of
``merged.hex`` for the sample taken seven rising edges earlier. At the end it
compares DROP_COUNT, CAL_UPDATES, CAL_ERRORS, CAL_TIMEOUTS, EVENT_COUNT and
STATUS with ``meta.hex``. It finds the samples captured just before two
boundaries on consecutive cycles in the stimulus itself and counts them
apart. A run passes when nothing differs, every merged word has arrived and
at least one such sample was compared.

Note that the case breaks the interface's rule of four valid samples between
boundaries (Icicle-GSS interface, section "Coefficient banks"). What it
holds the RTL to is the pipeline's own behaviour there, which the
specification describes: the sample just before a one-sample track keeps
its own threshold and gain and takes the newer offset. A copy that read the
banks' current state would give that sample its own offset, which is what
the interface's rule would otherwise promise. The check fails such a copy,
so it keeps revision B0's function rather than the interface.

``make boundary-refill-bad`` reads the offset from the banks' current state
in a copy of the RTL (fault ``offset-from-current-banks`` of
``tests/own/lane_copy.py``) and passes only when the testbench fails with
wrong words on every collector. In run c0-checks-01 (commit 6e5ba4d):

========================  ======  ================================================  ======
Run                       Result  Figures                                           Time
========================  ======  ================================================  ======
RTL, 7.142 ns             pass    20,915 words on each collector, 12 refilled       1.8 s
                                  samples among them, no mismatch                   (both)
RTL, 6.666 ns             pass    the same
copy, current banks       FAIL    9 wrong words on each collector, 36 in all, and   1.1 s
                                  all 12 refilled samples wrong, nothing else
========================  ======  ================================================  ======

Register copies
~~~~~~~~~~~~~~~

Two registers of revision B0 stand for a value that the logic formed
directly before the cuts for 150 MHz (specification, section "Speed
grades"). ``make register-copies`` binds an assertion to each from
``tests/own/gss_copy_checks.sv`` and runs the twelve bench runs at 7.142 ns
and 6.666 ns. The file is compiled after the RTL, the checks inside the RTL
and the bench files, as ``design.json`` lists them. Only this
target compiles the file. It is read under ``ifndef SYNTHESIS`` and no
sign-off or synthesis file list names it.

=================================  ===============  ===========================================
Assertion                          Bound to         Rule, out of reset
=================================  ===============  ===========================================
``sample_select_is_count_step``    gss_fitter       at every ``clk`` edge, ``sample_select_q``
                                                    equals 1 shifted left by
                                                    ``sweep_count_q[3:1]``, in 12 / FIT_LANES
                                                    bits
``level_argument_is_level``        gss_fit_solver   at every ``take_exp``, two edges earlier
                                                    ``even_chain_q`` was 0 and
                                                    ``level_argument_q`` equaled 65,536 minus
                                                    ``level_q[15:0]``
=================================  ===============  ===========================================

The sample select is reset, cleared by an accept and stepped in every sweep
cycle exactly as the counter is, with the step of the counter's next value,
so the relation holds in every cycle. The level argument is loaded at level
stores only and keeps its value through a gain store, which leaves a gain in
``level_q``. Its relation is therefore stated at the reads. The amplitude
takes the even exponential's value at ``take_exp``, and the exponential
registers its argument twice, so the argument is read two edges before. That
is where the solver took 65,536 minus ``level_q[15:0]`` directly before the
copy was registered.

Each bound module counts the cycles and reads that it checked and prints
them at the end of the run. ``tests/own/copies.py`` reads every log and fails
on a failed assertion, a bench verdict other than BENCH PASS, a log without
both count lines, or a set of runs in which no row was swept or no level
argument read. In run c0-checks-01 all 24 runs passed, with 41,805 sweep
cycles and 306 level reads checked, in 20.6 s.

``make register-copies-bad`` runs ``fit_worst`` at 7.142 ns on two copies of
the RTL, each with one fault of ``tests/own/lane_copy.py``, and passes only
when the named assertion fails and the other does not.

================================  ===========================================  ===================================
Fault                             Change                                       Result (run c0-checks-01)
================================  ===========================================  ===================================
``select-held-at-row-end``        the select is not stepped in the last        ``sample_select_is_count_step``
                                  cycle of a row's sweep                       failed at 8,644 edges
``level-argument-at-gain-store``  the argument is copied at the gain store     ``level_argument_is_level`` failed
                                  instead of the level store                   at 5 of 6 reads
================================  ===========================================  ===================================

The target took 2.0 s. Both faults also change records, so ``fit_worst``
fails ``event.set`` as well. They show that each assertion fires, not that
it finds what the ports cannot.

Known weaknesses of these two checks:

* The assertions hold only on the bench runs and at the package's lane
  count (two lanes). ``make lanes`` does not compile them, and no formal
  proof was run.
* The level relation is checked at reads only. A copy that is wrong
  between a level store and a read that never comes is not seen.
* ``refill`` covers consecutive boundaries with detection off and no rows.
  Such boundaries with events open, or with the linker's input queue near
  full, are not exercised.

Comparison with release 1.3
---------------------------

Revision C0 takes the RTL of release 1.3 (commit e85432f, revision B0) and
puts some register banks behind instanced clock gates (``gss_clock_gate``,
test enable on ``scan_en``). It must not change the function: every output
port must equal B0's on every cycle. Two checks compare the working RTL with
release 1.3's RTL, which they take out of git with ``git archive``. The
lockstep check simulates both side by side in every bench run, and the
equivalence check proves the synthesized working RTL equal to the release's
RTL for every input sequence. Neither is part of CI. ``make signoff`` runs
the lockstep check and both bad inputs. The whole proof gives no answer on
revision C0 (section `Results on revision C0`_), so it runs apart from
``make signoff``.

========================  ===================================================  ===========
Target                    What it does                                         Time
========================  ===================================================  ===========
``lockstep``              working RTL against the release, all twelve runs at  36 s
                          7.142 ns and at 6.666 ns, every port at every cycle
``lockstep-bad``          the same with DROP_COUNT cleared one cycle late,     41 s
                          must differ
``lockstep-gated``        the same with CAL_FLOOR behind a clock gate of its   35 s
                          own, must pass
``equiv-release``         synthesized working RTL proven equal to the          64 s
                          release's RTL
``equiv-release-bad``     the same with CAL_FLOOR written one cycle late,      166 s
                          must end with a difference (exit 1)
``equiv-release-gated``   the same with CAL_FLOOR behind a clock gate of its   235 s
                          own, must be proven (exit 0)
========================  ===================================================  ===========

The times are those of runs lockstep-01 and equiv-release-01 below.

Lockstep
~~~~~~~~

``tests/own/lockstep.py`` copies two RTL trees to ``build/lockstep/``: the
reference, which is ``rtl/`` and ``design.json`` of e85432f, and the
candidate, which is the working ``rtl/``. Both copies are compiled with the
working testbench, the committed cases and ``tests/own/gss_port_monitor.sv``,
which binds a monitor to ``icicle_gss``. That file is read under ``ifndef
SYNTHESIS`` and is named in no sign-off file list. Every bench run is made on
both copies at both core periods, two runs at a time on two simulator
threads each.

The monitor samples every output port of ``icicle_gss`` at each falling edge
of ``clk`` and of ``apb_clk``, from the first falling edge of each clock with
its reset low. At every sample it writes a line when any port differs from
its previous sample on that clock. A line holds the clock, its cycle number,
the time, both reset inputs and every output. A fully known value is
written in hex and any other in binary, so x and z are compared bit for bit.
An x or z on one side against 0 or 1 on the other is a difference, and so is
an x against a z. No output of release 1.3 was unknown at any sample of any
run in lockstep-01, so any unknown output of the working RTL fails the
check.

The record begins with the list of ports that it holds and ends with the
cycle counts of both clocks and the number of lines. The check fails when a
record is missing, unreadable or cut short, when it lacks an output port
that ``rtl/icicle_gss.sv`` of either copy declares, when the two copies
declare different outputs, and when a bench run does not end in BENCH PASS
on both copies. A simulation may take 60 s at most. Two records of a run must
be equal line by line. For the first line that differs, the check prints the
period, the run, the clock and cycle, the time, and each port that differs
at that sample with both values, for example:

.. code-block:: text

   difference: period 7.142 ns, run registers, core cycle 58881 at 420535.244 ns
     reference bench PASS, candidate bench FAIL
     apb_prdata: reference h1, candidate h0

Note that the stimulus reacts to the outputs (APB answers, ``evt_ready`` in
the backpressure run), so after a first difference the two runs may part
completely. Only the first difference is reported.

In run lockstep-01 (``make lockstep``, ``lockstep-bad`` and
``lockstep-gated`` at commit a1ecd82, whose RTL equals e85432f) all 24 runs gave equal records and passed their bench on both
copies. At 7.142 ns the records run from 11,700 core cycles in ``config``
to 533,215 in ``registers``, and the longest record holds 243,163 lines.

``make lockstep-bad`` clears DROP_COUNT one core cycle after the write
strobe. It passes only when every run ends on both copies and at least one
record differs. In lockstep-01 the ``registers`` run differed at both
periods, in the sweep of the clearing write against a drop (core cycle
58,881 at 7.142 ns, where ``apb_prdata`` is 1 in the release and 0 in the
copy). The bench failed that run as well, on ``drops_seen.read_at_serve``.

``make lockstep-gated`` moves CAL_FLOOR into an ``always_ff`` on a gated
clock whose enable is its write strobe, with the test enable on ``scan_en``.
That is the kind of change C0 makes. All 24 records were equal in
lockstep-01.

A check on the bench's own stimulus sees only what the bench drives to the
ports. Nine write enables of the register file were delayed by one core
cycle, one at a time, with the late strobe of ``tests/own/rtl_edits.py``
(run lockstep-probe-01 on the RTL of commit 0bd6e07, not a make target). Only DROP_COUNT's clear
showed at a port. A late write of CONTROL, DETECT_CONFIG, PEAK_THRESHOLD,
FIT_SHAPE, CAL_FLOOR or CAL_TURN_TRACKS, and a late clear of CAL_UPDATES or
EVENT_COUNT, left every record equal in all 12 runs at 7.142 ns, and
CAL_FLOOR also at 6.666 ns. So did a CAL_FLOOR clock gate enabled one cycle
late, at both periods. The late clears of CAL_ERRORS, CAL_TIMEOUTS and
FIT_CYCLES_MAX and late coefficient writes were not tried. The cases and
scenes keep their writes away from track boundaries and regression results
(see `What a case relies on`_), and an APB read comes many cycles after the
write, which is why such a delay does not reach the ports. The lockstep check therefore cannot show a gate enable that is one
cycle late on a configuration register. The whole-design equivalence check
found the late write without a gate, but not with one (see the next
section), and the unit proof of the register file finds it with C0's gate
(see `Equivalence unit by unit`_).

Equivalence with the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make equiv-release`` synthesizes the working RTL with the project's
synthesis script, as ``make synth`` does, into ``build/equiv-release/work``,
writes release 1.3's RTL as the reference with the instanced gating cells
and the macros kept as cells, and proves the two equal at every output port
on both clocks. The command lines are in ``tools/equivalence_release.sh``.
Only exit 0 counts as proven. A difference ends with exit 1, no answer with
2 and a refused input or a tool that could not run with 3 to 5, and every
one of them fails the target.

The claim is that of ``make equiv``: ``scan_en`` is held at 0, the
registers are compared by behaviour rather than one to one, the release may
power up in whatever state serves, an unknown value of the release's RTL may
take any value, and glitches on clocks and resets and the clock-domain
crossings are not checked. The reference has four unknown values, where a
read can pass the end of an array (the reporter, the exponent table and the
solver). The scan path is not compared, because ``scan_en`` is held. The
macros are compared at their pins.

The kit's gating cell is read as what it is, a latch on the enable and the
test enable and an AND with the clock, on both sides. Release 1.3's
netlist already holds 57 of them. The check was tried on copies of the RTL
made by ``tests/own/rtl_edits.py`` from the RTL of commit 0bd6e07 (run
gate-trial-01).

=================================  ===============================  ================================
Copy                               Equivalence                      Lockstep
=================================  ===============================  ================================
working RTL (equal to e85432f)     proven, 17 s                     24 of 24 equal
CAL_FLOOR behind its own clock     proven, 129 s                    24 of 24 equal
gate, enabled by its write strobe
the same with the gate allowed to  proven, 135 s                    not run
stand for an enable
CAL_FLOOR written one cycle late   difference at ``apb_prdata[7]``  24 of 24 equal
(no gate)                          in 268 steps, 95 s
CAL_FLOOR behind a clock gate      no answer (exit 2), 725 s        24 of 24 equal
enabled one cycle late
the same with the resets named     no answer (exit 2) at the        not run
                                   budget, 21 minutes
the same with the gate allowed to  no answer (exit 2), 11 minutes   not run
stand for an enable
DROP_COUNT cleared one cycle late  no answer (exit 2), 674 s        differs in ``registers``
=================================  ===============================  ================================

So the check decides a correctly gated bank against the release's enable
multiplexer, without any assumption about the gate. It does not decide a
gated bank whose enable is wrong: it finds no partner for the gating cell's
latch and ends without an answer, because the release has no register that
behaves like the late copy. It also left the late DROP_COUNT clear
undecided, which the lockstep check finds. A revision with a gate enabled
one cycle late on a configuration register therefore fails ``make
equiv-release`` with exit 2 and passes the lockstep check, so neither gives
a trace to start from. Finding the cause then means reviewing the gated
banks, or running the check on copies with one gate at a time. The trial
times were measured with other jobs on the machine and vary by about a
factor of two.

In run equiv-release-01 (commit a1ecd82) ``make equiv-release`` proved the
working RTL, synthesized to 77,078 cells with 11,921 registers, equal to
release 1.3 in 64 s (synthesis 41 s, the proof 23 s). ``make
equiv-release-bad`` ended with exit 1 in 166 s, with a difference at
``apb_prdata[11]`` in 121 steps. ``make equiv-release-gated`` was
proven in 235 s.

Results on revision C0
~~~~~~~~~~~~~~~~~~~~~~

On C0's frozen RTL (commit e767d69, 53 new gates) the lockstep check found
every port equal to release 1.3's on every cycle, 24 of 24 runs in 38 s, and
``make lockstep-bad`` differed in the ``registers`` run at both periods (run
c0-freeze). The whole proof gave no answer in three forms of the job, each
at its budget of 1,500 s on four threads (run c0-equiv-01):

=====================================  ==========================================
Job                                    Result
=====================================  ==========================================
as ``make equiv-release`` (gates read  no answer (exit 2) after 1,392 s: no
as cells)                              relation between the registers was found;
                                       53 gating cells and 2,347 points without
                                       a partner, and the tool asked for the
                                       reset to be named
the same with ``rst_n`` and            no answer (exit 2), budget used up at
``apb_rst_n`` named as resets          1,392 s
(two cycles)
the same with the gates allowed to     no answer (exit 2), budget used up at
stand for enables                      1,385 s
=====================================  ==========================================

The unit proofs (next section) needed the resets named and an edge at the
moment a reset rises taken as settled (``race: hold``), because every bank
gate of C0 is open while its reset is low and a gating latch may power up
open. With those two keys the whole proof decided C0 as well: proven (exit
0) in 80 s on four threads (run c0-equiv-02), with the gates read as cells.
``tools/equivalence_release.sh`` now carries both keys, and ``make signoff``
runs the proof.

With them, the bad input of CAL_FLOOR written one cycle late ran past
20 minutes without an answer, so ``make equiv-release-bad`` now opens the
merge pipelines' coefficient gate one cycle after the boundary sample
(``merge-gate-late`` of ``tests/own/rtl_edits.py``), which the proof finds
as a difference (exit 1) in about five minutes (run c0-equiv-02). A write
of a configuration register one cycle late is therefore a fault that no
target of the project is seen to find: the lockstep check passes it, and the
whole proof with the resets gave no answer on it within 20 minutes.

The claim of the proof now also rests on the resets: both runs start with
``rst_n`` and ``apb_rst_n`` low for two ticks, and what a register's clear
does at the edge on which it ends is taken as settled. Outside test mode the
reset synchronizers release ``core_rst_n`` after an edge of ``clk``, and the
removal time at the registers is a timing check of sign-off, not of the
proof.

Equivalence unit by unit
~~~~~~~~~~~~~~~~~~~~~~~~

A proof of the whole of revision C0 against release 1.3 is large, so ``make
equiv-units`` proves each module that C0 changed against the same module of
release 1.3, one proof per module and two at a time on four threads each.
Each side is wrapped in a top with C0's ports, so the release's module gets
``scan_en`` as an unused input, and ``scan_en`` is held at 0. C0's module is
synthesized on its own with the rules of the project's synthesis, and the
release's module is taken as written. ``gss_fifo`` is proven with GATED set
at the size of each gated instance, which the script reads from the
elaboration of ``gss_linker`` and ``gss_event_out``. The clipped and the
unclipped queue have one size, so one proof covers both. The submodules that
C0 did not change (``gss_sync`` in the register file, the two lanes and the
solver in the fitter) are black boxes on both sides and are compared at
their pins. The FIFOs inside the linker and the event output are part of
those proofs. The command lines are in ``tools/equivalence_units.sh``, and
only exit 0 counts as proven.

Every proof reads the gating cell as a cell, a latch and an AND gate, with
no assumption that it stands for an enable. An unknown value of the
release's RTL must be matched exactly, where ``make equiv-release`` lets it
take any value. The claim is otherwise that of ``make equiv-release``, with
two further keys that every unit needs:

* the run starts with ``rst_n`` low for two clock ticks,
* an edge of ``clk`` does not count at the moment ``rst_n`` rises
  (``race: hold``).

The reset is needed because a gating latch may power up open and load a
FIFO entry on the first edge, which release 1.3's hold multiplexer does not
do. The race rule is needed because every bank gate is open while ``rst_n``
is low, so an edge at the moment of release would load every entry at once.
Outside test mode, ``core_rst_n`` leaves the reset synchronizer after an
edge of ``clk``, and its removal time at the registers is a timing check, not a
check of this proof.

In run equiv-units-01 (commit 38728b9, RTL of e767d69) every unit was
proven. The times are those of the proofs alone, after up to 2 s of
synthesis and reference, and the whole target took 43 s.

==================  =============================================  ========  ======  ==================================
Unit                What was compared                              Result    Time    Keys that let something off
==================  =============================================  ========  ======  ==================================
``gss_fifo``        GATED set against the release's FIFO, 35 x 4   proven    2 s     the common keys
                    (input queue), 147 registers
``gss_fifo``        the same, 76 x 8 (clipped and unclipped        proven    2 s     the common keys
                    queues), 618 registers
``gss_fifo``        the same, 96 x 4 (event queue), 391 registers  proven    1 s     the common keys
``gss_event_out``   whole module with its queue, 391 registers     proven    2 s     the common keys
``gss_merge``       whole module, 312 registers                    proven    0 s     the common keys
``gss_detector``    whole module, 766 registers, 16 group gates    proven    2 s     the common keys
``gss_regs``        module with ``u_request_sync`` as a box, 465   proven    2 s     the common keys, one box
                    registers
``gss_linker``      whole module with its four FIFOs, 2,307        proven    35 s    the common keys
                    registers, 25 gates
``gss_fitter``      module with both lanes and the solver as       proven    3 s     the common keys, three boxes
                    boxes, 616 registers
==================  =============================================  ========  ======  ==================================

The common keys are registers compared by behaviour rather than one to one
(``mode: replace``), ``scan_en`` held at 0, the reset of two ticks, the race
rule above, the release's controls read without a check of their form
(``coarse_cells``), and the control rule as a best-effort guard. No unit
needed ``clock_gates: as_enables``.

``make equiv-units-bad`` runs one unit of three faulty copies made by
``tests/own/rtl_edits.py``, and passes only when each ends with a difference
(exit 1). In equiv-units-01 the merge unit with its coefficient gate opened
one core cycle after the boundary sample differed at ``s1_use_high`` in
frame 6, and the detector with its group gates opened only when the group is
not touched differed at ``link_entry[10]`` in frame 36. The third copy writes PEAK_THRESHOLD one core cycle
after its write strobe, on C0's write gate, whose enable the late strobe
also opens (edit ``threshold-late``), and the register file's unit differed
at ``cfg_threshold[10]`` in frame 8 after 2 s, where the unedited unit is
proven in 3 s (run equiv-units-02). Each run leaves the checker's trace in
``trace.vcd`` of its unit. Unlike the whole-design proof, the unit proof
gives an answer on a late gate enable and on a late configuration write,
since the unit's configuration outputs are compared directly where the
whole design shows them at a port many cycles later, if at all. Only
PEAK_THRESHOLD was tried. The edit ``floor-late``, written for release
1.3's register file, leaves CAL_FLOOR unwritten rather than late on C0's
RTL, because its late strobe does not open C0's write gate; no target uses
it. A proof whose budget
(600 s) runs out ends with exit 2 and is reported as undecided, as a trial
of the linker with a budget of 5 s showed.

What the unit proofs leave open:

* The top ``icicle_gss`` is not proven. C0 changes it only by wiring
  ``scan_en`` to the changed units, which these proofs hold at 0.
* The candidate is C0's synthesized unit, so the proofs rest on the
  synthesis of each unit as well as on its RTL.
* The scan path, the insides of the boxed submodules and the removal timing
  of ``core_rst_n`` are not checked.
