# Liberty timing model of the routed layout for one mode at one corner.
#
# One corner per session: with both corners loaded the fast model took the
# slow clock-to-output, which would hide hold misses at the chip level.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set window_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set descriptor_macro RM_IHPSG13_1P_256x32_c2_bm_bist
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

# The SRAMs' fast views are characterized at -55 C, the cells' at -40 C.
set views [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $views $corner]} { error "view_timing: no corner $corner" }
lassign [dict get $views $corner] cell_view macro_view

define_corners $corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$window_macro.lef
read_lef $kit/sg13g2_sram/lef/$descriptor_macro.lef
read_liberty $platform/lib/$cell_view.lib
read_liberty $kit/sg13g2_sram/lib/${window_macro}_$macro_view.lib
read_liberty $kit/sg13g2_sram/lib/${descriptor_macro}_$macro_view.lib
read_db $::env(FLOW_DIR)/8_final.odb
set_thread_count $::env(FLOW_THREADS)

# Constraints without driving cells, so that the model's arcs take the
# input slew from the chip and no port driver is counted into them
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

report_checks -path_delay max -format end
report_checks -path_delay min -format end
write_timing_model -library_name icicle_gss_${mode}_$corner -cell_name icicle_gss $::env(VIEW_LIB)
