early-01 to early-04: constraints at early sign-off
===================================================

The early sign-off run reads the placed DEF with the flow platform's LEF
views. The first run could not read the DEF at all:

.. code-block:: text

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

The flow had read the kit's technology LEF, which holds via generate rules,
and the grid generator had made vias from them. Sign-off reads the flow
platform's technology LEF, which has fixed vias only. The flow now reads the
same technology and cell LEF as sign-off (synthesis included), and the DEF
reads cleanly.

The second run judged the constraints and failed in ``sdc``:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
   fail input_delay/scan_shift: apb_paddr[10], apb_paddr[11], apb_paddr[2] and 42 more: no [[timing.port]] gives input_ns

We had given the scan pins a budget in func and the functional ports their
budgets in scan_shift, so that no endpoint was unconstrained in either mode.
The limits give those ports a driver and a load only. Without the delays, the
third run failed in ``constrained``, because such a port needs a bound. Each
mode now bounds the ports that it does not time with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``: the scan pins in func at
one core period, the functional ports in scan_shift at one shift period. The
tester holds both resets inactive while shifting, which scan_shift states by
case analysis. The flow's own check was changed to match: an endpoint fails
only if no mode times it.

=========  ======================================  ==========================
Run        Result                                  Cause
=========  ======================================  ==========================
early-01   ERROR placement, sdc, constrained       DEF via rules
early-02   FAIL sdc (4 items)                      port delays the limits lack
early-03   FAIL constrained (4 items)              ports without a bound
early-04   PARTIAL: lock, sdc, constrained and     
           exceptions pass                         
=========  ======================================  ==========================

Slack, legal placement and the clock tree are not judged by an early run.
