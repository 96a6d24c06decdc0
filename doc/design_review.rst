Design review
=============

Before design work the plan was reviewed independently, with the requirements
and nothing else, by working concrete cases through it. Only faults that a
failing case could show were kept. A second reading of the plan and the
requirements added cases S1 to S6. The area rework of the fitter's solver
for release 1.1 was reviewed the same way and added cases A1 to A3, and the
metal-only revision A1 of release 1.2 added cases B1 to B5, revision B0
at the 150 MHz speed grade added cases C1 to C5, and the clock gating of
revision C0 added cases P1 to P5, and its square layout of release 1.5
cases SQ1 to SQ5. Every
finding was checked against the plan, and the plan, now the specification,
was changed as the fix column says. The last column names the run or
assertion that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With a clipped event every 500 cycles, the fitter also served every
       unclipped event and its bound left out the hand-over, so about 521
       busy cycles fell into each 500-cycle window and the backlog grew until
       the linker dropped events.
     - Unclipped events go to a separate peak reporter that reads in window
       cycles the fitter leaves idle. The fitter's bound is its occupancy per
       clipped event, hand-over and lost row-write cycles included.
     - workload run: ``events_dropped`` 0, ``fit_cycles_max`` within
       1,500 / FIT_LANES
   * - R2
     - high
     - A plain Gauss-Newton pass needs about twelve products a sample, about
       1,534 products for two passes and the start over 59 samples, against
       1,500 multiplier slots at 3 lanes, before the solves.
     - The fit uses the separable spot. Row and column factors are tabulated
       once a pass and row sums are finished with the row factor, so a sample
       costs two or three products. The specification gives the cycle table
       for 2, 3 and 4 lanes.
     - fitter occupancy assertion; fit_worst run with a 60-sample event
   * - R3
     - medium
     - Choosing FIT_LANES by cell count can give 2 lanes (750 cycles an
       event) while the workload still sends a clipped event every 500
       cycles, so events back up.
     - The bound and the workload spacing are both 1,500 / FIT_LANES, read
       from the capability register. The limits hold the product of cycles
       and lanes.
     - workload run at the built lane count; cycle table at 2, 3 and 4
   * - R4
     - high
     - With bins as the shifted angle modulo 256, a spot at 1,000 and another
       at 3,048 (shift 3) share a bin and link. A spot at 0x12FF then 0x1300,
       or 0xFFFF then 0x0000, splits over two bins. Rows anchored on moving
       samples cannot be placed by the fitter.
     - The descriptor holds the full event angle. A row looks up its own and
       the nearer neighbouring bin and joins only within a tolerance of at
       most 7, compared modulo 2^16. The bin shift is at least 4, so the
       tolerance is under half a bin. Each row keeps its peak angle's low
       four bits in the window word's spare bits.
     - link run: bin edges, angle wrap, spots 2,048 and 4,096 apart
   * - R5
     - high
     - Reset clears flip-flops but not the SRAMs. The first sweep after
       power-up reads random descriptors, sends false events and frees rows
       twice. In four-state simulation ``evt_valid`` goes unknown.
     - After every core reset the linker writes all 256 descriptors invalid
       before it takes a row, and the detector starts at the first track
       boundary after that.
     - core_reset run in mid-traffic; four-state reset simulation
   * - R6
     - high
     - A core reset while the APB side is taking the acknowledge completes a
       read with 0 and no error. An APB reset after the core has taken the
       request turns a write into a read of address 0 or a write of mixed
       bits.
     - The held address, data, direction and read data are not cleared by
       either reset. A core-reset flag reaches the APB domain at once, and an
       access that completes while it is set ends with ``apb_pslverr``.
     - core_reset and apb_reset runs with the reset at each handshake phase
   * - R7
     - high
     - A dark collector never reaches 4,096 qualified samples, so the engine
       waits on it for ever and the other collectors are never recalibrated.
     - A turn ends after CAL_TURN_TRACKS tracks. The sums are discarded, a
       time-out is counted and the next collector is served.
     - regression run with a dark and a saturated collector
   * - R8
     - medium
     - Threshold, gain and offset are used at stages 1, 2 and 4. One
       pending-to-active switch gives the samples between stages 2 and 4 the
       old gain and the new offset.
     - Each coefficient changes exactly when the boundary sample reaches the
       stage that uses it. Threshold and gain are single registers loaded at
       the boundary, and the offset has two banks with a bank bit carried by
       each sample from stage 1 to stage 4.
     - merge run, sample by sample against the model
   * - R9
     - medium
     - The sweep reads bin b, yields to a row update for b, and both see a
       stale event. The row writes a new event and the sweep then invalidates
       it, or both close the stale event and its rows are freed twice.
     - Sweep steps and row updates share one read-modify-write pipeline with
       a same-address interlock. A row update that meets a stale event closes
       it first, so each descriptor is decided once a track.
     - link run with rows arriving under the sweep
   * - R10
     - medium
     - About ten events close in one sweep, and a queue shallower than that
       drops clipped events that the fitter had a whole track to serve.
     - A full queue holds the linker's read-modify-write pipeline, which only
       delays linking. The queues hold 8 events each.
     - workload run with bursts of closes at boundaries; backpressure run
   * - R11
     - medium
     - Changing the detector's collector, the bin shift or the widths while
       events are open mixes collectors, remaps bins under open descriptors,
       or fits one event with two widths.
     - Detector select, peak threshold, bin shift and tolerance are shadowed
       and applied at a track boundary after every open event is closed. The
       fitter latches the widths when it accepts an event.
     - config run with events open
   * - R12
     - medium
     - Above a 320 um merge band the fitter bands had about 366 x 784 um
       against about 164,000 um2 of logic each, and one delay cell per SRAM
       input pin does not cover its hold time.
     - The merge band is about 200 um high and the band heights come from the
       synthesized areas. Two delay cells per SRAM data and address pin are
       budgeted.
     - first placement: density per band from the floorplan check
   * - R13
     - medium
     - Each SRAM's VDD! pin covers only the lower third of its height. Metal5
       stripes at a coarse pitch can miss it on some macro.
     - A macro grid puts Metal5 straps over every supply pin of every macro,
       found by query and following R0 or MX. VDDARRAY! joins VDD.
     - flow check for unconnected supplies; sign-off grid and LVS
   * - R14
     - low
     - The APB domain holds about 100 flip-flops, so eight equal chains
       would mix clocks.
     - Seven chains on core_clk and one on apb_clk.
     - scan shift simulation through every chain
   * - R15
     - low
     - With ``scan_out`` tied low in the RTL and driven by the chains after
       stitching, the outputs differ even with scan off.
     - No change to the design. The scan ports are listed as inserted after
       synthesis, equivalence holds ``scan_en`` at 0 and leaves the scan
       outputs out, and the scan shift simulation covers them.
     - equivalence after stitching; scan shift simulation
   * - S1
     - high
     - With a bin shift of 4, peaks at angles 96 and 111 (or 4,200) on one
       track share bin 6. The second cannot join the first, which was
       extended on this track, so it opened a new event over it. The first
       was lost with its window rows, and after 256 such losses every row was
       dropped.
     - A live descriptor is never overwritten. A new event takes its home
       bin or the next one, and the lookup reads both places. When neither
       is free the row is dropped, counted and its window row released.
     - link run with two peaks in one bin on one track
   * - S2
     - high
     - A later, larger peak within 12 samples joined the previous row
       although it was not stored in it, and a chain of such peaks could go
       on without end. The reporter read only the peak word and could report
       the smaller peak.
     - A peak is strictly above the six samples before it and at least the
       six after it, so peaks are at least 7 samples apart and every peak
       writes its own row with the peak at row sample 5. The detector and
       linker are budgeted for one row every 7 cycles.
     - link and workload runs against the model
   * - S3
     - medium
     - Gain and offset need two APB writes. A track boundary between them
       copies the new gain with the old offset, and that whole track is off.
     - A GAIN_c write goes to a staging register, and the OFFSET_c write
       moves both into the pending set in one cycle.
     - merge run; registers run
   * - S4
     - medium
     - The core-reset flag came from a reset synchronizer that asserts at
       once, and was used as data in the running APB domain. Bridge flops
       could disagree or go metastable, hanging the bus.
     - The flag passes through two further apb_clk flip-flops before any
       bridge logic or APB output uses it. Its asynchronous assertion only
       catches short pulses.
     - core_reset run; crossing check
   * - S5
     - medium
     - A clipped event seen on one track only has all its samples at one
       across-track position, so the 3 x 3 normal matrix is singular and the
       amplitude is arbitrary.
     - A one-row event holds the across-track centre at its row and solves
       for amplitude and scan centre only. Any other singular system gives a
       flagged result (``fitted`` = 0).
     - fit_worst run with a one-row clipped event
   * - S6
     - medium
     - The 2-bit track tag wraps when a sweep stays paused for several tracks
       behind a full queue, and a row then joins an event from four tracks
       earlier.
     - A marker is taken only when the previous sweep has ended, so tags
       never span more than three tracks. Rows behind it wait in the input
       queue and are dropped and counted when it is full. A marker that had
       to be held past a second boundary carries ``gap``, and every open
       event closes before the new track links.
     - backpressure run with the event port held for several tracks
   * - A1
     - high
     - The two-lane workload brings 70 clipped events in about 35,300 cycles
       after its first three tracks, one every 504 cycles. A solver that
       shares one divider adds about 28 cycles to each of three solves, so a
       fit takes about 530 cycles, the eight-deep clipped queue fills, and
       rows are dropped, although the bound is 750 cycles.
     - No saving that costs a cycle. The fitter keeps release 1.0's schedule
       at every lane count, and only savings that keep it are taken (run
       solver-02).
     - workload run of the unchanged bench on the reworked RTL:
       ``events_dropped`` 0, ``clipped_events`` 70 (runs solver-02 and
       release-1.1); exact comparison with release 1.0 at 2, 3 and 4 lanes
       (run schedule-01)
   * - A2
     - high
     - With a longer schedule the unchanged bench's fit_worst run fails its
       schedule item. Sign-off judges whole runs, so the open item would hide
       that run's checks of the reworked arithmetic, and the mutant check and
       both netlist simulations would fail with it.
     - Same fix as A1: the schedule stays, so the held bench passes in full.
       The rework adds no register to a solve step.
     - fit_worst run: schedule item passes at 2, 3 and 4 lanes (runs
       solver-02 and schedule-01); mutants and gate simulation pass (run
       release-1.1)
   * - A3
     - medium
     - A spare scan flop with its clock tied is either left off every chain,
       which the plan check and the chain report fail, or stitched into a
       chain whose clock never toggles, which the scan shift simulation
       fails. In both cases the clock checks report a register with no
       clock.
     - Spare clusters hold gates, inverters, buffers and a multiplexer only,
       with no flip-flop.
     - plan check, scan shift simulation, the flow's clock checks and
       sign-off's constrained check on the layout with spares (runs spares-01
       and release-1.1)
   * - B1
     - high
     - The ECO nets are routed on the routed database, and the router also
       moves neighbouring nets and the clock trunks, whatever their wire
       type. Every mask from Metal1 to Metal5 then changes, release 1.1's
       margins (setup +0.146 ns, hold +0.050 ns into ``u_descriptor1``
       A_WEN) can go negative on nets the ECO cannot repair, and a moved
       neighbour can break the antenna rule again.
     - The ECO nets are routed in a scratch copy of A0's DEF in which every
       other net is held as special wiring of the same shapes, and their
       wires are spliced into a copy of A0's DEF. The frozen layers list
       every layer that A1 leaves alone, and ``nets_rerouted`` is held to the
       ECO table's count.
     - A1 sign-off: frozen and goals (nets rerouted), slack and antenna in
       both modes, the mask comparison (runs eco-a1 and release-1.2)
   * - B2
     - high
     - ``ack_rdata`` loads only when a read is served and answers 0 on a
       write or an unmapped address. A term such as "held address is STATUS
       and drops_seen" ORed at ``ack_rdata[4]``'s D pin reloads the bit every
       core cycle, so a drop after the served read changes the word while the
       APB side copies it, a write to STATUS answers with bit 4 set, and
       equivalence fails on ``ack_rdata[4]`` and ``[8]``.
     - Each new term joins the read value ahead of the write gate and the
       ``serve`` load, with its select from complete decodes of the held
       address, and the ECO table names the insertion net of each bit.
     - A1 equivalence with the reference synthesis, which also caught a
       first insertion on the serve term (run eco-a1); A1 bench: writes to
       STATUS and CAPABILITY, and STATUS reads swept against a drop
   * - B3
     - high
     - The held testbench requires CAPABILITY[31:8] and STATUS[31:4] to read
       0, and the link case ends with DROP_COUNT at 1, so revision A1 fails
       it. A test patch written by the author of the RTL patch would be a
       bench that its designer wrote.
     - A0's bench stays as it is and passes on A0. The A1 test patch is
       written from the revised interface document apart from the RTL patch,
       and it fails on A0's RTL.
     - A1 bench passes on A1 and fails on A0's RTL (``make a1-bench-bad``,
       in CI of release 1.2); A0's bench unchanged and ``signoff lock``
       passed at release 1.2
   * - B4
     - medium
     - A ``[frozen]`` start that names the router's database cannot be read
       by sign-off, so frozen fails. If the ECO writes into A0's build
       folder, A0's configuration and views judge A1, or the ECO overwrites
       its own start.
     - The ECO runs in a folder of its own (``build/a1``). The start is A0's
       final DEF, and A1's files and views point at A1's folder.
     - ``make signoff`` signs off A0 and A1 from one clean checkout (run
       clean-05)
   * - B5
     - not a fault
     - A configuration named ``icicle_gss_a1`` was expected to fail the lock,
       since no locked limits file carries its name.
     - None needed: the lock check of such a configuration passes and checks
       the inclusion of limits only where a locked file of its name exists.
       A1's configuration includes the locked limits of the block.
     - A1 sign-off: lock passes; the configuration's include line
   * - C1
     - high
     - The RTL was to be done when placed timing came within 5% of 6.667 ns.
       That admits the 7.0 ns path of run a1-full-01 at -0.333 ns. Release
       1.1 lost 0.105 ns between global route and sign-off, so B0 would sign
       off near -0.44 ns at 150 MHz and about +0.04 ns at 140 MHz, below
       release 1.2's +0.146 ns, with only clock offsets left to close it.
     - The RTL freezes only when the flow at 6.667 ns, on the outline
       derived from that synthesis, reaches global route at +0.2 ns or
       better without deliberate clock offsets.
     - Run int-02: global route at 6.667 ns with +0.245 ns, no deliberate
       clock offset; sign-off of both grades on one layout (run clean-06):
       +0.177 ns at 150 MHz and +0.652 ns at 140 MHz, 0.475 ns apart
   * - C2
     - medium
     - Release 1.1's clock offsets are two skew buffers ahead of every
       lane's ``base_1`` clock pins, for the path from
       ``u_fitter.sweep_count_q`` through 5.8 ns of select logic. The list of
       long paths left it out, since run a1-full-01 had the buffers in.
       Without them it had +0.111 ns at global route at 140 MHz, about
       -0.36 ns at 150 MHz. Running the counter a cycle early or renaming it
       fails the locked internal assertion on ``sweep_count_q``.
     - The path is cut with a registered lane control beside an unchanged
       ``sweep_count_q``, and the signals that the locked assertions bind to
       keep their names and cycle behaviour. The skew-buffer step leaves the
       flow.
     - The clock tree stage has no skew-buffer step and its log names no
       such buffer (run int-02); both lanes' ``base_1`` groups at +0.28 ns
       before repair and above +0.5 ns after it at global route (int-02);
       the locked testbench with its internal assertions passes at 7.142
       and 6.666 ns (``make bench``, ``make bench-150``)
   * - C3
     - medium
     - After the fold, applying ``eco/a1/*.patch`` with ``patch --batch``
       takes each patch as reversed, removes it and exits 0. The A1 copy then
       holds A0's sources, A1's bench passes on A0, and ``make signoff`` ends
       in A1's ECO, whose table names A0's nets, on B0's layout. The older
       releases' ``make signoff`` stops at the failing lock.
     - The fold takes the ``eco/a1`` targets, A1's CI steps, A1's part of
       ``make signoff`` and ``signoff/icicle_gss_a1.toml`` out of main, and
       release 1.2's commit keeps them. The README gives the commands that
       run an old release's checks past its failing lock.
     - CI on the fold commit 055534c ran no A1 step but failed ``lanes``
       and both ``fitter_schedule`` steps (the cases' new CAPABILITY word,
       and release 1.1's RTL under the new testbench), mended in c4b24c5
       and 6f885a1 (run ci-fold);
       CI on the release commit passes with no A1 step (run ci-1.3);
       ``signoff lock`` passes on main; release 1.2's checks run from its
       own commit past the lock (run rebuild-1.2)
   * - C4
     - medium
     - The lock was to take A1's testbench before it had run at 6.667 ns.
       There the APB clock is three core periods to within picoseconds, so
       each scene sees nearly one clock phase, and the drop scene's meeting
       with the request moves about two offsets later in a fixed window. A
       bench run at 6.667 ns applies 6.668 ns at its 1 ps resolution, which
       sign-off's bench check rejects against a 6.667 ns clock.
     - A1's testbench ran on A1's RTL at 150 MHz before it was locked, all
       twelve runs passing with ``period_ns`` 6.666 and 6.668. The 150 MHz
       design description states ``clk`` at 6.667 ns and its runs pass
       ``period_ns`` 6.666.
     - ``make bench-150`` (in CI): twelve of twelve runs at 6.666 ns with ``clk`` stated at 6.667 ns
   * - C5
     - medium
     - The die was to be derived after the freeze. Release 1.0's cells met
       the locked die of 3,609,300 um2 with 23 um2 to spare, and A1's RTL
       already needs 1,368,212 um2 of cells, which leaves about 5% for the
       cuts and a faster synthesis. Past that, the 54% and 1.5 : 1 rule gives
       a die over the limit, and neither may move.
     - The outline is derived from every synthesis tried for the freeze,
       and the RTL freezes only where that die is at most 3,609,300 um2.
     - The outline derived from each synthesis tried: 398 x 4,702 sites
       (b0-base3), 399 x 4,714 (int-01, int-02), all under the limit; the
       freeze's die of 3,470,290 um2 in ``die_area_um2`` of both grades'
       sign-off (run clean-06)
   * - P1
     - high
     - The plan let synthesis infer the gates. The synthesis script bars both
       gating cells and keeps every register with its enable, so no gate
       would be inferred, and lifting either would break the register pairing
       that sign-off's rtl check and the equivalence proof rest on, and would
       move the outline.
     - Every new gate is a ``gss_clock_gate`` instance in the RTL at a named
       bank, with ``scan_en`` on its test enable. The synthesis settings stay.
     - The frozen synthesis holds 110 gating cells, B0's 57 and the 53 of the
       specification's bank table (run c0-freeze); sign-off's equiv and rtl
       checks at both grades (runs clean-07 and clean-10); ``make equiv`` on the placed
       netlist in CI
   * - P2
     - high
     - The plan counted 8 mW in registers that hold through their own
       feedback. ``u_position.s1_pos`` to ``s7_pos`` and ``u_fitter.capture_q``
       load on every cycle, and the testbench drives the sample inputs to 0
       when idle, so ``mrg_pos`` reads 0 seven cycles later. A gate on valid
       would hold the last position and change the port.
     - Registers that load on every cycle stay on the free clock. C0's ports
       are compared with B0's on every cycle of every testbench run, and an
       equivalence proof against B0 stands beside it where the tool decides
       it.
     - ``make lockstep``: 24 of 24 runs equal at every port (twelve runs at
       7.142 and 6.666 ns), and ``make lockstep-bad`` differs (run
       c0-freeze); ``make equiv-release`` (see the verification document for
       what it decides)
   * - P3
     - medium
     - Banks of 8 to 10 bits would bring gates with 8 or fewer sinks. The
       clock tree stage clusters at 8 sinks and has no step for a gate's
       output net, and the tree builder may leave a clock of ten registers or
       fewer without a tree, which sign-off fails.
     - A bank has at least 12 bits, words that share an enable are joined,
       and the clock tree stage buffers any gate left without a tree and
       fails if one remains.
     - The clock tree stage's gate report (110 gates, none without a tree,
       run c0-freeze); sign-off's clocks check at both grades (runs clean-07 and clean-10)
   * - P4
     - medium
     - Gating the SRAM capture registers would put them on gated branches
       while the macros' clocks are free. ``u_linker.captured`` from
       ``u_descriptor0`` had about +0.33 ns at 6.667 ns, and skew was already
       0.293 ns against the stage's 0.25 ns bound, so an early capture edge
       would take the 150 MHz margin.
     - The SRAM capture registers stay on free branches.
     - ``make sram-clocks``: the clock difference between each SRAM and its
       capture registers at both corners (run record c0-freeze, run
       record release-1.4 for run clean-10)
   * - P5
     - medium
     - The plan's pool was thinner than it said. The free map is 256 one-bit
       registers, which a floor of eight bits would leave ungated, the merge
       coefficient banks were left out, and the quoted logic power left out
       2.75 mW of data buffers. Goals of 58.0 and 62.0 mW needed some 84% of
       what the plan's rules allowed, and 150 MHz binds.
     - The free map is gated in groups of 16 rows ahead of the bits' own
       multiplexers, the merge coefficient banks are added, and the goals are
       60.0 mW at 140 MHz and 64.0 mW at 150 MHz, 20% below B0, judged first
       at placement.
     - Each bank's power before and after (run records power-01 and
       c0-freeze); the ``power_mw`` goals of both sign-off configurations
       (runs clean-07 and clean-10)
   * - SQ1
     - high
     - The plan check held the aspect to 1.5 within 0.01 and the placed
       utilization to 52 to 60%. The square's aspect is 1.000 and it reads
       about 62.4% placed, so its own plan check would fail, and a square
       read against requirement 4 would look like a relaxed target.
     - Requirement 4 stays the 1.5 : 1 layout's. The square outline is the
       derivative's own requirement, and the plan check takes the aspect and
       utilization bounds from each layout's settings in the Makefile.
     - The plan check on both layouts (run clean-11; CI's steps
       ``flow_to_placement`` and ``square_flow_to_placement``), and ``make
       check-plan-bad-outline``, the square checked against the 1.5 : 1
       settings (CI's step ``square_plan_check_bad_outline``, run ci-18)
   * - SQ2
     - high
     - The own checks' netlists and chain table were fixed to the 1.5 : 1
       flow folder, so a square run of the scan shift, latency and reset
       checks would simulate the other layout's netlist and pass. Own-check
       outputs, bad inputs, the power estimate, the early run and the
       generated tables and picture were single paths, so two layouts
       checked side by side would overwrite each other's files.
     - Every output of a layout lies under folders of its own, derived from
       its flow folder (``build/flow_square``, ``build/own_square``,
       ``build/views_square``, ``build/power_square``,
       ``build/signoff/early_square``), and generated tables and pictures
       have one file per layout.
     - The square's scan shift, latency and reset logs under
       ``build/own_square`` naming ``build/flow_square``'s netlists, and
       ``make signoff`` building and checking both layouts side by side
       (run clean-11)
   * - SQ3
     - medium
     - In the square the descriptor column would stand at about x = 211 um
       in the top rows, and the 101 north pins at 2.88 um reach 308 um from
       the core's west end, so ``apb_prdata[31:14]``, the APB responses and
       the scan pins would lie over ``u_descriptor0``, where their Metal2
       wires cannot escape and their port buffers cannot sit beside them.
     - The north edge's west 310 um stays free of macros and their
       keep-outs (the square's descriptor pair stands on the lower window
       pair's rows), and the plan check fails on a signal pin over a macro
       or keep-out.
     - The plan check on both layouts (run clean-11), and ``make
       check-plan-bad-pin``, ``u_descriptor0`` moved under the APB pins
       (CI's step ``square_plan_check_bad_pin``, run ci-18)
   * - SQ4
     - medium
     - The plan's band capacity was raw area. At the flow's placement
       density of 0.62 with one site of padding each side, the square's
       free rows hold 1,258,756 um2 of cells against 1,327,235 um2 of
       demand, and its fitter bands about 426,000 um2 of the fitter's
       727,000 um2.
     - Placement density and padding are settings of each layout (0.72 and
       one site for the square). The floorplan document gives each band's
       and region's capacity at those settings, and the window arrangement
       was chosen on them before the first run and confirmed at placement
       and global route.
     - The capacity table (Icicle-GSS floorplan, section "The square
       layout"); the square's run record square-01 with its placement
       picture, congestion map and worst paths
   * - SQ5
     - medium
     - CI's 1.5 : 1 lane took 906 s alone (run ci-17). The square's flow in
       the same lane would have made about 1,255 s, over the 20-minute aim,
       before any square check.
     - The square gets a lane of its own in CI, through placement and the
       plan check with its two bad inputs, and the total is measured on a
       clean checkout.
     - CI runs ci-18 (1,017 s beside ``make signoff``) and ci-19 (754 s
       alone) on clean checkouts, with their times in the run table
