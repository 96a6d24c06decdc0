# Clock arrival at each SRAM against its capture registers, routed layout
source flow/corners.tcl

read_db $flow_dir/8_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(LAYOUT_HOOKS)
extract_for_timing $platform/IHP_rcx_patterns.rules

set block [ord::get_db_block]
set macros [lsort [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getName
}]]
if {![llength $macros]} { error "clock_report: no SRAM in the layout" }

# The worst path from each macro's clock pin through its read data ends at
# a capture register, and its report gives both clock arrivals.
set table [open $flow_dir/reports/sram_clocks.txt w]
puts $table "sram\tcorner\tcheck\tsram_clock_ns\tcapture_clock_ns\tcapture_minus_sram_ns\tcapture_register"
set scratch $flow_dir/reports/sram_clocks.scratch
foreach corner {slow fast} {
    foreach macro $macros {
        foreach {check delay} {setup max hold min} {
            report_checks -path_delay $delay -corner $corner -from [get_pins $macro/A_CLK] \
                -through [get_pins $macro/A_DOUT*] -format full > $scratch
            set handle [open $scratch]
            set text [read $handle]
            close $handle
            set delays [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} $text]
            set endpoint ""
            regexp {Endpoint: (\S+)} $text -> endpoint
            if {[llength $delays] != 4 || $endpoint eq ""} {
                error "clock_report: no read path with propagated clocks from $macro at $corner ($check)"
            }
            set launch [lindex $delays 1]
            set capture [lindex $delays 3]
            puts $table [join [list $macro $corner $check $launch $capture [format %.3f [expr {$capture - $launch}]] $endpoint] \t]
        }
    }
}
file delete $scratch
close $table
puts "clock_report: [llength $macros] SRAMs at two corners"
