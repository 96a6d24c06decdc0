lanes-01: the testbench at 3 and 4 fitter lanes
===============================================

The RTL of release 1.0 (FIT_LANES = 2 in the package) was run through
``make lanes`` at commit c477894, from an empty ``build/lanes/``. The script
copied the RTL twice with only the package line changed (``localparam int
FIT_LANES = 3;`` and ``= 4;``), had the model write the cases for each count,
and ran the held testbench on the simulator, two runs at a time on two
threads each. All 22 runs passed. The whole target took 12.1 s of wall time
(37 s of CPU) with the machine's load average at about 6. An earlier run of
the same target took 8.9 s. At commit 3d68c4c, where only the name of the
simulator script's time-unit option changed, the target gave the same
verdicts, cycles and FIT_CYCLES_MAX figures in 8.7 s.

.. code-block:: text

   lanes: 22 of 22 runs passed, 2 left out, 0 case differences, 12.0 s
   lanes: PASS

Results
-------

The cycles are ``clk`` cycles from time zero to the end of the run, taken
from the simulator's end time. The 2-lane column is the same script at the
package's own count (``--lanes 2``, by hand), for reference.

==================  ===============  ======================  ===============  ==========
Run                 Cycles           FIT_CYCLES_MAX          Verdict          Wall (s)
                    (3 and 4 lanes)  (2 / 3 / 4 lanes)       (3 / 4 lanes)    (3 / 4)
==================  ===============  ======================  ===============  ==========
``workload``        41,604 / --      450 / 389 / --          PASS / left out  1.06 / --
``merge``           11,772           0 / 0 / 0               PASS / PASS      0.61 / 0.60
``regression``      17,874           0 / 0 / 0               PASS / PASS      0.57 / 0.61
``link``            12,746           448 / 388 / 358         PASS / PASS      0.54 / 0.55
``config``          11,702           340 / 316 / 304         PASS / PASS      0.52 / 0.54
``fit_worst``       12,200           448 / 388 / 358         PASS / PASS      0.39 / 0.60
``fit_wide``        12,223           448 / 388 / 358         PASS / PASS      0.49 / 0.55
``backpressure``    51,553 / --      448 / 388 / --          PASS / left out  0.81 / --
``core_reset``      23,642           448 / 388 / 358         PASS / PASS      0.52 / 0.72
``apb_reset``       32,914           448 / 388 / 358         PASS / PASS      0.75 / 0.81
``apb_core_reset``  12,855           no fit                  PASS / PASS      0.29 / 0.41
``registers``       54,681           412 / 364 / 340         PASS / PASS      1.05 / 1.10
==================  ===============  ======================  ===============  ==========

In ``fit_worst`` the schedule check passed at both counts, with exactly the
specification's shortest figure, 268 + 360 / FIT_LANES (388 at 3 lanes, 358
at 4). No row write met a fitter read there. The 3-lane workload printed
``fit_cycles_max`` 389, 80 clipped events, one every 467 cycles against the
bound of 500, no dropped merged word or event, and a merge latency of 7.
These equal the 3-lane figures in the testbench document, which were made
with another simulator.

Cases
-----

The cases that the model wrote for 3 and 4 lanes equal the committed 2-lane
ones in stimulus, writes, merged words and records, for ``merge``,
``regression``, ``link``, ``config``, ``fit_worst`` and ``fit_wide``. Only
word 9 of ``meta.hex``, the lane count, differs. The model keeps the lane
count it is given but computes nothing from it. The workload is laid out
for its count (18 row tracks and 39 clipped slots at 3 lanes, against 19 and
31 at 2), so its stimulus, records and drain differ. At 4 lanes the
generator refused it:

.. code-block:: text

   workload   FAILED: 80 clipped events in 37376 cycles (467 a clipped event, limit 375), 0 drops

The ``workload`` and ``backpressure`` runs read that case, so they were left
out at 4 lanes. The testbench does derive its lane-dependent bounds from the
package, as intended: the schedule window and FIT_CYCLES_MAX bound through
CAPABILITY, and the sweep length of the fitter assertions through
``gss_pkg::FIT_LANES``.

Bad inputs
----------

``make lanes-bad`` passed, 10.5 s for both parts. The faults were made in
the copy by ``tests/own/lane_copy.py``.

=================================  =====  ==========================================
Fault                              Lanes  Result
=================================  =====  ==========================================
row sums over lanes 0 and 1 only   3      6 of 12 runs FAIL on ``event.set``
(``two-lane-sums``)                       (``workload``, ``link``, ``config``,
                                          ``fit_worst``, ``fit_wide``,
                                          ``core_reset``)
solve between passes seven steps   4      ``fit_worst`` FAIL on
late (``solve-slip-7``)                   ``fit_worst.schedule``, 372 cycles
                                          against 358 to 370, other runs pass
solve one step late                3, 4   pass, 390 and 360 cycles (+2), by hand
(``solve-slip-1``)
=================================  =====  ==========================================

The row-sum fault passes ``backpressure``, whose bounded record set absorbs
wrong records while DROP_COUNT is high, and the bench scenes, which do not
predict fitted fields. The one-step slip stays inside the 12 cycles that the
schedule check allows for row writes, so the bench cannot see it. The
summary prints the ``fit_worst`` figure as an offset from the shortest
schedule to show such a slip.

By hand, the 3-lane workload case with word 9 set to 4 was run on the
4-lane copy. All 150 records matched, the 80 clipped among them, and
FIT_CYCLES_MAX was 360. The run failed only on
``workload.clipped_interval`` (467 cycles against 375), which is a property
of the stimulus. ``backpressure`` on the same case passed.

Not run
-------

* ``workload`` and ``backpressure`` at 4 lanes in the check, for want of a
  4-lane workload case.
* The sign-off's own simulator at 3 and 4 lanes, netlists at either count,
  and the coverage and mutant checks.
* Synthesis and timing at 3 or 4 lanes.
