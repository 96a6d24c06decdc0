# Flow checks on the placed design in one mode: constraints, macros and supplies
source flow/kit.tcl

set design $flow_dir/4_detail_place.odb
if {[info exists ::env(CHECK_DB)]} { set design $::env(CHECK_DB) }
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(FLOW_MODE)
set failures {}

# Constraints that match nothing
# Each query of the SDC is run again pattern by pattern, so one dead name in
# a list of good ones is still found.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {[lsearch -glob $args -of*] < 0 && ![string match -* [lindex $args end]]} {
            foreach pattern [lindex $args end] {
                if {![llength [::checked_QUERY -quiet {*}[lrange $args 0 end-1] $pattern]]} {
                    lappend ::failures "constraint matches nothing: QUERY $pattern"
                }
            }
        }
        return $found
    }]
}
read_sdc constraints/$mode.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ""
    rename ::checked_$query $query
}

# Unconstrained endpoints
# A pin that one mode leaves untimed, such as a scan data pin in func, must
# be timed in another, so each mode's list is kept and the last mode of
# FLOW_MODES fails on the pins that no mode times.
set setup_report $flow_dir/reports/check_setup_$mode.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $setup_report
set file [open $setup_report]
set untimed {}
foreach line [split [read $file] \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
        lappend untimed $pin
    } elseif {[regexp {no clock|loop} $line]} {
        lappend failures "timing setup: $line"
    }
}
close $file
set file [open $flow_dir/reports/untimed_$mode.txt w]
puts -nonewline $file [join $untimed \n]
close $file
if {$mode eq [lindex $::env(FLOW_MODES) end]} {
    foreach other [lrange $::env(FLOW_MODES) 0 end-1] {
        set file [open $flow_dir/reports/untimed_$other.txt]
        set elsewhere [split [read $file] \n]
        close $file
        set untimed [lmap pin $untimed { expr {$pin in $elsewhere ? $pin : [continue]} }]
    }
    foreach pin $untimed {
        lappend failures "unconstrained endpoint in every mode: $pin"
    }
}

# Macros: inside the core, on the grid, R0 or MX, fixed, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name is [$inst getOrient], not R0 or MX"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % 5 || $y % 5} {
        lappend failures "macro $name is off the 5 nm manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# Supplies: every supply pin on VDD or VSS, and both grids whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $flow_dir/reports/grid_$net.rpt} message]} {
        lappend failures "supply $net: $message"
    }
}

# verdict
set report [open $flow_dir/reports/checks_$mode.rpt w]
foreach failure $failures {
    puts $report $failure
}
close $report
if {[llength $failures]} {
    puts "flow checks ($mode): [llength $failures] failures"
    foreach failure [lrange $failures 0 19] {
        puts "  $failure"
    }
    exit 1
}
puts "flow checks ($mode): pass"
