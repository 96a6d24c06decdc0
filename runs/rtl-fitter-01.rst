rtl-fitter-01: the fitter's long paths cut at 150 MHz
=====================================================

Without the skew buffers of release 1.1, run b0-base3 (commit 9ddd99d)
closed at 6.667 ns only after repair, and the fitter held the block's worst
paths. The longest ran from ``u_fitter.sweep_count_q`` through the decode of
the lanes' ``step`` input, the 12:1 sample multiplexer, the logarithm and the
row term adder into every lane's ``base_1`` (-0.614 ns before repair). The
same start reached ``best_intensity_q``, ``best_x_q`` and ``best_row_q``
through two serial 20-bit comparisons. Stage 3 of the lanes formed the
product from its two partial products and then added the rounding and the
base in a second carry chain (``value_t_3``, -0.420 ns).

Every change keeps the fitter's outputs cycle for cycle. ``sweep_count_q``,
``accept`` and ``sweeping`` are as they were. The lane pipeline keeps its
four stages, so the row sums are taken after the same 5 cycles.

What was changed
----------------

Sample select
  ``sample_select_q`` holds the step one-hot (6 bits at two lanes). It is
  loaded under the same conditions as ``sweep_count_q``, with the step of
  the counter's next value, so it always equals the decode of the counter.
  Each lane takes its sample through an AND-OR of its own six samples.

Logarithm and row term
  ``base_1`` holds the logarithm alone. The row term is registered once in
  the fitter (``row_term_q``, on the lanes' gated clock) and added to the
  base in stage 2.

Stage 3
  Stage 2 registers the whole addend of stage 3 (``addend_2``): the
  rounding constant, and in a log value cycle the base with the row term
  above it. Stage 3 therefore forms the rounded value in one three-operand
  sum from registers. The log value product is taken four times and the log
  weight product 256 times, which changes no result but leaves every value
  at a shift of 8 or 16 bits. ``value_3`` holds p or h for T0 and the moment
  product, so the moment product has no source multiplexer, and
  ``value_g_3`` holds h for the G terms. ``value_t_3`` and ``moment_g_3``
  are gone.

x and xi
  The parts of x, xi and the column index that come from the step and the
  centre are formed before the row's angle arrives, so one adder follows
  the angle offset instead of two. ``xi_square_3`` is cleared when G2 takes
  no term, which removes the enable after G2's product.

Best sample
  Every candidate is compared with every other and with the best so far
  side by side. One comparison a pair of lanes serves both lanes, and the
  lowest lane wins a tie as before. At two lanes this is one 20-bit
  comparator more.

Results
-------

The flow was run to global route with the outline derived from synthesis
(``make global-route CORE_ROWS= CORE_SITES=``). The runs were fit-01 (commit
0f2861f), fit-02 (55047ab), fit-03 (3f7c377), fit-04 (5a282c6) and fit-05
(c42d48c, the branch's RTL). fit-01 left lane 1's stage 3 at +0.065 ns
before repair, starting at ``weight_2``, and fit-02 still at +0.082 ns from
the partial products. fit-03 merged p and h into one register, which moved
G2's product onto ``value_3`` (+0.025 ns). fit-04 gave h its own register
again and fit-05 takes it after the value multiplexer.

Groups of the fitter at global route, before and after repair, from
``6_global_route_unrepaired_paths.txt`` and ``6_global_route_paths.txt``.
The reports list groups within 0.5 ns of failing, so "> +0.5" means not
listed. Stages and Q-to-D delay are those of the worst path before repair.

======================================  ===================  ===================  ==========  ==========
Group                                   b0-base3 before      fit-05 before        b0-base3    fit-05
                                        (stages, Q-to-D)     (stages, Q-to-D)     after       after
======================================  ===================  ===================  ==========  ==========
lane 0 ``base_1``                       -0.614 (34, 6.117)   +0.474 (27, 4.920)   +0.112      +0.495
lane 1 ``base_1``                       -0.411 (31, 5.877)   > +0.5               +0.048      > +0.5
``best_intensity_q``                    -0.156 (43, 5.806)   +0.458 (33, 5.090)   +0.241      +0.422
``best_x_q``                            -0.135 (43, 5.792)   +0.448 (33, 5.099)   +0.234      +0.500
``best_row_q``                          -0.092 (46, 5.757)   +0.486 (32, 5.032)   +0.221      +0.470
``best_found_q``                        +0.044 (43, 5.674)   > +0.5               +0.435      > +0.5
lane 1 ``value_t_3``, now ``value_3``   -0.420 (29, 5.905)   +0.378 (28, 5.301)   +0.165      > +0.5
lane 0 ``value_t_3``, now ``value_3``   +0.044 (31, 5.506)   > +0.5               +0.222      > +0.5
lane 1 ``value_g_3``                    > +0.5               +0.364 (26, 5.331)   > +0.5      > +0.5
lane 0 ``xi_square_1``                  +0.188 (29, 5.327)   > +0.5               +0.328      > +0.5
lane 0 ``operand_a_1``                  +0.249 (30, 5.219)   +0.409 (27, 4.996)   +0.353      +0.437
lane 0 ``term_g2_4``                    > +0.5               > +0.5               +0.208      > +0.5
lane 1 ``term_g2_4``                    +0.321 (28, 5.096)   > +0.5               +0.243      > +0.5
lane 0 ``term_t1_4``                    > +0.5               > +0.5               +0.220      > +0.5
lane 1 ``acc_q``                        +0.322 (31, 5.227)   +0.494 (28, 4.974)   > +0.5      > +0.5
======================================  ===================  ===================  ==========  ==========

Between fit-01 and fit-05 the same groups moved by up to 0.3 ns with
placement alone. ``base_1`` before repair was +0.377 and +0.446 ns in
fit-01, +0.261 and +0.458 ns in fit-02 and +0.291 and +0.255 ns in fit-03.
Its paths now start at ``sample_select_q``, whose bits each drive the
multiplexers of both lanes. No group of the fitter was below +0.364 ns
before repair in fit-05. The block's worst paths there are the solver's
(``mac_a_q`` at +0.165 ns before repair).

.. code-block:: text

   fit-05  6_global_route_figures.txt
   setup_wns_slow_ns 0.314
   setup_tns_slow_ns 0.000
   hold_wns_slow_ns 0.179
   cell_area_um2 1511265
   cells 94163

==========================  =======================  =======================
Figure                      b0-base3                 fit-05
==========================  =======================  =======================
Setup WNS at GR, slow (ns)  +0.048 (-0.614 before)   +0.314 (+0.165 before)
Synthesized cells           77,126                   76,806
Registers                   11,717                   11,772
Cell area with scan (um2)   1,360,031                1,361,936
Cells at global route       95,715                   94,163
Outline                     398 rows x 4,702 sites   399 rows x 4,714 sites
Die (um)                    2,272.32 x 1,519.56      2,278.08 x 1,523.34
Die area (um2)              3,452,906                3,470,290
==========================  =======================  =======================

The cut adds 55 registers and 1,905 um2 of cell area with scan. The derived
outline rounds up to whole rows and sites, and fit-05's cell area lies 76 um2
above the step from 398 to 399 rows. fit-04, with 1,360,221 um2, kept the
baseline's 398 rows. The die stays below the limit of 3,609,300 um2.

Checks
------

On commit c42d48c:

- ``make schedule``: 34 of 34 runs equal, 2 left out, PASS.
- ``make bench`` and ``make bench-150``: 16 of 16 items pass each, with the
  internal assertions, ``bench_fit_cycles_max`` 450, merge latency 7, no
  merged word or event dropped.
- ``make netlist-latency xreset`` on fit-05's synthesized and placed
  netlists: LATENCY PASS twice, XRESET PASS six times.
- ``make equiv`` after fit-05's placement: equivalent.
- ``signoff run signoff/icicle_gss.toml --only
  lock,design,bench,coverage,mutants``: 5 of 5 pass. Coverage is 99.13% of
  lines and 98.26% of branches. The mutants give 28 of 30 and 19 of 20
  caught, with the three known survivors (``!fitter_read`` in
  ``rep_grant``, the event queue's entries and ``sweep_count_q`` never
  reset). The draw now takes two mutants in the new logic, ``above_best[0]``
  stuck at 1 and a bit of ``xi_square_3`` stuck at 1, and both are caught.

``make lanes`` fails, as it does on commit 9ddd99d without these changes.
All 22 runs pass at 3 and 4 lanes with the cycles and FIT_CYCLES_MAX
figures of 9ddd99d, but word 12 of every ``meta.hex`` (the CAPABILITY read,
which holds the lane count) differs from the committed 2-lane case, and the
check allows only words 9 and 10 to differ:

.. code-block:: text

   FAIL config/meta.hex word 12 is 00000143, the committed one 00000142
   lanes: 22 of 22 runs passed, 2 left out, 12 case differences, 12.5 s
   lanes: FAIL

Not checked: detailed routing, the repair on extracted wires, sign-off
timing at either speed grade and the gate-level simulation. The floorplan
document still describes the delayed ``base_1`` clocks of release 1.1.
