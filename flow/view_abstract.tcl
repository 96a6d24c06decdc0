# Abstract and netlists of the routed layout, for the hand-off views
set view_dir $::env(VIEW_DIR)

read_db $::env(FLOW_DIR)/8_final.odb
set_thread_count $::env(FLOW_THREADS)

# The abstract writer gives the outline and the pin shapes; view_lef.py adds
# the antenna figures and the obstructions.
write_abstract_lef $view_dir/work/abstract.lef

# Every cell, and a copy for simulation without the physical-only cells
set block [ord::get_db_block]
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog $view_dir/icicle_gss.v
write_verilog -remove_cells $physical $view_dir/icicle_gss_sim.v
puts "view_abstract: left out of the simulation netlist: [lsort -unique $physical]"
