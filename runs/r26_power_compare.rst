Power breakdown
===============

Before: build/signoff/abaya_bf, clk_core at 115.01 MHz.

- The clock tree is traced from the pads of clk_core, clk_adc, clk_ring through buffers, inverters and clock gates to the clock pins. It holds 1707 buffers and 192 gates. The gates stay in their own unit, and the buffers outside u_core form the clock tree unit.
- A flop clock pin takes, per toggle, sg13g2_sdfrbpq_1 16.93 fJ, sg13g2_sdfrbpq_2 16.93 fJ at a slew of 95 ps (the median at flop clock pins in the slow corner setup report), in a holding state with the scan enable low. Like sign-off, this adds the unconditional Liberty entry to the conditional ones.
- For the 2098 flops whose Q never toggles, the median is 16.84 fJ per clock toggle from the Liberty and 26.59 fJ from sign-off (internal power over clock toggle rate). Where the estimate exceeds a flop's internal power it is cut to it, which takes 0.002 mW off the clock pins.
- 139369 fill, decap and bond pad cells have no netlist instance and are taken from the power table alone.

After: build/signoff/abaya_bf-rel21, clk_core at 115.01 MHz.

- The clock tree is traced from the pads of clk_core, clk_adc, clk_ring through buffers, inverters and clock gates to the clock pins. It holds 1707 buffers and 192 gates. The gates stay in their own unit, and the buffers outside u_core form the clock tree unit.
- A flop clock pin takes, per toggle, sg13g2_sdfrbpq_1 16.93 fJ, sg13g2_sdfrbpq_2 16.93 fJ at a slew of 95 ps (the median at flop clock pins in the slow corner setup report), in a holding state with the scan enable low. Like sign-off, this adds the unconditional Liberty entry to the conditional ones.
- For the 2098 flops whose Q never toggles, the median is 16.84 fJ per clock toggle from the Liberty and 26.59 fJ from sign-off (internal power over clock toggle rate). Where the estimate exceeds a flop's internal power it is cut to it, which takes 0.002 mW off the clock pins.
- 139369 fill, decap and bond pad cells have no netlist instance and are taken from the power table alone.

By unit
-------

================== ============ =========== ======================== ======================= =========== ========== ===========
Unit               Flops before Flops after Clocked per cycle before Clocked per cycle after Before (mW) After (mW) Change (mW)
================== ============ =========== ======================== ======================= =========== ========== ===========
capture                    2136        2136                      449                     449       1.678      1.678      +0.000
sample rings                576         576                       52                      52       1.049      1.049      +0.000
correlator lanes            567         567                      355                     355       3.176      3.176      +0.000
replica                      18          18                       18                      18       0.899      0.899      +0.000
results                     446         446                        8                       8       0.227      0.227      +0.000
correlator control          469         469                      242                     242       1.167      1.167      -0.000
peak                       2207        2207                      250                     250       1.008      1.008      +0.000
phase                       768         768                        4                       4       0.028      0.028      -0.000
register ring               636         636                       97                      97       0.397      0.397      -0.000
BIST                        388         388                        2                       2       0.035      0.035      -0.000
reset                        14          14                        7                       7       0.028      0.028      +0.000
core glue                     0           0                        0                       0       0.002      0.002      +0.000
clock tree                    0           0                        0                       0       3.386      3.386      +0.000
pads                          0           0                        0                       0       0.377      0.074      -0.303
other                        78          78                       16                      16       0.431      0.431      -0.000
total                      8303        8303                     1501                    1501      13.889     13.586      -0.303
================== ============ =========== ======================== ======================= =========== ========== ===========

By kind
-------

====================== =========== ========== ===========
Kind                   Before (mW) After (mW) Change (mW)
====================== =========== ========== ===========
flop clock pins              5.031      5.031      -0.000
flop data                    1.449      1.449      -0.000
clock tree                   3.569      3.569      +0.000
logic                        1.762      1.762      -0.000
SRAM                         1.678      1.678      +0.000
pads                         0.377      0.074      -0.303
fill and decap               0.023      0.023      +0.000
total                       13.889     13.586      -0.303
core (total less pads)      13.512     13.512      -0.000
====================== =========== ========== ===========
