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

# Detailed routing starts only from a global route whose overflow is a
# handful of tracks over the capacity that route_layers.tcl leaves: at most
# 40 gcell edges, none over by more than three tracks. The adjustments hold
# back a fifth of the Metal2 and Metal3 tracks and 15% above, so each such
# edge still has free tracks for the detailed router. The global route of
# run route-02 left 23 tracks on 22 edges round the west end of u_window3,
# which no floorplan trial took to zero without losing over a nanosecond of
# setup (run record route-02).
set congestion [open $flow_dir/reports/congestion.rpt]
set text [read $congestion]
close $congestion
set crowded [regexp -all {violation type} $text]
set worst 0
foreach {- capacity usage} [regexp -all -inline {capacity:([0-9]+) usage:([0-9]+)} $text] {
    set worst [expr {max($worst, $usage - $capacity)}]
}
if {[regexp -all {capacity:[0-9]+ usage:[0-9]+} $text] != $crowded} {
    error "detail_route: unread entries in reports/congestion.rpt"
}
if {$crowded > 40 || $worst > 3} {
    error "detail_route: the global route has $crowded crowded gcell edges, up to $worst tracks over, see reports/congestion.rpt"
}
puts "detail_route: $crowded crowded gcell edges, up to $worst tracks over"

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
