# Nominal parasitics of the routed layout, for the hand-off views. Each
# corner's SPEF scales this one's capacitance (flow/view_spef.py).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $::env(FLOW_DIR)/8_final.odb
set_thread_count $::env(FLOW_THREADS)

# The vias keep the technology LEF's resistance, as in sign-off. The
# platform's setRC.tcl is left out: it sets them ten times lower.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
