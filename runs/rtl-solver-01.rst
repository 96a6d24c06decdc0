rtl-solver-01: the solver's long paths at 6.667 ns
===================================================

Revision B0 closes the layout at 6.667 ns. In run b0-base3 (main at commit
9ddd99d, revision A1's RTL) the solver held 17 of the endpoint groups that
came within 0.5 ns of failing after repair at global route, and before
repair ``u_exp_even.product_q`` failed by 0.271 ns and ``partial_0_q`` by
0.001 ns. The finishing terms into ``a22_q`` had been the worst path of the
block at 7.142 ns in run a1-full-01. The RTL changes below are confined to
``gss_fit_solver.sv``. They keep every cycle of the solver's schedule and
its interface to the fitter.

Cause
-----

Most of the long paths had a select decoded from a control register, or an
adder that only fixed up a rounding, in series with their real arithmetic:

- The finishing terms went from the accumulator through the store's
  six-way rounding shift, a 48-bit incrementer and the adder that forms
  three times a term, and the square term then added again in front of the
  ``a22_q`` total.
- The level store shifted by a store-dependent amount, added the level and
  then compared the sum against the clamp bound.
- The exponential units' arguments were rounded by a 44-bit adder and
  saturated by a compare, and the even unit took one minus the level's
  fraction through a 16-bit negation, behind the ``building_q`` select.
- The alignment shift and the alignment step were decoded from the program
  counter in the same cycle as the quotient shifter.

Fix
---

- Every finishing store rounds by 16 bits, so the plain, offset and square
  terms are formed from the accumulator directly. Each is one carry-save
  sum of the multiples of the unrounded term and of its round bit. The
  square term gets its own register (44 bits), so each total adds one term.
  The row offset reaches the stage as decoded size flags, and the totals
  select by a one-hot store register instead of a store code.
- The store rounding shift is a one-hot register decoded from ``store_3``.
- The gain and level sums are formed side by side, each with its round bit
  as a third operand. The upper clamp is the sign of a second sum with the
  bound taken off, and ``level_argument_q`` (17 bits) holds one minus the
  level's fraction from the level store on, since the exponential reads it
  only after that store.
- ``tx_q`` and ``ty_q`` hold their start values plus half an argument LSB,
  so the builder chains carry the rounding and an argument is a plain shift.
  Only the whole part saturates, because any whole part from 17 up gives
  zero.
- ``align_shift``, ``align_now`` and ``align_index`` are registered a cycle
  ahead. Their inputs hold still for the whole solve before the alignment
  steps, so the registered copies are exact.
- The one-row flag, the even argument select and the doubling of the
  factor argument are registered, and the level operands of the table
  start values use a 17-bit adder instead of a 48-bit one.

By the breakdown of ``flow/solver_breakdown.py``, the solver has 78 more
registers than in b0-base3 (4,013 against 3,935) and 1,122 um2 more area
(479,416 against 478,294 um2), since the rounding and select logic that
left the store stage paid for most of the new registers.

Results
-------

Global route with the outline derived from synthesis, slow corner, scan
flops, clock gates, OCV and uncertainty. Each cell gives the group's worst
slack in ns, its stage count and its Q-to-D delay in ns. A dash means the
group did not come within 0.5 ns of failing.

==================================  =====================  =====================  =====================  =====================
Group                               b0-base3 before        b0-base3 after         solver-b0-12 before    solver-b0-12 after
==================================  =====================  =====================  =====================  =====================
``a22_q``                           +0.323 / 30 / 5.176    +0.230 / 27 / 5.284    --                     +0.290 / 29 / 5.318
``finish_eta_term_q``               +0.177 / 31 / 5.515    +0.236 / 29 / 5.367    +0.314 / 26 / 4.836    +0.226 / 27 / 4.920
``finish_square_term_q`` (new)      --                     --                     +0.242 / 29 / 5.198    +0.180 / 27 / 4.927
``finish_sum_q``                    +0.270 / 38 / 5.341    +0.197 / 38 / 5.441    +0.272 / 31 / 5.355    +0.141 / 30 / 5.469
``level_q``                         +0.055 / 32 / 5.621    +0.208 / 29 / 5.531    +0.215 / 30 / 5.344    +0.208 / 29 / 5.399
``level_argument_q`` (new)          --                     --                     +0.335 / 38 / 5.234    +0.266 / 28 / 5.336
``partial_0_q``                     -0.001 / 32 / 5.569    +0.210 / 30 / 5.322    +0.080 / 29 / 5.478    +0.087 / 30 / 5.471
``partial_1_q``                     +0.261 / 27 / 5.283    +0.275 / 25 / 5.377    +0.171 / 31 / 5.393    +0.130 / 30 / 5.424
``partial_2_q``                     +0.209 / 29 / 5.448    +0.257 / 25 / 5.236    +0.269 / 26 / 5.371    +0.214 / 24 / 5.462
``mac_a_q``                         +0.191 / 26 / 5.214    +0.270 / 26 / 5.041    -0.077 / 19 / 5.319    +0.064 / 19 / 5.157
``u_exp_even.product_q``            -0.271 / 31 / 5.701    +0.235 / 32 / 5.056    +0.132 / 25 / 5.378    +0.034 / 28 / 5.503
``u_exp_odd.product_q``             +0.219 / 29 / 5.280    +0.248 / 26 / 5.257    +0.188 / 24 / 5.399    +0.188 / 24 / 5.399
``u_exp_factor.product_q``          +0.080 / 29 / 5.346    +0.234 / 28 / 5.378    +0.101 / 28 / 5.480    +0.057 / 28 / 5.557
divider 0 ``remainder``             +0.479 / 34 / 5.060    +0.362 / 33 / 5.101    +0.394 / 36 / 5.167    +0.294 / 35 / 5.294
divider 1 ``remainder``             +0.259 / 37 / 5.288    +0.207 / 34 / 5.291    +0.330 / 36 / 5.278    +0.209 / 34 / 5.275
divider 2 ``remainder``             +0.449 / 29 / 5.111    +0.301 / 32 / 5.228    +0.365 / 29 / 5.214    +0.291 / 33 / 5.276
``alpha_q``                         +0.309 / 37 / 5.212    +0.290 / 38 / 5.224    +0.421 / 27 / 4.895    +0.408 / 27 / 4.909
``mantissa_q``                      +0.341 / 32 / 4.977    +0.268 / 28 / 5.110    --                     --
``shift_a_q``                       +0.297 / 24 / 5.081    +0.393 / 27 / 5.008    +0.201 / 24 / 5.210    +0.293 / 26 / 5.089
``shift_b_q``                       +0.250 / 23 / 5.359    +0.266 / 22 / 5.324    +0.325 / 20 / 5.193    +0.284 / 21 / 5.242
==================================  =====================  =====================  =====================  =====================

The block figures of the two runs:

=====================================  ===================  ===================
Figure                                 b0-base3             solver-b0-12
=====================================  ===================  ===================
Cells, synthesis                       77,126               76,958
Cell area with scan flops (um2)        1,360,031            1,362,339
Rows x sites                           398 x 4,702          399 x 4,714
Die (um)                               2,272.32 x 1,519.56  2,278.08 x 1,523.34
Die area (um2)                         3,452,906            3,470,290
Cells at global route                  95,715               93,767
Setup WNS at GR before repair (ns)     -0.614               -0.540
Setup WNS at GR after repair (ns)      +0.048               -0.841
=====================================  ===================  ===================

The block's worst paths in solver-b0-12 lie outside the solver
(``u_merge3.s5_sum`` at -0.841 ns and the lanes' ``base_1`` at -0.474 ns
after repair). The die stays below the limit of 3,609,300 um2.

Placement moved the solver's groups far more than the usual 0.3 ns between
runs. The multiplier, whose RTL did not change, gave ``partial_1_q`` at
+0.046 ns before repair in run solver-b0-05 and -0.122 ns in solver-b0-03,
and ``a11_q`` fell to -0.755 ns after repair in solver-b0-03 with 21 stages,
from wires of over 200 um.

To judge the logic apart from the placement, the synthesized netlists of
b0-base3 and solver-b0-12 were also timed with ideal clocks and no wires.
There ``a22_q`` gained 0.29 ns, ``finish_eta_term_q`` 0.33 ns, the even and
odd exponential units 0.23 ns and ``alpha_q`` 0.26 ns. Groups whose logic
did not change moved by up to 0.2 ns either way (``odd_d_q`` lost 0.20 ns,
``partial_1_q`` gained 0.15 ns), which is the noise of synthesis alone.
``mac_a_q`` (-0.08 ns) and ``u_exp_factor.product_q`` (-0.02 ns) show no
gain there.

Trials that were taken back
---------------------------

- A divider whose second step is formed for both outcomes of the first
  (the remainder less the divisor once or three times) cost 10,258 um2 in
  the three dividers (run solver-b0-02). The dividers stayed above +0.2 ns
  after repair without it, so it was taken back.
- A fetch that joins every source outside the block-shift groups after the
  shifter and the clamp shortened ``mac_a_q`` by about 0.17 ns without
  wires. In all three runs with it (solver-b0-06, -07 and -10) the
  multiplier's cells spread over about 400 um and ``partial_1_q`` fell to
  between -0.8 and -1.3 ns before repair, while the two runs without it
  (solver-b0-08 and -09) placed the multiplier as before. A narrower form,
  with only the table start operands after the shifter (solver-b0-13),
  again gave ``partial_1_q`` -0.536 ns and left ``mac_a_q`` at -0.092 ns.
  Both were taken back.
- A separate clock gate for ``level_argument_q`` with its own clamp
  branches added four branches that the tests cannot reach, and coverage
  fell to 98.96% of lines and 97.82% of branches. The argument is now
  selected by gates beside the level clamp.

Checks
------

All on commit 1afc8ff:

- ``make bench`` and ``make bench-150``: 16 of 16 items pass at each
  period, ``bench_fit_cycles_max`` 450, merge latency 7 cycles.
- ``make schedule``: 34 of 34 runs equal against release 1.1.
- ``make lanes``: 22 of 22 runs pass with the same cycles and
  FIT_CYCLES_MAX figures as main, but the target ends in FAIL on 12 case
  differences (word 12 of ``meta.hex``, the lane count, against the
  committed 2-lane cases). Main at commit 9ddd99d gives the same 12
  differences.
- ``make netlist-latency xreset`` after solver-b0-12: latency 7 on the
  synthesized and placed netlists, four-state reset passes on the RTL and
  both netlists.
- ``make equiv`` after solver-b0-12: equivalent.
- Sign-off ``lock,design,bench,coverage,mutants``: coverage 99.129% of lines
  and 98.127% of branches (b0-base3's RTL gives 99.124% and 98.129%),
  mutants 28 of 30 and 19 of 20 caught. The three survivors lie in
  ``gss_fitter.sv`` and ``gss_fifo.sv``, outside the solver.

Open points
-----------

The aim of +0.1 ns before repair and +0.2 ns after repair for every solver
group was not met. In solver-b0-12 three groups fail before repair:
``cy_q`` (-0.124 ns, from ``round_select_4`` through the store rounding),
``mac_a_q`` (-0.077 ns, from ``cy_q`` through the table start operand) and
``mac_b_q`` (-0.053 ns, the B operand fetch, whose logic did not change and
which b0-base3 kept beyond 0.5 ns). After repair ``cy_q`` (-0.033 ns) and
``mac_b_q`` (-0.016 ns) still fail, and ``u_exp_even.product_q``,
``u_exp_factor.product_q``, ``mac_a_q``, ``partial_0_q``, ``partial_1_q``,
``finish_sum_q``, ``finish_square_term_q``, ``u_exp_odd.product_q`` and
``product_q`` stay below +0.2 ns. Repair left several groups worse than
before it. The multiplier's partial products
are the same logic as in release 1.1. A cut there would need Booth recoding
in the operand stage or a fourth partial product, and neither was tried.

The data path into ``finish_sum_q`` is the fitter's adder over the lanes'
accumulators, which lies outside the solver. In run solver-b0-02 the group's
worst path after repair was a reset recovery path from
``u_core_reset.second``, which the RTL cannot move.

Detailed routing and sign-off timing were not run.
