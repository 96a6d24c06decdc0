# IHP SG13G2 views for every stage

# The flow platform's technology LEF is the one that sign-off reads. It has
# fixed vias only, where the kit's own also has via generate rules.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set window_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set descriptor_macro RM_IHPSG13_1P_256x32_c2_bm_bist

read_lef $tech_lef
read_lef $cell_lef
read_lef $kit/sg13g2_sram/lef/$window_macro.lef
read_lef $kit/sg13g2_sram/lef/$descriptor_macro.lef

# slow corner
# The standard cells' timing comes from the flow platform's copy of their
# Liberty (revision 0.1.3), which sign-off reads. The kit's own revision
# 0.1.4 reads up to 0.21 ns slower on a path at 6.667 ns (run corr-01).
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${window_macro}_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${descriptor_macro}_slow_1p08V_125C.lib

set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports
set_thread_count $::env(FLOW_THREADS)
