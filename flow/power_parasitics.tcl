# Netlist and estimated wires of a layout after the clock tree, for the power estimate
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(POWER_OUT)

# typical corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

read_db $::env(POWER_DB)
set_thread_count $::env(FLOW_THREADS)
set ::env(CORE_PERIOD_NS) $::env(POWER_PERIOD)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Wires as the global-route stage estimates them. A database without
# global routes, such as that of the clock tree stage, falls back to the
# placement estimate, and the log says which was taken.
if {[catch {estimate_parasitics -global_routing -spef_file $out/icicle_gss.spef} message]} {
    puts "power_parasitics: no global routes ($message), placement estimate"
    estimate_parasitics -placement -spef_file $out/icicle_gss.spef
    set wires placement
} else {
    set wires global_routing
}
set note [open $out/wires.txt w]
puts $note "wires $wires"
close $note
puts "power_parasitics: wires from $wires"

write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/icicle_gss.v
