# Synthesis of icicle_gss at the slow corner, run by gatesyn from the project's root
set out [lindex $argv 0]
set threads [lindex $argv 1]
file mkdir $out
set_thread_count $threads

# libraries, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Wire loads come from the technology LEF, since the Liberty's wire load
# model more than doubles the cell count of a block this size.
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Scan flops are swapped in after the floorplan, and delay cells are left
# for hold repair. The gating cells come only from the wrapper.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Every RTL register stays under its own name and polarity, so the sign-off
# register checks and the equivalence proof can pair them. Macros stay even
# while no logic reads them, so a floorplan can be made from unfinished RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Logic is optimized across the unit borders, but each cell keeps its unit's
# path in its name, which the floorplan reads to size the bands.
set_keep_hierarchy -all -across

# sources
set sources {}
set list [open rtl/files.f]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
        lappend sources $line
    }
}
close $list
read_rtl -top icicle_gss {*}$sources

read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -effort high -stages $out/stages
write_netlist -flat -paths $out/icicle_gss.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
