include = ["signoff/abaya_bf.limits.toml", "signoff/abaya_bf.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/abaya_bf.v"
def = "build/flow/final/abaya_bf.def"
gds = "build/flow/final/abaya_bf.gds"

# Release 2.0's target: core power at most 80% of release 1.1's 26.064 mW (power_mw 26.176 less
# pad_power_mw 0.112, run r16, slow_1p08V_125C).
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 20.85
