include = ["signoff/abaya_bf.limits.toml", "signoff/abaya_bf.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/abaya_bf.v"
def = "build/flow/final/abaya_bf.def"
gds = "build/flow/final/abaya_bf.gds"
