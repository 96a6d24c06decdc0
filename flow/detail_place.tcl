# Design repair and detailed placement
source flow/kit.tcl

read_db $flow_dir/3_scan.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Every port that switches gets a buffer of its own beside its pin, so the
# block's ports present one known cell to the chip. Clock inputs and ports
# held by case analysis (scan_en, scan_mode) are left out.
buffer_ports -inputs -outputs

# Slew, load and fanout limits, which give scan_en its buffer tree
estimate_parasitics -placement
repair_design

# setup, with ideal clocks until the tree is built
repair_timing -setup -skip_pin_swap

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $flow_dir/4_detail_place.odb
write_def $flow_dir/4_detail_place.def
write_verilog $flow_dir/4_detail_place.v
