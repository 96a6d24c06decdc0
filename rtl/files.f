rtl/gss_pkg.sv
rtl/gss_reset_sync.sv
rtl/gss_sync.sv
rtl/gss_clock_gate.sv
rtl/gss_fifo.sv
rtl/gss_divider.sv
rtl/gss_fit_divider.sv
rtl/gss_fit_log.sv
rtl/gss_fit_exp.sv
rtl/gss_window_ram.sv
rtl/gss_descriptor_ram.sv
rtl/gss_position.sv
rtl/gss_merge.sv
rtl/gss_regression.sv
rtl/gss_detector.sv
rtl/gss_linker.sv
rtl/gss_reporter.sv
rtl/gss_fit_lane.sv
rtl/gss_fit_solver.sv
rtl/gss_fitter.sv
rtl/gss_event_out.sv
rtl/gss_apb.sv
rtl/gss_regs.sv
rtl/icicle_gss.sv
