# Own simulation checks: four-state reset, scan shift and merge latency on netlists,
# the bench at other lane counts and the fitter schedule against the release

# The including Makefile keeps its default goal
OWN_DEFAULT_GOAL := $(.DEFAULT_GOAL)

OWN := $(OWN_BUILD)
OWN_SIM := tools/own_sim.sh
OWN_SIM_SECONDS ?= 300
OWN_PYTHON := python3 -B
OWN_VERDICT := $(OWN_PYTHON) tests/own/verdict.py

# Designs by name. Any other name is taken as the path of a netlist.
OWN_NETLIST_synth ?= $(FLOW)/synth/icicle_gss.v
OWN_NETLIST_placed ?= $(FLOW)/4_detail_place.v
OWN_NETLIST_final ?= $(FLOW)/8_final.v
OWN_CHAIN_TABLE ?= $(FLOW)/reports/chains.tsv
own_design = $(if $(filter rtl,$(1)),rtl,$(or $(OWN_NETLIST_$(1)),$(1)))

OWN_XRESET_DESIGNS ?= rtl synth placed
OWN_LATENCY_DESIGNS ?= synth placed
OWN_SCAN_DESIGN ?= placed

# The SRAM models start from X in one run and from random words in the other
OWN_MEMORY_MODEL := SRAM_1P_behavioral_bm_bist
OWN_MEMORY_SEED ?= 7

OWN_APB := tests/own/gss_own_apb_master.sv

# Core periods of the speed grades, on the simulators' 1 ps grid
OWN_GRADES ?= 140 150
OWN_PERIOD_140 := 7.142
OWN_PERIOD_150 := 6.666

.PHONY: xreset scan-shift netlist-latency own-bad own-final

# The three checks on the routed netlist
own-final:
	$(MAKE) xreset OWN_XRESET_DESIGNS=final
	$(MAKE) netlist-latency OWN_LATENCY_DESIGNS=final
	$(MAKE) scan-shift OWN_SCAN_DESIGN=final

# four-state reset
OWN_XRESET_RUNS := $(addprefix own-xreset-,$(OWN_XRESET_DESIGNS))
.PHONY: $(OWN_XRESET_RUNS)

xreset: $(OWN_XRESET_RUNS)

# $(call xreset_grade,DESIGN,GRADE)
define xreset_grade
	$(OWN_SIM) --seconds $(OWN_SIM_SECONDS) $(OWN)/xreset/$(1)-$(2)-unknown.log gss_xreset_tb $(OWN)/xreset/$(1).f \
	  +memory=unknown +period_ns=$(OWN_PERIOD_$(2))
	$(OWN_VERDICT) $(OWN)/xreset/$(1)-$(2)-unknown.log XRESET
	$(OWN_SIM) --seconds $(OWN_SIM_SECONDS) --random-start $(OWN_MEMORY_MODEL):$(OWN_MEMORY_SEED) \
	  $(OWN)/xreset/$(1)-$(2)-random.log gss_xreset_tb $(OWN)/xreset/$(1).f +memory=random +period_ns=$(OWN_PERIOD_$(2))
	$(OWN_VERDICT) $(OWN)/xreset/$(1)-$(2)-random.log XRESET

endef

$(OWN_XRESET_RUNS): own-xreset-%:
	tests/own/sources.sh $(OWN)/xreset/$*.f $(call own_design,$*) $(OWN_APB) tests/own/gss_xreset_tb.sv
	$(foreach grade,$(OWN_GRADES),$(call xreset_grade,$*,$(grade)))

# scan shift through the stitched chains
scan-shift:
	tests/own/sources.sh $(OWN)/scan/netlist.f $(call own_design,$(OWN_SCAN_DESIGN)) tests/own/gss_scan_tb.sv
	$(OWN_PYTHON) tests/own/scan_chains.py $(OWN)/scan/netlist.v --out $(OWN)/scan/chains.hex \
	  $(if $(OWN_CHAIN_TABLE),--report $(OWN_CHAIN_TABLE)) > $(OWN)/scan/chains.txt || (cat $(OWN)/scan/chains.txt; false)
	cat $(OWN)/scan/chains.txt
	$(OWN_SIM) --seconds $(OWN_SIM_SECONDS) $(OWN)/scan/shift.log gss_scan_tb $(OWN)/scan/netlist.f \
	  +chains=$(OWN)/scan/chains.hex
	$(OWN_VERDICT) $(OWN)/scan/shift.log SCAN

# merge latency
OWN_LATENCY_RUNS := $(addprefix own-latency-,$(OWN_LATENCY_DESIGNS))
.PHONY: $(OWN_LATENCY_RUNS)

netlist-latency: $(OWN_LATENCY_RUNS)

# $(call latency_grade,DESIGN,GRADE)
define latency_grade
	$(OWN_SIM) --seconds $(OWN_SIM_SECONDS) $(OWN)/latency/$(1)-$(2).log gss_latency_tb $(OWN)/latency/$(1).f \
	  +period_ns=$(OWN_PERIOD_$(2))
	$(OWN_VERDICT) $(OWN)/latency/$(1)-$(2).log LATENCY

endef

$(OWN_LATENCY_RUNS): own-latency-%:
	tests/own/sources.sh $(OWN)/latency/$*.f $(call own_design,$*) $(OWN_APB) tests/own/gss_latency_tb.sv
	$(foreach grade,$(OWN_GRADES),$(call latency_grade,$*,$(grade)))

# Each check once on a netlist with one fault, where its testbench must run to
# the end and report the failure: a lost reset in the event output queue, a
# flop whose scan enable is tied off, and one merged bit that skips stage 6.
OWN_BAD := $(OWN)/bad
OWN_BAD_XRESET := u_event_out.u_queue.level[0]\$$_DFFE_PP0P_/RESET_B=1'b1
OWN_BAD_SCAN := u_position.s7_valid\$$_DFF_PP0_/SCE=1'b0
OWN_BAD_LATENCY := u_merge2.s7_intensity[3]\$$_DFF_PP0_/D=@u_merge2.s6_intensity[3]\$$_DFF_PP0_/D

own-bad:
	mkdir -p $(OWN_BAD)
	$(OWN_PYTHON) tests/own/bad_netlist.py $(OWN_NETLIST_synth) $(OWN_BAD)/xreset.v "$(OWN_BAD_XRESET)"
	tests/own/sources.sh $(OWN_BAD)/xreset.f $(OWN_BAD)/xreset.v $(OWN_APB) tests/own/gss_xreset_tb.sv
	$(OWN_SIM) --seconds $(OWN_SIM_SECONDS) $(OWN_BAD)/xreset.log gss_xreset_tb $(OWN_BAD)/xreset.f \
	  +memory=unknown 2> $(OWN_BAD)/xreset.err || true
	$(OWN_VERDICT) --expect-fail $(OWN_BAD)/xreset.log XRESET

	$(OWN_PYTHON) tests/own/bad_netlist.py $(OWN_NETLIST_placed) $(OWN_BAD)/scan.v "$(OWN_BAD_SCAN)"
	tests/own/sources.sh $(OWN_BAD)/scan.f $(OWN_BAD)/scan.v tests/own/gss_scan_tb.sv
	$(OWN_PYTHON) tests/own/scan_chains.py $(OWN_BAD)/scan.v --out $(OWN_BAD)/chains.hex > /dev/null
	$(OWN_SIM) --seconds $(OWN_SIM_SECONDS) $(OWN_BAD)/scan.log gss_scan_tb $(OWN_BAD)/scan.f \
	  +chains=$(OWN_BAD)/chains.hex 2> $(OWN_BAD)/scan.err || true
	$(OWN_VERDICT) --expect-fail $(OWN_BAD)/scan.log SCAN

	$(OWN_PYTHON) tests/own/bad_netlist.py $(OWN_NETLIST_synth) $(OWN_BAD)/latency.v "$(OWN_BAD_LATENCY)"
	tests/own/sources.sh $(OWN_BAD)/latency.f $(OWN_BAD)/latency.v $(OWN_APB) tests/own/gss_latency_tb.sv
	$(OWN_SIM) --seconds $(OWN_SIM_SECONDS) $(OWN_BAD)/latency.log gss_latency_tb $(OWN_BAD)/latency.f \
	  2> $(OWN_BAD)/latency.err || true
	$(OWN_VERDICT) --expect-fail $(OWN_BAD)/latency.log LATENCY

# Bench runs at other lane counts, from a copy of the RTL in which only
# FIT_LANES differs and with cases that the model writes for that count.
# Two runs go at a time, each on two simulator threads.
LANES := build/lanes
LANES_COUNTS ?= 3 4
LANES_SECONDS ?= 60
LANES_JOBS := 2
LANES_CHECK := $(OWN_PYTHON) tests/own/lanes.py --seconds $(LANES_SECONDS) --jobs $(LANES_JOBS)

# The model refuses a workload at 4 lanes, which the backpressure run reads too
LANES_LEAVE_OUT := 4:workload,backpressure

.PHONY: lanes lanes-bad

lanes:
	mkdir -p $(LANES)
	$(LANES_CHECK) --lanes $(LANES_COUNTS) --leave-out $(LANES_LEAVE_OUT) --out $(LANES) \
	  > $(LANES)/report.txt 2>&1; status=$$?; cat $(LANES)/report.txt; exit $$status

# Once with the row sums taken over lanes 0 and 1 only, which two lanes
# cannot show, and once with every solve between passes seven steps late.
# Fourteen cycles an event is the smallest slip that the schedule check's
# allowance of 12 cycles for row writes cannot hide.
lanes-bad:
	mkdir -p $(LANES)/bad
	$(LANES_CHECK) --lanes 3 --fault two-lane-sums --expect-fail --expect-check event.set \
	  --out $(LANES)/bad/sums > $(LANES)/bad/sums.txt 2>&1; status=$$?; cat $(LANES)/bad/sums.txt; exit $$status
	$(LANES_CHECK) --lanes 4 --fault solve-slip-7 --leave-out $(LANES_LEAVE_OUT) --expect-fail \
	  --expect-check fit_worst.schedule --out $(LANES)/bad/slip > $(LANES)/bad/slip.txt 2>&1; \
	  status=$$?; cat $(LANES)/bad/slip.txt; exit $$status

# The fitter's outputs cycle by cycle on the working RTL against release 1.1,
# with both copies at the same lane count and on the same cases. Two runs go
# at a time on one simulator thread each, which is as fast as two threads.
# The working testbench checks revision A1's register map, so the reference
# takes release 1.2's register-file patch, which leaves the fitter as it is.
SCHEDULE := build/schedule
SCHEDULE_LANES ?= 2 3 4
SCHEDULE_RELEASE := 8ddd2c3
SCHEDULE_RELEASE_PATCH := 2d37af8:eco/a1/rtl.patch
SCHEDULE_JOBS := 2
SCHEDULE_CHECK := $(OWN_PYTHON) tests/own/schedule.py --release $(SCHEDULE_RELEASE) \
  --release-patch $(SCHEDULE_RELEASE_PATCH) --lanes $(SCHEDULE_LANES) \
  --leave-out $(LANES_LEAVE_OUT) --seconds $(LANES_SECONDS) --jobs $(SCHEDULE_JOBS) --threads 1

.PHONY: schedule schedule-bad

schedule:
	mkdir -p $(SCHEDULE)
	$(SCHEDULE_CHECK) --out $(SCHEDULE) > $(SCHEDULE)/report.txt 2>&1; status=$$?; cat $(SCHEDULE)/report.txt; exit $$status

# A solve one step late passes the testbench's schedule window, so the
# check must find it in the cycle record while every bench run passes
schedule-bad:
	mkdir -p $(SCHEDULE)/bad
	$(SCHEDULE_CHECK) --fault solve-slip-1 --expect-difference --out $(SCHEDULE)/bad \
	  > $(SCHEDULE)/bad/report.txt 2>&1; status=$$?; cat $(SCHEDULE)/bad/report.txt; exit $$status

# The package's lane count, which the bad copies keep
OWN_FIT_LANES = $(shell sed -n 's/.*FIT_LANES *= *\([0-9][0-9]*\).*/\1/p' rtl/gss_pkg.sv)

# Track boundaries on consecutive cycles: the refill case on the RTL at the
# periods of both grades, and once on a copy whose stage-4 offset is read
# from the banks' current state, where every collector must show it
REFILL := $(OWN)/refill
REFILL_CASE := tests/cases/refill
REFILL_TB := $(OWN_APB) tests/own/gss_refill_tb.sv
REFILL_SECONDS ?= 60

.PHONY: boundary-refill boundary-refill-bad

# $(call refill_run,LIST,LOG,GRADE)
define refill_run
	$(OWN_SIM) --seconds $(REFILL_SECONDS) $(2) gss_refill_tb $(1) +period_ns=$(OWN_PERIOD_$(3)) +case=$(REFILL_CASE)
endef

# $(call refill_grade,GRADE)
define refill_grade
	$(call refill_run,$(REFILL)/rtl.f,$(REFILL)/rtl-$(1).log,$(1))
	$(OWN_VERDICT) $(REFILL)/rtl-$(1).log REFILL

endef

boundary-refill:
	tests/own/sources.sh $(REFILL)/rtl.f rtl $(REFILL_TB)
	$(foreach grade,$(OWN_GRADES),$(call refill_grade,$(grade)))

boundary-refill-bad:
	mkdir -p $(REFILL)
	$(OWN_PYTHON) tests/own/lane_copy.py --lanes $(OWN_FIT_LANES) --fault offset-from-current-banks \
	  --out $(REFILL)/bad > $(REFILL)/bad.txt || (cat $(REFILL)/bad.txt; false)
	tests/own/sources.sh $(REFILL)/bad/sim.f $(REFILL)/bad/design.f $(REFILL_TB)
	$(call refill_run,$(REFILL)/bad/sim.f,$(REFILL)/bad/refill.log,140) 2> $(REFILL)/bad/refill.err || true
	$(OWN_VERDICT) --expect-fail $(REFILL)/bad/refill.log REFILL
	for collector in 0 1 2 3; do \
	  grep -q "^REFILL collector $$collector: [0-9]* words compared, [1-9][0-9]* wrong" $(REFILL)/bad/refill.log \
	    || { echo "boundary-refill-bad: collector $$collector shows no wrong word"; exit 1; }; \
	done

# The design's extra files, bench files, top, time unit and runs, as the
# sign-off reads them from design.json
own_bench_design = $(shell $(OWN_PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
  print(" ".join({"extra": [f for f in design["files"] if not f.startswith("rtl/")], \
  "bench": design["bench"]["files"], "top": [design["bench"]["top"]], "unit": [design["bench"]["timescale"]], \
  "runs": [w[6:] for e in design["bench"]["plusargs"] for w in e.split() if w.startswith("+test=")]}[sys.argv[1]]))' $(1))

# each read once, where first used
OWN_DESIGN_EXTRA = $(eval OWN_DESIGN_EXTRA := $(call own_bench_design,extra))$(OWN_DESIGN_EXTRA)
OWN_BENCH_FILES = $(eval OWN_BENCH_FILES := $(call own_bench_design,bench))$(OWN_BENCH_FILES)
OWN_BENCH_TOP = $(eval OWN_BENCH_TOP := $(call own_bench_design,top))$(OWN_BENCH_TOP)
OWN_BENCH_UNIT = $(eval OWN_BENCH_UNIT := $(call own_bench_design,unit))$(OWN_BENCH_UNIT)
OWN_BENCH_RUNS = $(eval OWN_BENCH_RUNS := $(call own_bench_design,runs))$(OWN_BENCH_RUNS)

# Register copies: assertions bound to the fitter and the solver in every
# bench run at the periods of both grades, and each once on a copy where the
# copy goes wrong
COPIES := $(OWN)/copies
COPIES_CHECKS := tests/own/gss_copy_checks.sv
COPIES_SECONDS ?= 60
COPIES_BAD_RUN := fit_worst

.PHONY: register-copies register-copies-bad

# $(call copies_run,LIST,LOG,RUN,GRADE)
define copies_run
	$(OWN_SIM) --time-unit $(OWN_BENCH_UNIT) --seconds $(COPIES_SECONDS) $(2) $(OWN_BENCH_TOP) $(1) \
	  +test=$(3) +period_ns=$(OWN_PERIOD_$(4))
endef

# $(call copies_grade,GRADE,RUN)
define copies_grade
	$(call copies_run,$(COPIES)/rtl.f,$(COPIES)/$(2)-$(1).log,$(2),$(1))

endef

COPIES_LOGS = $(foreach grade,$(OWN_GRADES),$(foreach run,$(OWN_BENCH_RUNS),$(COPIES)/$(run)-$(grade).log))

register-copies:
	tests/own/sources.sh $(COPIES)/rtl.f rtl $(OWN_DESIGN_EXTRA) $(OWN_BENCH_FILES) $(COPIES_CHECKS)
	$(foreach grade,$(OWN_GRADES),$(foreach run,$(OWN_BENCH_RUNS),$(call copies_grade,$(grade),$(run))))
	$(OWN_PYTHON) tests/own/copies.py $(COPIES_LOGS)

# $(call copies_bad,FAULT,ASSERTION)
define copies_bad
	$(OWN_PYTHON) tests/own/lane_copy.py --lanes $(OWN_FIT_LANES) --fault $(1) \
	  --out $(COPIES)/bad/$(1) > $(COPIES)/bad/$(1).txt || (cat $(COPIES)/bad/$(1).txt; false)
	tests/own/sources.sh $(COPIES)/bad/$(1)/sim.f $(COPIES)/bad/$(1)/design.f $(OWN_BENCH_FILES) $(COPIES_CHECKS)
	$(call copies_run,$(COPIES)/bad/$(1)/sim.f,$(COPIES)/bad/$(1)/$(COPIES_BAD_RUN).log,$(COPIES_BAD_RUN),140) \
	  > /dev/null 2> $(COPIES)/bad/$(1)/$(COPIES_BAD_RUN).err || true
	$(OWN_PYTHON) tests/own/copies.py --expect-fail $(2) $(COPIES)/bad/$(1)/$(COPIES_BAD_RUN).log

endef

register-copies-bad:
	mkdir -p $(COPIES)/bad
	$(call copies_bad,select-held-at-row-end,sample_select_is_count_step)
	$(call copies_bad,level-argument-at-gain-store,level_argument_is_level)

# Every output port of the working RTL against release 1.3, at each falling
# edge of clk and apb_clk in every bench run, at the core periods of both
# grades. Two runs go at a time on two simulator threads each.
LOCKSTEP := build/lockstep
LOCKSTEP_RELEASE := e85432f
LOCKSTEP_PERIODS ?= $(OWN_PERIOD_140) $(OWN_PERIOD_150)
LOCKSTEP_CHECK := $(OWN_PYTHON) tests/own/lockstep.py --release $(LOCKSTEP_RELEASE) --periods $(LOCKSTEP_PERIODS) \
  --seconds $(LANES_SECONDS) --jobs 2 --threads 2

.PHONY: lockstep lockstep-bad lockstep-gated

lockstep:
	mkdir -p $(LOCKSTEP)
	$(LOCKSTEP_CHECK) --out $(LOCKSTEP) > $(LOCKSTEP)/report.txt 2>&1; status=$$?; cat $(LOCKSTEP)/report.txt; exit $$status

# DROP_COUNT cleared one cycle late, which the clearing sweep of the
# registers run shows. A write one cycle late to any configuration register,
# and a late clear of the other counters, show at no port in any run, so
# they cannot serve here.
lockstep-bad:
	mkdir -p $(LOCKSTEP)/bad
	$(LOCKSTEP_CHECK) --edit drop-clear-late --expect-difference --out $(LOCKSTEP)/bad \
	  > $(LOCKSTEP)/bad/report.txt 2>&1; status=$$?; cat $(LOCKSTEP)/bad/report.txt; exit $$status

# CAL_FLOOR behind a clock gate of its own, which must change nothing
lockstep-gated:
	mkdir -p $(LOCKSTEP)/gated
	$(LOCKSTEP_CHECK) --edit floor-gated --out $(LOCKSTEP)/gated \
	  > $(LOCKSTEP)/gated/report.txt 2>&1; status=$$?; cat $(LOCKSTEP)/gated/report.txt; exit $$status

.DEFAULT_GOAL := $(OWN_DEFAULT_GOAL)

# Share of cycles that each clock gate is open in the workload run. The
# power analysis reads it beside sign-off's power of each instance.
GATE_DUTY := $(OWN)/gate_duty
GATE_DUTY_GRADE ?= 140

.PHONY: gate-duty
gate-duty:
	tests/own/sources.sh $(GATE_DUTY)/rtl.f rtl $(OWN_DESIGN_EXTRA) $(OWN_BENCH_FILES) tests/own/gss_gate_duty.sv
	$(OWN_SIM) --time-unit $(OWN_BENCH_UNIT) --seconds 300 $(GATE_DUTY)/workload.log $(OWN_BENCH_TOP) \
	  $(GATE_DUTY)/rtl.f +test=workload +period_ns=$(OWN_PERIOD_$(GATE_DUTY_GRADE))
	grep '^GATE ' $(GATE_DUTY)/workload.log > $(GATE_DUTY)/duty.txt
	test $$(wc -l < $(GATE_DUTY)/duty.txt) -gt 0

# Free map: assertions bound to the detector in every bench run at the
# periods of both grades, that each release frees its row and each row write
# takes it behind the group gates, and once on a copy in which a linker
# release no longer opens its group's gate
FREE_MAP := $(OWN)/free_map
FREE_MAP_CHECKS := tests/own/gss_free_map_checks.sv
FREE_MAP_BAD_RUN := link

.PHONY: free-map-rows free-map-rows-bad

# $(call free_map_verdict,LOG): one count line, no assertion failure, BENCH PASS
define free_map_verdict
	test "$$(grep -c '^FREEMAP .* checked [0-9]* releases' $(1))" -eq 1 || { echo "$(1): no count line"; exit 1; }
	! grep -q 'FREEMAP ERROR' $(1) || { grep -m3 'FREEMAP ERROR' $(1); exit 1; }
	grep -qx 'BENCH PASS' $(1) || { echo "$(1): no BENCH PASS"; exit 1; }
	grep -h '^FREEMAP .* checked' $(1)

endef

# $(call free_map_run,GRADE,RUN)
define free_map_run
	$(call copies_run,$(FREE_MAP)/rtl.f,$(FREE_MAP)/$(2)-$(1).log,$(2),$(1))

endef

free-map-rows:
	tests/own/sources.sh $(FREE_MAP)/rtl.f rtl $(OWN_DESIGN_EXTRA) $(OWN_BENCH_FILES) $(FREE_MAP_CHECKS)
	$(foreach grade,$(OWN_GRADES),$(foreach run,$(OWN_BENCH_RUNS),$(call free_map_run,$(grade),$(run))))
	$(foreach grade,$(OWN_GRADES),$(foreach run,$(OWN_BENCH_RUNS),$(call free_map_verdict,$(FREE_MAP)/$(run)-$(grade).log)))

free-map-rows-bad:
	mkdir -p $(FREE_MAP)/bad
	$(OWN_PYTHON) tests/own/lane_copy.py --lanes $(OWN_FIT_LANES) --fault free-release-ungated \
	  --out $(FREE_MAP)/bad/copy > $(FREE_MAP)/bad/copy.txt || (cat $(FREE_MAP)/bad/copy.txt; false)
	tests/own/sources.sh $(FREE_MAP)/bad/sim.f $(FREE_MAP)/bad/copy/design.f $(OWN_BENCH_FILES) $(FREE_MAP_CHECKS)
	$(call copies_run,$(FREE_MAP)/bad/sim.f,$(FREE_MAP)/bad/$(FREE_MAP_BAD_RUN).log,$(FREE_MAP_BAD_RUN),140) \
	  > /dev/null 2> $(FREE_MAP)/bad/$(FREE_MAP_BAD_RUN).err || true
	grep -m3 'FREEMAP ERROR linker_release_frees' $(FREE_MAP)/bad/$(FREE_MAP_BAD_RUN).log \
	  || { echo "free-map-rows-bad: the linker release assertion did not fire on the bad copy"; exit 1; }
	grep -q '^FREEMAP .* checked' $(FREE_MAP)/bad/$(FREE_MAP_BAD_RUN).log \
	  || { echo "free-map-rows-bad: the bad copy's run did not reach its end"; exit 1; }
	! grep 'FREEMAP ERROR' $(FREE_MAP)/bad/$(FREE_MAP_BAD_RUN).log | grep -v linker_release_frees | grep -q . \
	  || { echo "free-map-rows-bad: another assertion fired"; exit 1; }
