# Icicle-GSS, functional mode

# core clock
# The period is the speed grade's, 6.667 ns at the 150 MHz grade that the
# layout is built at and 7.142 ns at the mission's 140 MHz grade. Bounds of
# one core period below follow it.
set core_period [expr {[info exists ::env(CORE_PERIOD_NS)] ? $::env(CORE_PERIOD_NS) : 6.667}]
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.215 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# Scan is off in this mode. A low scan_en selects the functional data pins,
# and a low scan_mode puts the reset synchronizers back in the reset paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# converter interface, west edge
set_input_delay {*}$core_edge -max 2.9 [get_ports {smp_valid smp_data[*] smp_pos[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {smp_valid smp_data[*] smp_pos[*]}]

# defect-map interface, east edge
set_output_delay {*}$core_edge -max 3.6 [get_ports {mrg_valid mrg_data[*] mrg_pos[*] evt_valid evt_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {mrg_valid mrg_data[*] mrg_pos[*] evt_valid evt_data[*]}]
set_input_delay {*}$core_edge -max 3.6 [get_ports evt_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports evt_ready]

# APB, north edge
set_input_delay {*}$apb_edge -max 9.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_edge -max 9.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan pins
# They carry data only in scan_shift, which times them against the clocks.
# Here they are bounded like asynchronous pins.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
# A pin without a clock has no hold relation.
set_false_path -hold -from [get_ports {scan_in[*]}]
# The last flop of each chain drives its scan output in this mode too.
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
# A pin without a clock has no hold relation.
set_false_path -hold -to [get_ports {scan_out[*]}]

# APB bridge crossings
# The request level goes through a two-flop synchronizer, and the held
# address, data and direction are read only once that level has settled, so
# a bound of one core period keeps them stable ahead of the read.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The acknowledge level is synchronized in the APB domain, and the held read
# data and error are read after it, two APB cycles later at the earliest.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Resets
# Both resets assert asynchronously and are released through their own
# synchronizers, so only their spread across the clear pins is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]
# The APB reset reaches only its own synchronizer and the APB domain.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports apb_rst_n]
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports apb_rst_n]
