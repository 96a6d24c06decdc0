# Revision A1's database and netlist from its DEF, for the views and the own checks
source flow/kit.tcl

read_def $::env(ECO_DEF)
write_db $flow_dir/8_final.odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_dir/8_final.v
