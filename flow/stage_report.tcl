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
}
