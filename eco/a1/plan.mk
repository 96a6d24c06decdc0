# Plan check of revision A1's layout

# A DEF has no dont_touch flags, so the check reports that rule as not
# checked. Revision A0's DEF is the base, where the tie nets that are gone
# from A1 are looked up with the pins that they tied.
A1_PLAN_BAD := build/own/bad/a1_plan
a1_check_plan = CHECK_DEF=$(1) CHECK_ECO_TABLE=$(2) CHECK_ECO_BASE=$(FLOW)/8_final.def CHECK_REPORT=$(3) \
	$(call layout,flow/check_plan.tcl,$(3:.rpt=.log))

.PHONY: a1-check-plan a1-check-plan-bad
a1-check-plan: $(A1_ECO)/8_final.def $(FLOW)/8_final.def flow/check_plan.tcl eco/a1/changes.tsv
	$(call a1_check_plan,$(A1_ECO)/8_final.def,eco/a1/changes.tsv,$(A1_ECO)/check_plan.rpt)
	@grep "plan check" $(A1_ECO)/check_plan.log

# Three bad inputs, where the check must fail and name the pin: a copy of the
# A1 DEF with a NOR input moved to the neighbouring DROP_COUNT bit, and the
# A1 DEF against two copies of the table, one with a NAND input on the wrong
# NOR and one without the row of a used NAND.
A1_PLAN_MOVED_PIN := eco: spare_x3_y1_nor2_0/A is on u_regs.drop_count[12], where the table lists u_regs.drop_count[11]
A1_PLAN_WRONG_ROW := eco: spare_x2_y3_nand2_0/B is on eco_drop_nor_3_1, where the table lists eco_drop_nor_4_0
A1_PLAN_MISSING_ROW := spares: spare_x3_y2_nand2_1/A is on eco_drop_nor_14_8, not tied by a tie cell of spare_x3_y2

# $(call a1_check_plan_bad,NAME,DEF,TABLE,WHAT,FAILURE)
a1_check_plan_bad = if $(call a1_check_plan,$(2),$(3),$(A1_PLAN_BAD)/$(1).rpt); then \
	  echo "a1-check-plan-bad: the check passed $(4)"; false; \
	else grep -F "$(5)" $(A1_PLAN_BAD)/$(1).rpt \
	  && echo "a1-check-plan-bad: the check failed on $(4), as it must"; fi

a1-check-plan-bad: $(A1_ECO)/8_final.def $(FLOW)/8_final.def flow/check_plan.tcl eco/a1/changes.tsv
	mkdir -p $(A1_PLAN_BAD)
	python3 -B tests/own/bad_def.py $(A1_ECO)/8_final.def $(A1_PLAN_BAD)/moved_pin.def \
	  spare_x3_y1_nor2_0 A --onto 'u_regs.drop_count\[12\]'
	$(call a1_check_plan_bad,moved_pin,$(A1_PLAN_BAD)/moved_pin.def,eco/a1/changes.tsv,a spare input on a wrong net,$(A1_PLAN_MOVED_PIN))
	sed '/^spare_x2_y3_nand2_0\t/s/B=eco_drop_nor_3_1/B=eco_drop_nor_4_0/' eco/a1/changes.tsv > $(A1_PLAN_BAD)/changes.tsv
	@if cmp -s eco/a1/changes.tsv $(A1_PLAN_BAD)/changes.tsv; then echo "a1-check-plan-bad: the table copy is unchanged"; false; fi
	$(call a1_check_plan_bad,wrong_row,$(A1_ECO)/8_final.def,$(A1_PLAN_BAD)/changes.tsv,a table row with a wrong net,$(A1_PLAN_WRONG_ROW))
	grep -v '^spare_x3_y2_nand2_1	' eco/a1/changes.tsv > $(A1_PLAN_BAD)/changes_short.tsv
	$(call a1_check_plan_bad,missing_row,$(A1_ECO)/8_final.def,$(A1_PLAN_BAD)/changes_short.tsv,a table without a used spare,$(A1_PLAN_MISSING_ROW))
