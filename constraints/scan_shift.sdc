# Icicle-GSS, scan shift mode

# core clock, at the shift rate
create_clock -name core_clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.6 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# APB clock, at the shift rate
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# Shift holds scan_en high, which selects the scan data pins and opens every
# clock gate, and scan_mode high, which hands the resets to their ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports apb_rst_n]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk apb_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_n apb_rst_n scan_en scan_mode}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {smp_* evt_ready scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_load 0.020 [all_outputs]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# scan chains 0 to 6 on the core clock, chain 7 on the APB clock
set_input_delay {*}$core_edge -max 8.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_edge -max 8.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$apb_edge -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[7]}]

# Functional ports
# They carry nothing while shifting, and func times them against the clocks.
# Here they are bounded like asynchronous pins, at one shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {smp_valid smp_data[*] smp_pos[*] evt_ready}]
# A pin without a clock has no hold relation.
set_false_path -hold -from [get_ports {smp_valid smp_data[*] smp_pos[*] evt_ready}]
# The APB inputs are bounded in the same way.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
# A pin without a clock has no hold relation.
set_false_path -hold -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
# Merged, event and APB outputs, bounded in the same way.
set_max_delay 20.0 -ignore_clock_latency -to [get_ports {mrg_valid mrg_data[*] mrg_pos[*] evt_valid evt_data[*] apb_prdata[*] apb_pready apb_pslverr}]
# A pin without a clock has no hold relation.
set_false_path -hold -to [get_ports {mrg_valid mrg_data[*] mrg_pos[*] evt_valid evt_data[*] apb_prdata[*] apb_pready apb_pslverr}]

# APB bridge crossings
# No chain crosses between the clocks, but the bridge's functional paths stay
# in the netlist. They keep the bounds of the functional mode, whose core
# period is the speed grade's.
set core_period [expr {[info exists ::env(CORE_PERIOD_NS)] ? $::env(CORE_PERIOD_NS) : 6.667}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The acknowledge side keeps its functional bound of one APB period.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
