release-1.3: revision B0 signed off at 140 and 150 MHz
======================================================

Release 1.3 is commit e85432f, revision B0: the all-layer revision that
takes revision A1's function into its sources and is closed at the 150 MHz
speed grade with no deliberate clock offset. On a clean checkout of that
commit, with an empty HOME, ``make signoff SIGNOFF_FLAGS=--record`` built B0
from the sources to GDS and its views, ran the whole sign-off of
``signoff/icicle_gss.toml`` (140 MHz) and ``signoff/icicle_gss_150.toml``
(150 MHz) on the same files, and then every own check (run clean-06, 3,016 s,
exit 0). Both runs recorded their figures in ``runs/signoff.csv``, committed
after the release commit. ``signoff run CONFIG --release`` of both
configurations then ran on the same checkout (run release-1.3).
``signoff/pending`` is empty, ``tb/pending`` does not exist, and ``tb/``
equals the lock.

Run clean-06
------------

140 MHz, ``signoff/icicle_gss.toml``:

.. code-block:: text

   PASS  slack     setup/func/slow_1p08V_125C 0.65198 ns, u_fitter.u_solver.select_a_q[2] to mac_a_q[4]
                   hold/func/fast_1p32V_m40C 0.061282 ns, u_detector.window_value[165] to u_window1 A_DIN[5]
   PASS  coverage  lines 99.151 %, branches 98.276 %
   PASS  mutants   all 28 of 30 caught, control 19 of 20 caught (the three known survivors)
   PASS  power     74.79 mW on the run test=workload
   PASS  ir        drop/VDD 0.22667 % (at most 3)
   PASS  goals     9 of 9 (die_area_um2 3,470,290 at most 3,609,300)
   SIGNOFF PASS icicle_gss: 30 passed; not applicable: frozen, levels, faults, record

150 MHz, ``signoff/icicle_gss_150.toml``:

.. code-block:: text

   PASS  slack     setup/func/slow_1p08V_125C 0.17698 ns, the same path
                   hold/func/fast_1p32V_m40C 0.061262 ns
   PASS  power     80.10 mW on the run test=workload,period_ns=6.666
   PASS  ir        drop/VDD 0.24283 % (at most 3)
   PASS  goals     10 of 10 (period_ns 6.667 at most 6.667)
   SIGNOFF PASS icicle_gss_150: 30 passed; not applicable: frozen, levels, faults, record

Every own check passed: the flow's checks in both modes, the plan check
(69 clusters of 69, chains 1,690 or 1,691 and 88), the slice check (1,871
registers, 0 outside), the four-state reset and merge latency at 7.142 and
6.666 ns on the RTL and the synthesized, placed and routed netlists
(``XRESET PASS`` 16 times, ``LATENCY PASS`` 6 times), the scan shift on the
placed and routed netlists, the layout figures at both corners, the view
check with the 150 MHz and with the 140 MHz constraints (``check_views: PASS,
0 failures`` twice) and the view check on its three bad inputs, where it
failed each time as it must.

Run release-1.3
---------------

.. code-block:: text

   PASS  lock      3 of 3 items passed
   PASS  rebuilt   5 of 5 items passed
   PASS  drc       3 of 3 items passed
   PASS  lvs       11 of 11 items passed
   PASS  record    24 of 24 items passed
   SIGNOFF PASS icicle_gss: 31 passed; not applicable: frozen, levels, faults

   PASS  lock      2 of 2 items passed
   PASS  goals     10 of 10 items passed
   PASS  record    24 of 24 items passed
   SIGNOFF PASS icicle_gss_150: 31 passed; not applicable: frozen, levels, faults

Both release runs took about 11 minutes. Their notes repeat what the
README lists as not checked: the SRAMs are black boxes in DRC and LVS, the
kit's extra rules and density were not run, IR drop has ideal supplies,
power leaves out glitches, and three mutants of each draw were set aside by
rule (idle RAM pins, unused reads, scan mode) and redrawn.

The LEF's 461 pins have the same edges, layers, order, pitch and first pin
centres as release 1.2's LEF. That was a one-off comparison of the two
files, run once and not kept as a check.

CI (``.ci/run``) on a clean checkout of e85432f with an empty HOME passed 20
of 20 steps in 26 minutes (run ci-1.3).
