# Router settings that the layout stages from the clock tree on source

# The router's repairs also cure nets that neighbours couple into (resets,
# macro inputs, wires over macros). No limit asks for that, and at one top
# level it added thousands of buffers, so it is turned off.
set_signoff_parts -noise_cures 0

# Extraction whose result the timer takes, for the routed stages' reports
# The extractor counts no resistance in vias when it takes the rules file's,
# where sign-off counts the technology LEF's 20 ohms a cut. Without them a
# typical net's wire delay came to half of sign-off's (run corr-01). With
# with_vias it takes the LEF's resistance for wires and cuts alike, which
# reads a little slower than sign-off's wires.
proc extraction_options {rules vias} {
    set options [list -ext_model_file $rules]
    if {$vias eq "with_vias"} { lappend options -lef_res }
    return $options
}

proc extract_for_timing {rules {vias rules_only}} {
    extract_parasitics -for_timing {*}[extraction_options $rules $vias]
}

# Repair on extracted wires: each round repairs, routes the changed nets
# again in detail and extracts again, and a round that makes things worse is
# taken back. Rounds are also made for small gains near the target. The
# wires count via resistance, and setup_only leaves hold alone.
proc repair_on_extracted_wires {rules setup_margin hold_margin {checks setup_and_hold}} {
    set options {}
    if {$checks eq "setup_only"} { lappend options -skip_hold }
    repair_routed_timing -extract_args [extraction_options $rules with_vias] \
        -setup_margin $setup_margin -hold_margin $hold_margin -all_gains -more_rounds -rounds 8 {*}$options
}
