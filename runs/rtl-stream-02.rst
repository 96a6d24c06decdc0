rtl-stream-02: why the event head register failed only in the coverage build
============================================================================

The show-ahead head register for the event output queue (commit 09f079d,
taken back in 150ac4e, run record rtl-stream-01) failed the ``backpressure``
run on ``gap.event_set`` in the sign-off's coverage build of the testbench,
while the plain build passed. We rebuilt that variant on top of release 1.3's
RTL and traced the failure to the simulator. Verilator 5.046, with
``--coverage-line``, reads a select of an element wider than 64 bits with the
index of its previous evaluation when the index is a function call. The head
register's ``head_advance`` was such a select. The testbench is not involved.

Cause
-----

``head_advance`` was written as ``entries[next_pointer(read_pointer)]``,
with 96-bit entries. Verilator emits the call as a statement expression. In
the plain build it evaluates that expression in place, once inside the
select and once in the select's bound check. In the coverage build the
function body also increments a line coverage counter, and the call is then
evaluated only once, into a temporary that holds the select's bit offset (96
times the next pointer). That assignment sits inside the bound check, but
the word index and shift of the 96-bit select are computed from the same
temporary a few lines earlier. The select therefore uses the offset of the
previous evaluation. From ``Vbench___024root___nba_sequent__TOP__11`` of the
coverage build, shortened:

.. code-block:: text

   __VExpandSel_WordIdx_2 = (IData)(u_queue__DOT____Vxrand_he4ce5df2__0) >> 5U;
   __VExpandSel_LoShift_2 = 0x1fU & (IData)(u_queue__DOT____Vxrand_he4ce5df2__0);
   ...
   __Vtemp_6 = (0x017fU >= ([&]() {
           u_queue__DOT____Vxrand_he4ce5df2__0 = 0x1ffU & (0x60U * next_pointer(read_pointer));
       }(), u_queue__DOT____Vxrand_he4ce5df2__0));
   if (__Vtemp_6) { __Vtemp_7 = entries[... __VExpandSel_WordIdx_2 ...]; }

The stale index differs from the right one only when ``read_pointer`` moved
at the previous edge, so the fault shows on the second of two pops in a row
with at least two records queued. The head then shows the record that was
just taken once more, and the last record of the burst is never offered,
because ``evt_valid`` falls with the queue empty.

The failing case
----------------

Run ``backpressure``, gap scene, track 8. ``evt_ready`` rises, the record
at angle 0x108 that was held on the port since 322,014.925 ns is taken, and
the four records of track 0x5000 with one row at angles 0x118, 0x128, 0x138
and 0x148 follow back to back. Edges are the bench's count of ``clk`` rising
edges from time zero at 7.142 ns. The record is the one the bench takes at
that edge (``evt_valid`` and ``evt_ready`` high).

======  ===========  ==================  ===========  ===========
Edge    Time (ns)    ``read_pointer``,   Record,      Record,
                     level after edge    plain        coverage
======  ===========  ==================  ===========  ===========
45,982  328,399.873  0, 3                0x108        0x108
45,983  328,407.015  1, 3                0x118        0x118
45,984  328,414.157  2, 2                0x128        0x118 again
45,985  328,421.299  3, 1                0x138        0x128
45,986  328,428.441  0, 0                0x148        0x138
======  ===========  ==================  ===========  ===========

At edge 45,982 ``read_pointer`` wraps from 3 to 0 with a pop due next. The
coverage build then keeps ``gen_head_register.head_advance`` at
``entries[0]`` (0x118), where it should be ``entries[1]`` (0x128), so
``head_q`` loads the 0x118 record again at edge 45,983. The bench reports::

   328414157 NOTE record outside the expected set: track 5000 angle 0118 amp 00235a cs 0000 ct 000 rows 1 clip 0 fit 0 low 00
   376251273 NOTE expected record never left: track 5000 angle 0148 amp 0023f0 cs 0000 ct 000 rows 1 clip 0 fit 0 low 00
   376251273 ERROR gap.event_set: 1 expected records missing, 1 records outside the set

The first divergence of the two builds is earlier, at edge 16,003
(114,289.855 ns) in the workload part of the same run. There the record of
track 0x0400 at angle 0x0112 was taken a second time at edge 16,005. That
part allows up to four times DROP_COUNT records outside the set (DROP_COUNT
was 294), so nothing failed there.

Evidence
--------

We rebuilt the bench with the sign-off's own Verilator command lines (from
``build.log.cmd`` of its bench and coverage folders) and ran
``+test=backpressure`` with ``+verilator+seed+1``. The two command lines
differ only in ``--coverage-line`` and in the sign-off's clock and reset
probe, which the bench build binds and the coverage build does not.

========================================  ============  ============
Build                                     Head          RTL of
                                          register      release 1.3
========================================  ============  ============
plain, with the probe                     PASS          PASS
plain, without the probe                  PASS          not run
``--coverage-line``, without the probe    FAIL          PASS
``--coverage-line``, with the probe       FAIL          not run
========================================  ============  ============

The NOTE lines of the three passing builds of the ``backpressure`` run are
identical, so the head register gives the same records as the read select
when it is simulated correctly. With ``--trace`` and a bound ``$dumpvars``
module the verdicts stayed the same. A comparison of the two traces (the
bench's top level, the top module's signals and all of ``u_event_out``)
found ``head_advance`` (and ``head_popped``, which follows it) as the first
signal to differ, one cycle late, with every signal that it depends on equal
in both builds.

A small test of four entries, ``ahead = entries[next_pointer(pointer)]``
with a pointer that steps every cycle, built with ``--binary --timing``,
gave the following over 20 checked cycles:

========================================================  ==========
Form and build                                            Wrong
                                                          cycles
========================================================  ==========
96-bit entries, plain                                     0
96-bit, ``--coverage-line``, ``--x-assign`` unique,       19 each
fast or 0
65-bit, ``--coverage-line``                               19
64-bit and 32-bit, ``--coverage-line``                    0
96-bit, ``--coverage-toggle`` or ``--coverage-user``      0
96-bit, ``--coverage-line``, function without a branch    19
96-bit, ``--coverage-line``, index ``pointer + 2'd1``     0
96-bit, ``--coverage-line``, index from a signal          0
========================================================  ==========

No other select index in ``rtl/`` is a function call. A scan of the
generated C++ for a temporary that a function reads before it assigns it
found this one place in the coverage build of the variant, and none in the
coverage builds of release 1.3's RTL and of the fixed variant, nor in any
plain build. The scan looks for that one pattern only, so it does not show
that the coverage build has no other fault of this kind.

Fix
---

Commit ad990e6 puts the head register back with the next read pointer in a
signal of its own (``following_pointer``) and indexes ``entries`` with it.
Nothing else changed. Commit 973d96d takes the head register out again, so
the branch's RTL equals main. The variant stays in ad990e6 for a later cut
of ``evt_data``. The fix changes no function, but its timing was not run
again. Run stream-02 in run record rtl-stream-01 has the figures of the form
without it.

=======================  =============  ================  ========  ========
Run                      RTL            ``backpressure``  Lines     Branches
                                        plain, coverage   (%)       (%)
=======================  =============  ================  ========  ========
stream-04 and stream-05  09f079d's      PASS, FAIL        none      none
                         variant
stream-06                ad990e6        PASS, PASS        99.154    98.293
stream-07                973d96d        PASS, PASS        99.151    98.276
                         (as main)
=======================  =============  ================  ========  ========

In stream-04 the coverage build matched 28 of 29 gap records. In stream-06
its ``backpressure`` NOTE lines equal those of the plain build of release
1.3's RTL.

What was run
------------

- stream-04: ``signoff run signoff/icicle_gss.toml --only
  lock,design,bench,coverage --out build/signoff/cov`` on 09f079d's variant.
  lock, design and bench passed (12 of 12 runs), and coverage failed on
  ``run test=backpressure``.
- stream-05: the same with ``--only lock,design,bench``, SIGNOFF PARTIAL
  with all three passing.
- stream-06 and stream-07: ``--only lock,design,bench,coverage`` on the RTL
  of ad990e6 and at 973d96d, all four groups passing.
- The own builds, traces and small test above, with Verilator 5.046 and at
  most four compile jobs.

Not run on the variant: mutants, gatesim, synthesis, the equivalence check,
timing and the 150 MHz grade. Whether the coverage build misreads other
forms (a function call elsewhere in a wide expression, say) was not tried.
Nothing in the project keeps a function call out of a wide select index, so
the fault can come back, and it shows only in the coverage build, where a
stale value that no checked output depends on would pass unseen.
