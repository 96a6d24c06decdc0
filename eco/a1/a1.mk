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

# Mask comparison with revision A0
include eco/a1/masks.mk
