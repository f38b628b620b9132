# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# LAYOUT
RUN_LAYOUT = laypnr -exit

# EQUIVALENCE
PROVE_EQUIVALENCE = tclsh tools/equivalence.tcl
