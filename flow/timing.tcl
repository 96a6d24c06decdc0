# Placed timing at the slow corner in func, ideal clocks
source flow/kit.tcl

read_db $flow_dir/4_detail_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set report $flow_dir/reports/timing.rpt
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# figures for the run table
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set figures [open $flow_dir/reports/figures.txt w]
puts $figures "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $figures "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $figures "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
puts $figures "cell_area_um2 [format %.0f $cell_area]"
puts $figures "instances [llength [$block getInsts]]"
close $figures
