# Revision A1's GDS against revision A0's, mask by mask

A1_MASK_BASE ?= $(FLOW)/8_final.gds
A1_MASK_ECO ?= $(A1)/eco/8_final.gds
A1_MASK_REPORT ?= $(A1)/eco/masks.txt

# The ECO's routing layers, Metal1 to Metal3, and the vias between them.
# Metal1 is included because every Via1 cell carries a Metal1 pad.
A1_MASK_LAYERS ?= Metal1.drawing Via1.drawing Metal2.drawing Via2.drawing Metal3.drawing

# A full-size comparison takes about four minutes on four threads.
A1_MASK_SECONDS ?= 1800
A1_MASK_PYTHON ?= $(or $(PYTHON_EXE),python3) -B

# $(call a1_masks,BASE,ECO,ALLOWED LAYERS,REPORT)
a1_masks = timeout $(A1_MASK_SECONDS) $(A1_MASK_PYTHON) eco/a1/masks.py --base $(1) --eco $(2) \
	--allow "$(3)" --report $(4) --threads $(THREADS)

.PHONY: a1-masks a1-masks-good a1-masks-bad
a1-masks: $(A1_MASK_BASE) $(A1_MASK_ECO)
	$(call a1_masks,$(A1_MASK_BASE),$(A1_MASK_ECO),$(A1_MASK_LAYERS),$(A1_MASK_REPORT))

# Copies of revision A0's GDS with one change each: a 1 um square on Metal2
# or on Activ at the die corner, where neither layer has shapes, and one
# spare inverter moved by a site (0.48 um)
A1_MASK_BAD := build/own/bad/masks
A1_MASK_SPARE := spare_x0_y0_inv_0

$(A1_MASK_BAD)/metal2.gds: $(A1_MASK_BASE) eco/a1/masks_bad.py
	mkdir -p $(A1_MASK_BAD)
	$(A1_MASK_PYTHON) eco/a1/masks_bad.py --gds $< --out $@ --box 10/0 1 1 2 2

$(A1_MASK_BAD)/activ.gds: $(A1_MASK_BASE) eco/a1/masks_bad.py
	mkdir -p $(A1_MASK_BAD)
	$(A1_MASK_PYTHON) eco/a1/masks_bad.py --gds $< --out $@ --box 1/0 1 1 2 2

$(A1_MASK_BAD)/moved.gds: $(A1_MASK_BASE) eco/a1/masks_bad.py
	mkdir -p $(A1_MASK_BAD)
	$(A1_MASK_PYTHON) eco/a1/masks_bad.py --gds $< --out $@ --move $(A1_MASK_SPARE) 0.48 0

# $(call a1_masks_case,NAME,ECO,ALLOWED LAYERS,EXPECTED,MESSAGE,WHAT), where
# EXPECTED is PASS or FAIL and MESSAGE a line the run must print
a1_masks_case = $(call a1_masks,$(A1_MASK_BASE),$(2),$(3),$(A1_MASK_BAD)/$(1).txt) > $(A1_MASK_BAD)/$(1).log 2>&1; \
	status=$$?; cat $(A1_MASK_BAD)/$(1).log; \
	if [ $(if $(filter PASS,$(4)),$$status -ne 0,$$status -eq 0) ]; then \
	  echo "$@: the comparison did not give $(4) on $(6)"; exit 1; fi; \
	grep -q "masks: $(4)," $(A1_MASK_BAD)/$(1).log && grep -q "$(5)" $(A1_MASK_BAD)/$(1).log \
	  || { echo "$@: no line '$(5)' with $(4) on $(6)"; exit 1; }; \
	echo "$@: $(4) on $(6), as it must"

# The comparison on revision A0 against itself and on the Metal2 change
# with Metal2 allowed must pass.
a1-masks-good: $(A1_MASK_BASE) $(A1_MASK_BAD)/metal2.gds
	mkdir -p $(A1_MASK_BAD)
	$(call a1_masks_case,self,$(A1_MASK_BASE),$(A1_MASK_LAYERS),PASS,changed masks: none,revision A0 against itself)
	$(call a1_masks_case,metal2_allowed,$(A1_MASK_BAD)/metal2.gds,$(A1_MASK_LAYERS),PASS,changed masks: Metal2.drawing$$,a Metal2 change with Metal2 allowed)

# Each bad input must fail, naming the layer or the moved instance.
a1-masks-bad: $(A1_MASK_BASE) $(A1_MASK_BAD)/metal2.gds $(A1_MASK_BAD)/activ.gds $(A1_MASK_BAD)/moved.gds
	$(call a1_masks_case,metal2_denied,$(A1_MASK_BAD)/metal2.gds,$(filter-out Metal2.drawing,$(A1_MASK_LAYERS)),FAIL,Metal2.drawing (10/0) changed and is not allowed,a Metal2 change with Metal2 not allowed)
	$(call a1_masks_case,activ,$(A1_MASK_BAD)/activ.gds,$(A1_MASK_LAYERS),FAIL,Activ.drawing (1/0) changed and is not allowed,an Activ square in the top cell)
	$(call a1_masks_case,moved,$(A1_MASK_BAD)/moved.gds,$(A1_MASK_LAYERS),FAIL,moved $(A1_MASK_SPARE) ,a spare inverter moved by a site)
