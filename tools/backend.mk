# Tool commands for the stages from the clock tree to the routed database

# Place and route after detailed placement runs on its own fixed thread count.
BACKEND_THREADS := 8

# a stage from the clock tree on: $(call backend_layout,SCRIPT,LOG)
backend_layout = FLOW_THREADS=$(BACKEND_THREADS) LAYOUT_HOOKS=tools/layout_hooks.tcl \
	laypnr -no_splash -exit -threads $(BACKEND_THREADS) -log $(2) $(1) > /dev/null || (tail -30 $(2); false)
