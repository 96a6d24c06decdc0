include = ["signoff/icicle_gss.limits.toml", "signoff/icicle_gss.common.toml"]

# Revision A1: the patched design, its reference synthesis and the layout
# that the metal-only ECO builds from revision A0's routed layout
design = "$a1/design.json"

# The folder of revision A1. The bench also runs once, with -D a1=FOLDER, on
# a copy without the RTL patch, where it must fail.
[vars]
a1 = "build/a1"

[files]
synth = "$a1/tree/build/flow/synth/icicle_gss.v"
def = "$a1/eco/8_final.def"
gds = "$a1/eco/8_final.gds"

# Activity for power and drop comes from the sustained workload run, whose
# name carries the copy's cases folder
[power]
mode = "func"
workload = "test=workload,cases=cases"

# Revision A0's final layout, as make builds it, is the start. Only the
# spare cells' connections and the wires of the ECO's nets may change.
[frozen]
start = "build/flow/8_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only revision: every cell, the clock trees, pins and outline stay as revision A0 has them, and the ECO routes on Metal1 to Metal3 only, so Via3 and every layer above stay A0's"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The nets that the ECO table, eco/a1/changes.tsv, states: 18 new, 17 that
# gain loads and keep their wires, and 12 routed whole
[[goal]]
figure = "nets_rerouted"
min = 47
max = 47

# Hand-off views of revision A1
[[rebuilt]]
committed = "views/a1/icicle_gss.lef"
built = "build/a1/views/icicle_gss.lef"

[[rebuilt]]
committed = "views/a1/*.lib"
built = "build/a1/views/*.lib"
