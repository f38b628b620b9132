include = ["signoff/abaya_bf.limits.toml", "signoff/abaya_bf.common.toml"]
name = "abaya_bf-rev2"
design = "eco/design.json"
patience = 4

# The synthesis is that of the patched RTL, so the equivalence check proves the ECO netlist against it.
[files]
synth = "build/rev2/synth/abaya_bf.v"
def = "build/rev2/final/abaya_bf.def"
gds = "build/rev2/final/abaya_bf.gds"

# REVISION 2
# The layers listed are held as they were. Metal1 to Metal5 and Via1 to Via4 carry the change and are left out.
[frozen]
start = "build/flow/final/abaya_bf.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision 2 rewires spare cells of release 1.0's final database in Metal1 to Metal5 alone"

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
