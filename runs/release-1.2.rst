release-1.2: revision A1 signed off
===================================

Release 1.2 is commit 2d37af8. It is revision A1 of the layout: release
1.1's layout (revision A0) with two read-only register fields added on
Metal1 to Metal3 by a metal-only ECO on 18 of A0's spare cells (run
eco-a1). On a clean checkout of that commit, with an empty HOME, ``make
signoff SIGNOFF_FLAGS=--record`` built A0 from the sources to GDS, its
views, its whole sign-off and its own checks, and then the patched copy, its
reference synthesis, the ECO, A1's views, A1's whole sign-off and A1's own
checks (run clean-05). Both runs recorded their figures in
``runs/signoff.csv``, where A0's stayed as release 1.1 recorded them.
``signoff run signoff/icicle_gss_a1.toml --release`` then ran on the same
checkout (run release-1.2). ``signoff/pending`` is empty, ``tb/pending``
does not exist, and ``tb/`` is release 1.0's.

Run clean-05
------------

Revision A0, ``signoff/icicle_gss.toml``:

.. code-block:: text

   PASS  rebuilt   5 of 5 items passed
   N/A   record    22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS icicle_gss: 30 passed; not applicable: frozen, levels, faults, record

Revision A1, ``signoff/icicle_gss_a1.toml``:

.. code-block:: text

   PASS  frozen    15 of 15 items passed
                   ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
                   layer/Via3 ... layer/TopMetal2: 0 changes
   PASS  goals     15 of 15 items passed (cells added, removed, resized and moved 0, nets rerouted 47)
   PASS  equiv     6 of 6 items passed
   PASS  coverage  lines 99.124 % (at least 90), 2262 of 2282 covered
                   branches 98.129 % (at least 90), 944 of 962 covered
   PASS  mutants   all 93.333 % (at least 85), 28 of 30 caught
                   control 95 % (at least 70), 19 of 20 caught
   PASS  slack     setup/func/slow_1p08V_125C 0.14602 ns, u_detector.window_value[21] to window_left[0]
                   hold/func/fast_1p32V_m40C 0.049737 ns
   PASS  drc       ran 590 KLayout rules, 0 violations
   PASS  lvs       compared 215614 instances, 93034 nets and 461 ports; 0 opens, 0 shorts
   PASS  ir        drop/VSS 0.24017 % (at most 3)
   PASS  power     73.81 mW on the run test=workload,cases=cases, corner typ_1p20V_25C
   N/A   record    22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS icicle_gss_a1: 31 passed; not applicable: levels, faults, record

Every own check of both revisions passed: for A0 the flow's checks in both
modes, the plan and slice checks, the four-state reset, merge latency and
scan shift on the synthesized, placed and routed netlists, the layout
figures and the view check (``check_views: PASS, 0 failures``); for A1 the
ECO table's logic check on A0's netlist, the route check (0 violations near
added wires, 0 antenna), the plan check against the ECO table (``plan
check: pass``, dont_touch reported as not checked on a DEF), the mask
comparison (``changed masks: Metal1.drawing Metal2.drawing Via1.drawing
Via2.drawing Metal3.drawing``, result PASS), the four-state reset, merge
latency and scan shift on A1's routed netlist, the LEF pin comparison (461
pins equal) and A1's view check in both modes at both corners.

Run release-1.2
---------------

.. code-block:: text

   PASS  lock      2 of 2 items passed
   PASS  rebuilt   5 of 5 items passed
   PASS  frozen    15 of 15 items passed
   PASS  drc       3 of 3 items passed
   PASS  lvs       11 of 11 items passed
   PASS  goals     15 of 15 items passed
   PASS  record    24 of 24 items passed
   SIGNOFF PASS icicle_gss_a1: 32 passed; not applicable: levels, faults

A0 against A1
-------------

=======================================  =========  =========
Figure                                   A0         A1
=======================================  =========  =========
Setup WNS, slow corner (ns)              +0.146     +0.146
Hold WNS, fast corner (ns)               +0.050     +0.050
Power at the workload, typical (mW)      73.80      73.81
Static IR drop                           0.24%      0.24%
Spare cells used                         0          18
Nets rerouted                            --         47
Masks changed                            --         5
Synthesized cells (reference)            76,499     78,446
=======================================  =========  =========

A1's worst setup path is A0's (``u_detector.window_value[21]`` to
``window_left[0]``, 0.14602 ns in both), and so is its worst hold path
(``u_linker.desc_write`` to ``u_descriptor1`` A_WEN at the fast corner,
0.049737 ns against 0.049736). The slack of the ECO's own paths, from DROP_COUNT and the held
address into ``ack_rdata``, was not reported separately.
CI (``.ci/run``) ran on a clean checkout of the same commit with an empty
HOME beside clean-05 and passed 24 of 24 steps in 34 minutes (run ci-1.2).

The README of the release commit still held placeholders for these figures.
The commits after it fill them in, add the run records, the sign-off record
``runs/signoff.csv``, notes in the integration notes and ``tools/README.rst``,
and the ECO picture with its script (``eco/a1/picture.py``, ``make
a1-picture``). They change no source, no script or setting of either
revision's build, and no sign-off configuration.
