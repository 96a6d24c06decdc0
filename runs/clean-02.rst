clean-02: the RTL check stops on the bound assertions
=====================================================

``make signoff`` on a clean checkout of commit 1fdba4c (the route-08 flow,
the views, and the testbench with its gap scene and the assertions bound to
``gss_fitter`` and ``gss_fifo``), with an empty HOME, rebuilt the layout of
route-08 exactly (record 24 of 24 items passed against full-06) and ran the
whole sign-off. Thirty checks passed, gatesim among them with the bound
assertions compiled behind the netlists, and one could not run:

.. code-block:: text

   ERROR rtl  0 of 1 items passed
          error run: read_slang: yosys exited with 1: ERROR: Design elaboration failed
   tb/gss_tb_internal.sv:19:10: error: hierarchical reference across preserved module boundary
       if (!gss_fitter.rst_n) begin
   SIGNOFF FAIL icicle_gss (not signed off): 30 passed; failed: rtl

The RTL check reads the design's file list with the module boundaries kept,
and the assertion modules reach their signals by upward names, which cannot
cross a kept boundary. The bench, coverage, mutant and gatesim checks compile
the list in simulators, where the names resolve. The file of assertions is
now read only where ``SYNTHESIS`` is not defined, which the RTL check's
reader defines and the simulators do not. With that change ``signoff run
--only rtl,design,bench`` (run rtl-07) passed all three checks, and the
bench build still held the assertions (``reads_apart`` in its generated
model). The make stopped at the failed sign-off, so the own checks did not
run in clean-02.
