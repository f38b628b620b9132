r24: release 2.1, first ECO layout and its sign-off record
==========================================================

Run r24 built release 2.1 on release 2.0's final database (``make rel21-gds``
in the working tree, whose release 2.0 build equals run r22's DEF byte for
byte) and ran ``signoff run signoff/abaya_bf_rel21.toml --record`` on it,
then the release's own checks (``make rel21-checks rel21-checks-bad
power-compare``). It read SIGNOFF PASS with 30 passed and wrote release
2.1's 15 figures to ``runs/signoff.csv``. The release run r26 rebuilt the
same DEF byte for byte.

The change
----------

``flow/scan_out_eco.tcl`` took a free spare mux2 for each pad, by the least
added wire between the chain end, the pad and the ``test_mode`` tap::

    SCAN_OUT test_mode tap _985744536921_ at the pad, 2 loads before the change
    SCAN_OUT 234 free spare mux2 cells
    SCAN_OUT scan_out[0] spare_75_mux2_1_2 (group 75): 568 um from the chain end ..., 283 um from the pad, 380 um from the tap
    SCAN_OUT scan_out[1] spare_75_mux2_1_1 (group 75): 567 um from the chain end ..., 196 um from the pad, 386 um from the tap
    SCAN_OUT scan_out[2] spare_75_mux2_1_0 (group 75): 577 um from the chain end ..., 106 um from the pad, 390 um from the tap
    SCAN_OUT scan_out[3] spare_4_mux2_1_2 (group 4): 512 um from the chain end fanout8760, 343 um from the pad, 462 um from the tap
    SCAN_OUT test_mode net _985744536921_: 6 loads after the change
    SCAN_OUT 13 nets routed again

The 13 nets are the four new ``scan_out_held_*`` nets, the four chain ends
(three ``bit_index`` nets of ring node 3 and ``net8760``), the ``test_mode``
net and four tie-low nets that lost the moved pins. The router found no DRC
fault and ``check_antennas`` no violation, and the layout tool's timer read
the same slacks as release 2.0's final stage in every scene. Spare group 75
has no free mux2 left. The GDS redraw removed and refilled metal fill only
in windows of 1,306 to 35,884 um2 on Metal2 to Metal5, and kept every Activ
and GatPoly fill shape. ``doc/layout_rel21_region.png`` shows the four cells
and their nets to the pads.

Sign-off
--------

``runs/r24_signoff.txt`` holds the checks. The frozen check kept 11 of 11
items with 0 cells added, removed, resized or moved and 13 nets rerouted.
A first try listed Metal1 to Metal5 and Via1 to Via4 under ``layers``,
which names the layers that must stay unchanged, and failed all nine, as for
release 1.1. The configuration therefore holds TopVia1, TopMetal1, TopVia2
and TopMetal2, and the base-layer check covers everything below Metal1.

====================================  ===============  ===============
Figure                                Release 2.0 r22  Release 2.1 r24
====================================  ===============  ===============
setup slack, slow (ns)                +0.593           +0.593
hold slack, fast (ns)                 +0.069           +0.069
power_mw                              13.889           13.586
pad_power_mw                          0.377            0.074
core power (mW)                       13.512           13.512
timed endpoints                       37,111           37,107
exceptions                            18               16
wire length (um)                      2,928,740        2,929,610
====================================  ===============  ===============

The four endpoints and two exceptions fewer are the ``scan_out`` ports of
the function mode, which release 2.1 holds constant and no longer
constrains.

Own checks
----------

Scan shift through 2058, 2057, 2057 and 2053 flops, the reset run on the
netlist, BIST 12 of 12 with ``ring_irq``, spares (1.91% unused, farthest
flop 220.6 um), utilization 53.17%, decap 61.37%, TopMetal2 5.00 um, IR in
shift (0.36% and 0.33% for 0101) and the base layers (29 layers, 603,961
shapes equal) passed. The fill bound reads as release 2.0's::

    FILL func slow setup +0.592 -> +0.269 hold +0.211 -> +0.229
    FILL func fast setup +3.817 -> +3.768 hold +0.070 -> +0.079
    FILL shift slow setup +15.392 -> +15.117 hold +0.315 -> +0.267
    FILL shift fast setup +17.467 -> +17.375 hold +0.097 -> +0.072

The timing tables failed once, on ``no ports of group scan out`` in the
function mode, because the group has no timed path there any more. The
tables now take ``--untimed func:scan_out``, print the group as held
constant and fail if the SDC or the timer still names its ports. Power by
unit and kind against release 2.0 (``make power-compare``) changes only in
the pads, by -0.303 mW.
