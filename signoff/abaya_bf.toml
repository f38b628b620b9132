include = ["signoff/abaya_bf.limits.toml", "signoff/abaya_bf.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/abaya_bf.v"
def = "build/flow/final/abaya_bf.def"
gds = "build/flow/final/abaya_bf.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Only the scan inputs are inserted. With test_mode low the scan outputs are held low, so the
# equivalence check compares them with the RTL's constant 0.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and each chain end reaches scan_out through an AND gate with test_mode"

# POWER
# The bench's power-up reads every reset value twice, around a reset of the core alone, which takes
# about 1.5 ms of light ring traffic. The window starts after it, at the time that the bench prints.
[power]
from_ns = "power_from_ns"

# Release 2.0's core power target, which release 3.0 keeps: at most 80% of release 1.1's 26.064 mW
# (power_mw 26.176 less pad_power_mw 0.112, run r16, slow_1p08V_125C).
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 20.85
