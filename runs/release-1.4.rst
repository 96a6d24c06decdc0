release-1.4: revision C0 signed off at 140 and 150 MHz with both power goals met
==================================================================================

Release 1.4 is commit a04a57c, revision C0: revision B0 with 53 clock gates
on its rarely loaded register banks and no other change. On a clean
checkout of that commit, with an empty HOME, ``make signoff
SIGNOFF_FLAGS=--record`` built C0 from the sources to GDS and its views, ran
the whole sign-off of ``signoff/icicle_gss.toml`` (140 MHz) and
``signoff/icicle_gss_150.toml`` (150 MHz) on the same files, and then every
own check (run clean-08). Both runs recorded their figures in
``runs/signoff.csv``, committed after the release commit. ``signoff run
CONFIG --release`` of both configurations then ran on the same checkout
(run release-1.4); the first of them started while ``make signoff``'s last
own checks were still running, never beside another sign-off run.
``signoff/pending`` is empty, ``tb/pending`` does not exist, and ``tb/``
equals the lock.

Run clean-08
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

The figures equal those of run clean-07 on d6b2e89, whose ``make signoff``
stopped at its first own check on a fault of the own checks' Makefile
(mended in 505d540).

@OWN@

Run release-1.4
---------------

@RELEASE@

The control mutants' survivors are release 1.3's ``sweep_count_q`` reset
(answered by the locked testbench's assertion) and mutant 94, one inverted
term of a free map group's gate enable, which ``make free-map-rows`` catches
beside the locked testbench (README, section "What is closed and what is
open").

CI (``.ci/run``) on a clean checkout with an empty HOME: @CI@
