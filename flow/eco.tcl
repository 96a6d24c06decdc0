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

# Corner parasitics
# Sign-off extracts nominal wires and times the slow corner on 1.12 times
# their capacitance and the fast corner on 0.88 times, with the resistance
# as extracted and 20 ohms in each cut of Via1 to Via4. The extractor gives
# both corners one set of wires, so each corner gets its own copy of the
# rules, with the coupling and fringe capacitance scaled: setup is repaired
# on the slow corner's wires and hold on the fast corner's.
proc corner_rules {factor} {
    global platform flow_dir
    set nominal [open $platform/IHP_rcx_patterns.rules]
    set path $flow_dir/IHP_rcx_patterns_x$factor.rules
    set scaled [open $path w]
    set resistance_table 0
    while {[gets $nominal line] >= 0} {
        if {[regexp {^Metal \d+ } $line]} { set resistance_table [string match *RESOVER* $line] }
        set fields [regexp -all -inline {\S+} $line]
        if {!$resistance_table && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
            lassign $fields distance coupling fringe resistance
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
        }
        puts $scaled $line
    }
    close $nominal
    close $scaled
    return $path
}
set slow_rules [corner_rules 1.12]
set fast_rules [corner_rules 0.88]

extract_for_timing $slow_rules with_vias
stage_report 8_eco_${mode}_before

# Repair cells need room: the fill cells go, and come back once it is done
remove_fillers
# On these wires and cell views the stage reads setup at most 0.011 ns
# better than sign-off, and 0.054 ns worse on average, over the 232 ends
# within 0.5 ns at 6.667 ns. Hold on the fast corner's wires reads at most
# 0.056 ns better, at an SRAM data input (run corr-01). Setup therefore aims
# 0.05 ns beyond zero and hold 0.07 ns.
repair_on_extracted_wires $slow_rules 0.05 0.07 setup_only
repair_on_extracted_wires $fast_rules 0.05 0.07

# The rounds route nets again, and an antenna ratio that the router takes
# as just within the kit's limit can read just above it in sign-off (run
# route-04: 200.7 against 200 on an SRAM address net). Ratios are therefore
# kept 10% under the limits, and the nets that this changes routed again.
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Setup at the slow corner, then hold at the fast one, each on its own wires
extract_for_timing $fast_rules with_vias
stage_report 8_eco_${mode}_fast_wires
extract_for_timing $slow_rules with_vias
stage_report 8_eco_$mode

write_db $::env(ECO_TO)
