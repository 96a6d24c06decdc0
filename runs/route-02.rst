route-02: first pass to GDS and the first whole sign-off
========================================================

The flow of commit e8cb7e4 (clock trees, global and detailed routing, final
database and GDS, with Metal2 and Metal3 keeping 80% of their tracks in the
global route) was run on the RTL of that commit, and the whole sign-off was
run on its layout (sign-off run full-01). Synthesis gave 86,886 cells.

Global route and detailed routing
---------------------------------

The global route left 23 tracks of overflow on 22 gcell edges, all round the
west end of ``u_window3``, where the tool reported free tracks on each edge:

.. code-block:: text

   22 gcell edges exceed the adjusted capacity by 23 tracks; all have free tracks.
   Tightest area (1396.8, 144.0) (1425.6, 172.8) um: 108% of what detailed routing can fill

The nets on those edges were solver nets: the placer had put solver cells in
the merge band under the window column (y 94 to 177 um), and their wires to
fitter band B go round ``u_window3``. Trials on the same tree-stage database
(global-route capacity) and on new placements (floorplan):

============  ===============================================  ========  ============
Trial         Change                                           Overflow  Setup (ns)
============  ===============================================  ========  ============
trial-gr-a    Metal2 and Metal3 at 0.15                         22
trial-gr-b    and Metal5 at 0.05                                9
trial-gr-c    Metal2 and Metal3 at 0.1, Metal5 at 0.05          16
trial-gr-d    flow settings, 100 rounds against congestion      23        -0.008
trial-fp-a    40% density in the merge band under the column,   12        -1.362
              between the slices
trial-fp-b    ten rows between the merge band and u_window3     15        -1.427
============  ===============================================  ========  ============

The capacity trials moved the overflow about without clearing it, and both
floorplan trials cost over a nanosecond of setup, so none was kept. Detailed
routing therefore starts from a global route with at most 40 crowded gcell
edges, none over by more than three tracks (``flow/detail_route.tcl``). It
finished in 18 s with no violations.

Sign-off run full-01
--------------------

``signoff run signoff/icicle_gss.toml`` in full took 13 minutes and ended in
SIGNOFF FAIL. These passed: lock, design, size, bench, placement, grid,
antenna, macros, parasitics, corners, coverage, mutants, clocks, sdc,
exceptions, constrained, routing, drc, lvs and goals. The failures, by class:

.. code-block:: text

   FAIL  structure    fail unread_input: apb_paddr[0], apb_paddr[1]
                      fail drivers: 1 nets with drivers that can fight: scan_out[0]
   FAIL  crossings    fail other/rst_n: rst_n, apb_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   fail slew/func/slow_1p08V_125C: worst u_window2.u_macro/A_DIN[9] 0.6127 ns (at most 0.5952)
                      fail port_buffers: 121 ports meet logic with no buffer or pad between
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.068297 ns, u_fitter.u_solver.step_q[1] to u_fitter.u_solver.mac_a_q[16]; 8 of 23830 endpoints miss
                      fail hold/scan_shift/fast_1p32V_m40C: -0.009543 ns, scan_in[0] to u_linker.u_unclipped_queue.entries[82]/SCD
   FAIL  gatesim      fail final/test=workload: ERROR merge.data: collector 0 at position 0400fc00: 011e8, expected 011f8 (and all ten other tests)
   FAIL  rtl, equiv   fail registers: u_merge0.s2_hi[4]; fail macros: u_descriptor1.u_macro/A_BIST_DIN[0]
   ERROR power, ir    the workload test=workload fails on the final netlist
   ERROR record       runs/signoff.csv has no row for icicle_gss

Causes and fixes, each in the flow or configuration of commit bea1b95:

* ``scan_out[0]`` (structure, gatesim, rtl, equiv, power, ir). Scan
  stitching moved the port onto the last flop of chain 0, but the RTL's tie
  net, which still drove ``u_descriptor1``'s ``A_BIST_DIN[0]``, kept the name
  ``scan_out[0]``. Sign-off joined it to the port, so the port's net, which
  also feeds ``u_merge0.s2_hi[4]``, had a second driver tied low: bit 4 of
  collector 0 read 0 in every gate-level test. The stitch script now renames
  such a net.
* Unread ``apb_paddr[1:0]``: the byte-address bits, which the interface
  ignores; listed under ``[[allow]]`` with that reason.
* The reset crossing entry for ``scan_shift`` matched nothing, since that
  mode holds both resets by case analysis; it was removed.
* Port buffers: detailed placement now buffers every switching port.
* Setup and the SRAM input slew: repair on extracted wires (run route-03
  and on), and in the end an RTL change (run route-07).
* Hold of ``scan_in[0]`` in ``scan_shift``: the flow repaired hold only
  under the functional constraints, which hold ``scan_en`` low; the repair
  on extracted wires now also runs under ``scan_shift``.
* Record: written with ``--record`` from run full-02 on.

The final stage's own timing report had read hold at -0.56 ns on the SRAM
data inputs where sign-off found hold met: its extraction had not been handed
to the timer, so the report timed bare pins. The stage now extracts for the
timer (``tools/layout_hooks.tcl``). The GDS of this run had lost every via:
KLayout looked for the LEF files relative to the DEF and only warned. The
merge now gives absolute paths and fails on any such warning.
