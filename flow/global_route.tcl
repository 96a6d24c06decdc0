# Global routing on Metal2 to Metal5, repair on its wires, antenna diodes
source flow/corners.tcl
source flow/stage_report.tcl

read_db $flow_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
source $::env(LAYOUT_HOOKS)

source flow/route_layers.tcl

global_route -congestion_report_file $flow_dir/reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
stage_report 6_global_route_unrepaired

# Repair on the routes
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Antennas
# Diodes go in now, so that detailed routing starts from a legal placement.
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement -verbose

global_route -start_incremental
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion.rpt

estimate_parasitics -global_routing
stage_report 6_global_route

write_db $flow_dir/6_global_route.odb
write_guides $flow_dir/6_global_route.guide
