# Revision A1 ECO: the spare cells used, with the net on each pin, and the existing pins moved to new nets.
# Pins not listed keep their nets; a spare's unlisted inputs stay on its cluster's tie-low net.
# Planned from revision A0's netlist and placement (run record eco-a1).
# Nets rerouted: 47 (18 new, 17 that gain loads and keep their wires, 12 routed whole)
# Routed whole: _4424_
instance	cluster	function	pins
spare_x3_y1_nor2_0	spare_x3_y1	NOR of DROP_COUNT bits 11 and 13	A=u_regs.drop_count[11] B=u_regs.drop_count[13] Y=eco_drop_nor_11_13
spare_x3_y1_nor2_1	spare_x3_y1	NOR of DROP_COUNT bits 12 and 5	A=u_regs.drop_count[12] B=u_regs.drop_count[5] Y=eco_drop_nor_12_5
spare_x3_y2_nor2_1	spare_x3_y2	NOR of DROP_COUNT bits 14 and 8	A=u_regs.drop_count[14] B=u_regs.drop_count[8] Y=eco_drop_nor_14_8
spare_x3_y2_nor2_0	spare_x3_y2	NOR of DROP_COUNT bits 10 and 2	A=u_regs.drop_count[10] B=u_regs.drop_count[2] Y=eco_drop_nor_10_2
spare_x1_y3_nor2_1	spare_x1_y3	NOR of DROP_COUNT bits 4 and 0	A=u_regs.drop_count[4] B=u_regs.drop_count[0] Y=eco_drop_nor_4_0
spare_x1_y3_nor2_0	spare_x1_y3	NOR of DROP_COUNT bits 3 and 1	A=u_regs.drop_count[3] B=u_regs.drop_count[1] Y=eco_drop_nor_3_1
spare_x2_y3_nor2_1	spare_x2_y3	NOR of DROP_COUNT bits 9 and 7	A=u_regs.drop_count[9] B=u_regs.drop_count[7] Y=eco_drop_nor_9_7
spare_x3_y3_nor2_0	spare_x3_y3	NOR of DROP_COUNT bits 6 and 15	A=u_regs.drop_count[6] B=u_regs.drop_count[15] Y=eco_drop_nor_6_15
spare_x3_y1_nand2_1	spare_x3_y1	OR of DROP_COUNT bits 11, 13, 12 and 5	A=eco_drop_nor_11_13 B=eco_drop_nor_12_5 Y=eco_drop_or_0
spare_x3_y2_nand2_1	spare_x3_y2	OR of DROP_COUNT bits 14, 8, 10 and 2	A=eco_drop_nor_14_8 B=eco_drop_nor_10_2 Y=eco_drop_or_1
spare_x2_y3_nand2_0	spare_x2_y3	OR of DROP_COUNT bits 4, 0, 3 and 1	A=eco_drop_nor_4_0 B=eco_drop_nor_3_1 Y=eco_drop_or_2
spare_x2_y3_nand2_1	spare_x2_y3	OR of DROP_COUNT bits 9, 7, 6 and 15	A=eco_drop_nor_9_7 B=eco_drop_nor_6_15 Y=eco_drop_or_3
spare_x3_y1_mux2_0	spare_x3_y1	OR of the first two groups (selects itself)	S=eco_drop_or_0 A1=eco_drop_or_0 A0=eco_drop_or_1 X=eco_drop_or_01
spare_x2_y3_mux2_0	spare_x2_y3	OR of the last two groups (selects itself)	S=eco_drop_or_2 A1=eco_drop_or_2 A0=eco_drop_or_3 X=eco_drop_or_23
spare_x3_y2_mux2_0	spare_x3_y2	drops_seen: OR of all sixteen DROP_COUNT bits	S=eco_drop_or_01 A1=eco_drop_or_01 A0=eco_drop_or_23 X=eco_drops_seen
spare_x1_y3_mux2_0	spare_x1_y3	read term of bit 4, or drops_seen with the STATUS address	S=u_regs._0240_ A0=u_regs._1239_ A1=eco_drops_seen X=eco_rdata4_term
spare_x1_y3_inv_0	spare_x1_y3	read term of bit 8, inverted	A=u_regs._0532_ Y=eco_rdata8_term_n
spare_x1_y3_nand2_1	spare_x1_y3	read term of bit 8, or the CAPABILITY address	A=eco_rdata8_term_n B=_4424_ Y=eco_rdata8_term
u_regs._3225_	-	bit 4 read value: OR of four terms ahead of the write gate (was u_regs._1239_)	A=eco_rdata4_term
u_regs._3212_	-	bit 8 read value: OR of three terms ahead of the write gate (was u_regs._0532_)	B=eco_rdata8_term
