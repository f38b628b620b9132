Figures read from the sign-off run in ``/var/cache/abaya_bf/r31_build/signoff/abaya_bf`` (verdict PASS, sign-off 1.6d).

Timing of the final layout
==========================

Slack is in ns. The slow corner is slow_1p08V_125C, typical typ_1p20V_25C and fast fast_1p32V_m40C. Every row of a clock counts all endpoints that the clock captures, bounded crossings into it included. TNS sums the worst negative slack of each such endpoint. Reset release checks (recovery and removal) and endpoints that no clock captures have rows of their own.

Slack by clock, func
--------------------

====================  =======  =====  =====  ==========
Clock                 Corner   WNS    TNS    Worst hold
====================  =======  =====  =====  ==========
clk_core              slow     0.517  0.000  0.234
clk_adc               slow     2.775  0.000  0.391
clk_ring              slow     2.775  0.000  0.429
max delay ports       slow     2.046  0.000  -
recovery and removal  slow     1.253  0.000  0.855
clk_core              typical  2.594  0.000  0.152
clk_adc               typical  3.957  0.000  0.224
clk_ring              typical  3.958  0.000  0.249
max delay ports       typical  3.485  0.000  -
recovery and removal  typical  3.807  0.000  0.501
clk_core              fast     3.762  0.000  0.055
clk_adc               fast     4.656  0.000  0.131
clk_ring              fast     4.656  0.000  0.118
max delay ports       fast     4.329  0.000  -
recovery and removal  fast     4.513  0.000  0.309
====================  =======  =====  =====  ==========

Slack by clock, shift
---------------------

====================  =======  ======  =====  ==========
Clock                 Corner   WNS     TNS    Worst hold
====================  =======  ======  =====  ==========
clk_core              slow     17.414  0.000  0.308
clk_adc               slow     16.101  0.000  0.391
clk_ring              slow     15.504  0.000  0.429
recovery and removal  slow     20.800  0.000  0.505
clk_core              typical  17.961  0.000  0.191
clk_adc               typical  17.097  0.000  0.224
clk_ring              typical  16.790  0.000  0.249
recovery and removal  typical  23.876  0.000  0.287
clk_core              fast     18.289  0.000  0.093
clk_adc               fast     17.687  0.000  0.131
clk_ring              fast     17.519  0.000  0.118
recovery and removal  fast     25.549  0.000  0.179
====================  =======  ======  =====  ==========

Port budgets
------------

The budget is the SDC's input or output delay at the port. For an input, the arrival at the pin is that delay, and the required time is the latest arrival that still meets setup, or the earliest change that still meets hold. For an output, the arrival is the worst one at the pin and the required time is the latest (setup) or earliest (hold) that the output delay allows. Times count from the clock edge at the clock pad. Where the SDC gives the delay against a reference pin, the budget counts from the clock's arrival there, which the reference column gives, and is 0 otherwise. Ports that the SDC bounds by set_max_delay alone show the bound as budget and required time, and the path delay as arrival; for an input that delay includes the setup time of the first flop.

Port budgets, func
~~~~~~~~~~~~~~~~~~

========  =======  =====  =========  =============  =========  ==============  ===============  ======
Group     Corner   Check  Clock      Budget         Reference  Arrival at pin  Required at pin  Margin
========  =======  =====  =========  =============  =========  ==============  ===============  ======
ADC in    slow     setup  clk_adc    26.000         0.000      26.000          36.988           10.988
ADC in    slow     hold   clk_adc    0.000          0.000      0.000           -0.454           0.454
ADC out   slow     setup  clk_adc    26.000         0.000      6.257           12.800           6.543
ADC out   slow     hold   clk_adc    0.000          0.000      5.349           0.050            5.299
ring in   slow     setup  clk_ring   45.000         0.000      45.000          92.452           47.452
ring in   slow     hold   clk_ring   0.000          0.000      0.000           -0.482           0.482
ring out  slow     setup  clk_ring   45.000         0.000      7.433           52.000           44.567
ring out  slow     hold   clk_ring   0.000          0.000      5.762           0.050            5.712
scan in   slow     setup  max delay  10.000         -          4.140           10.000           5.860
scan in   slow     hold   -          no check       -          -               -                -
scan out  slow     setup  -          held constant  -          -               -                -
scan out  slow     hold   -          held constant  -          -               -                -
ADC in    typical  setup  clk_adc    26.000         0.000      26.000          37.658           11.658
ADC in    typical  hold   clk_adc    0.000          0.000      0.000           -0.257           0.257
ADC out   typical  setup  clk_adc    26.000         0.000      3.857           12.800           8.943
ADC out   typical  hold   clk_adc    0.000          0.000      3.111           0.050            3.061
ring in   typical  setup  clk_ring   45.000         0.000      45.000          94.214           49.214
ring in   typical  hold   clk_ring   0.000          0.000      0.000           -0.250           0.250
ring out  typical  setup  clk_ring   45.000         0.000      4.542           52.000           47.458
ring out  typical  hold   clk_ring   0.000          0.000      3.349           0.050            3.299
scan in   typical  setup  max delay  10.000         -          2.612           10.000           7.388
scan in   typical  hold   -          no check       -          -               -                -
scan out  typical  setup  -          held constant  -          -               -                -
scan out  typical  hold   -          held constant  -          -               -                -
ADC in    fast     setup  clk_adc    26.000         0.000      26.000          38.059           12.059
ADC in    fast     hold   clk_adc    0.000          0.000      0.000           -0.161           0.161
ADC out   fast     setup  clk_adc    26.000         0.000      2.681           12.800           10.119
ADC out   fast     hold   clk_adc    0.000          0.000      2.071           0.050            2.021
ring in   fast     setup  clk_ring   45.000         0.000      45.000          95.240           50.240
ring in   fast     hold   clk_ring   0.000          0.000      0.000           -0.118           0.118
ring out  fast     setup  clk_ring   45.000         0.000      3.067           52.000           48.933
ring out  fast     hold   clk_ring   0.000          0.000      2.212           0.050            2.162
scan in   fast     setup  max delay  10.000         -          1.727           10.000           8.273
scan in   fast     hold   -          no check       -          -               -                -
scan out  fast     setup  -          held constant  -          -               -                -
scan out  fast     hold   -          held constant  -          -               -                -
========  =======  =====  =========  =============  =========  ==============  ===============  ======

Port budgets, shift
~~~~~~~~~~~~~~~~~~~

========  =======  =====  ========  ======  =========  ==============  ===============  ======
Group     Corner   Check  Clock     Budget  Reference  Arrival at pin  Required at pin  Margin
========  =======  =====  ========  ======  =========  ==============  ===============  ======
ADC in    slow     setup  clk_adc   10.000  0.000      10.000          36.988           26.988
ADC in    slow     hold   clk_adc   0.000   0.000      0.000           -0.454           0.454
ADC out   slow     setup  clk_adc   10.000  0.000      6.257           28.800           22.543
ADC out   slow     hold   clk_adc   0.000   0.000      5.349           0.050            5.299
ring in   slow     setup  clk_ring  10.000  0.000      10.000          34.252           24.252
ring in   slow     hold   clk_ring  0.000   0.000      0.000           -0.482           0.482
ring out  slow     setup  clk_ring  10.000  0.000      7.433           28.800           21.367
ring out  slow     hold   clk_ring  0.000   0.000      5.762           0.050            5.712
scan in   slow     setup  clk_core  10.000  0.000      10.000          36.647           26.647
scan in   slow     hold   clk_core  0.000   0.000      0.000           -0.417           0.417
scan out  slow     setup  clk_core  10.000  0.000      8.017           28.800           20.783
scan out  slow     hold   clk_core  0.000   0.000      6.041           0.050            5.991
ADC in    typical  setup  clk_adc   10.000  0.000      10.000          37.658           27.658
ADC in    typical  hold   clk_adc   0.000   0.000      0.000           -0.257           0.257
ADC out   typical  setup  clk_adc   10.000  0.000      3.857           28.800           24.943
ADC out   typical  hold   clk_adc   0.000   0.000      3.111           0.050            3.061
ring in   typical  setup  clk_ring  10.000  0.000      10.000          36.014           26.014
ring in   typical  hold   clk_ring  0.000   0.000      0.000           -0.250           0.250
ring out  typical  setup  clk_ring  10.000  0.000      4.542           28.800           24.258
ring out  typical  hold   clk_ring  0.000   0.000      3.349           0.050            3.299
scan in   typical  setup  clk_core  10.000  0.000      10.000          37.460           27.460
scan in   typical  hold   clk_core  0.000   0.000      0.000           -0.222           0.222
scan out  typical  setup  clk_core  10.000  0.000      4.937           28.800           23.863
scan out  typical  hold   clk_core  0.000   0.000      3.561           0.050            3.511
ADC in    fast     setup  clk_adc   10.000  0.000      10.000          38.059           28.059
ADC in    fast     hold   clk_adc   0.000   0.000      0.000           -0.161           0.161
ADC out   fast     setup  clk_adc   10.000  0.000      2.681           28.800           26.119
ADC out   fast     hold   clk_adc   0.000   0.000      2.071           0.050            2.021
ring in   fast     setup  clk_ring  10.000  0.000      10.000          37.040           27.040
ring in   fast     hold   clk_ring  0.000   0.000      0.000           -0.118           0.118
ring out  fast     setup  clk_ring  10.000  0.000      3.067           28.800           25.733
ring out  fast     hold   clk_ring  0.000   0.000      2.212           0.050            2.162
scan in   fast     setup  clk_core  10.000  0.000      10.000          37.929           27.929
scan in   fast     hold   clk_core  0.000   0.000      0.000           -0.142           0.142
scan out  fast     setup  clk_core  10.000  0.000      3.344           28.800           25.456
scan out  fast     hold   clk_core  0.000   0.000      2.373           0.050            2.323
========  =======  =====  ========  ======  =========  ==============  ===============  ======

Hold rows without a check are cut by set_false_path -hold in the SDC. Rows held constant belong to a group that the mode holds at a constant and leaves unconstrained (--untimed).

ADC output window
-----------------

The window is the clk_adc period less the output delay of the ADC outputs, in the functional mode. The share counts the worst arrival at the pin, from the edge that the output delay counts from (the reference of the port budgets), and then the setup uncertainty on top.

=======  ===========  =======  ======  ===========  =====  ================
Corner   Worst port   Arrival  Window  Uncertainty  Share  With uncertainty
=======  ===========  =======  ======  ===========  =====  ================
slow     adc_gain[0]  6.257    14.000  1.200        44.7%  53.3%
typical  adc_gain[0]  3.857    14.000  1.200        27.6%  36.1%
fast     adc_gain[0]  2.681    14.000  1.200        19.2%  27.7%
=======  ===========  =======  ======  ===========  =====  ================
