# Icicle-GSS build

include tools/tools.mk

# Layouts
# Revision C0 is laid out twice from one synthesis: the 1.5 : 1 layout of
# the requirements (wide) and a square derivative (square). They differ only
# in the settings below and what those derive, and each layout's results,
# own checks and bad inputs lie under folders of its own.
LAYOUT ?= wide
LAYOUTS := wide square

# The 1.5 : 1 outline of revision C0, sized at its RTL freeze (commit
# e767d69, run c0-freeze) from the synthesized cells with their scan twins
# (1,327,235 um2) and the six SRAMs (471,699 um2) at 54% utilization: 395
# rows of 3.78 um and 4,666 sites of 0.48 um, a core of 2,239.68 x 1,493.10
# um. Empty rows and sites size it from synthesis again.
wide_SUFFIX :=
wide_CORE_ROWS := 395
wide_CORE_SITES := 4666
wide_UTILIZATION := 0.54
wide_ASPECT := 1.5
wide_ASPECT_TOLERANCE := 0.01
wide_PLAN_UTILIZATION := 52 60
wide_PLACE_DENSITY := 0.62
wide_PLACE_PADDING := 1
wide_DESCRIPTOR_PAIR := upper

# The square outline from the same synthesis at 60% utilization: 459 rows
# and 3,615 sites, a core of 1,735.20 x 1,735.02 um (59.75% built). The
# floorplan document derives the placement density and the descriptor pair's
# rows from the capacity of each band and region.
square_SUFFIX := _square
square_CORE_ROWS := 459
square_CORE_SITES := 3615
square_UTILIZATION := 0.60
square_ASPECT := 1.0
square_ASPECT_TOLERANCE := 0.002
square_PLAN_UTILIZATION := 58 66
square_PLACE_DENSITY := 0.72
square_PLACE_PADDING := 1
square_DESCRIPTOR_PAIR := lower

ifeq ($(filter $(LAYOUT),$(LAYOUTS)),)
$(error LAYOUT is $(LAYOUT), not one of $(LAYOUTS))
endif
SUFFIX := $($(LAYOUT)_SUFFIX)
FLOW := build/flow$(SUFFIX)
OWN_BUILD := build/own$(SUFFIX)
LOGS := $(FLOW)/logs
RTL := $(shell cat rtl/files.f)
NETLIST := $(FLOW)/synth/icicle_gss.v
CONSTRAINTS := constraints/func.sdc constraints/scan_shift.sdc

# Plain assignments, so that a make of one layout started by a make of the
# other (make signoff, CI) takes its own rows and sites and not the exported
# ones. Empty values on the command line still size the core again.
CORE_ROWS := $($(LAYOUT)_CORE_ROWS)
CORE_SITES := $($(LAYOUT)_CORE_SITES)
LAYOUT_SETTINGS := CORE_ROWS CORE_SITES LAYOUT_UTILIZATION LAYOUT_ASPECT LAYOUT_ASPECT_TOLERANCE \
	PLAN_UTILIZATION PLACE_DENSITY PLACE_PADDING DESCRIPTOR_PAIR
LAYOUT_UTILIZATION := $($(LAYOUT)_UTILIZATION)
LAYOUT_ASPECT := $($(LAYOUT)_ASPECT)
LAYOUT_ASPECT_TOLERANCE := $($(LAYOUT)_ASPECT_TOLERANCE)
PLAN_UTILIZATION := $($(LAYOUT)_PLAN_UTILIZATION)
PLACE_DENSITY := $($(LAYOUT)_PLACE_DENSITY)
PLACE_PADDING := $($(LAYOUT)_PLACE_PADDING)
DESCRIPTOR_PAIR := $($(LAYOUT)_DESCRIPTOR_PAIR)

export FLOW_DIR := $(FLOW)
export FLOW_THREADS := $(THREADS)
export SYNTH_NETLIST := $(NETLIST)
export LAYOUT $(LAYOUT_SETTINGS)

# Sign-off configurations of the layout at 140 and 150 MHz
SIGNOFF_140 := signoff/icicle_gss$(SUFFIX).toml
SIGNOFF_150 := signoff/icicle_gss$(SUFFIX)_150.toml

.PHONY: synth floorplan place timing checks equiv early picture ci-flow clean-flow FORCE

# A stage runs again when the content of its inputs changes, not their dates,
# because a new checkout gets new dates while build/ may be kept. Each stage
# depends on a stamp holding its inputs' checksums, rewritten only on change.
STAMPS := $(FLOW)/stamps
STAMP_synth := $(RTL) rtl/files.f constraints/func.sdc tools/synth.tcl tools/tools.mk
STAMP_floorplan := flow/kit.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/grid.tcl flow/slices.tcl \
	$(CONSTRAINTS) $(FLOW)/settings.txt
STAMP_global_place := flow/kit.tcl flow/global_place.tcl $(FLOW)/settings.txt
STAMP_spares := flow/kit.tcl flow/spares.tcl
STAMP_scan := flow/kit.tcl flow/scan_stitch.tcl
STAMP_detail_place := flow/kit.tcl flow/detail_place.tcl
STAMP_timing := flow/kit.tcl flow/timing.tcl $(CONSTRAINTS)

# Each make process writes its own scratch file, because CI runs several
# at once on one build folder and they would otherwise take each other's.
$(STAMPS)/%.sha: FORCE $(FLOW)/settings.txt
	@mkdir -p $(STAMPS)
	@scratch=$@.$$$$; sha256sum $(STAMP_$*) > $$scratch && \
	  if cmp -s $$scratch $@; then rm $$scratch; else mv $$scratch $@; fi

FORCE:

# The layout's settings, rewritten only on change, for the stamps
$(FLOW)/settings.txt: FORCE
	@mkdir -p $(FLOW)
	@scratch=$@.$$$$; printf '%s\n' $(foreach name,LAYOUT $(LAYOUT_SETTINGS),"$(name)=$($(name))") > $$scratch && \
	  if cmp -s $$scratch $@; then rm $$scratch; else mv $$scratch $@; fi

synth: $(NETLIST)
floorplan: $(FLOW)/1_floorplan.odb
place: $(FLOW)/4_detail_place.odb
timing: $(FLOW)/reports/timing.rpt

$(NETLIST): $(STAMPS)/synth.sha
	mkdir -p $(LOGS) $(FLOW)/synth
	$(call synthesize,$(FLOW)/synth) > $(LOGS)/0_synth.log 2>&1 || (tail -20 $(LOGS)/0_synth.log; false)

$(FLOW)/1_floorplan.odb: $(NETLIST) $(STAMPS)/floorplan.sha
	$(call layout,flow/floorplan.tcl,$(LOGS)/1_floorplan.log)

$(FLOW)/2_global_place.odb: $(FLOW)/1_floorplan.odb $(STAMPS)/global_place.sha
	$(call layout,flow/global_place.tcl,$(LOGS)/2_global_place.log)

# Spare gate clusters for metal-only ECOs
$(FLOW)/2_spares.odb: $(FLOW)/2_global_place.odb $(STAMPS)/spares.sha
	$(call layout,flow/spares.tcl,$(LOGS)/2_spares.log)

$(FLOW)/3_scan.odb: $(FLOW)/2_spares.odb $(STAMPS)/scan.sha
	$(call layout,flow/scan_stitch.tcl,$(LOGS)/3_scan.log)

$(FLOW)/4_detail_place.odb: $(FLOW)/3_scan.odb $(STAMPS)/detail_place.sha
	$(call layout,flow/detail_place.tcl,$(LOGS)/4_detail_place.log)

# The clock tree, routing and GDS stages start from 4_detail_place.odb and
# end in 8_final.def and 8_final.gds, which the sign-off configuration names.

# Clock trees, routing, final database and GDS
include tools/backend.mk

BACKEND := flow/corners.tcl flow/stage_report.tcl tools/layout_hooks.tcl tools/backend.mk
STAMP_cts := $(BACKEND) flow/cts.tcl $(CONSTRAINTS)
STAMP_global_route := $(BACKEND) flow/global_route.tcl flow/route_layers.tcl constraints/func.sdc
STAMP_detail_route := $(BACKEND) flow/detail_route.tcl constraints/func.sdc
STAMP_eco := $(BACKEND) flow/eco.tcl flow/route_layers.tcl $(CONSTRAINTS)
STAMP_finish := $(BACKEND) flow/finish.tcl constraints/func.sdc
STAMP_gds := flow/gds.py

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
GDS_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(MACROS:%=$(SRAM)/lef/%.lef)
GDS_CELLS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(MACROS:%=$(SRAM)/gds/%.gds)

.PHONY: cts global-route route eco final gds
cts: $(FLOW)/5_cts.odb
global-route: $(FLOW)/6_global_route.odb
route: $(FLOW)/7_detail_route.odb
eco: $(FLOW)/8_eco.odb
final: $(FLOW)/8_final.def
gds: $(FLOW)/8_final.gds

$(FLOW)/5_cts.odb: $(FLOW)/4_detail_place.odb $(STAMPS)/cts.sha
	$(call backend_layout,flow/cts.tcl,$(LOGS)/5_cts.log)

$(FLOW)/6_global_route.odb: $(FLOW)/5_cts.odb $(STAMPS)/global_route.sha
	$(call backend_layout,flow/global_route.tcl,$(LOGS)/6_global_route.log)

# Stops on a global route with overflow
$(FLOW)/7_detail_route.odb: $(FLOW)/6_global_route.odb $(STAMPS)/detail_route.sha
	$(call backend_layout,flow/detail_route.tcl,$(LOGS)/7_detail_route.log)

# Repair on extracted wires, first in the functional mode, then hold on the
# shift paths in scan_shift
$(FLOW)/8_eco_func.odb: $(FLOW)/7_detail_route.odb $(STAMPS)/eco.sha
	ECO_MODE=func ECO_FROM=$(FLOW)/7_detail_route.odb ECO_TO=$@ \
		$(call backend_layout,flow/eco.tcl,$(LOGS)/8_eco_func.log)

$(FLOW)/8_eco.odb: $(FLOW)/8_eco_func.odb
	ECO_MODE=scan_shift ECO_FROM=$(FLOW)/8_eco_func.odb ECO_TO=$@ \
		$(call backend_layout,flow/eco.tcl,$(LOGS)/8_eco_scan_shift.log)

$(FLOW)/8_final.def: $(FLOW)/8_eco.odb $(STAMPS)/finish.sha
	$(call backend_layout,flow/finish.tcl,$(LOGS)/8_final.log)

$(FLOW)/8_final.gds: $(FLOW)/8_final.def $(STAMPS)/gds.sha
	klayout -zz -r flow/gds.py -rd def_file=$(FLOW)/8_final.def -rd out=$@ \
		-rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" > $(LOGS)/8_gds.log 2>&1 || (tail -20 $(LOGS)/8_gds.log; rm -f $@; false)
	@# KLayout only warns where a via or a cell has no LEF view, and drops it
	@if grep -q "Invalid via\|Macro not found" $(LOGS)/8_gds.log; then \
	  grep -m 5 "Invalid via\|Macro not found" $(LOGS)/8_gds.log; rm -f $@; false; fi

# Utilization, and each clock's sinks, insertion delay and skew, measured on
# the routed layout with extracted wires, one corner a run
LAYOUT_FIGURES_DEF ?= $(FLOW)/8_final.def
LAYOUT_FIGURES_OUT ?= $(FLOW)/reports
layout_figures = LAYOUT_DEF=$(1) LAYOUT_CORNER=$(2) FIGURES=$(3) FLOW_THREADS=$(THREADS) \
	openroad -no_splash -exit flow/layout_figures.tcl > $(3:.txt=.log) 2>&1 || (tail -5 $(3:.txt=.log); false)

.PHONY: layout-figures layout-figures-bad
layout-figures: $(LAYOUT_FIGURES_DEF)
	$(call layout_figures,$(LAYOUT_FIGURES_DEF),slow,$(LAYOUT_FIGURES_OUT)/layout_figures_slow.txt)
	$(call layout_figures,$(LAYOUT_FIGURES_DEF),fast,$(LAYOUT_FIGURES_OUT)/layout_figures_fast.txt)

# Once on a layout where one flop's clock pin is cut off its clock net:
# the script must stop on the unclocked register
layout-figures-bad: $(LAYOUT_FIGURES_DEF)
	mkdir -p $(OWN_BUILD)/bad
	python3 -B tests/own/bad_def.py $(LAYOUT_FIGURES_DEF) $(OWN_BUILD)/bad/unclocked.def \
	  'u_position.s7_valid$$_DFF_PP0_' CLK
	if $(call layout_figures,$(OWN_BUILD)/bad/unclocked.def,slow,$(OWN_BUILD)/bad/layout_figures.txt); then \
	  echo "layout-figures-bad: the check passed a layout with an unclocked flop"; false; \
	else grep -q "registers have no clock" $(OWN_BUILD)/bad/layout_figures.log \
	  && echo "layout-figures-bad: the check failed, as it must"; fi

# Hand-off views from the routed database, under build/views: the GDS, the
# LEF abstract, Liberty models of both modes at both corners, the netlists,
# SPEF and stand-alone constraints. Each model is written in a session of its
# own with one corner loaded, from that corner's SPEF.
VIEWS := build/views$(SUFFIX)
VIEW_MODES := func scan_shift
VIEW_CORNERS := slow fast
VIEW_CONDITION_slow := 1.08 V, 125 C
VIEW_CONDITION_fast := 1.32 V, -40 C, SRAMs at -55 C
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/icicle_gss_$(mode)_$(corner).lib))
VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEWS)/icicle_gss_%.spef)
VIEW_GRADES := 140 150
VIEW_PERIOD_140 := 7.142
VIEW_PERIOD_150 := 6.667
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach grade,$(VIEW_GRADES),$(VIEWS)/icicle_gss_$(mode)_$(grade).sdc))
VIEW_NETLISTS := $(VIEWS)/icicle_gss.v $(VIEWS)/icicle_gss_sim.v
VIEW_CELL_LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef $(MACROS:%=$(SRAM)/lef/%.lef)

# Corner parasitics as sign-off makes them: the nominal extraction with its
# capacitance scaled for maximum RC at the slow corner and minimum RC at the
# fast one, and its resistance left as extracted
VIEW_NOMINAL_SPEF := $(VIEWS)/work/icicle_gss_nominal.spef
VIEW_CAP_SCALE_slow := 1.12
VIEW_CAP_SCALE_fast := 0.88

.PHONY: views check-views check-views-bad
views: $(VIEWS)/icicle_gss.gds $(VIEWS)/icicle_gss.lef $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_NETLISTS)

$(VIEWS)/icicle_gss.gds: $(FLOW)/8_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEW_NOMINAL_SPEF): $(FLOW)/8_final.def flow/view_extract.tcl
	mkdir -p $(VIEWS)/work $(VIEWS)/logs
	VIEW_SPEF=$@ $(call layout,flow/view_extract.tcl,$(VIEWS)/logs/extract.log)

$(VIEWS)/icicle_gss_%.spef: $(VIEW_NOMINAL_SPEF) flow/view_spef.py
	python3 -B flow/view_spef.py --nominal $< --cap-scale $(VIEW_CAP_SCALE_$*) --out $@

$(VIEW_NETLISTS) $(VIEWS)/work/abstract.lef &: $(FLOW)/8_final.def flow/view_abstract.tcl
	mkdir -p $(VIEWS)/work $(VIEWS)/logs
	VIEW_DIR=$(VIEWS) $(call layout,flow/view_abstract.tcl,$(VIEWS)/logs/abstract.log)

$(VIEWS)/icicle_gss.lef: $(VIEWS)/work/abstract.lef flow/view_lef.py
	python3 -B flow/view_lef.py --abstract $< --def $(FLOW)/8_final.def \
	  $(VIEW_CELL_LEFS:%=--cell-lef %) --out $@

# The integrator's constraints of each mode at each speed grade, and the
# models' copy without driving cells. The models are written at the 150 MHz
# grade that the layout is built at.
define view_constraints
$(VIEWS)/icicle_gss_$(1)_$(2).sdc $(VIEWS)/work/$(1)_$(2)_model.sdc &: constraints/$(1).sdc $(VIEW_SPEFS) flow/view_constraints.tcl flow/corners.tcl
	mkdir -p $(VIEWS)/work
	VIEW_MODE=$(1) VIEW_GRADE=$(2) VIEW_PERIOD=$(VIEW_PERIOD_$(2)) VIEW_DIR=$(VIEWS) \
	  $$(call layout,flow/view_constraints.tcl,$(VIEWS)/logs/constraints_$(1)_$(2).log)
endef
$(foreach mode,$(VIEW_MODES),$(foreach grade,$(VIEW_GRADES),$(eval $(call view_constraints,$(mode),$(grade)))))

# A timing model: $(call view_model,MODE,CORNER,SPEF,CAPACITANCE FACTOR,LIB).
# The writer's own file goes into work/ beside the model, and its whole-line
# comments give way to the model's header.
define view_model
$(5): $(VIEWS)/work/$(1)_150_model.sdc $(3) flow/view_timing.tcl
	mkdir -p $(dir $(5))work $(dir $(5))logs
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(VIEWS)/work/$(1)_150_model.sdc VIEW_SPEF=$(3) \
	  VIEW_LIB=$(dir $(5))work/$(notdir $(5)) $$(call layout,flow/view_timing.tcl,$(dir $(5))logs/timing_$(1)_$(2).log)
	{ printf '%s\n' '/* Icicle-GSS timing model, mode $(1), $(2) corner ($(VIEW_CONDITION_$(2))),' \
	    '   written by make views from the routed database and its extracted wires,' \
	    '   with the nominal capacitance times $(4) and the nominal resistance.' \
	    '   Early delays stand in the timing groups with sdf_cond "1'"'"'b1", late delays' \
	    '   in the plain groups. Clock insertion is inside every arc. */'; \
	  grep -v '^ */\*.*\*/ *$$$$' $(dir $(5))work/$(notdir $(5)); } > $$@
endef
view_corner_model = $(call view_model,$(1),$(2),$(VIEWS)/icicle_gss_$(2).spef,$(VIEW_CAP_SCALE_$(2)),$(VIEWS)/icicle_gss_$(1)_$(2).lib)
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner_model,$(mode),$(corner)))))

# The views against the layout: every clocked port's arcs in both modes at
# both corners against OpenSTA on the routed netlist with that corner's SPEF,
# the corner SPEFs against the nominal one, and the LEF against the DEF.
# A model that is easier than the layout (an early late output, a late early
# output, too little setup or hold) can hide a failure at the chip, and may
# differ by 5 ps, which covers the table lookup between sampled loads and the
# two tools' delay calculation on the same wires. The other side only costs
# the chip margin and may differ by 10 ps. The model writer's own tables
# stand 8 ps above its flat timing at both sample loads around 20 fF on
# scan_out[6] at the slow corner (run views-02), which no lookup removes.
VIEW_CHECK_GRADE ?= 150
VIEW_CHECK = python3 -B tests/own/check_views.py --netlist $(VIEWS)/icicle_gss.v \
	--lef $(VIEWS)/icicle_gss.lef --def $(FLOW)/8_final.def --nominal-spef $(VIEW_NOMINAL_SPEF) \
	$(foreach corner,$(VIEW_CORNERS),--spef $(corner)=$(VIEWS)/icicle_gss_$(corner).spef \
	  --cap-scale $(corner)=$(VIEW_CAP_SCALE_$(corner))) \
	$(foreach mode,$(VIEW_MODES),--sdc $(mode)=$(VIEWS)/work/$(mode)_$(VIEW_CHECK_GRADE)_model.sdc) \
	--optimistic-ps 5 --pessimistic-ps 10 --jobs $(THREADS)
view_check_libs = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	--lib $(mode):$(corner)=$(VIEWS)/icicle_gss_$(mode)_$(corner).lib))

# The models are written at the 150 MHz grade. The check runs again with the
# 140 MHz grade's constraints, where the clocked arcs that it compares must
# come out the same.
check-views: views
	$(VIEW_CHECK) $(view_check_libs) --work $(VIEWS)/check --report $(VIEWS)/check/report.txt
	$(MAKE) VIEW_CHECK_GRADE=140 check-views-140

.PHONY: check-views-140
check-views-140: views $(VIEWS)/work/func_140_model.sdc $(VIEWS)/work/scan_shift_140_model.sdc
	$(VIEW_CHECK) $(view_check_libs) --work $(VIEWS)/check_140 --report $(VIEWS)/check_140/report.txt

# The check on three bad inputs, where it must fail each time: the slow func
# model given as the fast one, a slow func model written from the unscaled
# nominal SPEF, and the nominal SPEF given as the slow corner's
VIEW_BAD := $(OWN_BUILD)/bad/views
VIEW_BAD_UNSCALED := $(VIEW_BAD)/icicle_gss_func_slow_unscaled.lib
$(eval $(call view_model,func,slow,$(VIEW_NOMINAL_SPEF),1,$(VIEW_BAD_UNSCALED)))

# $(call view_check_bad,NAME,WHAT,MODELS,MESSAGE[,SPEF IN PLACE OF THE SLOW ONE])
view_check_command = $(if $(1),$(subst --spef slow=$(VIEWS)/icicle_gss_slow.spef,$(1),$(VIEW_CHECK)),$(VIEW_CHECK))
view_check_bad = if $(call view_check_command,$(5)) $(3) \
	  --work $(VIEW_BAD)/$(1) --report $(VIEW_BAD)/$(1).txt > $(VIEW_BAD)/$(1).log 2>&1; then \
	  echo "check-views-bad: the check passed $(2)"; false; \
	else grep -m 1 "$(4)" $(VIEW_BAD)/$(1).log && grep "check_views: FAIL" $(VIEW_BAD)/$(1).log \
	  && echo "check-views-bad: the check failed on $(2), as it must"; fi

check-views-bad: views $(VIEW_BAD_UNSCALED)
	$(call view_check_bad,swapped,the slow model as the fast one,\
	  $(subst $(VIEWS)/icicle_gss_func_fast.lib,$(VIEWS)/icicle_gss_func_slow.lib,$(view_check_libs)),FAIL$$)
	$(call view_check_bad,unscaled_model,a slow model without the corner's capacitance,\
	  $(subst $(VIEWS)/icicle_gss_func_slow.lib,$(VIEW_BAD_UNSCALED),$(view_check_libs)),FAIL$$)
	$(call view_check_bad,unscaled_spef,the nominal SPEF as the slow corner's,\
	  $(view_check_libs),nominal 1 times 1.12,--spef slow=$(VIEW_NOMINAL_SPEF))

# Figures of the integration notes, from the views and the report of a whole
# sign-off run of the same layout; RUN names that run in the tables
SIGNOFF_REPORT ?= build/signoff/icicle_gss$(SUFFIX)/report.json
SIGNOFF_REPORT_150 ?= build/signoff/icicle_gss$(SUFFIX)_150/report.json
RUN ?=
INTEGRATION_FIGURES = python3 -B doc/integration_figures.py --lef $(VIEWS)/icicle_gss.lef \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),--lib $(mode):$(corner)=$(VIEWS)/icicle_gss_$(mode)_$(corner).lib)) \
	--clock core_clk=clk --clock apb_clk=apb_clk --sdc $(VIEWS)/icicle_gss_func_150.sdc --def $(FLOW)/8_final.def

.PHONY: integration-figures integration-figures-bad
integration-figures: views
	$(INTEGRATION_FIGURES) --report "140 MHz grade=$(SIGNOFF_REPORT)" --report "150 MHz grade=$(SIGNOFF_REPORT_150)" \
	  --run "$(RUN)" --out doc/integration_figures$(SUFFIX).rst

# Once on a copy of the report without its IR drop figure: the generator
# must stop on it
integration-figures-bad: views
	mkdir -p $(OWN_BUILD)/bad
	python3 -B -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["ir_drop_pct"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(SIGNOFF_REPORT) $(OWN_BUILD)/bad/report_without_ir.json
	if $(INTEGRATION_FIGURES) --report $(OWN_BUILD)/bad/report_without_ir.json --run bad-input \
	  --out $(OWN_BUILD)/bad/integration_figures.rst > $(OWN_BUILD)/bad/integration_figures.log 2>&1; then \
	  echo "integration-figures-bad: the generator passed a report without ir_drop_pct"; false; \
	else grep "has no figure ir_drop_pct" $(OWN_BUILD)/bad/integration_figures.log \
	  && echo "integration-figures-bad: the generator stopped, as it must"; fi

# Power of a layout from the clock tree on, at the workload and the typical
# corner. The router writes the netlist and the wires that the global-route
# stage estimates, the simulator runs the testbench's workload on that
# netlist and counts each net's toggles from the release of reset, and
# OpenSTA takes them as pin activities. The router's own power report counts
# half the internal energy of an input pin that sign-off counts (Tools,
# section "Power estimate"), so the power is computed in OpenSTA. The
# 150 MHz grade's workload runs at 6.666 ns (POWER_PERIOD=6.666), as sign-off
# runs it, and the constraints then take the same period.
POWER_DB ?= $(FLOW)/6_global_route.odb
POWER_PERIOD ?= 7.142
POWER_OUT ?= build/power$(SUFFIX)/$(basename $(notdir $(POWER_DB)))_$(POWER_PERIOD)
POWER_REFERENCE ?=
POWER_BENCH := tb/gss_tb_pkg.sv tb/gss_tb_event_port.sv tb/icicle_gss_tb.sv tests/own/gss_reset_time.sv

# Every pin on a net gets the net's activity, so only pins on no net stay
# without one: the unloaded outputs of the spare cells, 552 of 330,445 pins
# (0.17%) on release 1.3's layout. Activity from a netlist whose names differ
# leaves nearly all pins bare (0.28% annotated from the RTL's activity), and
# losing the names of a unit the size of the reporter (1.1% of the pins)
# already fails.
POWER_MIN_ANNOTATED := 99

# $(call power_netlist,OUT): the netlist and the wires of POWER_DB
power_netlist = mkdir -p $(1) && POWER_DB=$(POWER_DB) POWER_OUT=$(1) POWER_PERIOD=$(POWER_PERIOD) \
	$(call layout,flow/power_parasitics.tcl,$(1)/parasitics.log)

# $(call power_simulate,OUT,DESIGN): the workload on DESIGN (a netlist or rtl)
# with the testbench, then its verdict
power_simulate = tests/own/sources.sh $(1)/sim/reset.f rtl $(POWER_BENCH) \
	&& tests/own/sources.sh $(1)/sim/design.f $(2) $(POWER_BENCH) \
	&& tools/power_activity.sh --threads $(THREADS) $(1)/sim icicle_gss_tb gss_reset_time icicle_gss_tb.dut \
	  $(1)/sim/reset.f $(1)/sim/design.f +test=workload +period_ns=$(POWER_PERIOD) \
	&& $(OWN_VERDICT) $(1)/sim/workload.log BENCH

# $(call power_compute,OUT,ACTIVITY)
power_compute = POWER_OUT=$(1) POWER_PERIOD=$(POWER_PERIOD) POWER_SAIF=$(2) \
	sta -no_splash -exit -threads $(THREADS) flow/power.tcl > $(1)/power.log 2>&1 || (tail -20 $(1)/power.log; false)

# $(call power_report,OUT[,MORE OPTIONS])
power_report = python3 -B flow/power_report.py --dir $(1) --database $(POWER_DB) --period-ns $(POWER_PERIOD) \
	--min-annotated $(POWER_MIN_ANNOTATED) $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE)) $(2)

.PHONY: power-estimate power-estimate-bad
power-estimate:
	rm -f $(POWER_OUT)/report.txt $(POWER_OUT)/figures.txt $(POWER_OUT)/instances.tsv $(POWER_OUT)/icicle_gss.v
	$(call power_netlist,$(POWER_OUT))
	$(call power_simulate,$(POWER_OUT),$(POWER_OUT)/icicle_gss.v)
	$(call power_compute,$(POWER_OUT),$(POWER_OUT)/sim/activity.saif)
	$(call power_report,$(POWER_OUT))

# The estimate on three bad inputs, where it must stop each time: a netlist
# whose merge stage 7 takes one bit from stage 6, so that the workload fails,
# the activity of the RTL given to the netlist, and a timer report without
# its clock group
POWER_BAD := $(OWN_BUILD)/bad/power
POWER_BAD_FAULT := u_merge2.s7_intensity[3]\$$_DFF_PP0_/D=@u_merge2.s6_intensity[3]\$$_DFF_PP0_/D

power-estimate-bad:
	rm -rf $(POWER_BAD)
	$(call power_netlist,$(POWER_BAD))
	python3 -B tests/own/bad_netlist.py $(POWER_BAD)/icicle_gss.v $(POWER_BAD)/faulty.v "$(POWER_BAD_FAULT)"
	if ($(call power_simulate,$(POWER_BAD)/faulty,$(POWER_BAD)/faulty.v)) > $(POWER_BAD)/faulty.log 2>&1; then \
	  echo "power-estimate-bad: the estimate passed a netlist that fails the workload"; false; \
	else grep "BENCH FAIL" $(POWER_BAD)/faulty.log \
	  && echo "power-estimate-bad: the estimate stopped on the failing workload, as it must"; fi
	$(call power_simulate,$(POWER_BAD)/rtl,rtl)
	$(call power_compute,$(POWER_BAD),$(POWER_BAD)/rtl/sim/activity.saif)
	if $(call power_report,$(POWER_BAD)) > $(POWER_BAD)/rtl.log 2>&1; then \
	  echo "power-estimate-bad: the estimate passed the RTL's activity"; false; \
	else grep "^Annotated pins\|FAIL" $(POWER_BAD)/rtl.log && grep -q "have an activity of their own" $(POWER_BAD)/rtl.log \
	  && echo "power-estimate-bad: the estimate stopped on the RTL's activity, as it must"; fi
	grep -v "^Clock " $(POWER_BAD)/groups.txt > $(POWER_BAD)/groups_without_clock.txt
	if $(call power_report,$(POWER_BAD),--groups $(POWER_BAD)/groups_without_clock.txt) > $(POWER_BAD)/groups.log 2>&1; then \
	  echo "power-estimate-bad: the estimate passed a report without its clock group"; false; \
	else grep "no group Clock" $(POWER_BAD)/groups.log \
	  && echo "power-estimate-bad: the estimate stopped on the missing clock group, as it must"; fi

# Placed timing at the slow corner
$(FLOW)/reports/timing.rpt: $(FLOW)/4_detail_place.odb $(STAMPS)/timing.sha
	$(call layout,flow/timing.tcl,$(LOGS)/5_timing.log)

# The flow's checks in both modes, then the floorplan, scan and slice targets
checks: $(FLOW)/reports/timing.rpt flow/checks.tcl flow/check_plan.tcl flow/check_slices.tcl
	FLOW_MODES="func scan_shift" FLOW_MODE=func $(call layout,flow/checks.tcl,$(LOGS)/checks_func.log)
	FLOW_MODES="func scan_shift" FLOW_MODE=scan_shift $(call layout,flow/checks.tcl,$(LOGS)/checks_scan_shift.log)
	$(call layout,flow/check_plan.tcl,$(LOGS)/check_plan.log)
	$(call layout,flow/check_slices.tcl,$(LOGS)/check_slices.log)

# Once on a copy of the placed design with five faults among the spares: a
# cluster removed, a floating input, a wired output, a flop and a spare
# whose name gives no cluster. The plan check must fail on each.
BAD_SPARE_FAULTS := "is missing" "is floating" "drives bad_spare_output" "is a sequential cell" "spare_mux2_0 is not named"

.PHONY: check-plan-bad
check-plan-bad: $(FLOW)/4_detail_place.odb
	mkdir -p $(OWN_BUILD)/bad
	BAD_DB=$(OWN_BUILD)/bad/spares.odb $(call layout,tests/own/bad_spares.tcl,$(OWN_BUILD)/bad/bad_spares.log)
	if CHECK_DB=$(OWN_BUILD)/bad/spares.odb CHECK_REPORT=$(OWN_BUILD)/bad/check_plan.rpt \
	  $(call layout,flow/check_plan.tcl,$(OWN_BUILD)/bad/check_plan.log); then \
	  echo "check-plan-bad: the check passed a design with faulty spares"; false; \
	else for fault in $(BAD_SPARE_FAULTS); do \
	    grep "spares: .*$$fault" $(OWN_BUILD)/bad/check_plan.rpt || { echo "check-plan-bad: no failure '$$fault'"; exit 1; }; \
	  done; echo "check-plan-bad: the check failed on each fault, as it must"; fi

# Once on the placed design checked against the other layout's outline
# settings, where the outline and utilization must fail, and once on a copy
# with a descriptor macro moved under the north edge's APB pins
PLAN_OTHER := $(firstword $(filter-out $(LAYOUT),$(LAYOUTS)))

.PHONY: check-plan-bad-outline check-plan-bad-pin
check-plan-bad-outline: $(FLOW)/4_detail_place.odb
	mkdir -p $(OWN_BUILD)/bad
	if CHECK_REPORT=$(OWN_BUILD)/bad/check_plan_outline.rpt LAYOUT_ASPECT=$($(PLAN_OTHER)_ASPECT) \
	  LAYOUT_ASPECT_TOLERANCE=$($(PLAN_OTHER)_ASPECT_TOLERANCE) PLAN_UTILIZATION="$($(PLAN_OTHER)_PLAN_UTILIZATION)" \
	  $(call layout,flow/check_plan.tcl,$(OWN_BUILD)/bad/check_plan_outline.log); then \
	  echo "check-plan-bad-outline: the check passed the $(LAYOUT) layout against the $(PLAN_OTHER) settings"; false; \
	else grep "^outline: " $(OWN_BUILD)/bad/check_plan_outline.rpt && grep "^utilization: .*outside" $(OWN_BUILD)/bad/check_plan_outline.rpt \
	  && echo "check-plan-bad-outline: the check failed on the outline and utilization, as it must"; fi

check-plan-bad-pin: $(FLOW)/4_detail_place.odb
	mkdir -p $(OWN_BUILD)/bad
	BAD_DB=$(OWN_BUILD)/bad/pin.odb $(call layout,tests/own/bad_pin.tcl,$(OWN_BUILD)/bad/bad_pin.log)
	if CHECK_DB=$(OWN_BUILD)/bad/pin.odb CHECK_REPORT=$(OWN_BUILD)/bad/check_plan_pin.rpt \
	  $(call layout,flow/check_plan.tcl,$(OWN_BUILD)/bad/check_plan_pin.log); then \
	  echo "check-plan-bad-pin: the check passed a macro under the north pins"; false; \
	else grep -m 3 "^pins: apb_.* lies over u_descriptor0.u_macro" $(OWN_BUILD)/bad/check_plan_pin.rpt \
	  && grep "^pins: u_descriptor0.u_macro .* north edge's west 310 um" $(OWN_BUILD)/bad/check_plan_pin.rpt \
	  && echo "check-plan-bad-pin: the check failed on the pins over the macro, as it must"; fi

equiv: $(FLOW)/4_detail_place.odb
	$(call equivalence,$(FLOW)/equiv,$(FLOW)/4_detail_place.v,$(FLOW)/synth/stages) > $(LOGS)/equiv.log 2>&1 || (tail -30 $(LOGS)/equiv.log; false)

# The working RTL, synthesized, against release 1.3's RTL at the ports.
# Only exit 0 passes. The release's RTL is taken from git.
EQUIV_RELEASE := build/equiv-release
EQUIV_RELEASE_COMMIT := e85432f
EQUIV_RELEASE_TREE := $(EQUIV_RELEASE)/release

.PHONY: equiv-release-tree equiv-release equiv-release-bad equiv-release-gated
equiv-release-tree:
	rm -rf $(EQUIV_RELEASE_TREE)
	mkdir -p $(EQUIV_RELEASE_TREE)
	git archive $(EQUIV_RELEASE_COMMIT) rtl | tar -x -C $(EQUIV_RELEASE_TREE)

equiv-release: equiv-release-tree
	$(call equivalence_release,$(EQUIV_RELEASE)/work,.,$(EQUIV_RELEASE_TREE)) > $(EQUIV_RELEASE)/work.log 2>&1; \
	  status=$$?; cat $(EQUIV_RELEASE)/work.log; exit $$status

# $(call equiv_release_copy,EDIT,EXPECTED EXIT): the check on a copy of the
# RTL with an edit of tests/own/rtl_edits.py
define equiv_release_copy
	python3 -B tests/own/rtl_edits.py --edit $(1) --out $(EQUIV_RELEASE)/$(1)/tree
	$(call equivalence_release,$(EQUIV_RELEASE)/$(1)/work,$(EQUIV_RELEASE)/$(1)/tree,$(EQUIV_RELEASE_TREE)) \
	  > $(EQUIV_RELEASE)/$(1)/work.log 2>&1; status=$$?; cat $(EQUIV_RELEASE)/$(1)/work.log; \
	  if [ $$status -eq $(2) ]; then echo "$@: exit $$status on $(1), as it must"; \
	  else echo "$@: exit $$status on $(1), where $(2) was expected"; false; fi
endef

# The merge pipelines' coefficient gate opened one cycle late, which the
# proof must find
equiv-release-bad: equiv-release-tree
	$(call equiv_release_copy,merge-gate-late,1)

# CAL_FLOOR behind a clock gate of its own, which must be proven
equiv-release-gated: equiv-release-tree
	$(call equiv_release_copy,floor-gated,0)

# Each unit that revision C0 changed, against the same unit of release 1.3,
# one proof each and two at a time. Only exit 0 passes.
EQUIV_UNITS := build/equiv-units

.PHONY: equiv-units equiv-units-bad
equiv-units: equiv-release-tree
	mkdir -p $(EQUIV_UNITS)
	tools/equivalence_units.sh $(EQUIV_UNITS)/work . $(EQUIV_RELEASE_TREE) $(THREADS) > $(EQUIV_UNITS)/work.log 2>&1; \
	  status=$$?; cat $(EQUIV_UNITS)/work.log; exit $$status

# $(call equiv_units_copy,EDIT,UNIT): one unit of a copy of the RTL with an
# edit of tests/own/rtl_edits.py, which must differ (exit 1)
define equiv_units_copy
	python3 -B tests/own/rtl_edits.py --edit $(1) --out $(EQUIV_UNITS)/$(1)/tree
	tools/equivalence_units.sh $(EQUIV_UNITS)/$(1)/work $(EQUIV_UNITS)/$(1)/tree $(EQUIV_RELEASE_TREE) $(THREADS) $(2) \
	  > $(EQUIV_UNITS)/$(1)/work.log 2>&1; status=$$?; cat $(EQUIV_UNITS)/$(1)/work.log; \
	  if [ $$status -eq 1 ]; then echo "$@: exit 1 on $(1), as it must"; \
	  else echo "$@: exit $$status on $(1), where 1 was expected"; false; fi
endef

# a gate enabled one cycle late, a group gate enabled inverted, and
# PEAK_THRESHOLD written one cycle late
equiv-units-bad: equiv-release-tree
	$(call equiv_units_copy,merge-gate-late,merge)
	$(call equiv_units_copy,free-gate-inverted,detector)
	$(call equiv_units_copy,threshold-late,regs)

early: $(FLOW)/4_detail_place.odb
	signoff run $(SIGNOFF_140) --early $(FLOW)/4_detail_place.def --out build/signoff/early$(SUFFIX)

# The integration notes' table of spare clusters, from the spares stage's
# reports
SPARE_RUN ?= route-09
.PHONY: spare-table
spare-table: $(FLOW)/2_spares.odb flow/spare_table.py
	python3 -B flow/spare_table.py --clusters $(FLOW)/reports/spares.tsv --tiles $(FLOW)/reports/spare_tiles.tsv \
	  --run $(SPARE_RUN) --out doc/spare_cells$(SUFFIX).rst

# A small picture of the routed layout with the units shaded, kept with the runs
picture: $(FLOW)/8_final.def flow/unit_boxes.tcl flow/unit_picture.py
	UNIT_DEF=$(FLOW)/8_final.def UNIT_BOXES=$(FLOW)/reports/unit_boxes.tsv \
		openroad -no_splash -exit flow/unit_boxes.tcl > $(LOGS)/picture.log 2>&1
	klayout -zz -r flow/unit_picture.py -rd boxes=$(FLOW)/reports/unit_boxes.tsv \
		-rd out=$(FLOW)/units.png >> $(LOGS)/picture.log 2>&1
	convert $(FLOW)/units.png -resize 1000x -colors 64 -strip runs/layout$(SUFFIX).png

# The project's estimate of the global route's congestion, from its guides
.PHONY: congestion-map
congestion-map: $(FLOW)/6_global_route.odb flow/congestion_map.py
	python3 -B flow/congestion_map.py --guide $(FLOW)/6_global_route.guide \
	  --out $(FLOW)/congestion.png --report $(FLOW)/reports/congestion_map.txt

ci-flow: checks equiv early

clean-flow:
	rm -rf $(FLOW)

# Reference model, cases and testbench
.PHONY: model-test cases cases-check bench coverage-mutants signoff ci

model-test:
	python3 -B model/test_model.py

cases:
	python3 -B model/gen_cases.py

# The committed cases must be exactly what the generator writes
cases-check:
	rm -rf build/cases
	python3 -B model/gen_cases.py --output build/cases > /dev/null
	diff -r build/cases tests/cases --exclude=README.rst

bench:
	signoff run signoff/icicle_gss.toml --only lock,design,bench --out build/signoff/bench

# Sign-off's description of the 150 MHz grade, whose runs apply 6.666 ns
.PHONY: design-150 bench-150
design-150: build/design_150.json

build/design_150.json: design.json flow/grade_design.py
	mkdir -p build
	python3 -B flow/grade_design.py --design design.json --period-ns 6.667 --bench-period-ns 6.666 --out $@

bench-150: build/design_150.json
	signoff run signoff/icicle_gss_150.toml --only lock,design,bench --out build/signoff/bench-150

# Clock arrival at each SRAM and at the capture registers that its read
# data reach, on the routed layout at both corners
.PHONY: sram-clocks
sram-clocks: $(FLOW)/8_final.odb
	$(call backend_layout,flow/clock_report.tcl,$(LOGS)/sram_clocks.log)
	cat $(FLOW)/reports/sram_clocks.txt

# The whole sign-off from the sources: both layouts to GDS and views side
# by side, the four sign-off runs of both layouts at both speed grades one at
# a time, each layout's own checks, and then the checks of the RTL. The
# design is signed off when all four runs give SIGNOFF PASS and every own
# check passes. SIGNOFF_FLAGS passes --record or --release to the sign-off
# runs. The views are built first, since sign-off holds the committed ones
# to them. The view check's bad inputs, and the comparisons with release 1.3
# and their bad inputs, run here rather than in CI, for their time.
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS := $(foreach layout,$(LAYOUTS),$(foreach grade,140 150,\
	signoff/icicle_gss$($(layout)_SUFFIX)$(if $(filter 150,$(grade)),_150).toml))

.PHONY: signoff layout-views layout-checks $(LAYOUTS:%=layout-views-%) $(LAYOUTS:%=layout-checks-%)
signoff: build/design_150.json
	$(MAKE) -j2 $(LAYOUTS:%=layout-views-%)
	$(foreach config,$(SIGNOFF_CONFIGS),signoff run $(config) $(SIGNOFF_FLAGS) &&) true
	$(MAKE) -j2 $(LAYOUTS:%=layout-checks-%)
	$(MAKE) lockstep lockstep-bad boundary-refill register-copies free-map-rows
	$(MAKE) equiv-release equiv-release-bad equiv-units equiv-units-bad

$(LAYOUTS:%=layout-views-%): layout-views-%:
	$(MAKE) LAYOUT=$* layout-views

$(LAYOUTS:%=layout-checks-%): layout-checks-%:
	$(MAKE) LAYOUT=$* layout-checks

layout-views: $(FLOW)/8_final.gds views

# Every own check of one layout on its own files
layout-checks:
	$(MAKE) checks check-plan-bad-outline check-plan-bad-pin
	$(MAKE) xreset netlist-latency scan-shift own-final
	$(MAKE) layout-figures
	$(MAKE) check-views check-views-bad
	$(MAKE) sram-clocks

# Continuous integration: every step runs, and the summary line counts them
ci:
	tests/ci.sh

include tests/own/own.mk
