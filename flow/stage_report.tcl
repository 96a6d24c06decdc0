# Figures of a stage for the run table, at both corners

proc stage_report {stage} {
    global flow_dir
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr cells
    }
    set report $flow_dir/reports/$stage.rpt
    report_checks -path_delay max -group_path_count 10 -format end > $report
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
    report_checks -path_delay min -group_path_count 10 -format end >> $report
    report_checks -path_delay min -group_path_count 3 >> $report
    report_clock_skew >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

    set figures [open $flow_dir/reports/${stage}_figures.txt w]
    foreach corner {slow fast} {
        puts $figures "setup_wns_${corner}_ns [format %.3f [worst_slack -max -corner $corner]]"
        puts $figures "setup_tns_${corner}_ns [format %.3f [total_negative_slack -max -corner $corner]]"
        puts $figures "hold_wns_${corner}_ns [format %.3f [worst_slack -min -corner $corner]]"
        puts $figures "hold_tns_${corner}_ns [format %.3f [total_negative_slack -min -corner $corner]]"
    }
    puts $figures "cell_area_um2 [format %.0f $cell_area]"
    puts $figures "cells $cells"
    close $figures
    puts [exec cat $flow_dir/reports/${stage}_figures.txt]
    path_groups $stage
}

# Endpoints within 0.5 ns of failing at the slow corner, by register group,
# each with its worst path's start, stages and delay from the launching Q
proc path_groups {stage} {
    global flow_dir
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.5 -sort_by_slack]
    set groups {}
    foreach path_end $ends {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        regsub {(\[[0-9]+\])*(\$_[A-Z0-9_]+)?(/[A-Z_]+)?$} $endpoint {} group
        if {[dict exists $groups $group]} {
            dict set groups $group count [expr {[dict get $groups $group count] + 1}]
            continue
        }
        set points [get_property $path_end points]
        set first [get_property [lindex $points 0] arrival]
        set last [get_property [lindex $points end] arrival]
        set stages 0
        foreach point $points {
            if {[get_property [get_property $point pin] direction] eq "output"} { incr stages }
        }
        dict set groups $group [dict create count 1 slack [get_property $path_end slack] \
            start [get_full_name [get_property $path_end startpoint]] stages $stages delay [expr {$last - $first}]]
    }
    set report [open $flow_dir/reports/${stage}_paths.txt w]
    puts $report [format "%-50s %6s %8s %6s %8s  %s" group ends slack stages q_to_d start]
    dict for {group figures} $groups {
        dict with figures {
            puts $report [format "%-50s %6d %8.3f %6d %8.3f  %s" $group $count $slack $stages $delay $start]
        }
    }
    close $report
}
