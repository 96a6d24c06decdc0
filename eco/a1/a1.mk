# Revision A1: two read-only register fields added on the metal layers of
# release 1.1's layout (revision A0), with its spare cells

A1 ?= build/a1
A1_TREE = $(A1)/tree
A1_PATCHES ?= $(sort $(wildcard eco/a1/*.patch))

# The patched copy: every committed file but the views and run records, with
# the RTL, model and testbench patches applied and the cases written again by
# the patched model. Files are copied by content, so that the copy's own
# stamps decide what its build redoes.
.PHONY: a1-tree a1-design a1-synth a1-bench
a1-tree:
	rm -rf $(A1)/tree.new
	mkdir -p $(A1)/tree.new
	git ls-files -z -- . ':!views' ':!runs' | xargs -0 cp --parents -t $(A1)/tree.new
	for patch in $(A1_PATCHES); do patch -s --batch -p1 -d $(A1)/tree.new < $$patch || exit 1; done
	rm -rf $(A1)/tree.new/tests/cases/*/
	cd $(A1)/tree.new && python3 -B model/gen_cases.py > /dev/null
	mkdir -p $(A1_TREE)
	rsync -rc --delete --exclude /build $(A1)/tree.new/ $(A1_TREE)/
	rm -rf $(A1)/tree.new

# Sign-off's description of the patched design, with paths from the project's root
a1-design: a1-tree
	python3 -B eco/a1/design.py --tree $(A1_TREE) --out $(A1)/design.json

# The reference netlist: the patched RTL through the frozen synthesis script
a1-synth: a1-tree
	$(MAKE) -C $(A1_TREE) synth

a1-bench: a1-design
	signoff run signoff/icicle_gss_a1.toml --only lock,design,bench --out build/signoff/a1-bench

# The patched bench and model on revision A0's RTL, where the bench must fail
A1_BAD := build/a1-on-a0
.PHONY: a1-bench-bad
a1-bench-bad:
	$(MAKE) a1-design A1=$(A1_BAD) A1_PATCHES="$(filter-out eco/a1/rtl.patch,$(A1_PATCHES))"
	if signoff run signoff/icicle_gss_a1.toml -D a1=$(A1_BAD) --only design,bench --out build/signoff/a1-bench-bad \
	  > $(A1_BAD)/bench.log 2>&1; then echo "a1-bench-bad: the A1 bench passed on revision A0's RTL"; false; \
	else grep "SIGNOFF FAIL" $(A1_BAD)/bench.log && echo "a1-bench-bad: the A1 bench failed on revision A0's RTL, as it must"; fi

# The ECO on a copy of revision A0's final DEF, in a folder of its own, so
# that A0's files stay as make built them. The first session makes the
# table's connections and holds every other net as special wiring, the second
# routes the touched nets up to Metal3, and the layers above stay A0's.
A1_ECO = $(A1)/eco
A1_TOP_LAYER := Metal3
A1_ITERATIONS := 64
STAMP_a1_prepare := eco/a1/changes.tsv eco/a1/route.py $(FLOW)/8_final.def eco/a1/a1.mk
STAMP_a1_route := eco/a1/route.tcl flow/kit.tcl tools/backend.mk
STAMP_a1_splice := eco/a1/splice.py

.PHONY: a1-route a1-layout
a1-route: $(A1_ECO)/scratch/routed.def
a1-layout: $(A1_ECO)/8_final.def $(A1_ECO)/8_final.odb $(A1_ECO)/8_final.v $(A1_ECO)/8_final.gds

$(A1_ECO)/scratch/prepared.def: $(FLOW)/8_final.def $(STAMPS)/a1_prepare.sha
	mkdir -p $(A1_ECO)/scratch
	ECO_DEF=$(FLOW)/8_final.def ECO_TABLE=eco/a1/changes.tsv ECO_OUT=$(A1_ECO)/scratch ECO_THREADS=$(THREADS) ECO_TOP_LAYER=$(A1_TOP_LAYER) \
	  openroad -python -no_splash -exit eco/a1/route.py > $(A1_ECO)/scratch/prepare.log 2>&1 \
	  || (tail -20 $(A1_ECO)/scratch/prepare.log; rm -f $@; false)
	@grep -q "eco route: prepared" $(A1_ECO)/scratch/prepare.log || (echo "ECO preparation did not finish"; rm -f $@; false)

# The router's last check also counts the held nets' own shapes, which stand
# apart as special wires, and its own view of wires that A0 already had, so
# only violations that touch a wire that the ECO added stop here.
$(A1_ECO)/scratch/routed.def: $(A1_ECO)/scratch/prepared.def $(STAMPS)/a1_route.sha
	FLOW_DIR=$(A1_ECO)/scratch ECO_OUT=$(A1_ECO)/scratch ECO_TOP_LAYER=$(A1_TOP_LAYER) ECO_ITERATIONS=$(A1_ITERATIONS) \
	  $(call backend_layout,eco/a1/route.tcl,$(A1_ECO)/scratch/route.log)

$(A1_ECO)/scratch/route.ok: $(A1_ECO)/scratch/routed.def eco/a1/route_violations.py
	python3 -B eco/a1/route_violations.py --report $(A1_ECO)/scratch/route_drc.rpt \
	  --nets $(A1_ECO)/scratch/nets.txt --antenna $(A1_ECO)/scratch/antenna.txt \
	  --base $(FLOW)/8_final.def --routed $(A1_ECO)/scratch/routed.def
	touch $@

$(A1_ECO)/8_final.def: $(A1_ECO)/scratch/route.ok $(STAMPS)/a1_splice.sha
	python3 -B eco/a1/splice.py --base $(FLOW)/8_final.def --routed $(A1_ECO)/scratch/routed.def \
	  --nets $(A1_ECO)/scratch/nets.txt --out $@

$(A1_ECO)/8_final.odb $(A1_ECO)/8_final.v &: $(A1_ECO)/8_final.def eco/a1/database.tcl flow/kit.tcl
	FLOW_DIR=$(A1_ECO) ECO_DEF=$< $(call layout,eco/a1/database.tcl,$(A1_ECO)/database.log)

$(A1_ECO)/8_final.gds: $(A1_ECO)/8_final.def $(STAMPS)/gds.sha
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out=$@ \
		-rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" > $(A1_ECO)/gds.log 2>&1 || (tail -20 $(A1_ECO)/gds.log; rm -f $@; false)
	@if grep -q "Invalid via\|Macro not found" $(A1_ECO)/gds.log; then \
	  grep -m 5 "Invalid via\|Macro not found" $(A1_ECO)/gds.log; rm -f $@; false; fi

# Hand-off views of revision A1, written by the same rules as A0's from A1's
# database, and checked in both modes at both corners. The sub-make takes
# A1's final DEF and GDS as they are, since its rules would build them from
# the flow's stages.
A1_VIEWS = $(A1)/views
A1_VIEW_MAKE = $(MAKE) FLOW=$(A1_ECO) VIEWS=$(A1_VIEWS) -o $(A1_ECO)/8_final.def -o $(A1_ECO)/8_final.gds

.PHONY: a1-views a1-check-views a1-own
a1-views: a1-layout
	$(A1_VIEW_MAKE) views
	python3 -B eco/a1/lef_pins.py views/icicle_gss.lef $(A1_VIEWS)/icicle_gss.lef

a1-check-views: a1-views
	$(A1_VIEW_MAKE) check-views

# Scan shift, four-state reset and merge latency on A1's netlist, with A0's
# chains, which the ECO leaves as they are
a1-own: a1-layout
	$(MAKE) own-final OWN=$(A1)/own OWN_NETLIST_final=$(A1_ECO)/8_final.v OWN_CHAIN_TABLE=$(FLOW)/reports/chains.tsv

include eco/a1/plan.mk

# The pin comparison once on a copy of A0's LEF whose first pin shape is
# moved by one manufacturing grid, where it must fail
.PHONY: a1-lef-pins-bad
a1-lef-pins-bad:
	mkdir -p build/own/bad
	python3 -B -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  start = text.index("\n  PIN "); match = re.compile(r"RECT +([0-9.]+) ").search(text, start); \
	  moved = f"RECT {float(match.group(1)) + 0.005:.3f} "; \
	  open(sys.argv[2], "w").write(text[:match.start()] + moved + text[match.end():])' \
	  views/icicle_gss.lef build/own/bad/moved_pin.lef
	if python3 -B eco/a1/lef_pins.py views/icicle_gss.lef build/own/bad/moved_pin.lef > build/own/bad/lef_pins.log 2>&1; then \
	  echo "a1-lef-pins-bad: the comparison passed a moved pin"; false; \
	else cat build/own/bad/lef_pins.log; echo "a1-lef-pins-bad: the comparison failed, as it must"; fi

# The table's logic on A0's netlist before routing, and once on a copy of the
# table in which bit 8's new term drives the serve input of its load gate,
# where the check must fail
A1_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
a1_check_logic = python3 -B eco/a1/check_logic.py --netlist $(FLOW)/8_final.v --liberty $(A1_LIBERTY) --table $(1)

.PHONY: a1-check-logic a1-check-logic-bad
a1-check-logic: $(FLOW)/8_final.v
	$(call a1_check_logic,eco/a1/changes.tsv)

a1-check-logic-bad: $(FLOW)/8_final.v
	mkdir -p build/own/bad
	sed 's/^u_regs\._3212_\t\(.*\)\tB=eco_rdata8_term$$/u_regs._2480_\t\1\tA=eco_rdata8_term/' eco/a1/changes.tsv > build/own/bad/changes_serve.tsv
	@if cmp -s eco/a1/changes.tsv build/own/bad/changes_serve.tsv; then echo "a1-check-logic-bad: the table copy is unchanged"; false; fi
	if $(call a1_check_logic,build/own/bad/changes_serve.tsv) > build/own/bad/check_logic.log 2>&1; then \
	  echo "a1-check-logic-bad: the check passed a term after the serve load"; false; \
	else cat build/own/bad/check_logic.log; echo "a1-check-logic-bad: the check failed, as it must"; fi

# Mask comparison with revision A0
include eco/a1/masks.mk

# The route check once on a copy of the router's report with one short added
# on the first wire of a new net, where it must fail
.PHONY: a1-route-check-bad
a1-route-check-bad: $(A1_ECO)/scratch/routed.def
	mkdir -p build/own/bad
	python3 -B -c 'import re, sys; text = open(sys.argv[2]).read(); \
	  entry = text[text.index("\n    - eco_drop_or_0 "):]; \
	  x, y = re.search(r"ROUTED \w+ \( (\d+) (\d+) \)", entry).groups(); x, y = int(x) / 1000, int(y) / 1000; \
	  open(sys.argv[3], "w").write(open(sys.argv[1]).read() + \
	    f"violation type: Short\n\tsrcs: net:eco_drop_or_0 net:held_neighbour\n\tbbox = ( {x:.4f}, {y:.4f} ) - ( {x + 0.1:.4f}, {y + 0.1:.4f} ) on Layer Metal2\n")' \
	  $(A1_ECO)/scratch/route_drc.rpt $(A1_ECO)/scratch/routed.def build/own/bad/route_drc.rpt
	if python3 -B eco/a1/route_violations.py --report build/own/bad/route_drc.rpt \
	  --nets $(A1_ECO)/scratch/nets.txt --antenna $(A1_ECO)/scratch/antenna.txt \
	  --base $(FLOW)/8_final.def --routed $(A1_ECO)/scratch/routed.def > build/own/bad/route_check.log 2>&1; then \
	  echo "a1-route-check-bad: the check passed a short on a new net"; false; \
	else cat build/own/bad/route_check.log; echo "a1-route-check-bad: the check failed, as it must"; fi

# The next all-layer revision: the patched copy through the normal flow to
# global route, recorded and not released (run a1-full-01)
.PHONY: a1-global-route
a1-global-route: a1-tree
	$(MAKE) -C $(A1_TREE) global-route

# A picture of the ECO's added wires over the register file, kept with run
# record eco-a1
.PHONY: a1-picture
a1-picture: $(A1_ECO)/8_final.def eco/a1/picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r eco/a1/picture.py -rd base=$(FLOW)/8_final.def -rd eco=$(A1_ECO)/8_final.def \
	  -rd nets=$(A1_ECO)/scratch/nets.txt -rd table=eco/a1/changes.tsv -rd out=runs/eco-a1.png
