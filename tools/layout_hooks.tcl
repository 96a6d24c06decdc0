# Router settings that the layout stages from the clock tree on source

# The router's repairs also cure nets that neighbours couple into (resets,
# macro inputs, wires over macros). No limit asks for that, and at one top
# level it added thousands of buffers, so it is turned off.
set_signoff_parts -noise_cures 0

# Extraction whose result the timer takes, for the routed stages' reports
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Repair on extracted wires: each round repairs, routes the changed nets
# again in detail and extracts again, and a round that makes things worse is
# taken back. Rounds are also made for small gains near the target.
proc repair_on_extracted_wires {rules setup_margin hold_margin} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] \
        -setup_margin $setup_margin -hold_margin $hold_margin -all_gains -more_rounds -rounds 8
}
