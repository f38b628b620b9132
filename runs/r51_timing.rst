Figures read from the sign-off run in ``/var/cache/abaya_bf/r51_build/signoff/abaya_bf`` (verdict PASS, sign-off 1.6d).

Timing of the final layout
==========================

Slack is in ns. The slow corner is slow_1p08V_125C, typical typ_1p20V_25C and fast fast_1p32V_m40C. Every row of a clock counts all endpoints that the clock captures, bounded crossings into it included. TNS sums the worst negative slack of each such endpoint. Reset release checks (recovery and removal) and endpoints that no clock captures have rows of their own.

Slack by clock, func
--------------------

====================  =======  =====  =====  ==========
Clock                 Corner   WNS    TNS    Worst hold
====================  =======  =====  =====  ==========
clk_core              slow     0.222  0.000  0.212
clk_adc               slow     3.103  0.000  0.411
clk_ring              slow     3.001  0.000  0.454
max delay ports       slow     1.846  0.000  -
recovery and removal  slow     1.950  0.000  0.654
clk_core              typical  2.439  0.000  0.135
clk_adc               typical  4.157  0.000  0.243
clk_ring              typical  4.093  0.000  0.244
max delay ports       typical  3.437  0.000  -
recovery and removal  typical  3.675  0.000  0.364
clk_core              fast     3.653  0.000  0.068
clk_adc               fast     4.790  0.000  0.141
clk_ring              fast     4.747  0.000  0.123
max delay ports       fast     4.337  0.000  -
recovery and removal  fast     4.497  0.000  0.215
====================  =======  =====  =====  ==========

Slack by clock, shift
---------------------

====================  =======  ======  =====  ==========
Clock                 Corner   WNS     TNS    Worst hold
====================  =======  ======  =====  ==========
clk_core              slow     17.689  0.000  0.318
clk_adc               slow     16.019  0.000  0.411
clk_ring              slow     15.474  0.000  0.454
recovery and removal  slow     20.073  0.000  0.451
clk_core              typical  18.114  0.000  0.180
clk_adc               typical  17.029  0.000  0.243
clk_ring              typical  16.775  0.000  0.244
recovery and removal  typical  23.570  0.000  0.232
clk_core              fast     18.397  0.000  0.094
clk_adc               fast     17.627  0.000  0.141
clk_ring              fast     17.521  0.000  0.123
recovery and removal  fast     25.504  0.000  0.126
====================  =======  ======  =====  ==========

Port budgets
------------

The budget is the SDC's input or output delay at the port. For an input, the arrival at the pin is that delay, and the required time is the latest arrival that still meets setup, or the earliest change that still meets hold. For an output, the arrival is the worst one at the pin and the required time is the latest (setup) or earliest (hold) that the output delay allows. Times count from the clock edge at the clock pad. Where the SDC gives the delay against a reference pin, the budget counts from the clock's arrival there, which the reference column gives, and is 0 otherwise. Ports that the SDC bounds by set_max_delay alone show the bound as budget and required time, and the path delay as arrival; for an input that delay includes the setup time of the first flop.

Port budgets, func
~~~~~~~~~~~~~~~~~~

========  =======  =====  =========  =============  =========  ==============  ===============  ======
Group     Corner   Check  Clock      Budget         Reference  Arrival at pin  Required at pin  Margin
========  =======  =====  =========  =============  =========  ==============  ===============  ======
ADC in    slow     setup  clk_adc    26.000         0.000      26.000          37.050           11.050
ADC in    slow     hold   clk_adc    0.000          0.000      0.000           -0.485           0.485
ADC out   slow     setup  clk_adc    26.000         0.000      6.933           12.800           5.867
ADC out   slow     hold   clk_adc    0.000          0.000      5.351           0.050            5.301
ring in   slow     setup  clk_ring   45.000         0.000      45.000          91.690           46.690
ring in   slow     hold   clk_ring   0.000          0.000      0.000           -0.458           0.458
ring out  slow     setup  clk_ring   45.000         0.000      7.642           52.000           44.358
ring out  slow     hold   clk_ring   0.000          0.000      6.095           0.050            6.045
scan in   slow     setup  max delay  10.000         -          4.572           10.000           5.428
scan in   slow     hold   -          no check       -          -               -                -
scan out  slow     setup  -          held constant  -          -               -                -
scan out  slow     hold   -          held constant  -          -               -                -
ADC in    typical  setup  clk_adc    26.000         0.000      26.000          37.692           11.692
ADC in    typical  hold   clk_adc    0.000          0.000      0.000           -0.282           0.282
ADC out   typical  setup  clk_adc    26.000         0.000      4.211           12.800           8.589
ADC out   typical  hold   clk_adc    0.000          0.000      3.106           0.050            3.056
ring in   typical  setup  clk_ring   45.000         0.000      45.000          93.779           48.779
ring in   typical  hold   clk_ring   0.000          0.000      0.000           -0.244           0.244
ring out  typical  setup  clk_ring   45.000         0.000      4.675           52.000           47.325
ring out  typical  hold   clk_ring   0.000          0.000      3.543           0.050            3.493
scan in   typical  setup  max delay  10.000         -          2.880           10.000           7.120
scan in   typical  hold   -          no check       -          -               -                -
scan out  typical  setup  -          held constant  -          -               -                -
scan out  typical  hold   -          held constant  -          -               -                -
ADC in    fast     setup  clk_adc    26.000         0.000      26.000          38.084           12.084
ADC in    fast     hold   clk_adc    0.000          0.000      0.000           -0.182           0.182
ADC out   fast     setup  clk_adc    26.000         0.000      2.838           12.800           9.962
ADC out   fast     hold   clk_adc    0.000          0.000      2.058           0.050            2.008
ring in   fast     setup  clk_ring   45.000         0.000      45.000          94.969           49.969
ring in   fast     hold   clk_ring   0.000          0.000      0.000           -0.123           0.123
ring out  fast     setup  clk_ring   45.000         0.000      3.148           52.000           48.852
ring out  fast     hold   clk_ring   0.000          0.000      2.335           0.050            2.285
scan in   fast     setup  max delay  10.000         -          1.905           10.000           8.095
scan in   fast     hold   -          no check       -          -               -                -
scan out  fast     setup  -          held constant  -          -               -                -
scan out  fast     hold   -          held constant  -          -               -                -
========  =======  =====  =========  =============  =========  ==============  ===============  ======

Port budgets, shift
~~~~~~~~~~~~~~~~~~~

========  =======  =====  ========  ======  =========  ==============  ===============  ======
Group     Corner   Check  Clock     Budget  Reference  Arrival at pin  Required at pin  Margin
========  =======  =====  ========  ======  =========  ==============  ===============  ======
ADC in    slow     setup  clk_adc   10.000  0.000      10.000          37.050           27.050
ADC in    slow     hold   clk_adc   0.000   0.000      0.000           -0.485           0.485
ADC out   slow     setup  clk_adc   10.000  0.000      6.933           28.800           21.867
ADC out   slow     hold   clk_adc   0.000   0.000      5.351           0.050            5.301
ring in   slow     setup  clk_ring  10.000  0.000      10.000          33.490           23.490
ring in   slow     hold   clk_ring  0.000   0.000      0.000           -0.458           0.458
ring out  slow     setup  clk_ring  10.000  0.000      7.641           28.800           21.159
ring out  slow     hold   clk_ring  0.000   0.000      6.095           0.050            6.045
scan in   slow     setup  clk_core  10.000  0.000      10.000          36.410           26.410
scan in   slow     hold   clk_core  0.000   0.000      0.000           -0.356           0.356
scan out  slow     setup  clk_core  10.000  0.000      7.717           28.800           21.083
scan out  slow     hold   clk_core  0.000   0.000      6.035           0.050            5.985
ADC in    typical  setup  clk_adc   10.000  0.000      10.000          37.692           27.692
ADC in    typical  hold   clk_adc   0.000   0.000      0.000           -0.282           0.282
ADC out   typical  setup  clk_adc   10.000  0.000      4.211           28.800           24.589
ADC out   typical  hold   clk_adc   0.000   0.000      3.106           0.050            3.056
ring in   typical  setup  clk_ring  10.000  0.000      10.000          35.579           25.579
ring in   typical  hold   clk_ring  0.000   0.000      0.000           -0.244           0.244
ring out  typical  setup  clk_ring  10.000  0.000      4.675           28.800           24.125
ring out  typical  hold   clk_ring  0.000   0.000      3.543           0.050            3.493
scan in   typical  setup  clk_core  10.000  0.000      10.000          37.324           27.324
scan in   typical  hold   clk_core  0.000   0.000      0.000           -0.180           0.180
scan out  typical  setup  clk_core  10.000  0.000      4.783           28.800           24.017
scan out  typical  hold   clk_core  0.000   0.000      3.540           0.050            3.490
ADC in    fast     setup  clk_adc   10.000  0.000      10.000          38.084           28.084
ADC in    fast     hold   clk_adc   0.000   0.000      0.000           -0.182           0.182
ADC out   fast     setup  clk_adc   10.000  0.000      2.838           28.800           25.962
ADC out   fast     hold   clk_adc   0.000   0.000      2.058           0.050            2.008
ring in   fast     setup  clk_ring  10.000  0.000      10.000          36.769           26.769
ring in   fast     hold   clk_ring  0.000   0.000      0.000           -0.123           0.123
ring out  fast     setup  clk_ring  10.000  0.000      3.148           28.800           25.652
ring out  fast     hold   clk_ring  0.000   0.000      2.335           0.050            2.285
scan in   fast     setup  clk_core  10.000  0.000      10.000          37.848           27.848
scan in   fast     hold   clk_core  0.000   0.000      0.000           -0.094           0.094
scan out  fast     setup  clk_core  10.000  0.000      3.270           28.800           25.530
scan out  fast     hold   clk_core  0.000   0.000      2.351           0.050            2.301
========  =======  =====  ========  ======  =========  ==============  ===============  ======

Hold rows without a check are cut by set_false_path -hold in the SDC. Rows held constant belong to a group that the mode holds at a constant and leaves unconstrained (--untimed).

ADC output window
-----------------

The window is the clk_adc period less the output delay of the ADC outputs, in the functional mode. The share counts the worst arrival at the pin, from the edge that the output delay counts from (the reference of the port budgets), and then the setup uncertainty on top.

=======  ==============  =======  ======  ===========  =====  ================
Corner   Worst port      Arrival  Window  Uncertainty  Share  With uncertainty
=======  ==============  =======  ======  ===========  =====  ================
slow     adc_gain_ch[2]  6.933    14.000  1.200        49.5%  58.1%
typical  adc_gain_ch[2]  4.211    14.000  1.200        30.1%  38.6%
fast     adc_gain_ch[2]  2.838    14.000  1.200        20.3%  28.8%
=======  ==============  =======  ======  ===========  =====  ================
