include = ["signoff/abaya_bf.limits.toml", "signoff/abaya_bf.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/abaya_bf.v"
def = "build/flow/final/abaya_bf.def"
gds = "build/flow/final/abaya_bf.gds"

# MODES
# The scan outputs follow the chain ends in function, so their exceptions are release 2.0's alone.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_scan_out.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Release 2.0's target: core power at most 80% of release 1.1's 26.064 mW (power_mw 26.176 less
# pad_power_mw 0.112, run r16, slow_1p08V_125C).
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 20.85
