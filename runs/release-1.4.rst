release-1.4: revision C0 signed off at 140 and 150 MHz with both power goals met
==================================================================================

Release 1.4 is commit 86b115b, revision C0: revision B0 with 53 clock gates
on its rarely loaded register banks and no other change. On a clean
checkout of that commit, with an empty HOME, ``make signoff
SIGNOFF_FLAGS=--record`` built C0 from the sources to GDS and its views, ran
the whole sign-off of ``signoff/icicle_gss.toml`` (140 MHz) and
``signoff/icicle_gss_150.toml`` (150 MHz) on the same files, and then every
own check (run clean-10, 3,882 s, exit 0). Both runs recorded their
figures in ``runs/signoff.csv``, committed after the release commit; they
equal, figure by figure, those of run clean-08 on a04a57c, whose sources
differ from 86b115b only in the Makefile's stamp rule. ``signoff run CONFIG
--release`` of both configurations then ran on the same checkout (run
release-1.4). ``signoff/pending`` is empty, ``tb/pending`` does not exist,
and ``tb/`` equals the lock.

Run clean-10
------------

140 MHz, ``signoff/icicle_gss.toml``:

.. code-block:: text

   PASS  slack     setup/func/slow_1p08V_125C 0.62867 ns, u_fitter.u_solver.select_b_q[30] to mac_b_q[1]
                   hold/func/fast_1p32V_m40C 0.057979 ns, u_detector.window_value[111] to u_window2 A_DIN[11]
   PASS  clocks    slew/func/typ_1p20V_25C 128.6 ps (at most 150), 0 of 11921 pins over
   PASS  coverage  lines 99.158 %, branches 98.29 %
   PASS  mutants   all 29 of 30 caught, control 18 of 20 caught
   PASS  power     54.89 mW on the run test=workload
   PASS  ir        drop/VSS 0.21433 % (at most 3)
   PASS  goals     power_mw 54.89 (at most 60), die_area_um2 3.4011e+06 (at most 3.6093e+06)
   SIGNOFF PASS icicle_gss: 30 passed; not applicable: frozen, levels, faults, record

150 MHz, ``signoff/icicle_gss_150.toml``:

.. code-block:: text

   PASS  slack     setup/func/slow_1p08V_125C 0.15367 ns, the same path
                   hold/func/fast_1p32V_m40C 0.057979 ns
   PASS  power     58.78 mW on the run test=workload,period_ns=6.666
   PASS  ir        drop/VSS 0.22967 % (at most 3)
   PASS  goals     period_ns 6.667 (at most 6.667), power_mw 58.78 (at most 64)
   SIGNOFF PASS icicle_gss_150: 30 passed; not applicable: frozen, levels, faults, record

The figures equal those of runs clean-07 (d6b2e89), clean-08 (a04a57c)
and clean-09 (86b115b), and ``runs/signoff.csv`` as clean-10 wrote it
equals clean-08's byte for byte.

Own checks of ``make signoff``, in the same run, all passing: the flow's
checks in both modes, the plan check (chains 1,690 or 1,691 and 88, 62
spare clusters of 620 cells) and the slice check (1,871 registers in 41
slices), the four-state reset and merge latency at 7.142 and 6.666 ns on
the RTL and the synthesized, placed and routed netlists (``XRESET PASS`` 16
times, ``LATENCY PASS`` 6 times), the scan shift through all eight chains
(11,921 flops) on the placed and routed netlists (``SCAN PASS`` twice), the
layout figures at both corners, the view check under the 150 MHz and the
140 MHz constraints (``check_views: PASS, 0 failures`` twice) and on its
three bad inputs, where it failed each time as it must, ``make lockstep``
(24 of 24 runs equal at every port) and its bad input (2 runs differ, as
they must), ``make sram-clocks`` (table below), ``make boundary-refill``
(20,915 words on each collector and 12 refilled samples, 0 wrong, at both
periods), ``make register-copies`` (24 runs, 41,805 sweep cycles, 306 level
reads), ``make free-map-rows`` (every run at both periods, 66,344 releases
and row writes in the longest), ``make equiv-release`` (equivalent, exit 0)
and its bad input (not equivalent, exit 1, as it must). ``make signoff``
ended with exit 0 after 3,882 s, with CI's run ci-16 beside it for its
first 19 minutes.

Clock arrival at each SRAM and at a capture register of its read data
(``make sram-clocks``: the capture register of the worst setup path and of
the worst hold path from the SRAM's clock pin), in ns:

.. code-block:: text

   SRAM             corner  setup: SRAM  capture  diff   hold: SRAM  capture  diff
   u_descriptor0    slow           2.02     1.92  -0.10        1.79     2.20  0.41
   u_descriptor1    slow           1.97     1.90  -0.07        1.75     2.22  0.47
   u_window0        slow           1.99     1.90  -0.09        1.77     2.19  0.42
   u_window1        slow           2.06     1.92  -0.14        1.82     2.24  0.42
   u_window2        slow           1.99     1.99   0.00        1.77     2.30  0.53
   u_window3        slow           2.08     1.90  -0.18        1.85     2.32  0.47
   u_descriptor0    fast           0.89     0.83  -0.06        0.78     0.97  0.19
   u_descriptor1    fast           0.86     0.83  -0.03        0.76     0.95  0.19
   u_window0        fast           0.88     0.83  -0.05        0.78     0.97  0.19
   u_window1        fast           0.93     0.85  -0.08        0.81     0.99  0.18
   u_window2        fast           0.88     0.88   0.00        0.78     1.03  0.25
   u_window3        fast           0.92     0.83  -0.09        0.82     1.05  0.23

Earlier clean runs of release 1.4's sources
-------------------------------------------

* clean-08, on a04a57c: both grades SIGNOFF PASS with these figures, and
  the own checks passed up to the second bad input of the view check, where
  the machine's disk filled with the build folders of this and earlier runs
  and ``make signoff`` stopped. The machine was replaced before the
  remaining own checks and the release runs had finished.
* clean-09, on 86b115b: the run folder held no lock files beside the
  checkout, so sign-off's lock check was not applicable and compared
  nothing (29 checks passed in each run, figures unchanged); every own
  check passed. It is not a release run, and clean-10 ran with the lock
  in place.

Run release-1.4
---------------

``signoff run CONFIG --release`` on the clean-10 checkout, one
configuration after the other, after ``make signoff`` had ended:

.. code-block:: text

   PASS  lock      3 of 3 items passed
   PASS  rebuilt   5 of 5 items passed
   PASS  lvs       11 of 11 items passed
   PASS  drc       3 of 3 items passed
   PASS  goals     10 of 10 items passed
   PASS  record    24 of 24 items passed
   SIGNOFF PASS icicle_gss: 31 passed; not applicable: frozen, levels, faults

   PASS  lock      2 of 2 items passed
   PASS  rebuilt   5 of 5 items passed
   PASS  lvs       11 of 11 items passed
   PASS  drc       3 of 3 items passed
   PASS  goals     11 of 11 items passed
   PASS  record    24 of 24 items passed
   SIGNOFF PASS icicle_gss_150: 31 passed; not applicable: frozen, levels, faults

The runs took 955 s and 972 s. Their notes repeat what the README lists as
not checked: the SRAMs are black boxes in DRC and LVS, the kit's extra
rules and density were not run, IR drop has ideal supplies, power leaves
out glitches, three mutants were set aside by rule and redrawn, and the
comparison of the routed netlist with the RTL rests on random cycles for
631 of its 37,287 compare points. The checkout stayed clean: the record
that ``--record`` wrote equals the committed ``runs/signoff.csv``.

The survivors are release 1.3's two, the fitter's read grant term
``!fitter_read`` stuck at 1 and the control mutant that leaves
``sweep_count_q`` without reset (each answered by an assertion of the
locked testbench), and control mutant 94, one inverted
term of a free map group's gate enable, which ``make free-map-rows`` catches
beside the locked testbench (README, section "What is closed and what is
open").

CI (``.ci/run``) on a clean checkout of 86b115b with an empty HOME passed
26 of 26 steps in 1,123 s (run ci-16), beside clean-10's ``make signoff``,
and on b94dd11, whose changes after 86b115b are records and documents, in
906 s with nothing else running (run ci-17).
