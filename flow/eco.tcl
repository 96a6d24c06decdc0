# Timing repair on the routed layout, with extracted wires, in one mode
#
# The stage runs once for each mode, from the routed database or the last
# repaired one: ECO_MODE names the mode and its constraints, ECO_FROM and
# ECO_TO the databases. Each round repairs on extracted parasitics, routes
# the changed nets again in detail and extracts again, and a round that
# makes things worse is taken back. The scan_shift round mends hold on the
# shift paths, which the functional constraints hold still.
source flow/corners.tcl
source flow/stage_report.tcl

set mode $::env(ECO_MODE)
read_db $::env(ECO_FROM)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
source $::env(LAYOUT_HOOKS)
source flow/route_layers.tcl
set rules $platform/IHP_rcx_patterns.rules

extract_for_timing $rules
stage_report 8_eco_${mode}_before

# Repair cells need room: the fill cells go, and come back once it is done
remove_fillers
# Sign-off's timing, with its slow corner's maximum RC, read up to 0.22 ns
# worse in setup than this stage's nominal extraction at 6.667 ns, where
# single-drive gates in the solver's multiplier selects drive long wires
# (run int02-150; 0.06 ns at 7.142 ns in run route-03). The repair therefore
# aims 0.3 ns beyond it.
repair_on_extracted_wires $rules 0.3 0.05

# The rounds route nets again, and an antenna ratio that the router takes
# as just within the kit's limit can read just above it in sign-off (run
# route-04: 200.7 against 200 on an SRAM address net). Ratios are therefore
# kept 10% under the limits, and the nets that this changes routed again.
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

extract_for_timing $rules
stage_report 8_eco_$mode

write_db $::env(ECO_TO)
