Figures read from the sign-off run in ``/var/cache/abaya_bf/r45_build/signoff/abaya_bf`` (verdict PASS, sign-off 1.6d).

Timing of the final layout
==========================

Slack is in ns. The slow corner is slow_1p08V_125C, typical typ_1p20V_25C and fast fast_1p32V_m40C. Every row of a clock counts all endpoints that the clock captures, bounded crossings into it included. TNS sums the worst negative slack of each such endpoint. Reset release checks (recovery and removal) and endpoints that no clock captures have rows of their own.

Slack by clock, func
--------------------

====================  =======  =====  =====  ==========
Clock                 Corner   WNS    TNS    Worst hold
====================  =======  =====  =====  ==========
clk_core              slow     0.316  0.000  0.284
clk_adc               slow     3.176  0.000  0.428
clk_ring              slow     3.179  0.000  0.457
max delay ports       slow     1.632  0.000  -
recovery and removal  slow     2.089  0.000  1.015
clk_core              typical  2.446  0.000  0.148
clk_adc               typical  4.208  0.000  0.239
clk_ring              typical  4.209  0.000  0.228
max delay ports       typical  3.243  0.000  -
recovery and removal  typical  3.558  0.000  0.617
clk_core              fast     3.663  0.000  0.059
clk_adc               fast     4.827  0.000  0.147
clk_ring              fast     4.828  0.000  0.100
max delay ports       fast     4.178  0.000  -
recovery and removal  fast     4.363  0.000  0.400
====================  =======  =====  =====  ==========

Slack by clock, shift
---------------------

====================  =======  ======  =====  ==========
Clock                 Corner   WNS     TNS    Worst hold
====================  =======  ======  =====  ==========
clk_core              slow     17.819  0.000  0.296
clk_adc               slow     15.914  0.000  0.428
clk_ring              slow     15.675  0.000  0.457
recovery and removal  slow     21.507  0.000  0.437
clk_core              typical  18.192  0.000  0.172
clk_adc               typical  16.967  0.000  0.239
clk_ring              typical  16.880  0.000  0.228
recovery and removal  typical  24.426  0.000  0.237
clk_core              fast     18.429  0.000  0.090
clk_adc               fast     17.591  0.000  0.147
clk_ring              fast     17.570  0.000  0.100
recovery and removal  fast     26.037  0.000  0.138
====================  =======  ======  =====  ==========

Port budgets
------------

The budget is the SDC's input or output delay at the port. For an input, the arrival at the pin is that delay, and the required time is the latest arrival that still meets setup, or the earliest change that still meets hold. For an output, the arrival is the worst one at the pin and the required time is the latest (setup) or earliest (hold) that the output delay allows. Times count from the clock edge at the clock pad. Where the SDC gives the delay against a reference pin, the budget counts from the clock's arrival there, which the reference column gives, and is 0 otherwise. Ports that the SDC bounds by set_max_delay alone show the bound as budget and required time, and the path delay as arrival; for an input that delay includes the setup time of the first flop.

Port budgets, func
~~~~~~~~~~~~~~~~~~

========  =======  =====  =========  =============  =========  ==============  ===============  ======
Group     Corner   Check  Clock      Budget         Reference  Arrival at pin  Required at pin  Margin
========  =======  =====  =========  =============  =========  ==============  ===============  ======
ADC in    slow     setup  clk_adc    26.000         0.000      26.000          37.089           11.089
ADC in    slow     hold   clk_adc    0.000          0.000      0.000           -0.428           0.428
ADC out   slow     setup  clk_adc    26.000         0.000      6.894           12.800           5.906
ADC out   slow     hold   clk_adc    0.000          0.000      5.317           0.050            5.267
ring in   slow     setup  clk_ring   45.000         0.000      45.000          91.267           46.267
ring in   slow     hold   clk_ring   0.000          0.000      0.000           -0.487           0.487
ring out  slow     setup  clk_ring   45.000         0.000      7.399           52.000           44.601
ring out  slow     hold   clk_ring   0.000          0.000      5.674           0.050            5.624
scan in   slow     setup  max delay  10.000         -          4.180           10.000           5.820
scan in   slow     hold   -          no check       -          -               -                -
scan out  slow     setup  -          held constant  -          -               -                -
scan out  slow     hold   -          held constant  -          -               -                -
ADC in    typical  setup  clk_adc    26.000         0.000      26.000          37.725           11.725
ADC in    typical  hold   clk_adc    0.000          0.000      0.000           -0.239           0.239
ADC out   typical  setup  clk_adc    26.000         0.000      4.200           12.800           8.600
ADC out   typical  hold   clk_adc    0.000          0.000      3.093           0.050            3.043
ring in   typical  setup  clk_ring   45.000         0.000      45.000          93.611           48.611
ring in   typical  hold   clk_ring   0.000          0.000      0.000           -0.228           0.228
ring out  typical  setup  clk_ring   45.000         0.000      4.520           52.000           47.480
ring out  typical  hold   clk_ring   0.000          0.000      3.304           0.050            3.254
scan in   typical  setup  max delay  10.000         -          2.638           10.000           7.362
scan in   typical  hold   -          no check       -          -               -                -
scan out  typical  setup  -          held constant  -          -               -                -
scan out  typical  hold   -          held constant  -          -               -                -
ADC in    fast     setup  clk_adc    26.000         0.000      26.000          38.111           12.111
ADC in    fast     hold   clk_adc    0.000          0.000      0.000           -0.148           0.148
ADC out   fast     setup  clk_adc    26.000         0.000      2.844           12.800           9.956
ADC out   fast     hold   clk_adc    0.000          0.000      2.055           0.050            2.005
ring in   fast     setup  clk_ring   45.000         0.000      45.000          94.890           49.890
ring in   fast     hold   clk_ring   0.000          0.000      0.000           -0.100           0.100
ring out  fast     setup  clk_ring   45.000         0.000      3.057           52.000           48.943
ring out  fast     hold   clk_ring   0.000          0.000      2.189           0.050            2.139
scan in   fast     setup  max delay  10.000         -          1.747           10.000           8.253
scan in   fast     hold   -          no check       -          -               -                -
scan out  fast     setup  -          held constant  -          -               -                -
scan out  fast     hold   -          held constant  -          -               -                -
========  =======  =====  =========  =============  =========  ==============  ===============  ======

Port budgets, shift
~~~~~~~~~~~~~~~~~~~

========  =======  =====  ========  ======  =========  ==============  ===============  ======
Group     Corner   Check  Clock     Budget  Reference  Arrival at pin  Required at pin  Margin
========  =======  =====  ========  ======  =========  ==============  ===============  ======
ADC in    slow     setup  clk_adc   10.000  0.000      10.000          37.089           27.089
ADC in    slow     hold   clk_adc   0.000   0.000      0.000           -0.428           0.428
ADC out   slow     setup  clk_adc   10.000  0.000      6.894           28.800           21.906
ADC out   slow     hold   clk_adc   0.000   0.000      5.316           0.050            5.266
ring in   slow     setup  clk_ring  10.000  0.000      10.000          33.067           23.067
ring in   slow     hold   clk_ring  0.000   0.000      0.000           -0.487           0.487
ring out  slow     setup  clk_ring  10.000  0.000      7.398           28.800           21.402
ring out  slow     hold   clk_ring  0.000   0.000      5.674           0.050            5.624
scan in   slow     setup  clk_core  10.000  0.000      10.000          36.819           26.819
scan in   slow     hold   clk_core  0.000   0.000      0.000           -0.432           0.432
scan out  slow     setup  clk_core  10.000  0.000      7.208           28.800           21.592
scan out  slow     hold   clk_core  0.000   0.000      5.772           0.050            5.722
ADC in    typical  setup  clk_adc   10.000  0.000      10.000          37.725           27.725
ADC in    typical  hold   clk_adc   0.000   0.000      0.000           -0.239           0.239
ADC out   typical  setup  clk_adc   10.000  0.000      4.200           28.800           24.600
ADC out   typical  hold   clk_adc   0.000   0.000      3.093           0.050            3.043
ring in   typical  setup  clk_ring  10.000  0.000      10.000          35.411           25.411
ring in   typical  hold   clk_ring  0.000   0.000      0.000           -0.228           0.228
ring out  typical  setup  clk_ring  10.000  0.000      4.520           28.800           24.280
ring out  typical  hold   clk_ring  0.000   0.000      3.304           0.050            3.254
scan in   typical  setup  clk_core  10.000  0.000      10.000          37.565           27.565
scan in   typical  hold   clk_core  0.000   0.000      0.000           -0.236           0.236
scan out  typical  setup  clk_core  10.000  0.000      4.463           28.800           24.337
scan out  typical  hold   clk_core  0.000   0.000      3.389           0.050            3.339
ADC in    fast     setup  clk_adc   10.000  0.000      10.000          38.111           28.111
ADC in    fast     hold   clk_adc   0.000   0.000      0.000           -0.148           0.148
ADC out   fast     setup  clk_adc   10.000  0.000      2.844           28.800           25.956
ADC out   fast     hold   clk_adc   0.000   0.000      2.055           0.050            2.005
ring in   fast     setup  clk_ring  10.000  0.000      10.000          36.690           26.690
ring in   fast     hold   clk_ring  0.000   0.000      0.000           -0.100           0.100
ring out  fast     setup  clk_ring  10.000  0.000      3.057           28.800           25.743
ring out  fast     hold   clk_ring  0.000   0.000      2.189           0.050            2.139
scan in   fast     setup  clk_core  10.000  0.000      10.000          37.987           27.987
scan in   fast     hold   clk_core  0.000   0.000      0.000           -0.148           0.148
scan out  fast     setup  clk_core  10.000  0.000      3.069           28.800           25.731
scan out  fast     hold   clk_core  0.000   0.000      2.262           0.050            2.212
========  =======  =====  ========  ======  =========  ==============  ===============  ======

Hold rows without a check are cut by set_false_path -hold in the SDC. Rows held constant belong to a group that the mode holds at a constant and leaves unconstrained (--untimed).

ADC output window
-----------------

The window is the clk_adc period less the output delay of the ADC outputs, in the functional mode. The share counts the worst arrival at the pin, from the edge that the output delay counts from (the reference of the port budgets), and then the setup uncertainty on top.

=======  ==============  =======  ======  ===========  =====  ================
Corner   Worst port      Arrival  Window  Uncertainty  Share  With uncertainty
=======  ==============  =======  ======  ===========  =====  ================
slow     adc_gain_ch[2]  6.894    14.000  1.200        49.2%  57.8%
typical  adc_gain_ch[2]  4.200    14.000  1.200        30.0%  38.6%
fast     adc_gain_ch[2]  2.844    14.000  1.200        20.3%  28.9%
=======  ==============  =======  ======  ===========  =====  ================
