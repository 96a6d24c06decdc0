solver-02: fitter solver breakdown and area rework
==================================================

The fitter's solver held 37,719 of the block's 86,438 cells in release 1.0
(commit cfe8ca1). Before any change, release 1.0's synthesized netlist was
broken down by function with ``flow/solver_breakdown.py``: each register is
given the function that it belongs to, and each combinational cell is
shared out equally between the register cones that it feeds. Cells are
counted as synthesis writes them, and areas take the scan twin of every
flop, as the outline does.

Every change below keeps the schedule cycle for cycle, because the two-lane
workload brings a clipped event about every 504 cycles and a slower fitter
drops rows. Each one was judged against the breakdown and then by placed
timing at global route.

What was changed
----------------

Four synthesis runs (a1 to a4), each followed by the unchanged bench:

a1
  Every register group with one write condition (pass totals, cofactors,
  numerators, alphas, stored products, table start values, builder chains,
  the accumulator and the dividers) gets its own clock gate, so no hold
  multiplexer is built. The row totals go through three shared adders
  (plain, offset and square terms). The column and row tables fill as
  shift registers. The exponential units read the step to the next table
  entry from a table of their own. Solver 30,515 cells.

a2
  The B operand is 26 bits wide, which every B source fits. The store
  rounding shifts first and adds the bit shifted out. The centre and level
  stores use one adder and one clamp each. The quotient alignment finds a
  saturation from the quotient's length. Solver 29,817 cells.

a3
  Block shifts read bits 47 to 23 of the magnitudes only, since nothing
  below decides a shift. The determinant reads the cofactors on the A side,
  like the numerators. A start from the chain adders of the table builder
  saved nothing and was taken back. Solver 29,185 cells.

a4
  The B side has neither the cofactor group nor the clamp. The finishing
  terms are held at 40 and 42 bits, from the bound that a row sum of 40 bits
  times a factor of at most one gives. The square term is the offset term
  times the offset, in the totals cycle. The centre and level stores add
  and clamp on 22 and 35 bits, since a rounded value beyond that decides
  the clamp by its sign. The divisor has its own gate, and the exponential
  units round with an incrementer. Solver 27,954 cells.

Breakdown
---------

From ``flow/solver_breakdown.py`` on the netlists of release 1.0 and a4:

================================  ========  ========  ===========  ===========
Function                          Cells     Cells     Area (um2)   Area (um2)
                                  rel. 1.0  a4        rel. 1.0     a4
================================  ========  ========  ===========  ===========
Dividers                          4,271     3,841     61,549       57,515
Multiplier and accumulator        6,016     5,569     71,937       68,313
Operand selection                 3,374     2,980     39,125       35,593
Pass totals                       7,195     4,653     111,082      84,895
Cofactor and numerator registers  1,916     645       43,312       32,511
Block scaling                     1,303     674       15,395       8,326
Updates                           5,176     2,966     82,778       63,145
Table builder                     2,450     2,164     38,800       34,837
Exponential units                 3,633     3,511     44,200       42,923
Tables                            2,170     613       52,006       38,870
Clock gates                       0         137       0            2,212
Program control                   215       201       5,837        5,747
Solver                            37,719    27,954    566,021      474,886
================================  ========  ========  ===========  ===========

The solver is 25.9% smaller, against the aim of 28,300 cells or fewer. The
block went from 86,438 to 76,499 standard cells in synthesis (buffers and
ties included, the six SRAMs not counted), and its cell area with scan twins from
1,440,158 to 1,348,517 um2 (outline report of the flow).

Most of the saving is the hold multiplexers that the clock gates remove
(3,191 of release 1.0's 3,896 solver flops had an enable) and the write
decoders of the tables. The multiplier, the dividers and the exponential
units are as wide as the formats require and were left as they are.

Checks on the reworked RTL
--------------------------

- Bench (``signoff run --only lock,design,bench``) after each of a1 to a4:
  16 of 16 items pass, ``bench_fit_cycles_max`` 450, 70 clipped events one
  every 563 cycles, no event or merged word dropped, as in release 1.0.
- ``make lanes`` on a4: 22 of 22 runs pass at three and four lanes, with the
  same cycle counts and FIT_CYCLES_MAX figures as run lanes-01 on release
  1.0 (388 and 358 in fit_worst, exactly the shortest schedule). The
  four-lane workload and backpressure runs are left out, as in lanes-01.

Placed timing
-------------

The flow was run to global route with the outline derived from each
synthesis (``CORE_ROWS`` and ``CORE_SITES`` empty), at the slow corner with
scan flops, clock gates, OCV and uncertainty:

=========================  ==============  ==============  ==============
Figure                     route-08        a1              a4
=========================  ==============  ==============  ==============
Rows x sites               407 x 4,808     400 x 4,725     397 x 4,690
Cell area, scan (um2)      1,440,158       1,375,203       1,348,517
Setup WNS at GR (ns)       +0.234          +0.157          +0.208
Hold WNS at GR, slow/fast  0.184 / 0.101   0.152 / 0.100   0.224 / 0.100
GR overflow                none            none            none
=========================  ==============  ==============  ==============

The worst paths at global route in a1 and a4 are the lanes' ``base_1``
registers from the fitter's ``sweep_count_q``, the same path that bounded
route-08, so the solver itself does not limit timing. The first solver
endpoint in a4 is ``partial_2_q[46]`` at +0.25 ns.

Not checked in this run: detailed routing, sign-off timing and the mutants
(see the run records that follow).
