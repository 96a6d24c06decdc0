# Synthesis of one unit for its equivalence proof: OUT_DIR THREADS TOP SOURCES BOXES PARAMETERS
lassign $argv out threads top sources boxes parameters
file mkdir $out
set_thread_count $threads

# libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# cells and registers as in synth.tcl
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# sources, with the unchanged submodules left as boxes
set options {}
foreach box $boxes {
    lappend options -blackbox $box
}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
if {[llength $boxes] > 0} {
    lappend options -boxes_by_parameters
}
read_rtl -top $top {*}$options {*}$sources

synthesize -effort medium -period 6.667 -stages $out/stages
write_netlist -flat $out/net.v
report_results > $out/results.rpt
