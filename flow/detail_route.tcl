# Fill cells and detailed routing
source flow/corners.tcl
source flow/stage_report.tcl

read_db $flow_dir/6_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
source $::env(LAYOUT_HOOKS)

# Detailed routing starts only from a global route without overflow. The
# global-route stage writes what its final route left, and a missing or
# unread figure stops the run.
set overflow [open $flow_dir/reports/overflow.txt]
set text [read $overflow]
close $overflow
if {![regexp {crowded_edges ([0-9]+)\s+worst_tracks_over ([0-9]+)} $text -> crowded worst]} {
    error "detail_route: unread reports/overflow.txt"
}
if {$crowded > 0} {
    error "detail_route: the global route has $crowded crowded gcell edges, up to $worst tracks over, see reports/congestion.rpt"
}
puts "detail_route: the global route has no overflow"

# Fill cells, without decaps
# Decap cells break the kit's rule M1.b, and plain fill cells placed before
# routing route clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

read_guides $flow_dir/6_global_route.guide
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $flow_dir/reports/route_drc.rpt -verbose 1

write_db $flow_dir/7_detail_route.odb
