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
# The window holds the workload's correlation alone, from its first completed pass to the end of its ADC
# stream, at the times that the bench prints. Power-up before it and the throughput measurement after it,
# which replays the stream faster than the array can take it, are left out.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Release 2.0's core power target, which release 3.0 keeps: at most 80% of release 1.1's 26.064 mW
# (power_mw 26.176 less pad_power_mw 0.112, run r16, slow_1p08V_125C).
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 20.85
