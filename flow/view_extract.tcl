# Parasitics of the routed layout at one extraction corner, for the hand-off views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_SPEF)

# The kit's rules hold one model, which both corners take
set models {slow 0 fast 0}
if {![dict exists $models $corner]} { error "view_extract: no corner $corner" }

read_db $::env(FLOW_DIR)/8_final.odb
set_thread_count $::env(FLOW_THREADS)
source $platform/setRC.tcl

define_process_corner -ext_model_index [dict get $models $corner] $corner
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $spef
