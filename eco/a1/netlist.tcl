# Revision A1's netlist from its DEF, without fill cells, as the flow writes A0's
source flow/kit.tcl

read_def $::env(ECO_DEF)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(ECO_NETLIST)
