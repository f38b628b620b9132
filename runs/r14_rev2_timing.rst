Written by make timing-report (scripts/timing_tables.py) from the sign-off folder of run r14, revision 2.

Timing of the final layout
==========================

Slack is in ns. The slow corner is slow_1p08V_125C, typical typ_1p20V_25C and fast fast_1p32V_m40C. Every row of a clock counts all endpoints that the clock captures, bounded crossings into it included. TNS sums the worst negative slack of each such endpoint. Reset release checks (recovery and removal) and endpoints that no clock captures have rows of their own.

Slack by clock, func
--------------------

====================  =======  =====  =====  ==========
Clock                 Corner   WNS    TNS    Worst hold
====================  =======  =====  =====  ==========
clk_core              slow     0.447  0.000  0.235
clk_adc               slow     2.828  0.000  0.343
clk_ring              slow     1.930  0.000  0.429
max delay ports       slow     2.131  0.000  -
recovery and removal  slow     2.624  0.000  0.693
clk_core              typical  2.581  0.000  0.138
clk_adc               typical  3.987  0.000  0.203
clk_ring              typical  3.482  0.000  0.207
max delay ports       typical  3.573  0.000  -
recovery and removal  typical  3.947  0.000  0.401
clk_core              fast     3.798  0.000  0.079
clk_adc               fast     4.674  0.000  0.121
clk_ring              fast     4.387  0.000  0.103
max delay ports       fast     4.416  0.000  -
recovery and removal  fast     4.690  0.000  0.245
====================  =======  =====  =====  ==========

Slack by clock, shift
---------------------

====================  =======  ======  =====  ==========
Clock                 Corner   WNS     TNS    Worst hold
====================  =======  ======  =====  ==========
clk_core              slow     17.114  0.000  0.298
clk_adc               slow     15.869  0.000  0.343
clk_ring              slow     15.894  0.000  0.429
recovery and removal  slow     22.217  0.000  0.514
clk_core              typical  17.767  0.000  0.166
clk_adc               typical  16.978  0.000  0.203
clk_ring              typical  17.004  0.000  0.207
recovery and removal  typical  24.842  0.000  0.285
clk_core              fast     18.158  0.000  0.079
clk_adc               fast     17.632  0.000  0.121
clk_ring              fast     17.636  0.000  0.103
recovery and removal  fast     26.328  0.000  0.170
====================  =======  ======  =====  ==========

Port budgets
------------

The budget is the SDC's input or output delay at the port. For an input, the arrival at the pin is that delay, and the required time is the latest arrival that still meets setup, or the earliest change that still meets hold. For an output, the arrival is the worst one at the pin and the required time is the latest (setup) or earliest (hold) that the output delay allows. Times count from the clock edge at the clock pad. Where the SDC gives the delay against a reference pin, the budget counts from the clock's arrival there, which the reference column gives, and is 0 otherwise. Ports that the SDC bounds by set_max_delay alone show the bound as budget and required time, and the path delay as arrival; for an input that delay includes the setup time of the first flop.

Port budgets, func
~~~~~~~~~~~~~~~~~~

========  =======  =====  =========  ========  =========  ==============  ===============  ======
Group     Corner   Check  Clock      Budget    Reference  Arrival at pin  Required at pin  Margin
========  =======  =====  =========  ========  =========  ==============  ===============  ======
ADC in    slow     setup  clk_adc    26.000    0.000      26.000          36.823           10.823
ADC in    slow     hold   clk_adc    0.000     0.000      0.000           -0.630           0.630
ADC out   slow     setup  clk_adc    26.000    0.000      6.693           12.800           6.107
ADC out   slow     hold   clk_adc    0.000     0.000      5.540           0.050            5.490
ring in   slow     setup  clk_ring   45.000    0.000      45.000          91.321           46.321
ring in   slow     hold   clk_ring   0.000     0.000      0.000           -0.429           0.429
ring out  slow     setup  clk_ring   45.000    0.000      7.603           52.000           44.397
ring out  slow     hold   clk_ring   0.000     0.000      5.299           0.050            5.249
scan in   slow     setup  max delay  10.000    -          3.931           10.000           6.069
scan in   slow     hold   -          no check  -          -               -                -
scan out  slow     setup  max delay  10.000    -          5.745           10.000           4.255
scan out  slow     hold   -          no check  -          -               -                -
ADC in    typical  setup  clk_adc    26.000    0.000      26.000          37.554           11.554
ADC in    typical  hold   clk_adc    0.000     0.000      0.000           -0.374           0.374
ADC out   typical  setup  clk_adc    26.000    0.000      4.111           12.800           8.689
ADC out   typical  hold   clk_adc    0.000     0.000      3.230           0.050            3.180
ring in   typical  setup  clk_ring   45.000    0.000      45.000          93.492           48.492
ring in   typical  hold   clk_ring   0.000     0.000      0.000           -0.207           0.207
ring out  typical  setup  clk_ring   45.000    0.000      4.648           52.000           47.352
ring out  typical  hold   clk_ring   0.000     0.000      3.078           0.050            3.028
scan in   typical  setup  max delay  10.000    -          2.479           10.000           7.521
scan in   typical  hold   -          no check  -          -               -                -
scan out  typical  setup  max delay  10.000    -          3.493           10.000           6.507
scan out  typical  hold   -          no check  -          -               -                -
ADC in    fast     setup  clk_adc    26.000    0.000      26.000          37.992           11.992
ADC in    fast     hold   clk_adc    0.000     0.000      0.000           -0.247           0.247
ADC out   fast     setup  clk_adc    26.000    0.000      2.824           12.800           9.976
ADC out   fast     hold   clk_adc    0.000     0.000      2.143           0.050            2.093
ring in   fast     setup  clk_ring   45.000    0.000      45.000          94.763           49.763
ring in   fast     hold   clk_ring   0.000     0.000      0.000           -0.103           0.103
ring out  fast     setup  clk_ring   45.000    0.000      3.133           52.000           48.867
ring out  fast     hold   clk_ring   0.000     0.000      2.044           0.050            1.994
scan in   fast     setup  max delay  10.000    -          1.633           10.000           8.367
scan in   fast     hold   -          no check  -          -               -                -
scan out  fast     setup  max delay  10.000    -          2.402           10.000           7.598
scan out  fast     hold   -          no check  -          -               -                -
========  =======  =====  =========  ========  =========  ==============  ===============  ======

Port budgets, shift
~~~~~~~~~~~~~~~~~~~

========  =======  =====  ========  ======  =========  ==============  ===============  ======
Group     Corner   Check  Clock     Budget  Reference  Arrival at pin  Required at pin  Margin
========  =======  =====  ========  ======  =========  ==============  ===============  ======
ADC in    slow     setup  clk_adc   10.000  0.000      10.000          36.823           26.823
ADC in    slow     hold   clk_adc   0.000   0.000      0.000           -0.630           0.630
ADC out   slow     setup  clk_adc   10.000  0.000      6.693           28.800           22.107
ADC out   slow     hold   clk_adc   0.000   0.000      5.540           0.050            5.490
ring in   slow     setup  clk_ring  10.000  0.000      10.000          33.121           23.121
ring in   slow     hold   clk_ring  0.000   0.000      0.000           -0.429           0.429
ring out  slow     setup  clk_ring  10.000  0.000      7.603           28.800           21.197
ring out  slow     hold   clk_ring  0.000   0.000      5.299           0.050            5.249
scan in   slow     setup  clk_core  10.000  0.000      10.000          36.719           26.719
scan in   slow     hold   clk_core  0.000   0.000      0.000           -0.425           0.425
scan out  slow     setup  clk_core  10.000  0.000      6.958           28.800           21.842
scan out  slow     hold   clk_core  0.000   0.000      5.610           0.050            5.560
ADC in    typical  setup  clk_adc   10.000  0.000      10.000          37.554           27.554
ADC in    typical  hold   clk_adc   0.000   0.000      0.000           -0.374           0.374
ADC out   typical  setup  clk_adc   10.000  0.000      4.111           28.800           24.689
ADC out   typical  hold   clk_adc   0.000   0.000      3.230           0.050            3.180
ring in   typical  setup  clk_ring  10.000  0.000      10.000          35.292           25.292
ring in   typical  hold   clk_ring  0.000   0.000      0.000           -0.207           0.207
ring out  typical  setup  clk_ring  10.000  0.000      4.648           28.800           24.152
ring out  typical  hold   clk_ring  0.000   0.000      3.078           0.050            3.028
scan in   typical  setup  clk_core  10.000  0.000      10.000          37.481           27.481
scan in   typical  hold   clk_core  0.000   0.000      0.000           -0.247           0.247
scan out  typical  setup  clk_core  10.000  0.000      4.264           28.800           24.536
scan out  typical  hold   clk_core  0.000   0.000      3.275           0.050            3.225
ADC in    fast     setup  clk_adc   10.000  0.000      10.000          37.992           27.992
ADC in    fast     hold   clk_adc   0.000   0.000      0.000           -0.247           0.247
ADC out   fast     setup  clk_adc   10.000  0.000      2.825           28.800           25.975
ADC out   fast     hold   clk_adc   0.000   0.000      2.143           0.050            2.093
ring in   fast     setup  clk_ring  10.000  0.000      10.000          36.563           26.563
ring in   fast     hold   clk_ring  0.000   0.000      0.000           -0.103           0.103
ring out  fast     setup  clk_ring  10.000  0.000      3.133           28.800           25.667
ring out  fast     hold   clk_ring  0.000   0.000      2.044           0.050            1.994
scan in   fast     setup  clk_core  10.000  0.000      10.000          37.925           27.925
scan in   fast     hold   clk_core  0.000   0.000      0.000           -0.171           0.171
scan out  fast     setup  clk_core  10.000  0.000      2.937           28.800           25.863
scan out  fast     hold   clk_core  0.000   0.000      2.177           0.050            2.127
========  =======  =====  ========  ======  =========  ==============  ===============  ======

Hold rows without a check are cut by set_false_path -hold in the SDC.

ADC output window
-----------------

The window is the clk_adc period less the output delay of the ADC outputs, in the functional mode. The share counts the worst arrival at the pin, from the edge that the output delay counts from (the reference of the port budgets), and then the setup uncertainty on top.

=======  ==============  =======  ======  ===========  =====  ================
Corner   Worst port      Arrival  Window  Uncertainty  Share  With uncertainty
=======  ==============  =======  ======  ===========  =====  ================
slow     adc_gain_ch[0]  6.693    14.000  1.200        47.8%  56.4%
typical  adc_gain_ch[0]  4.111    14.000  1.200        29.4%  37.9%
fast     adc_gain_ch[0]  2.824    14.000  1.200        20.2%  28.7%
=======  ==============  =======  ======  ===========  =====  ================
