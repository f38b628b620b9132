include = ["signoff/abaya_bf.limits.toml", "signoff/abaya_bf.common.toml"]
name = "abaya_bf-rel21"
design = "design.json"
patience = 4

# The synthesis is release 2.0's, which the ECO leaves as it was apart from four spare cells.
[files]
synth = "build/flow/synth/abaya_bf.v"
def = "build/rel21/final/abaya_bf.def"
gds = "build/rel21/final/abaya_bf.gds"

# MODES
# The scan outputs are held low in function, so the function mode has no scan output exceptions.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Only the scan inputs are inserted. With test_mode low the equivalence check compares scan_out with
# the RTL's constant 0.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and test_mode selects them onto scan_out"

# RELEASE 2.1
# The layers listed are held as they were. Metal1 to Metal5 and Via1 to Via4 carry the change and are
# left out.
[frozen]
start = "build/flow/final/abaya_bf.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.1 rewires four spare mux2 cells of release 2.0's final database in Metal1 to Metal5 alone"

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

# Release 2.0's core power target holds for release 2.1 as well.
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 20.85
