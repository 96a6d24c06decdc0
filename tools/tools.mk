# Tool commands for the Makefile

# Synthesis and place and route run on a fixed thread count, so that runs
# repeat exactly.
THREADS := 4

# synthesis: $(call synthesize,OUT_DIR)
synthesize = gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(THREADS)

# a layout stage: $(call layout,SCRIPT,LOG)
layout = laypnr -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null || (tail -30 $(2); false)

# pictures and reports that need the open tool's GUI code
picture = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(1)

# Equivalence of the placed netlist with the RTL: $(call equivalence,WORK_DIR,NETLIST,STAGES)
# The checker refuses inputs through a link or in its own folder, so it runs
# in the real build folder with its inputs one level down.
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(THREADS)

# Equivalence of a tree's synthesized RTL with a release's RTL:
# $(call equivalence_release,WORK_DIR,TREE,RELEASE_TREE)
equivalence_release = tools/equivalence_release.sh $(1) $(2) $(3) $(THREADS)
