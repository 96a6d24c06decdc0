# Constraints for the hand-off views, resolved on the routed layout.
#
# The sign-off constraints take their port budgets from at_mean_arrival, which
# the sign-off tool's sdc.tcl defines. Here it runs once on the routed layout
# with both corners loaded, and its result is written out, so that the
# constraints stand alone.
source flow/corners.tcl

set mode $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
set source_sdc constraints/$mode.sdc

# Speed grade: its name, and the core period that the constraints take
set grade $::env(VIEW_GRADE)
set period $::env(VIEW_PERIOD)
set ::env(CORE_PERIOD_NS) $period

read_db $flow_dir/8_final.odb
read_spef -corner slow $view_dir/icicle_gss_slow.spef
read_spef -corner fast $view_dir/icicle_gss_fast.spef
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# Reference pin and mean arrival of each clock that a budget counts from
set sdc [open $source_sdc]
set lines [split [string trimright [read $sdc] "\n"] "\n"]
close $sdc
set budgets {}
foreach line $lines {
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
        set words [at_mean_arrival $clock]
        if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
            error "view_constraints: at_mean_arrival $clock gave no reference pin: $words"
        }
        set pin [get_full_name [lindex $words 3]]
        if {[llength [get_pins $pin]] != 1} { error "view_constraints: $pin does not name one pin" }
        dict set budgets $name clock $clock
        dict set budgets $name pin $pin
        foreach corner {slow fast} {
            dict set budgets $name $corner [format %.3f [mean_clock_arrival $clock $corner]]
        }
        puts "view_constraints: $mode $clock reference pin $pin, mean arrival [dict get $budgets $name slow] ns slow, [dict get $budgets $name fast] ns fast"
    }
}
if {![dict size $budgets]} { error "view_constraints: $source_sdc has no at_mean_arrival" }

# The integrator's copy keeps the driving cells; the model's leaves them out
set integrator [open $view_dir/icicle_gss_${mode}_$grade.sdc w]
set model [open $view_dir/work/${mode}_${grade}_model.sdc w]
puts $integrator "[lindex $lines 0], $grade MHz grade"
puts $integrator "# Resolved on the routed layout by make views, and read without any other file"
puts $model "[lindex $lines 0], $grade MHz grade"
puts $model "# For the timing models: no driving cells, so that the arcs take their input"
puts $model "# slew from the chip and count no port driver"
foreach line [lrange $lines 1 end] {
    if {[regexp {^source /opt/signoff/sdc.tcl$} $line]} {
        set note "# The reference pins are the register clock pins nearest the mean clock\n"
        append note "# arrival at both corners of the routed layout, found by at_mean_arrival of\n"
        append note "# the sign-off constraints on extracted wires."
        dict for {name budget} $budgets {
            append note "\n# [dict get $budget clock] mean arrival: [dict get $budget slow] ns slow, [dict get $budget fast] ns fast"
        }
        puts $integrator $note
        puts $model $note
        continue
    }
    if {[regexp {^set \w+ \[at_mean_arrival \w+\]$} $line]} continue
    if {[regexp {^set core_period .*CORE_PERIOD_NS} $line]} continue
    set line [string map [list {$core_period} $period] $line]
    dict for {name budget} $budgets {
        set words "-clock [dict get $budget clock] -reference_pin \[get_pins {[dict get $budget pin]}\]"
        set line [string map [list "{*}\$$name" $words] $line]
    }
    if {[regexp {\{\*\}\$|\$core_period|at_mean_arrival|^source |::env} $line]} {
        error "view_constraints: line left unresolved: $line"
    }
    puts $integrator $line
    if {[regexp {^set_driving_cell } $line]} continue
    puts $model $line
}
close $integrator
close $model
