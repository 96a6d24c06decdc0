# Nominal parasitics of the routed layout, for the hand-off views. Each
# corner's SPEF scales this one's capacitance (flow/view_spef.py).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $::env(FLOW_DIR)/8_final.odb
set_thread_count $::env(FLOW_THREADS)

# The vias take the technology LEF's 20 ohms a cut, as in sign-off. From
# the rules file alone the extractor gives them none, and a typical net's
# wire delay came to half of sign-off's (run corr-01). -lef_res takes the
# LEF's resistance for the wires as well, 11 to 23% above the rules', so the
# views read a little slower than sign-off. The platform's setRC.tcl is left
# out.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -lef_res
write_spef $::env(VIEW_SPEF)
