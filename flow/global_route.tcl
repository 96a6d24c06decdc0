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

# An antenna diode beside each SRAM input that logic drives
# Sign-off read a cumulative antenna ratio of 200.7 (limit 200) on Metal4 at
# an SRAM address pin whose net the router had passed, also with a margin of
# 10% (run route-05). A diode at the pin protects its gate however its net is
# routed. Inputs tied to a constant and the clock pins get none. The diodes
# stand one row beyond the macro's keep-out, below or above the pin, and are
# kept out of the repairs' reach.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [expr {round(3.78 * $dbu)}]
set diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A_CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
        }
        if {$tied} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$diode_master getWidth] / 2}]
        if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
            set y [expr {[$box yMin] - 2 * $row_height}]
        } else {
            set y [expr {[$box yMax] + $row_height}]
        }
        set diode [odb::dbInst_create $block $diode_master "sram_diode_[incr diodes]"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        set_dont_touch [$diode getName]
    }
}
puts "global_route: $diodes antenna diodes at SRAM inputs"
global_connect
detailed_placement
check_placement -verbose

global_route -congestion_report_file $flow_dir/reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
stage_report 6_global_route_unrepaired

# Repair on the routes
repair_design
# Extracted wires after detailed routing read about 0.2 ns worse in setup
# than these routes (run route-03), so setup is repaired with that margin.
repair_timing -setup -skip_pin_swap -setup_margin 0.2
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

# Overflow of the final route
# The router keeps the markers of earlier routes and writes them out again
# for a route that leaves none, so they are cleared first. The stage then
# writes the count of crowded gcell edges that this route left, which
# detailed routing reads.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
file delete $flow_dir/reports/congestion.rpt
global_route -start_incremental
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion.rpt
set crowded 0
set worst 0
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    foreach marker [$markers getAllMarkers] {
        if {![regexp {capacity:([0-9]+) usage:([0-9]+)} [$marker getComment] -> capacity usage]} {
            error "global_route: unread congestion marker '[$marker getComment]'"
        }
        incr crowded
        set worst [expr {max($worst, $usage - $capacity)}]
    }
}
set overflow [open $flow_dir/reports/overflow.txt w]
puts $overflow "crowded_edges $crowded"
puts $overflow "worst_tracks_over $worst"
close $overflow
puts "global_route: $crowded crowded gcell edges, up to $worst tracks over"

estimate_parasitics -global_routing
stage_report 6_global_route

write_db $flow_dir/6_global_route.odb
write_guides $flow_dir/6_global_route.guide
