schedule-01: the reworked fitter solver against release 1.0, cycle by cycle
==========================================================================

``make schedule`` was run at commit 792f2f8 from an empty ``build/schedule/``,
followed by ``make schedule-bad``. The candidate is the reworked solver, whose
RTL is that of commit 7c428c8 (``gss_fit_solver.sv``, ``gss_fit_divider.sv``,
``gss_fit_exp.sv`` and the ``scan_en`` connection in ``gss_fitter.sv``). The
reference is ``rtl/`` of release 1.0, taken from commit cfe8ca1 with ``git
archive``. The testbench in ``tb/`` equals the release's. At every lane count
both copies ran all bench runs with the schedule monitor, two simulations at
a time on one simulator thread each.

.. code-block:: text

   reference: rtl/ of cfe8ca1b9613e9a11b688104b0f301b5d20b9a32
   candidate: rtl/ of the working tree at 792f2f868201 (clean)
   RTL files that differ from the release: gss_fit_divider.sv, gss_fit_exp.sv, gss_fit_solver.sv, gss_fitter.sv
   the testbench in tb/ equals that of cfe8ca1
   schedule: 34 of 34 runs equal, 0 differ, 0 failed, 2 left out, 68 simulations, 25.0 s
   schedule: PASS

The reworked solver keeps the release's schedule exactly. In every run that
was made, both copies passed their bench run and the two cycle records were
equal line for line, at 2, 3 and 4 lanes.

Results
-------

Cycles are counted from the first release of the fitter's reset to the end of
the run, and lines are the records' cycle lines, which are the same for both
copies. Every run ended in BENCH PASS on both copies.

==================  ==========================  ======================  =====================
Run                 Cycles (2 / 3 / 4 lanes)    Record lines            Records
==================  ==========================  ======================  =====================
``workload``        42,752 / 41,567 / --        6,035 / 7,424 / --      equal / equal / --
``merge``           11,735 at each count        2 / 2 / 2               equal at each count
``regression``      17,837 at each count        2 / 2 / 2               equal at each count
``link``            12,710 at each count        440 / 456 / 428         equal at each count
``config``          11,665 at each count        108 / 107 / 107         equal at each count
``fit_worst``       12,164 at each count        319 / 347 / 305         equal at each count
``fit_wide``        12,186 at each count        319 / 347 / 305         equal at each count
``backpressure``    52,704 / 51,517 / --        17,823 / 16,213 / --    equal / equal / --
``core_reset``      23,606 at each count        437 / 474 / 424         equal at each count
``apb_reset``       32,878 at each count        375 / 393 / 366         equal at each count
``apb_core_reset``  12,819 at each count        293 / 293 / 293         equal at each count
``registers``       54,645 at each count        233 / 242 / 230         equal at each count
==================  ==========================  ======================  =====================

``make schedule`` took 25.3 s of wall time and 60 s of CPU time. The
machine's load average was about 30 from other work. Each simulation took
0.4 to 1.2 s. An earlier run of the same target at commit a685f70, with two
simulator threads a run, took 25.1 s and 104 s of CPU time with the same
results.

Bad input
---------

``make schedule-bad`` gives the candidate copy the fault ``solve-slip-1``
(the solve program between passes ends one step later). It passed in 28.2 s:
every bench run passed on both copies, and 25 of the 34 records differed.

.. code-block:: text

   difference: lanes 2, run fit_worst, line 32, cycle 3055
     reference: 3055 rst_n=1 event_ready=0 busy=1 solver_busy=0 setting_up=0 building=0 win_re=0 ...
     candidate: 3056 rst_n=1 event_ready=0 busy=1 solver_busy=0 setting_up=0 building=0 win_re=0 ...
     at cycle 3055 the two differ in solver_busy
   schedule: 9 of 34 runs equal, 25 differ, 0 failed, 2 left out, 68 simulations, 27.9 s
   schedule: 25 runs differ on the bad input while every bench passed, as they must

==================  ===============================  ==========================
Run                 First difference, cycle          Bench verdict
                    (2 / 3 / 4 lanes)                with the fault
==================  ===============================  ==========================
``workload``        7,489 / 7,511 / --               PASS
``link``            3,592 / 3,588 / 3,586            PASS
``config``          5,526 / 5,518 / 5,514            PASS
``fit_worst``       3,055 / 3,035 / 3,025            PASS
``fit_wide``        3,077 / 3,057 / 3,047            PASS
``backpressure``    7,489 / 7,511 / --               PASS
``core_reset``      6,426 / 6,410 / 6,402            PASS
``apb_reset``       6,426 / 6,410 / 6,402            PASS
``registers``       11,460 / 11,444 / 11,436         PASS
==================  ===============================  ==========================

``merge``, ``regression`` and ``apb_core_reset`` fit no event, so their
records stayed equal. By hand, the check also failed with a non-zero exit
on a time-out (``--seconds 0.3``), on an unknown release commit and on the
fault without ``--expect-difference``. Records that were missing, empty, cut
before their end line, of the wrong lane count, short of a line or with a line
added were each refused by the record reader.

Not run
-------

* ``workload`` and ``backpressure`` at 4 lanes, because the model refuses a
  4-lane workload case (80 clipped events in 37,376 cycles, one every 467
  against the limit of 375).
* Gate-level netlists of either copy. The check compares RTL only.
* Stimulus beyond the twelve bench runs. ``merge``, ``regression`` and
  ``apb_core_reset`` reach no fit, so nine runs at 2 and 3 lanes and seven at
  4 carry the comparison.
