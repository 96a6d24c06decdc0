power-estimate-01: power estimate of release 1.3's layout against sign-off
==========================================================================

The flow had no power figure before sign-off, so an RTL change could only be
judged on power after a whole run. ``make power-estimate`` now gives it from
a database after the clock tree or global routing. We ran it at commit
04a65cb, and the global-route estimate at 7.142 ns and the bad inputs again
at 423b91a with the same figures, on the databases of run clean-06 (release 1.3, revision B0), copied
into the build folder and not rebuilt, and compared it with the power tables
of clean-06's sign-off runs of the same layout.

.. code-block:: sh

   make power-estimate POWER_DB=build/flow/6_global_route.odb POWER_PERIOD=7.142 POWER_REFERENCE=...
   make power-estimate POWER_DB=build/flow/8_final.odb POWER_PERIOD=7.142 POWER_REFERENCE=...
   make power-estimate POWER_DB=build/flow/6_global_route.odb POWER_PERIOD=6.666 POWER_REFERENCE=...
   make power-estimate POWER_DB=build/flow/8_final.odb POWER_PERIOD=6.666 POWER_REFERENCE=...
   make power-estimate POWER_DB=build/flow/5_cts.odb POWER_PERIOD=7.142 POWER_REFERENCE=...
   make power-estimate-bad

Results
-------

Every run passed the workload (BENCH PASS) and annotated 99.83% of the pins.
The 552 pins without activity are the unloaded outputs of the spare cells.
The final database still holds its global routes, and its estimate is made
from them, like that of the global-route database.

===================  ======  ========  ========  ==========  =========
Database             Period  Wires     Estimate  Sign-off    Offset
===================  ======  ========  ========  ==========  =========
``6_global_route``   7.142   global    75.93 mW  74.79 mW    +1.5 %
``8_final``          7.142   global    75.94 mW  74.79 mW    +1.5 %
``6_global_route``   6.666   global    81.32 mW  80.10 mW    +1.5 %
``8_final``          6.666   global    81.33 mW  80.10 mW    +1.5 %
``5_cts``            7.142   placed    76.58 mW  74.79 mW    +2.4 %
===================  ======  ========  ========  ==========  =========

By class, with sign-off's instances sorted into the estimate's classes
(``6_global_route``, the final database within 0.01 mW of it):

==========================  ========  ========  ========  ========
Class                       140 MHz   Sign-off  150 MHz   Sign-off
==========================  ========  ========  ========  ========
flip-flops                  47.00     47.13     50.34     50.48
clock tree and clock gates  19.26     18.30     20.62     19.59
SRAMs                       1.81      1.81      1.94      1.94
other logic                 7.87      7.54      8.43      8.08
total                       75.93     74.79     81.32     80.10
==========================  ========  ========  ========  ========

Flip-flops and SRAMs agree within 0.3%. The clock tree reads 5.3% high and
the other logic 4.3% high, and both differences are in switching power, with
internal power within 0.1 mW in each class. To find out how much of that the
wire estimate causes, we read two extractions of the routed layout in its
place, with the final database's netlist and activity at 7.142 ns:

=======================================  ========  ======
Wires                                    Total     Offset
=======================================  ========  ======
global-route estimate                    75.94 mW  +1.5 %
the flow's nominal extraction (views)    75.86 mW  +1.4 %
sign-off's typical extraction            75.52 mW  +1.0 %
=======================================  ========  ======

The wire estimate therefore accounts for 0.4 mW of the 1.15 mW. With
sign-off's own wires the clock tree still reads 0.42 mW high and the other
logic 0.30 mW. On ``clknet_leaf_2_clk``, whose activity is the clock's own
(2 / 7.142 ns), the estimate's switching power of 41.39 uW fits the net's
larger total capacitance (0.2053 pF, load pins at their rise or fall
maximum), where sign-off's 40.40 uW fits about the mean of the two bounds
(0.1993 pF). Nets whose load is mostly pin capacitance, as in the small
logic cells, therefore read a few per cent higher. Activity may differ as
well. In the four-state simulation 3,376 of the 92,394 nets are unknown for
part of the run after reset: about 2,100 in the fitter for the first 39 us
(registers without a reset and the SRAM outputs that feed them), about 800
in the linker for 8.5 us and about 450 for 0.1 to 0.15 us. Unknown time
counts neither as high nor as a toggle.

The estimate reads high by 1.5% (1.2 mW) at both grades, so an estimate
below a power goal leaves about that much margin at sign-off. Most of the
offset lies in the clock tree, where a revision with more clock gates moves
power. From a database after clock tree synthesis, with placement wires, the
estimate reads 2.4% high, with the other logic 12% high before global-route
repair.

The router's own power report
-----------------------------

The router's ``report_power`` on the global-route database, with the same
wires and pin activities, gave 57.0 mW, with the flip-flops at 28.8 mW. It
counts half the internal energy of an input pin that OpenSTA and sign-off
count. On flop ``u_apb.apb_prdata[0]``, clocked at 20 ns, it gave 1.084 uW
where OpenSTA gives 2.185 uW and sign-off 2.167 uW. The flops' clock pins
carry most of that energy, so the estimate computes power in OpenSTA and
takes only the netlist and the wire estimate from the router.

Bad inputs
----------

``make power-estimate-bad`` passed (96 s, and 137 s at 423b91a). The netlist with bit 3 of
collector 2's stage-7 intensity taken from stage 6 ran to BENCH FAIL
(``merge.data``, 25,233 of 157,696 words wrong) and the estimate stopped. The RTL's activity annotated 922 of 330,445 pins (0.28%),
and the report failed with "only 0.28 % of the pins have an activity of
their own". A copy of the timer's group report without its clock group
stopped the report with "no group Clock".

Run time
--------

On 4 threads, one run at a time, ``make power-estimate`` took 100 s on the
global-route database at 7.142 ns and 115 to 128 s on the others: about a
second for the netlist and wires, 51 s for the two simulations (the RTL run
to the reset release takes under a second), 46 s for the power and 2 s for
the report. Run again at 423b91a while the machine carried other work, the
first took 154 s (91 s of simulation, 60 s of power).

Not checked
-----------

The estimate has not run on a layout with more clock gates than B0's 57, so
the clock tree's offset is known for B0 only. No run used the activity of
another simulator, and the activity of the unknown periods was not compared
with sign-off's.
