Figures read from the sign-off run in ``/var/cache/abaya_bf/r35_build/signoff/abaya_bf`` (verdict PASS, sign-off 1.6d).

Timing of the final layout
==========================

Slack is in ns. The slow corner is slow_1p08V_125C, typical typ_1p20V_25C and fast fast_1p32V_m40C. Every row of a clock counts all endpoints that the clock captures, bounded crossings into it included. TNS sums the worst negative slack of each such endpoint. Reset release checks (recovery and removal) and endpoints that no clock captures have rows of their own.

Slack by clock, func
--------------------

====================  =======  =====  =====  ==========
Clock                 Corner   WNS    TNS    Worst hold
====================  =======  =====  =====  ==========
clk_core              slow     0.476  0.000  0.271
clk_adc               slow     3.218  0.000  0.401
clk_ring              slow     2.376  0.000  0.394
max delay ports       slow     2.163  0.000  -
recovery and removal  slow     1.543  0.000  0.809
clk_core              typical  2.587  0.000  0.159
clk_adc               typical  4.232  0.000  0.235
clk_ring              typical  3.721  0.000  0.197
max delay ports       typical  3.593  0.000  -
recovery and removal  typical  3.880  0.000  0.470
clk_core              fast     3.777  0.000  0.069
clk_adc               fast     4.841  0.000  0.137
clk_ring              fast     4.519  0.000  0.100
max delay ports       fast     4.429  0.000  -
recovery and removal  fast     4.609  0.000  0.287
====================  =======  =====  =====  ==========

Slack by clock, shift
---------------------

====================  =======  ======  =====  ==========
Clock                 Corner   WNS     TNS    Worst hold
====================  =======  ======  =====  ==========
clk_core              slow     17.468  0.000  0.319
clk_adc               slow     16.212  0.000  0.401
clk_ring              slow     15.953  0.000  0.394
recovery and removal  slow     20.723  0.000  0.615
clk_core              typical  18.003  0.000  0.190
clk_adc               typical  17.161  0.000  0.235
clk_ring              typical  17.054  0.000  0.197
recovery and removal  typical  23.869  0.000  0.363
clk_core              fast     18.332  0.000  0.103
clk_adc               fast     17.722  0.000  0.137
clk_ring              fast     17.683  0.000  0.100
recovery and removal  fast     25.633  0.000  0.230
====================  =======  ======  =====  ==========

Port budgets
------------

The budget is the SDC's input or output delay at the port. For an input, the arrival at the pin is that delay, and the required time is the latest arrival that still meets setup, or the earliest change that still meets hold. For an output, the arrival is the worst one at the pin and the required time is the latest (setup) or earliest (hold) that the output delay allows. Times count from the clock edge at the clock pad. Where the SDC gives the delay against a reference pin, the budget counts from the clock's arrival there, which the reference column gives, and is 0 otherwise. Ports that the SDC bounds by set_max_delay alone show the bound as budget and required time, and the path delay as arrival; for an input that delay includes the setup time of the first flop.

Port budgets, func
~~~~~~~~~~~~~~~~~~

========  =======  =====  =========  =============  =========  ==============  ===============  ======
Group     Corner   Check  Clock      Budget         Reference  Arrival at pin  Required at pin  Margin
========  =======  =====  =========  =============  =========  ==============  ===============  ======
ADC in    slow     setup  clk_adc    26.000         0.000      26.000          37.005           11.005
ADC in    slow     hold   clk_adc    0.000          0.000      0.000           -0.445           0.445
ADC out   slow     setup  clk_adc    26.000         0.000      6.504           12.800           6.296
ADC out   slow     hold   clk_adc    0.000          0.000      5.314           0.050            5.264
ring in   slow     setup  clk_ring   45.000         0.000      45.000          91.803           46.803
ring in   slow     hold   clk_ring   0.000          0.000      0.000           -0.394           0.394
ring out  slow     setup  clk_ring   45.000         0.000      7.672           52.000           44.328
ring out  slow     hold   clk_ring   0.000          0.000      6.232           0.050            6.182
scan in   slow     setup  max delay  10.000         -          4.156           10.000           5.844
scan in   slow     hold   -          no check       -          -               -                -
scan out  slow     setup  -          held constant  -          -               -                -
scan out  slow     hold   -          held constant  -          -               -                -
ADC in    typical  setup  clk_adc    26.000         0.000      26.000          37.657           11.657
ADC in    typical  hold   clk_adc    0.000          0.000      0.000           -0.258           0.258
ADC out   typical  setup  clk_adc    26.000         0.000      3.984           12.800           8.816
ADC out   typical  hold   clk_adc    0.000          0.000      3.086           0.050            3.036
ring in   typical  setup  clk_ring   45.000         0.000      45.000          93.783           48.783
ring in   typical  hold   clk_ring   0.000          0.000      0.000           -0.197           0.197
ring out  typical  setup  clk_ring   45.000         0.000      4.677           52.000           47.323
ring out  typical  hold   clk_ring   0.000          0.000      3.610           0.050            3.560
scan in   typical  setup  max delay  10.000         -          2.632           10.000           7.368
scan in   typical  hold   -          no check       -          -               -                -
scan out  typical  setup  -          held constant  -          -               -                -
scan out  typical  hold   -          held constant  -          -               -                -
ADC in    fast     setup  clk_adc    26.000         0.000      26.000          38.058           12.058
ADC in    fast     hold   clk_adc    0.000          0.000      0.000           -0.165           0.165
ADC out   fast     setup  clk_adc    26.000         0.000      2.736           12.800           10.064
ADC out   fast     hold   clk_adc    0.000          0.000      2.048           0.050            1.998
ring in   fast     setup  clk_ring   45.000         0.000      45.000          94.952           49.952
ring in   fast     hold   clk_ring   0.000          0.000      0.000           -0.100           0.100
ring out  fast     setup  clk_ring   45.000         0.000      3.148           52.000           48.852
ring out  fast     hold   clk_ring   0.000          0.000      2.369           0.050            2.319
scan in   fast     setup  max delay  10.000         -          1.744           10.000           8.256
scan in   fast     hold   -          no check       -          -               -                -
scan out  fast     setup  -          held constant  -          -               -                -
scan out  fast     hold   -          held constant  -          -               -                -
========  =======  =====  =========  =============  =========  ==============  ===============  ======

Port budgets, shift
~~~~~~~~~~~~~~~~~~~

========  =======  =====  ========  ======  =========  ==============  ===============  ======
Group     Corner   Check  Clock     Budget  Reference  Arrival at pin  Required at pin  Margin
========  =======  =====  ========  ======  =========  ==============  ===============  ======
ADC in    slow     setup  clk_adc   10.000  0.000      10.000          37.005           27.005
ADC in    slow     hold   clk_adc   0.000   0.000      0.000           -0.445           0.445
ADC out   slow     setup  clk_adc   10.000  0.000      6.504           28.800           22.296
ADC out   slow     hold   clk_adc   0.000   0.000      5.313           0.050            5.263
ring in   slow     setup  clk_ring  10.000  0.000      10.000          33.603           23.603
ring in   slow     hold   clk_ring  0.000   0.000      0.000           -0.394           0.394
ring out  slow     setup  clk_ring  10.000  0.000      7.671           28.800           21.129
ring out  slow     hold   clk_ring  0.000   0.000      6.232           0.050            6.182
scan in   slow     setup  clk_core  10.000  0.000      10.000          36.704           26.704
scan in   slow     hold   clk_core  0.000   0.000      0.000           -0.419           0.419
scan out  slow     setup  clk_core  10.000  0.000      7.737           28.800           21.063
scan out  slow     hold   clk_core  0.000   0.000      6.128           0.050            6.078
ADC in    typical  setup  clk_adc   10.000  0.000      10.000          37.657           27.657
ADC in    typical  hold   clk_adc   0.000   0.000      0.000           -0.258           0.258
ADC out   typical  setup  clk_adc   10.000  0.000      3.984           28.800           24.816
ADC out   typical  hold   clk_adc   0.000   0.000      3.086           0.050            3.036
ring in   typical  setup  clk_ring  10.000  0.000      10.000          35.583           25.583
ring in   typical  hold   clk_ring  0.000   0.000      0.000           -0.197           0.197
ring out  typical  setup  clk_ring  10.000  0.000      4.677           28.800           24.123
ring out  typical  hold   clk_ring  0.000   0.000      3.610           0.050            3.560
scan in   typical  setup  clk_core  10.000  0.000      10.000          37.477           27.477
scan in   typical  hold   clk_core  0.000   0.000      0.000           -0.223           0.223
scan out  typical  setup  clk_core  10.000  0.000      4.776           28.800           24.024
scan out  typical  hold   clk_core  0.000   0.000      3.601           0.050            3.551
ADC in    fast     setup  clk_adc   10.000  0.000      10.000          38.058           28.058
ADC in    fast     hold   clk_adc   0.000   0.000      0.000           -0.165           0.165
ADC out   fast     setup  clk_adc   10.000  0.000      2.736           28.800           26.064
ADC out   fast     hold   clk_adc   0.000   0.000      2.048           0.050            1.998
ring in   fast     setup  clk_ring  10.000  0.000      10.000          36.752           26.752
ring in   fast     hold   clk_ring  0.000   0.000      0.000           -0.100           0.100
ring out  fast     setup  clk_ring  10.000  0.000      3.148           28.800           25.652
ring out  fast     hold   clk_ring  0.000   0.000      2.369           0.050            2.319
scan in   fast     setup  clk_core  10.000  0.000      10.000          37.929           27.929
scan in   fast     hold   clk_core  0.000   0.000      0.000           -0.140           0.140
scan out  fast     setup  clk_core  10.000  0.000      3.246           28.800           25.554
scan out  fast     hold   clk_core  0.000   0.000      2.390           0.050            2.340
========  =======  =====  ========  ======  =========  ==============  ===============  ======

Hold rows without a check are cut by set_false_path -hold in the SDC. Rows held constant belong to a group that the mode holds at a constant and leaves unconstrained (--untimed).

ADC output window
-----------------

The window is the clk_adc period less the output delay of the ADC outputs, in the functional mode. The share counts the worst arrival at the pin, from the edge that the output delay counts from (the reference of the port budgets), and then the setup uncertainty on top.

=======  ==============  =======  ======  ===========  =====  ================
Corner   Worst port      Arrival  Window  Uncertainty  Share  With uncertainty
=======  ==============  =======  ======  ===========  =====  ================
slow     adc_gain_ch[1]  6.504    14.000  1.200        46.5%  55.0%
typical  adc_gain_ch[1]  3.984    14.000  1.200        28.5%  37.0%
fast     adc_gain_ch[1]  2.736    14.000  1.200        19.5%  28.1%
=======  ==============  =======  ======  ===========  =====  ================
