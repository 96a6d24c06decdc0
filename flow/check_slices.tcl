# Every scripted register inside its slice after detailed placement
source flow/kit.tcl

set design $flow_dir/4_detail_place.odb
if {[info exists ::env(CHECK_DB)]} { set design $::env(CHECK_DB) }
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set file [open $flow_dir/reports/slices.tsv]
set lines [split [string trim [read $file]] \n]
close $file
if {![llength $lines]} {
    puts "slice check: slices.tsv lists no register"
    exit 1
}

set outside {}
set slices {}
foreach line $lines {
    lassign [split $line \t] slice box name
    dict incr slices $slice
    lassign $box x0 y0 x1 y1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend outside "$slice: $name is missing"
        continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < round($x0 * $dbu) || [$cell yMin] < round($y0 * $dbu) ||
        [$cell xMax] > round($x1 * $dbu) || [$cell yMax] > round($y1 * $dbu)} {
        lappend outside [format "%s: %s at %.2f %.2f, outside %s" $slice $name \
            [expr {[$cell xMin] / double($dbu)}] [expr {[$cell yMin] / double($dbu)}] $box]
    }
}

set report [open $flow_dir/reports/check_slices.rpt w]
puts $report "design $design"
puts $report "[dict size $slices] slices, [llength $lines] registers, [llength $outside] outside"
foreach line $outside { puts $report $line }
close $report
if {[llength $outside]} {
    puts "slice check: [llength $outside] of [llength $lines] registers outside their slices"
    foreach line [lrange $outside 0 19] { puts "  $line" }
    exit 1
}
puts "slice check: pass ([llength $lines] registers in [dict size $slices] slices)"
