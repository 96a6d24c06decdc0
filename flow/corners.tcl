# IHP SG13G2 views at the slow and fast corners, for the stages from the clock tree on

# Same LEF views as the earlier stages and sign-off
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set window_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set descriptor_macro RM_IHPSG13_1P_256x32_c2_bm_bist

define_corners slow fast

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$window_macro.lef
read_lef $kit/sg13g2_sram/lef/$descriptor_macro.lef

# slow corner
# The standard cells' timing comes from the flow platform's copy of their
# Liberty (revision 0.1.3), which sign-off reads. The kit's own revision
# 0.1.4 reads up to 0.21 ns slower on a path at 6.667 ns (run corr-01).
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${window_macro}_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${descriptor_macro}_slow_1p08V_125C.lib

# fast corner
# The SRAMs' fast views are characterized at -55 C, the cells' at -40 C.
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${window_macro}_fast_1p32V_m55C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${descriptor_macro}_fast_1p32V_m55C.lib

set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports
set_thread_count $::env(FLOW_THREADS)

# Cells that no stage may add. Clock gates come only from the RTL's wrappers,
# and the antenna diode only from antenna repair.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
