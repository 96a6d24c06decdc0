# Checks of the routed layout, and the database, DEF and netlist for sign-off
source flow/corners.tcl
source flow/stage_report.tcl

read_db $flow_dir/8_eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

check_placement -verbose
check_antennas -report_file $flow_dir/reports/antennas.rpt

# Written before extraction, which drops the router's patches
write_db $flow_dir/8_final.odb
write_def $flow_dir/8_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_dir/8_final.v

# Routed timing on extracted wires at both corners
source $::env(LAYOUT_HOOKS)
extract_for_timing $platform/IHP_rcx_patterns.rules
stage_report 8_final

# The same on the corner wires of the repair stage, as sign-off times them:
# setup at the slow corner, hold at the fast one
extract_for_timing $flow_dir/IHP_rcx_patterns_x1.12.rules with_vias
stage_report 8_final_slow_wires
extract_for_timing $flow_dir/IHP_rcx_patterns_x0.88.rules with_vias
stage_report 8_final_fast_wires
