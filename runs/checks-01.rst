checks-01: the flow's own checks on bad inputs
==============================================

Each check of the flow was run once on an input made to fail.

The plan and slice checks read a copy of the flow-03 database in which one
merge register (``u_merge0.s3_hi[6]``) was moved 300 um east, ``u_window1``
was turned from MX to R0, and the pin of ``mrg_data[7]`` was moved 5 um north:

.. code-block:: text

   plan check: 5 failures
     macros: u_window1.u_macro is R0, where the column wants MX
     keep-outs: u_window1.u_macro has no halo
     pins: mrg_data[7] is 6.68 um from the last pin, not 1.68
     pins: mrg_data[8] breaks the order along the east edge
     pins: mrg_data[8] is -3.32 um from the last pin, not 1.68
   slice check: 1 of 1151 registers outside their slices
     merge_0.s3: u_merge0.s3_hi\[6\]$_DFF_PP0_ at 931.68 11.34, outside 489.60 11.34 662.40 34.02

The flow check read a copy of the functional constraints in which one port
pattern was misspelled (``smp_dat[*]``), with func as the only mode:

.. code-block:: text

   flow checks (func): 122 failures
     constraint matches nothing: get_ports smp_dat[*]
     unconstrained endpoint in every mode: u_apb.apb_pready$_DFF_PP0_/SCD

The unconstrained endpoints in that run are the scan data pins, which only
scan_shift times. On the real design the same check had failed earlier with
16 unconstrained endpoints (the scan outputs under a false path and the first
scan data pin of each chain), which led to the bounds of early-03.

The plan check also failed on the real flow-03 database once, when repair had
put an inverter pair between a Q and the next SCD. The chain trace now
follows buffers and inverter pairs.

For the macro and supply parts, a copy of the database had ``u_descriptor1``
turned to R180 and the VDD pin of one flop disconnected:

.. code-block:: text

   flow checks (func): 11 failures
     macro u_descriptor1.u_macro is R180, not R0 or MX
     macro u_descriptor1.u_macro lies outside the core
     supply pin u_merge0.s3_hi\[6\]$_DFF_PP0_/VDD is not on VDD

The other eight failures of that run are the scan data pins again. The grid's
own connectivity test (``check_power_grid``) did not report the turned macro,
so the orientation test is the one that catches it.
