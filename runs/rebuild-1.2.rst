rebuild-1.2: release 1.2 from its own commit, past its failing lock
=====================================================================

Main's testbench lock now holds revision A1's testbench, so the lock check
of releases 1.0 to 1.2, whose checkouts carry release 1.0's testbench, fails,
and their ``make signoff`` stops after its first sign-off run. This run took
release 1.2 (commit 2d37af8) on a clean checkout with an empty HOME and ran
each command of its ``make signoff`` on its own, as the README gives them,
so that every check ran.

================================================================  ======  ===========================
Command                                                           Result  Time
================================================================  ======  ===========================
``make build/flow/8_final.gds views``                             pass    160 s
``signoff run signoff/icicle_gss.toml`` (A0)                      FAIL    679 s; lock fails, 30 pass
``make checks``                                                   pass    2 s
``make xreset netlist-latency scan-shift own-final``              pass    57 s
``make layout-figures``                                           pass    129 s
``make check-views``                                              pass    175 s
``make a1-design a1-synth a1-check-logic a1-layout a1-views``     pass    120 s
``signoff run signoff/icicle_gss_a1.toml`` (A1)                   FAIL    965 s; lock and record
                                                                          fail, 30 pass
``make a1-check-plan a1-masks a1-own a1-check-views``             pass    495 s
================================================================  ======  ===========================

A0's sign-off passed every check but the lock, whose report reads::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 2 of 5 locked files are missing or changed: tb/gss_tb_pkg.sv, tb/icicle_gss_tb.sv
    SIGNOFF FAIL icicle_gss (not signed off): 30 passed; failed: lock; not applicable: frozen, levels, faults

A1's sign-off passed every check but the lock and the record::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for icicle_gss_a1: run once with --record, and commit it
    SIGNOFF FAIL icicle_gss_a1 (not signed off): 30 passed; failed: lock, record; not applicable: levels, faults

The record fails because A1's rows of ``runs/signoff.csv`` were committed
after the release commit, from run clean-05 on that commit; the release run
(release-1.2) read them. The figures of both runs are release 1.2's: setup
+0.146 ns and hold +0.050 ns, 73.81 mW (A1), frozen 15 of 15, and the own
checks (reset, latency, scan shift, views in both modes at both corners,
plan check against the ECO table, masks) all passed.
