r21: the layout of release 2.0, recorded
========================================

Run r21 was ``make signoff SIGNOFF_FLAGS=--record`` in the working tree on
the layout of the RTL of run r20, in which the correlator's holding-bank gate
also opens during reset. The layout took 6.1 minutes to GDS and the whole
run 53 minutes. Sign-off read **SIGNOFF PASS**, 29 passed, and wrote
``runs/signoff.csv``, which the release run then compared against::

    PASS  slack        42 of 42 items passed
    PASS  power        5 of 5 items passed
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS abaya_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=======================  ===========  ===========  ===========
Figure                   r16 (1.1)    r19          r21
=======================  ===========  ===========  ===========
core power (mW)          26.064       13.501       13.512
power_mw                 26.176       13.879       13.889
setup slack (ns)         +0.447       +0.572       +0.593
hold slack (ns)          +0.079       +0.039       +0.069
fill bound, setup (ns)   +0.177       +0.174       +0.269
IR drop, VDD             0.46%        0.225%       0.221%
cells synthesized        40,985       34,178       34,310
utilization              53.58%       53.15%       53.17%
die (um)                 2,620        2,594        2,594
=======================  ===========  ===========  ===========

Every own check passed and refused its bad input. The main lines::

    scan shift passed: chains of 2058, 2057, 2057, 2053 flops, each shifted through ...
    reset check passed: 7 signals (7 output groups) and 192 clock gates known for 20000 ns ...
    BIST PASS: 12 cases on build/flow/final/abaya_bf.v, zero delay with the kit's functional models
    utilization 53.17% = (macros 983273 + standard cells 870685 um2) / core 1867.20 x 1867.32 um
    spare cells: 78 groups, 16700 um2 = 1.92% of 870685 um2 standard cells ...
    farthest of 8225 flops: 220.6 um (Manhattan) from a group centre, limit 250 um
    decap 1469669 um2 = 61.37% of 2394578 um2 core rows, least 4%
    closest parallel neighbour of a wide line over more than 50 um: 5.00 um ...
    FILL func slow setup +0.592 -> +0.269 hold +0.211 -> +0.229
    FILL shift fast setup +17.467 -> +17.375 hold +0.097 -> +0.072
    IR shift VDD 3.91 mV (0.36%) at 26.6 mW from shift_alternating.vcd ...
    GATING gates 192 flops_gated 6841 flops_ungated 1462 saved_mw 24.112
    EQUIVALENCE PASS: 856 registers of the old RTL matched, 10 listed as added

The tree stage placed the RTL's 141 gates at their sinks and added 51
copies. The worst enable slack of a gate was +0.987 ns at the flow's slow
estimate, and the SRAM clock pins came 0.08 to 0.25 ns before their read
registers. ``make handoff`` and ``make handoff-check`` on this layout read
every view back within 9 ps at the slow corner and 1 ps at the others
(``runs/r21_handoff.txt``).

The fill bound rose from +0.174 to +0.269 ns between r19 and r21 with no
change aimed at it. The two layouts differ from synthesis on, and the worst
path with the fill's load moved. Nothing in the flow holds the bound above
a margin, so it is checked on every release run.
