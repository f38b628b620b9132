Figures read from the sign-off run in ``/var/cache/abaya_bf/r26_build/signoff/abaya_bf-rel21`` (verdict PASS, sign-off 1.6d).

Timing of the final layout
==========================

Slack is in ns. The slow corner is slow_1p08V_125C, typical typ_1p20V_25C and fast fast_1p32V_m40C. Every row of a clock counts all endpoints that the clock captures, bounded crossings into it included. TNS sums the worst negative slack of each such endpoint. Reset release checks (recovery and removal) and endpoints that no clock captures have rows of their own.

Slack by clock, func
--------------------

====================  =======  =====  =====  ==========
Clock                 Corner   WNS    TNS    Worst hold
====================  =======  =====  =====  ==========
clk_core              slow     0.593  0.000  0.211
clk_adc               slow     2.822  0.000  0.461
clk_ring              slow     2.844  0.000  0.418
max delay ports       slow     2.581  0.000  -
recovery and removal  slow     1.715  0.000  0.737
clk_core              typical  2.640  0.000  0.137
clk_adc               typical  3.983  0.000  0.264
clk_ring              typical  4.023  0.000  0.248
max delay ports       typical  3.871  0.000  -
recovery and removal  typical  3.340  0.000  0.425
clk_core              fast     3.817  0.000  0.069
clk_adc               fast     4.672  0.000  0.143
clk_ring              fast     4.723  0.000  0.140
max delay ports       fast     4.623  0.000  -
recovery and removal  fast     4.234  0.000  0.267
====================  =======  =====  =====  ==========

Slack by clock, shift
---------------------

====================  =======  ======  =====  ==========
Clock                 Corner   WNS     TNS    Worst hold
====================  =======  ======  =====  ==========
clk_core              slow     17.853  0.000  0.315
clk_adc               slow     16.071  0.000  0.461
clk_ring              slow     15.392  0.000  0.418
recovery and removal  slow     22.489  0.000  0.576
clk_core              typical  18.205  0.000  0.188
clk_adc               typical  17.078  0.000  0.264
clk_ring              typical  16.702  0.000  0.248
recovery and removal  typical  24.994  0.000  0.307
clk_core              fast     18.427  0.000  0.097
clk_adc               fast     17.676  0.000  0.143
clk_ring              fast     17.467  0.000  0.140
recovery and removal  fast     26.429  0.000  0.167
====================  =======  ======  =====  ==========

Port budgets
------------

The budget is the SDC's input or output delay at the port. For an input, the arrival at the pin is that delay, and the required time is the latest arrival that still meets setup, or the earliest change that still meets hold. For an output, the arrival is the worst one at the pin and the required time is the latest (setup) or earliest (hold) that the output delay allows. Times count from the clock edge at the clock pad. Where the SDC gives the delay against a reference pin, the budget counts from the clock's arrival there, which the reference column gives, and is 0 otherwise. Ports that the SDC bounds by set_max_delay alone show the bound as budget and required time, and the path delay as arrival; for an input that delay includes the setup time of the first flop.

Port budgets, func
~~~~~~~~~~~~~~~~~~

========  =======  =====  =========  =============  =========  ==============  ===============  ======
Group     Corner   Check  Clock      Budget         Reference  Arrival at pin  Required at pin  Margin
========  =======  =====  =========  =============  =========  ==============  ===============  ======
ADC in    slow     setup  clk_adc    26.000         0.000      26.000          36.741           10.741
ADC in    slow     hold   clk_adc    0.000          0.000      0.000           -0.483           0.483
ADC out   slow     setup  clk_adc    26.000         0.000      6.333           12.800           6.467
ADC out   slow     hold   clk_adc    0.000          0.000      5.385           0.050            5.335
ring in   slow     setup  clk_ring   45.000         0.000      45.000          90.623           45.623
ring in   slow     hold   clk_ring   0.000          0.000      0.000           -0.491           0.491
ring out  slow     setup  clk_ring   45.000         0.000      7.186           52.000           44.814
ring out  slow     hold   clk_ring   0.000          0.000      5.703           0.050            5.653
scan in   slow     setup  max delay  10.000         -          4.253           10.000           5.747
scan in   slow     hold   -          no check       -          -               -                -
scan out  slow     setup  -          held constant  -          -               -                -
scan out  slow     hold   -          held constant  -          -               -                -
ADC in    typical  setup  clk_adc    26.000         0.000      26.000          37.496           11.496
ADC in    typical  hold   clk_adc    0.000          0.000      0.000           -0.281           0.281
ADC out   typical  setup  clk_adc    26.000         0.000      3.888           12.800           8.912
ADC out   typical  hold   clk_adc    0.000          0.000      3.128           0.050            3.078
ring in   typical  setup  clk_ring   45.000         0.000      45.000          93.129           48.129
ring in   typical  hold   clk_ring   0.000          0.000      0.000           -0.263           0.263
ring out  typical  setup  clk_ring   45.000         0.000      4.391           52.000           47.609
ring out  typical  hold   clk_ring   0.000          0.000      3.331           0.050            3.281
scan in   typical  setup  max delay  10.000         -          2.660           10.000           7.340
scan in   typical  hold   -          no check       -          -               -                -
scan out  typical  setup  -          held constant  -          -               -                -
scan out  typical  hold   -          held constant  -          -               -                -
ADC in    fast     setup  clk_adc    26.000         0.000      26.000          37.949           11.949
ADC in    fast     hold   clk_adc    0.000          0.000      0.000           -0.179           0.179
ADC out   fast     setup  clk_adc    26.000         0.000      2.687           12.800           10.113
ADC out   fast     hold   clk_adc    0.000          0.000      2.073           0.050            2.023
ring in   fast     setup  clk_ring   45.000         0.000      45.000          94.555           49.555
ring in   fast     hold   clk_ring   0.000          0.000      0.000           -0.140           0.140
ring out  fast     setup  clk_ring   45.000         0.000      2.980           52.000           49.020
ring out  fast     hold   clk_ring   0.000          0.000      2.211           0.050            2.161
scan in   fast     setup  max delay  10.000         -          1.731           10.000           8.269
scan in   fast     hold   -          no check       -          -               -                -
scan out  fast     setup  -          held constant  -          -               -                -
scan out  fast     hold   -          held constant  -          -               -                -
========  =======  =====  =========  =============  =========  ==============  ===============  ======

Port budgets, shift
~~~~~~~~~~~~~~~~~~~

========  =======  =====  ========  ======  =========  ==============  ===============  ======
Group     Corner   Check  Clock     Budget  Reference  Arrival at pin  Required at pin  Margin
========  =======  =====  ========  ======  =========  ==============  ===============  ======
ADC in    slow     setup  clk_adc   10.000  0.000      10.000          36.741           26.741
ADC in    slow     hold   clk_adc   0.000   0.000      0.000           -0.483           0.483
ADC out   slow     setup  clk_adc   10.000  0.000      6.334           28.800           22.466
ADC out   slow     hold   clk_adc   0.000   0.000      5.385           0.050            5.335
ring in   slow     setup  clk_ring  10.000  0.000      10.000          32.423           22.423
ring in   slow     hold   clk_ring  0.000   0.000      0.000           -0.491           0.491
ring out  slow     setup  clk_ring  10.000  0.000      7.186           28.800           21.614
ring out  slow     hold   clk_ring  0.000   0.000      5.703           0.050            5.653
scan in   slow     setup  clk_core  10.000  0.000      10.000          36.639           26.639
scan in   slow     hold   clk_core  0.000   0.000      0.000           -0.449           0.449
scan out  slow     setup  clk_core  10.000  0.000      7.171           28.800           21.629
scan out  slow     hold   clk_core  0.000   0.000      5.918           0.050            5.868
ADC in    typical  setup  clk_adc   10.000  0.000      10.000          37.496           27.496
ADC in    typical  hold   clk_adc   0.000   0.000      0.000           -0.281           0.281
ADC out   typical  setup  clk_adc   10.000  0.000      3.888           28.800           24.912
ADC out   typical  hold   clk_adc   0.000   0.000      3.128           0.050            3.078
ring in   typical  setup  clk_ring  10.000  0.000      10.000          34.929           24.929
ring in   typical  hold   clk_ring  0.000   0.000      0.000           -0.263           0.263
ring out  typical  setup  clk_ring  10.000  0.000      4.391           28.800           24.409
ring out  typical  hold   clk_ring  0.000   0.000      3.331           0.050            3.281
scan in   typical  setup  clk_core  10.000  0.000      10.000          37.480           27.480
scan in   typical  hold   clk_core  0.000   0.000      0.000           -0.238           0.238
scan out  typical  setup  clk_core  10.000  0.000      4.431           28.800           24.369
scan out  typical  hold   clk_core  0.000   0.000      3.476           0.050            3.426
ADC in    fast     setup  clk_adc   10.000  0.000      10.000          37.949           27.949
ADC in    fast     hold   clk_adc   0.000   0.000      0.000           -0.179           0.179
ADC out   fast     setup  clk_adc   10.000  0.000      2.687           28.800           26.113
ADC out   fast     hold   clk_adc   0.000   0.000      2.073           0.050            2.023
ring in   fast     setup  clk_ring  10.000  0.000      10.000          36.355           26.355
ring in   fast     hold   clk_ring  0.000   0.000      0.000           -0.140           0.140
ring out  fast     setup  clk_ring  10.000  0.000      2.980           28.800           25.820
ring out  fast     hold   clk_ring  0.000   0.000      2.211           0.050            2.161
scan in   fast     setup  clk_core  10.000  0.000      10.000          37.975           27.975
scan in   fast     hold   clk_core  0.000   0.000      0.000           -0.142           0.142
scan out  fast     setup  clk_core  10.000  0.000      3.042           28.800           25.758
scan out  fast     hold   clk_core  0.000   0.000      2.312           0.050            2.262
========  =======  =====  ========  ======  =========  ==============  ===============  ======

Hold rows without a check are cut by set_false_path -hold in the SDC. Rows held constant belong to a group that the mode holds at a constant and leaves unconstrained (--untimed).

ADC output window
-----------------

The window is the clk_adc period less the output delay of the ADC outputs, in the functional mode. The share counts the worst arrival at the pin, from the edge that the output delay counts from (the reference of the port budgets), and then the setup uncertainty on top.

=======  ==============  =======  ======  ===========  =====  ================
Corner   Worst port      Arrival  Window  Uncertainty  Share  With uncertainty
=======  ==============  =======  ======  ===========  =====  ================
slow     adc_gain_ch[1]  6.333    14.000  1.200        45.2%  53.8%
typical  adc_gain_ch[1]  3.888    14.000  1.200        27.8%  36.3%
fast     adc_gain_ch[1]  2.687    14.000  1.200        19.2%  27.8%
=======  ==============  =======  ======  ===========  =====  ================
