Written by make timing-report (scripts/worst_paths.py) from the sign-off folder of run r14, revision 2, and own sessions on its inputs.

Worst paths of the final layout
===============================

For each clock, interface group and crossing, the worst setup and hold path at the slow and fast corners. A path is copied from sign-off's setup.rpt or hold.rpt where those hold it, and otherwise taken from our own timing session (scripts/worst_paths.tcl), which reads the same libraries, layout, SPEF and SDC as sign-off's own script for that mode and corner, one corner a session. Each source is named beside the slack. A clock's own paths leave out its ports and its reset release checks. Times are in ns, the clock latencies count from the clock edge at the pad, and the largest stages are the data path's three longest cell and wire delays.

func, slow (slow_1p08V_125C)
----------------------------

::

  clk_core setup: slack 0.539 ns (sign-off setup.rpt)
    from u_core.u_peak_unit.u_magnitude_dn.abs_i[1]$_DFF_P_ (flop, clk_core)
    to   u_core.u_peak_unit.u_magnitude_dn.magnitude[25]$_DFF_P_ (flop, clk_core)
    launch clock 2.086, capture clock 1.821, arrival 9.583, required 10.122
    library setup time -0.340
    data path 7.497 ns in 45 stages; largest:
      0.445 ^ u_core.u_peak_unit.u_magnitude_dn.abs_i[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1, fanout 5, 23.8 fF)
      0.270 ^ u_core.u_peak_unit.u_magnitude_dn._397811754801_/X (sg13g2_a21o_1, fanout 4, 18.6 fF)
      0.261 ^ u_core.u_peak_unit.u_magnitude_dn._100362491762_/Y (sg13g2_nor2_1, fanout 3, 15.9 fF)
  clk_core hold: slack 0.235 ns (sign-off hold.rpt)
    from u_core.u_ring_6.buffer_data[11]$_DFFE_PP_ (flop, clk_core)
    to   u_core.u_ring_6.u_sram.u_macro (flop, clk_core)
    launch clock 1.849, capture clock 2.017, arrival 3.004, required 2.769
    library hold time 0.888
    data path 1.155 ns in 6 stages; largest:
      0.355 ^ u_core.u_ring_6.buffer_data[11]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1, fanout 3, 13.7 fF)
      0.117 v u_core.u_ring_6.u_sram._877495370100_/Y (sg13g2_a22oi_1, fanout 1, 4.5 fF)
      0.528 ^ hold14400/X (sg13g2_dlygate4sd3_1, fanout 1, 2.4 fF)

::

  clk_adc setup: slack 18.730 ns (own session)
    from u_core.u_adc_frontend.pad_data[0]$_DFF_P_ (flop, clk_adc)
    to   scan_lockup_0_1 (latch, clk_adc)
    launch clock 1.409, capture clock 1.703, arrival 1.915, required 20.645
    time borrowed from endpoint 0.000
    data path 0.506 ns in 2 stages; largest:
      0.504 ^ u_core.u_adc_frontend.pad_data[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1, fanout 2, 38.4 fF)
      0.002 ^ scan_lockup_0_1/D (sg13g2_dllrq_1)
  clk_adc hold: slack 0.343 ns (sign-off hold.rpt)
    from u_core.u_adc_frontend.u_request_sync.stage2$_DFF_PP0_ (flop, clk_adc)
    to   u_core.u_adc_frontend.manual_codes[12]$_DFF_P_ (flop, clk_adc)
    launch clock 1.204, capture clock 1.458, arrival 1.529, required 1.187
    library hold time -0.234
    data path 0.325 ns in 2 stages; largest:
      0.325 v u_core.u_adc_frontend.u_request_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1, fanout 2, 9.7 fF)
      0.001 v u_core.u_adc_frontend.manual_codes[12]$_DFF_P_/SCD (sg13g2_sdfrbpq_2)

::

  clk_ring setup: slack 47.027 ns (own session)
    from u_core.u_register_ring.u_irq_sync.stage2$_DFF_PP0_ (flop, clk_ring)
    to   scan_lockup_3_6 (latch, clk_ring)
    launch clock 1.139, capture clock 1.554, arrival 1.645, required 48.672
    time borrowed from endpoint 0.000
    data path 0.506 ns in 2 stages; largest:
      0.502 ^ u_core.u_register_ring.u_irq_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_2, fanout 2, 53.4 fF)
      0.004 ^ scan_lockup_3_6/D (sg13g2_dllrq_1)
  clk_ring hold: slack 0.482 ns (sign-off hold.rpt)
    from u_core.u_register_ring.gen_node[4].u_node.data[20]$_DFFE_PP_ (flop, clk_ring)
    to   u_core.u_register_ring.gen_node[4].u_node.data[21]$_DFFE_PP_ (flop, clk_ring)
    launch clock 1.017, capture clock 1.198, arrival 1.370, required 0.888
    library hold time -0.242
    data path 0.354 ns in 2 stages; largest:
      0.352 v u_core.u_register_ring.gen_node[4].u_node.data[20]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1, fanout 3, 15.8 fF)
      0.001 v u_core.u_register_ring.gen_node[4].u_node.data[21]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)

::

  ADC in setup: slack 10.823 ns (own session)
    from adc_chan[2] (input port, clk_adc)
    to   u_core.u_adc_frontend.pad_chan[2]$_DFF_PP0_ (flop, clk_adc)
    input delay 26.000, capture clock 1.193, arrival 28.825, required 39.648
    library setup time -0.345
    data path 2.664 ns in 5 stages; largest:
      0.707 v u_pad_adc_chan_2/p2c (sg13g2_IOPadIn, fanout 1, 5.6 fF)
      0.678 v hold14218/X (sg13g2_dlygate4sd3_1, fanout 1, 3.1 fF)
      0.639 v hold14219/X (sg13g2_dlygate4sd3_1, fanout 1, 3.9 fF)
  ADC in hold: slack 0.630 ns (own session)
    from adc_data[6] (input port, clk_adc)
    to   u_core.u_adc_frontend.pad_data[6]$_DFF_P_ (flop, clk_adc)
    input delay 0.000, capture clock 1.436, arrival 1.867, required 1.238
    library hold time -0.249
    data path 1.727 ns in 5 stages; largest:
      0.539 ^ hold14230/X (sg13g2_dlygate4sd3_1, fanout 1, 3.2 fF)
      0.540 ^ hold14231/X (sg13g2_dlygate4sd3_1, fanout 1, 2.3 fF)
      0.544 ^ hold14232/X (sg13g2_dlygate4sd3_1, fanout 1, 3.6 fF)

::

  ADC out setup: slack 6.107 ns (sign-off setup.rpt)
    from u_core.u_adc_frontend.adc_gain_ch[0]$_DFF_P_ (flop, clk_adc)
    to   adc_gain_ch[0] (output port, clk_adc)
    launch clock 1.385, arrival 6.693, required 12.800
    output external delay -26.000
    data path 5.308 ns in 3 stages; largest:
      0.636 ^ u_core.u_adc_frontend.adc_gain_ch[0]$_DFF_P_/Q (sg13g2_sdfrbpq_2, fanout 2, 110.0 fF)
      4.671 ^ u_pad_adc_gain_ch_0/pad (sg13g2_IOPadOut16mA, fanout 2, 10000.0 fF)
      0.000 ^ adc_gain_ch[0] (out)
  ADC out hold: slack 5.490 ns (own session)
    from u_core.u_adc_frontend.adc_gain[0]$_DFF_P_ (flop, clk_adc)
    to   adc_gain[0] (output port, clk_adc)
    launch clock 1.194, arrival 5.540, required 0.050
    output external delay 0.000
    data path 4.347 ns in 3 stages; largest:
      0.490 v u_core.u_adc_frontend.adc_gain[0]$_DFF_P_/Q (sg13g2_sdfrbpq_2, fanout 2, 72.1 fF)
      3.857 v u_pad_adc_gain_0/pad (sg13g2_IOPadOut16mA, fanout 2, 10000.0 fF)
      0.000 v adc_gain[0] (out)

::

  ring in setup: slack 46.322 ns (sign-off setup.rpt)
    from ring_sfr (input port, clk_ring)
    to   u_core.u_register_ring.gen_node[0].u_node.data[19]$_DFFE_PP_ (flop, clk_ring)
    input delay 45.000, capture clock 1.036, arrival 51.366, required 97.687
    library setup time -0.349
    data path 6.205 ns in 21 stages; largest:
      0.914 v u_pad_ring_sfr/p2c (sg13g2_IOPadIn, fanout 3, 163.3 fF)
      0.631 ^ hold15491/X (sg13g2_dlygate4sd3_1, fanout 1, 2.8 fF)
      0.343 ^ rebuffer5941/X (sg13g2_buf_1, fanout 8, 37.4 fF)
  ring in hold: slack 0.429 ns (sign-off hold.rpt)
    from ring_sdi (input port, clk_ring)
    to   u_core.u_register_ring.gen_node[0].u_node.command[0]$_DFFE_PP_ (flop, clk_ring)
    input delay 0.000, capture clock 1.173, arrival 1.404, required 0.975
    library hold time -0.248
    data path 1.264 ns in 5 stages; largest:
      0.251 ^ u_pad_ring_sdi/p2c (sg13g2_IOPadIn, fanout 3, 171.3 fF)
      0.810 ^ hold13531/X (sg13g2_dlygate4sd3_1, fanout 2, 15.4 fF)
      0.123 v u_core.u_register_ring.gen_node[0].u_node._103876609063_/Y (sg13g2_nand2_1, fanout 1, 7.0 fF)

::

  ring out setup: slack 44.397 ns (sign-off setup.rpt)
    from u_core.u_register_ring.gen_node[5].u_node.sfo$_DFF_PP0_ (flop, clk_ring)
    to   ring_sfo (output port, clk_ring)
    launch clock 1.171, arrival 7.603, required 52.000
    output external delay -45.000
    data path 6.432 ns in 4 stages; largest:
      0.850 ^ u_core.u_register_ring.gen_node[5].u_node.sfo$_DFF_PP0_/Q (sg13g2_sdfrbpq_1, fanout 2, 119.7 fF)
      0.732 ^ rebuffer2860/X (sg13g2_buf_1, fanout 1, 93.0 fF)
      4.850 ^ u_pad_ring_sfo/pad (sg13g2_IOPadOut16mA, fanout 2, 10000.0 fF)
  ring out hold: slack 5.249 ns (own session)
    from u_core.u_register_ring.u_irq_sync.stage2$_DFF_PP0_ (flop, clk_ring)
    to   ring_irq (output port, clk_ring)
    launch clock 1.004, arrival 5.299, required 0.050
    output external delay 0.000
    data path 4.295 ns in 3 stages; largest:
      0.442 v u_core.u_register_ring.u_irq_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_2, fanout 2, 48.2 fF)
      3.853 v u_pad_ring_irq/pad (sg13g2_IOPadOut16mA, fanout 2, 10000.0 fF)
      0.000 v ring_irq (out)

::

  clk_core to clk_adc setup: slack 4.297 ns (own session)
    from scan_lockup_0_2 (latch, clk_core)
    to   u_core.u_reset_control.u_adc_release.stage2$_DFF_PN0_ (flop, clk_adc)
    clock latency ignored, arrival 1.254, required 5.550
    max_delay 6.000
    library setup time -0.450
    data path 1.254 ns in 4 stages; largest:
      0.273 v scan_lockup_0_2/Q (sg13g2_dllrq_1, fanout 1, 2.8 fF)
      0.430 ^ rebuffer11021/Y (sg13g2_inv_1, fanout 1, 89.0 fF)
      0.481 v rebuffer11022/Y (sg13g2_inv_4, fanout 1, 176.7 fF)
  clk_core to clk_adc hold: no path is timed

::

  clk_core to clk_ring setup: slack 4.649 ns (own session)
    from scan_lockup_3_5 (latch, clk_core)
    to   u_core.u_register_ring.gen_node[5].u_node.data[21]$_DFFE_PP_ (flop, clk_ring)
    clock latency ignored, arrival 0.958, required 5.607
    max_delay 6.000
    library setup time -0.393
    data path 0.958 ns in 4 stages; largest:
      0.361 ^ scan_lockup_3_5/Q (sg13g2_dllrq_1, fanout 1, 3.0 fF)
      0.249 v rebuffer11071/Y (sg13g2_inv_1, fanout 1, 54.5 fF)
      0.306 ^ rebuffer11072/Y (sg13g2_inv_4, fanout 1, 122.5 fF)
  clk_core to clk_ring hold: no path is timed

::

  clk_adc to clk_core setup: slack 3.674 ns (own session)
    from u_core.u_fifo.storage[0][6]$_DFFE_PP_ (flop, clk_adc)
    to   u_core.u_capture.word[6]$_DFFE_PP_ (flop, clk_core)
    clock latency ignored, arrival 1.992, required 5.666
    max_delay 6.000
    library setup time -0.334
    data path 1.992 ns in 7 stages; largest:
      0.485 v u_core.u_fifo.storage[0][6]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1, fanout 3, 38.4 fF)
      0.327 v u_core.u_capture._152416407778_/Y (sg13g2_nand4_1, fanout 1, 9.7 fF)
      0.631 v hold14597/X (sg13g2_dlygate4sd3_1, fanout 1, 3.3 fF)
  clk_adc to clk_core hold: no path is timed

::

  clk_adc to clk_ring setup: no path is timed
  clk_adc to clk_ring hold: no path is timed

::

  clk_ring to clk_core setup: slack 0.447 ns (sign-off setup.rpt)
    from u_core.u_register_ring.gen_node[3].u_node.command[5]$_DFFE_PP_ (flop, clk_ring)
    to   u_core.u_register_ring.gen_node[3].u_port.rdata[23]$_DFF_P_ (flop, clk_core)
    clock latency ignored, arrival 5.202, required 5.649
    max_delay 6.000
    library setup time -0.350
    data path 5.202 ns in 37 stages; largest:
      0.344 ^ u_core.u_register_ring.gen_node[3].u_node.command[5]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1, fanout 2, 8.6 fF)
      0.245 v u_core._370221710179_/Y (sg13g2_nand4_1, fanout 1, 5.7 fF)
      0.259 ^ u_core._337745937412_/X (sg13g2_and3_2, fanout 3, 12.3 fF)
  clk_ring to clk_core hold: no path is timed

::

  clk_ring to clk_adc setup: no path is timed
  clk_ring to clk_adc hold: no path is timed

func, fast (fast_1p32V_m40C)
----------------------------

::

  clk_core setup: slack 4.088 ns (sign-off setup.rpt)
    from u_core.u_ring_0.u_sram.dout[0]$_DFF_P_ (flop, clk_core)
    to   scan_lockup_0_2 (latch, clk_core)
    launch clock 0.862, capture clock 0.996, arrival 1.079, required 5.168
    time borrowed from endpoint 0.000
    data path 0.217 ns in 2 stages; largest:
      0.215 ^ u_core.u_ring_0.u_sram.dout[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1, fanout 2, 45.2 fF)
      0.002 ^ scan_lockup_0_2/D (sg13g2_dllrq_1)
  clk_core hold: slack 0.079 ns (sign-off hold.rpt)
    from u_core.u_register_ring.gen_node[4].u_port.rdata[26]$_DFF_P_ (flop, clk_core)
    to   u_core.u_peak_unit.u_interpolator.divisor[3]$_DFFE_PP_ (flop, clk_core)
    launch clock 0.797, capture clock 0.941, arrival 0.938, required 0.859
    library hold time -0.094
    data path 0.141 ns in 2 stages; largest:
      0.140 v u_core.u_register_ring.gen_node[4].u_port.rdata[26]$_DFF_P_/Q (sg13g2_sdfrbpq_1, fanout 2, 11.2 fF)
      0.001 v u_core.u_peak_unit.u_interpolator.divisor[3]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)

::

  clk_adc setup: slack 18.790 ns (own session)
    from u_core.u_adc_frontend.pad_data[0]$_DFF_P_ (flop, clk_adc)
    to   scan_lockup_0_1 (latch, clk_adc)
    launch clock 0.590, capture clock 0.723, arrival 0.791, required 19.581
    time borrowed from endpoint 0.000
    data path 0.201 ns in 2 stages; largest:
      0.199 ^ u_core.u_adc_frontend.pad_data[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1, fanout 2, 34.6 fF)
      0.002 ^ scan_lockup_0_1/D (sg13g2_dllrq_1)
  clk_adc hold: slack 0.121 ns (sign-off hold.rpt)
    from u_core.u_adc_frontend.u_request_sync.stage2$_DFF_PP0_ (flop, clk_adc)
    to   u_core.u_adc_frontend.manual_codes[12]$_DFF_P_ (flop, clk_adc)
    launch clock 0.538, capture clock 0.631, arrival 0.673, required 0.552
    library hold time -0.094
    data path 0.135 ns in 2 stages; largest:
      0.134 v u_core.u_adc_frontend.u_request_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1, fanout 2, 9.5 fF)
      0.001 v u_core.u_adc_frontend.manual_codes[12]$_DFF_P_/SCD (sg13g2_sdfrbpq_2)

::

  clk_ring setup: slack 47.018 ns (sign-off setup.rpt)
    from u_core.u_register_ring.u_irq_sync.stage2$_DFF_PP0_ (flop, clk_ring)
    to   scan_lockup_3_6 (latch, clk_ring)
    launch clock 0.489, capture clock 0.672, arrival 0.704, required 47.721
    time borrowed from endpoint 0.000
    data path 0.214 ns in 2 stages; largest:
      0.210 ^ u_core.u_register_ring.u_irq_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_2, fanout 2, 54.9 fF)
      0.004 ^ scan_lockup_3_6/D (sg13g2_dllrq_1)
  clk_ring hold: slack 0.155 ns (own session)
    from u_core.u_register_ring.gen_node[5].u_node.data[17]$_DFFE_PP_ (flop, clk_ring)
    to   u_core.u_register_ring.gen_node[5].u_node.data[16]$_DFFE_PP_ (flop, clk_ring)
    launch clock 0.467, capture clock 0.537, arrival 0.611, required 0.455
    library hold time -0.097
    data path 0.143 ns in 2 stages; largest:
      0.142 v u_core.u_register_ring.gen_node[5].u_node.data[17]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1, fanout 3, 14.1 fF)
      0.001 v u_core.u_register_ring.gen_node[5].u_node.data[16]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)

::

  ADC in setup: slack 11.992 ns (own session)
    from adc_chan[2] (input port, clk_adc)
    to   u_core.u_adc_frontend.pad_chan[2]$_DFF_PP0_ (flop, clk_adc)
    input delay 26.000, capture clock 0.516, arrival 27.190, required 39.182
    library setup time -0.134
    data path 1.112 ns in 5 stages; largest:
      0.300 v u_pad_adc_chan_2/p2c (sg13g2_IOPadIn, fanout 1, 4.9 fF)
      0.279 v hold14218/X (sg13g2_dlygate4sd3_1, fanout 1, 2.9 fF)
      0.267 v hold14220/X (sg13g2_dlygate4sd3_1, fanout 1, 3.7 fF)
  ADC in hold: slack 0.247 ns (own session)
    from adc_data[10] (input port, clk_adc)
    to   u_core.u_adc_frontend.pad_data[10]$_DFF_P_ (flop, clk_adc)
    input delay 0.000, capture clock 0.610, arrival 0.805, required 0.558
    library hold time -0.101
    data path 0.739 ns in 5 stages; largest:
      0.230 ^ hold14200/X (sg13g2_dlygate4sd3_1, fanout 1, 1.8 fF)
      0.232 ^ hold14201/X (sg13g2_dlygate4sd3_1, fanout 1, 2.5 fF)
      0.236 ^ hold14202/X (sg13g2_dlygate4sd3_1, fanout 1, 3.7 fF)

::

  ADC out setup: slack 9.976 ns (sign-off setup.rpt)
    from u_core.u_adc_frontend.adc_gain_ch[0]$_DFF_P_ (flop, clk_adc)
    to   adc_gain_ch[0] (output port, clk_adc)
    launch clock 0.593, arrival 2.825, required 12.800
    output external delay -26.000
    data path 2.231 ns in 3 stages; largest:
      0.254 ^ u_core.u_adc_frontend.adc_gain_ch[0]$_DFF_P_/Q (sg13g2_sdfrbpq_2, fanout 2, 101.6 fF)
      1.977 ^ u_pad_adc_gain_ch_0/pad (sg13g2_IOPadOut16mA, fanout 2, 10000.0 fF)
      0.000 ^ adc_gain_ch[0] (out)
  ADC out hold: slack 2.093 ns (own session)
    from u_core.u_adc_frontend.adc_gain_ch[1]$_DFF_P_ (flop, clk_adc)
    to   adc_gain_ch[1] (output port, clk_adc)
    launch clock 0.526, arrival 2.143, required 0.050
    output external delay 0.000
    data path 1.617 ns in 3 stages; largest:
      0.191 v u_core.u_adc_frontend.adc_gain_ch[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2, fanout 2, 57.2 fF)
      1.426 v u_pad_adc_gain_ch_1/pad (sg13g2_IOPadOut16mA, fanout 2, 10000.0 fF)
      0.000 v adc_gain_ch[1] (out)

::

  ring in setup: slack 49.763 ns (sign-off setup.rpt)
    from ring_sfr (input port, clk_ring)
    to   u_core.u_register_ring.gen_node[0].u_node.data[19]$_DFFE_PP_ (flop, clk_ring)
    input delay 45.000, capture clock 0.466, arrival 47.567, required 97.329
    library setup time -0.137
    data path 2.489 ns in 21 stages; largest:
      0.364 v u_pad_ring_sfr/p2c (sg13g2_IOPadIn, fanout 3, 130.4 fF)
      0.269 ^ hold15491/X (sg13g2_dlygate4sd3_1, fanout 1, 2.9 fF)
      0.138 ^ rebuffer5942/X (sg13g2_buf_1, fanout 8, 37.1 fF)
  ring in hold: slack 0.103 ns (sign-off hold.rpt)
    from ring_sdi (input port, clk_ring)
    to   u_core.u_register_ring.gen_node[0].u_node.command[0]$_DFFE_PP_ (flop, clk_ring)
    input delay 0.000, capture clock 0.526, arrival 0.577, required 0.475
    library hold time -0.101
    data path 0.511 ns in 5 stages; largest:
      0.078 ^ u_pad_ring_sdi/p2c (sg13g2_IOPadIn, fanout 3, 136.2 fF)
      0.358 ^ hold13531/X (sg13g2_dlygate4sd3_1, fanout 2, 14.0 fF)
      0.045 v u_core.u_register_ring.gen_node[0].u_node._103876609063_/Y (sg13g2_nand2_1, fanout 1, 6.6 fF)

::

  ring out setup: slack 48.867 ns (sign-off setup.rpt)
    from u_core.u_register_ring.gen_node[5].u_node.sfo$_DFF_PP0_ (flop, clk_ring)
    to   ring_sfo (output port, clk_ring)
    launch clock 0.524, arrival 3.133, required 52.000
    output external delay -45.000
    data path 2.609 ns in 4 stages; largest:
      0.300 ^ u_core.u_register_ring.gen_node[5].u_node.sfo$_DFF_PP0_/Q (sg13g2_sdfrbpq_1, fanout 2, 95.8 fF)
      0.264 ^ rebuffer2860/X (sg13g2_buf_1, fanout 1, 85.3 fF)
      2.046 ^ u_pad_ring_sfo/pad (sg13g2_IOPadOut16mA, fanout 2, 10000.0 fF)
  ring out hold: slack 1.994 ns (own session)
    from u_core.u_register_ring.u_irq_sync.stage2$_DFF_PP0_ (flop, clk_ring)
    to   ring_irq (output port, clk_ring)
    launch clock 0.433, arrival 2.044, required 0.050
    output external delay 0.000
    data path 1.611 ns in 3 stages; largest:
      0.184 v u_core.u_register_ring.u_irq_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_2, fanout 2, 50.1 fF)
      1.427 v u_pad_ring_irq/pad (sg13g2_IOPadOut16mA, fanout 2, 10000.0 fF)
      0.000 v ring_irq (out)

::

  clk_core to clk_adc setup: slack 5.382 ns (own session)
    from scan_lockup_0_2 (latch, clk_core)
    to   u_core.u_reset_control.u_adc_release.stage2$_DFF_PN0_ (flop, clk_adc)
    clock latency ignored, arrival 0.461, required 5.843
    max_delay 6.000
    library setup time -0.157
    data path 0.461 ns in 4 stages; largest:
      0.150 ^ scan_lockup_0_2/Q (sg13g2_dllrq_1, fanout 1, 3.3 fF)
      0.122 v rebuffer11021/Y (sg13g2_inv_1, fanout 1, 73.3 fF)
      0.137 ^ rebuffer11022/Y (sg13g2_inv_4, fanout 1, 139.9 fF)
  clk_core to clk_adc hold: no path is timed

::

  clk_core to clk_ring setup: slack 5.493 ns (own session)
    from u_core.u_register_ring.gen_node[3].u_port.rdata[13]$_DFF_P_ (flop, clk_core)
    to   u_core.u_register_ring.gen_node[3].u_node.data[13]$_DFFE_PP_ (flop, clk_ring)
    clock latency ignored, arrival 0.370, required 5.863
    max_delay 6.000
    library setup time -0.137
    data path 0.370 ns in 4 stages; largest:
      0.213 ^ u_core.u_register_ring.gen_node[3].u_port.rdata[13]$_DFF_P_/Q (sg13g2_sdfrbpq_2, fanout 2, 56.6 fF)
      0.084 v u_core.u_register_ring.gen_node[3].u_node._297600052732_/Y (sg13g2_a22oi_1, fanout 1, 5.5 fF)
      0.072 ^ u_core.u_register_ring.gen_node[3].u_node._858688456333_/Y (sg13g2_o21ai_1, fanout 1, 4.3 fF)
  clk_core to clk_ring hold: no path is timed

::

  clk_adc to clk_core setup: slack 5.096 ns (own session)
    from u_core.u_fifo.storage[0][6]$_DFFE_PP_ (flop, clk_adc)
    to   u_core.u_capture.word[6]$_DFFE_PP_ (flop, clk_core)
    clock latency ignored, arrival 0.774, required 5.869
    max_delay 6.000
    library setup time -0.131
    data path 0.774 ns in 7 stages; largest:
      0.192 v u_core.u_fifo.storage[0][6]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1, fanout 3, 33.1 fF)
      0.123 v u_core.u_capture._152416407778_/Y (sg13g2_nand4_1, fanout 1, 8.7 fF)
      0.263 v hold14597/X (sg13g2_dlygate4sd3_1, fanout 1, 3.5 fF)
  clk_adc to clk_core hold: no path is timed

::

  clk_adc to clk_ring setup: no path is timed
  clk_adc to clk_ring hold: no path is timed

::

  clk_ring to clk_core setup: slack 3.798 ns (sign-off setup.rpt)
    from u_core.u_register_ring.gen_node[3].u_node.command[5]$_DFFE_PP_ (flop, clk_ring)
    to   u_core.u_register_ring.gen_node[3].u_port.rdata[23]$_DFF_P_ (flop, clk_core)
    clock latency ignored, arrival 2.067, required 5.865
    max_delay 6.000
    library setup time -0.135
    data path 2.067 ns in 35 stages; largest:
      0.142 ^ u_core.u_register_ring.gen_node[3].u_node.command[5]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1, fanout 2, 8.4 fF)
      0.108 ^ u_core._337745937412_/X (sg13g2_and3_2, fanout 3, 12.7 fF)
      0.098 v u_core.u_register_ring.gen_node[3].u_port._457772899808_/X (sg13g2_a21o_2, fanout 3, 14.5 fF)
  clk_ring to clk_core hold: no path is timed

::

  clk_ring to clk_adc setup: no path is timed
  clk_ring to clk_adc hold: no path is timed

shift, slow (slow_1p08V_125C)
-----------------------------

::

  clk_core setup: slack 18.728 ns (sign-off setup.rpt)
    from u_core.u_ring_0.u_sram.dout[0]$_DFF_P_ (flop, clk_core)
    to   scan_lockup_0_2 (latch, clk_core)
    launch clock 1.966, capture clock 2.267, arrival 2.538, required 21.267
    time borrowed from endpoint 0.000
    data path 0.573 ns in 2 stages; largest:
      0.570 ^ u_core.u_ring_0.u_sram.dout[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1, fanout 2, 54.9 fF)
      0.003 ^ scan_lockup_0_2/D (sg13g2_dllrq_1)
  clk_core hold: slack 0.298 ns (sign-off hold.rpt)
    from u_core.u_register_ring.u_chip_registers.irq_level$_DFF_PP0_ (flop, clk_core)
    to   u_core.u_bist_ring_2.check_2$_DFF_PP0_ (flop, clk_core)
    launch clock 1.778, capture clock 2.104, arrival 2.100, required 1.802
    library hold time -0.236
    data path 0.322 ns in 2 stages; largest:
      0.322 v u_core.u_register_ring.u_chip_registers.irq_level$_DFF_PP0_/Q (sg13g2_sdfrbpq_1, fanout 2, 8.7 fF)
      0.001 v u_core.u_bist_ring_2.check_2$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)

::

  clk_adc setup: slack 18.730 ns (sign-off setup.rpt)
    from u_core.u_adc_frontend.pad_data[0]$_DFF_P_ (flop, clk_adc)
    to   scan_lockup_0_1 (latch, clk_adc)
    launch clock 1.409, capture clock 1.703, arrival 1.915, required 20.645
    time borrowed from endpoint 0.000
    data path 0.506 ns in 2 stages; largest:
      0.503 ^ u_core.u_adc_frontend.pad_data[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1, fanout 2, 38.4 fF)
      0.002 ^ scan_lockup_0_1/D (sg13g2_dllrq_1)
  clk_adc hold: slack 0.343 ns (sign-off hold.rpt)
    from u_core.u_adc_frontend.u_request_sync.stage2$_DFF_PP0_ (flop, clk_adc)
    to   u_core.u_adc_frontend.manual_codes[12]$_DFF_P_ (flop, clk_adc)
    launch clock 1.204, capture clock 1.458, arrival 1.529, required 1.187
    library hold time -0.234
    data path 0.325 ns in 2 stages; largest:
      0.325 v u_core.u_adc_frontend.u_request_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1, fanout 2, 9.7 fF)
      0.001 v u_core.u_adc_frontend.manual_codes[12]$_DFF_P_/SCD (sg13g2_sdfrbpq_2)

::

  clk_ring setup: slack 18.827 ns (sign-off setup.rpt)
    from u_core.u_register_ring.u_irq_sync.stage2$_DFF_PP0_ (flop, clk_ring)
    to   scan_lockup_3_6 (latch, clk_ring)
    launch clock 1.139, capture clock 1.554, arrival 1.645, required 20.472
    time borrowed from endpoint 0.000
    data path 0.506 ns in 2 stages; largest:
      0.502 ^ u_core.u_register_ring.u_irq_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_2, fanout 2, 53.4 fF)
      0.004 ^ scan_lockup_3_6/D (sg13g2_dllrq_1)
  clk_ring hold: slack 0.483 ns (sign-off hold.rpt)
    from u_core.u_register_ring.gen_node[4].u_node.data[20]$_DFFE_PP_ (flop, clk_ring)
    to   u_core.u_register_ring.gen_node[4].u_node.data[21]$_DFFE_PP_ (flop, clk_ring)
    launch clock 1.017, capture clock 1.198, arrival 1.370, required 0.888
    library hold time -0.242
    data path 0.354 ns in 2 stages; largest:
      0.353 v u_core.u_register_ring.gen_node[4].u_node.data[20]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1, fanout 3, 15.8 fF)
      0.001 v u_core.u_register_ring.gen_node[4].u_node.data[21]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)

::

  ADC in setup: slack 26.823 ns (own session)
    from adc_chan[2] (input port, clk_adc)
    to   u_core.u_adc_frontend.pad_chan[2]$_DFF_PP0_ (flop, clk_adc)
    input delay 10.000, capture clock 1.193, arrival 12.825, required 39.648
    library setup time -0.345
    data path 2.664 ns in 5 stages; largest:
      0.707 v u_pad_adc_chan_2/p2c (sg13g2_IOPadIn, fanout 1, 5.6 fF)
      0.678 v hold14218/X (sg13g2_dlygate4sd3_1, fanout 1, 3.1 fF)
      0.639 v hold14219/X (sg13g2_dlygate4sd3_1, fanout 1, 3.9 fF)
  ADC in hold: slack 0.630 ns (own session)
    from adc_data[6] (input port, clk_adc)
    to   u_core.u_adc_frontend.pad_data[6]$_DFF_P_ (flop, clk_adc)
    input delay 0.000, capture clock 1.436, arrival 1.867, required 1.238
    library hold time -0.249
    data path 1.727 ns in 5 stages; largest:
      0.539 ^ hold14230/X (sg13g2_dlygate4sd3_1, fanout 1, 3.2 fF)
      0.540 ^ hold14231/X (sg13g2_dlygate4sd3_1, fanout 1, 2.3 fF)
      0.544 ^ hold14232/X (sg13g2_dlygate4sd3_1, fanout 1, 3.6 fF)

::

  ADC out setup: slack 22.107 ns (sign-off setup.rpt)
    from u_core.u_adc_frontend.adc_gain_ch[0]$_DFF_P_ (flop, clk_adc)
    to   adc_gain_ch[0] (output port, clk_adc)
    launch clock 1.385, arrival 6.693, required 28.800
    output external delay -10.000
    data path 5.308 ns in 3 stages; largest:
      0.636 ^ u_core.u_adc_frontend.adc_gain_ch[0]$_DFF_P_/Q (sg13g2_sdfrbpq_2, fanout 2, 110.0 fF)
      4.671 ^ u_pad_adc_gain_ch_0/pad (sg13g2_IOPadOut16mA, fanout 2, 10000.0 fF)
      0.000 ^ adc_gain_ch[0] (out)
  ADC out hold: slack 5.490 ns (own session)
    from u_core.u_adc_frontend.adc_gain[0]$_DFF_P_ (flop, clk_adc)
    to   adc_gain[0] (output port, clk_adc)
    launch clock 1.194, arrival 5.540, required 0.050
    output external delay 0.000
    data path 4.346 ns in 3 stages; largest:
      0.489 v u_core.u_adc_frontend.adc_gain[0]$_DFF_P_/Q (sg13g2_sdfrbpq_2, fanout 2, 72.1 fF)
      3.857 v u_pad_adc_gain_0/pad (sg13g2_IOPadOut16mA, fanout 2, 10000.0 fF)
      0.000 v adc_gain[0] (out)

::

  ring in setup: slack 23.121 ns (own session)
    from ring_sfr (input port, clk_ring)
    to   u_core.u_register_ring.gen_node[0].u_node.data[19]$_DFFE_PP_ (flop, clk_ring)
    input delay 10.000, capture clock 1.036, arrival 16.366, required 39.487
    library setup time -0.349
    data path 6.205 ns in 21 stages; largest:
      0.914 v u_pad_ring_sfr/p2c (sg13g2_IOPadIn, fanout 3, 163.3 fF)
      0.631 ^ hold15491/X (sg13g2_dlygate4sd3_1, fanout 1, 2.8 fF)
      0.343 ^ rebuffer5941/X (sg13g2_buf_1, fanout 8, 37.4 fF)
  ring in hold: slack 0.429 ns (sign-off hold.rpt)
    from ring_sdi (input port, clk_ring)
    to   u_core.u_register_ring.gen_node[0].u_node.command[0]$_DFFE_PP_ (flop, clk_ring)
    input delay 0.000, capture clock 1.173, arrival 1.404, required 0.975
    library hold time -0.248
    data path 1.264 ns in 5 stages; largest:
      0.251 ^ u_pad_ring_sdi/p2c (sg13g2_IOPadIn, fanout 3, 171.3 fF)
      0.810 ^ hold13531/X (sg13g2_dlygate4sd3_1, fanout 2, 15.4 fF)
      0.123 v u_core.u_register_ring.gen_node[0].u_node._103876609063_/Y (sg13g2_nand2_1, fanout 1, 7.0 fF)

::

  ring out setup: slack 21.197 ns (own session)
    from u_core.u_register_ring.gen_node[5].u_node.sfo$_DFF_PP0_ (flop, clk_ring)
    to   ring_sfo (output port, clk_ring)
    launch clock 1.171, arrival 7.603, required 28.800
    output external delay -10.000
    data path 6.432 ns in 4 stages; largest:
      0.850 ^ u_core.u_register_ring.gen_node[5].u_node.sfo$_DFF_PP0_/Q (sg13g2_sdfrbpq_1, fanout 2, 119.7 fF)
      0.732 ^ rebuffer2860/X (sg13g2_buf_1, fanout 1, 93.0 fF)
      4.850 ^ u_pad_ring_sfo/pad (sg13g2_IOPadOut16mA, fanout 2, 10000.0 fF)
  ring out hold: slack 5.249 ns (own session)
    from u_core.u_register_ring.u_irq_sync.stage2$_DFF_PP0_ (flop, clk_ring)
    to   ring_irq (output port, clk_ring)
    launch clock 1.004, arrival 5.299, required 0.050
    output external delay 0.000
    data path 4.295 ns in 3 stages; largest:
      0.442 v u_core.u_register_ring.u_irq_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_2, fanout 2, 48.2 fF)
      3.853 v u_pad_ring_irq/pad (sg13g2_IOPadOut16mA, fanout 2, 10000.0 fF)
      0.000 v ring_irq (out)

::

  clk_core to clk_adc setup: slack 15.869 ns (sign-off setup.rpt)
    from scan_lockup_0_2 (latch, clk_core)
    to   u_core.u_reset_control.u_adc_release.stage2$_DFF_PN0_ (flop, clk_adc)
    launch clock 2.531, capture clock 1.304, arrival 23.785, required 39.654
    library setup time -0.450
    data path 1.254 ns in 4 stages; largest:
      0.273 v scan_lockup_0_2/Q (sg13g2_dllrq_1, fanout 1, 2.8 fF)
      0.430 ^ rebuffer11021/Y (sg13g2_inv_1, fanout 1, 89.0 fF)
      0.481 v rebuffer11022/Y (sg13g2_inv_4, fanout 1, 176.7 fF)
  clk_core to clk_adc hold: slack 0.553 ns (own session)
    from rst_core_n (input port, clk_core)
    to   u_core.u_reset_control.u_adc_core_up.stage1$_DFF_PP0_ (flop, clk_adc)
    input delay 0.000, capture clock 1.522, arrival 1.877, required 1.324
    library hold time -0.248
    data path 1.737 ns in 5 stages; largest:
      0.543 ^ hold14182/X (sg13g2_dlygate4sd3_1, fanout 1, 2.8 fF)
      0.538 ^ hold14183/X (sg13g2_dlygate4sd3_1, fanout 1, 2.1 fF)
      0.545 ^ hold14184/X (sg13g2_dlygate4sd3_1, fanout 1, 3.8 fF)

::

  clk_core to clk_ring setup: slack 15.894 ns (sign-off setup.rpt)
    from scan_lockup_3_5 (latch, clk_core)
    to   u_core.u_register_ring.gen_node[5].u_node.data[21]$_DFFE_PP_ (flop, clk_ring)
    launch clock 2.611, capture clock 1.055, arrival 23.569, required 39.463
    library setup time -0.393
    data path 0.958 ns in 4 stages; largest:
      0.361 ^ scan_lockup_3_5/Q (sg13g2_dllrq_1, fanout 1, 3.0 fF)
      0.249 v rebuffer11071/Y (sg13g2_inv_1, fanout 1, 54.5 fF)
      0.306 ^ rebuffer11072/Y (sg13g2_inv_4, fanout 1, 122.5 fF)
  clk_core to clk_ring hold: slack 1.102 ns (own session)
    from u_core.u_register_ring.u_chip_registers.irq_level$_DFF_PP0_ (flop, clk_core)
    to   u_core.u_register_ring.u_irq_sync.stage1$_DFF_PP0_ (flop, clk_ring)
    launch clock 1.778, capture clock 1.192, arrival 2.100, required 0.999
    library hold time -0.243
    data path 0.322 ns in 2 stages; largest:
      0.322 v u_core.u_register_ring.u_chip_registers.irq_level$_DFF_PP0_/Q (sg13g2_sdfrbpq_1, fanout 2, 8.7 fF)
      0.001 v u_core.u_register_ring.u_irq_sync.stage1$_DFF_PP0_/D (sg13g2_sdfrbpq_2)

::

  clk_adc to clk_core setup: slack 17.114 ns (sign-off setup.rpt)
    from scan_lockup_0_1 (latch, clk_adc)
    to   u_core.u_capture.u_decimator.q_part3[2][6]$_DFF_P_ (flop, clk_core)
    launch clock 1.907, capture clock 1.776, arrival 23.097, required 40.211
    library setup time -0.366
    data path 1.190 ns in 3 stages; largest:
      0.707 ^ scan_lockup_0_1/Q (sg13g2_dllrq_1, fanout 1, 78.8 fF)
      0.459 ^ load_slew10293/X (sg13g2_buf_4, fanout 1, 89.7 fF)
      0.025 ^ u_core.u_capture.u_decimator.q_part3[2][6]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
  clk_adc to clk_core hold: slack 0.389 ns (own session)
    from u_core.u_adc_frontend.config_ack$_DFFE_PP0P_ (flop, clk_adc)
    to   u_core.u_capture.u_ack_sync.stage1$_DFF_PP0_ (flop, clk_core)
    launch clock 1.204, capture clock 2.043, arrival 2.246, required 1.856
    library hold time -0.237
    data path 1.042 ns in 4 stages; largest:
      0.359 ^ u_core.u_adc_frontend.config_ack$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1, fanout 4, 17.9 fF)
      0.583 ^ hold14044/X (sg13g2_dlygate4sd3_1, fanout 1, 2.4 fF)
      0.099 ^ hold15670/X (sg13g2_buf_1, fanout 1, 3.5 fF)

::

  clk_adc to clk_ring setup: no path is timed
  clk_adc to clk_ring hold: no path is timed

::

  clk_ring to clk_core setup: slack 17.478 ns (sign-off setup.rpt)
    from scan_lockup_3_6 (latch, clk_ring)
    to   u_core.u_peak_unit.entry[12].u_entry.value[31]$_DFFE_PP_ (flop, clk_core)
    launch clock 1.742, capture clock 1.880, arrival 22.680, required 40.158
    library setup time -0.522
    data path 0.938 ns in 2 stages; largest:
      0.896 ^ scan_lockup_3_6/Q (sg13g2_dllrq_1, fanout 1, 123.6 fF)
      0.041 ^ u_core.u_peak_unit.entry[12].u_entry.value[31]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
  clk_ring to clk_core hold: slack 0.386 ns (own session)
    from u_core.u_register_ring.gen_node[0].u_node.data[18]$_DFFE_PP_ (flop, clk_ring)
    to   u_core.u_register_ring.u_chip_registers.scratch[18]$_DFF_PP0_ (flop, clk_core)
    launch clock 1.036, capture clock 2.062, arrival 2.253, required 1.867
    library hold time -0.245
    data path 1.216 ns in 4 stages; largest:
      0.368 ^ u_core.u_register_ring.gen_node[0].u_node.data[18]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1, fanout 4, 19.5 fF)
      0.313 ^ hold13721/X (sg13g2_dlygate4sd2_1, fanout 1, 2.3 fF)
      0.535 ^ hold13722/X (sg13g2_dlygate4sd3_1, fanout 1, 3.6 fF)

::

  clk_ring to clk_adc setup: no path is timed
  clk_ring to clk_adc hold: no path is timed

shift, fast (fast_1p32V_m40C)
-----------------------------

::

  clk_core setup: slack 18.802 ns (sign-off setup.rpt)
    from u_core.u_ring_0.u_sram.dout[0]$_DFF_P_ (flop, clk_core)
    to   scan_lockup_0_2 (latch, clk_core)
    launch clock 0.862, capture clock 0.996, arrival 1.079, required 19.881
    time borrowed from endpoint 0.000
    data path 0.217 ns in 2 stages; largest:
      0.215 ^ u_core.u_ring_0.u_sram.dout[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1, fanout 2, 45.2 fF)
      0.002 ^ scan_lockup_0_2/D (sg13g2_dllrq_1)
  clk_core hold: slack 0.079 ns (sign-off hold.rpt)
    from u_core.u_register_ring.gen_node[4].u_port.rdata[26]$_DFF_P_ (flop, clk_core)
    to   u_core.u_peak_unit.u_interpolator.divisor[3]$_DFFE_PP_ (flop, clk_core)
    launch clock 0.797, capture clock 0.941, arrival 0.938, required 0.859
    library hold time -0.094
    data path 0.141 ns in 2 stages; largest:
      0.140 v u_core.u_register_ring.gen_node[4].u_port.rdata[26]$_DFF_P_/Q (sg13g2_sdfrbpq_1, fanout 2, 11.2 fF)
      0.001 v u_core.u_peak_unit.u_interpolator.divisor[3]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)

::

  clk_adc setup: slack 18.790 ns (sign-off setup.rpt)
    from u_core.u_adc_frontend.pad_data[0]$_DFF_P_ (flop, clk_adc)
    to   scan_lockup_0_1 (latch, clk_adc)
    launch clock 0.590, capture clock 0.723, arrival 0.791, required 19.581
    time borrowed from endpoint 0.000
    data path 0.201 ns in 2 stages; largest:
      0.199 ^ u_core.u_adc_frontend.pad_data[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1, fanout 2, 34.6 fF)
      0.002 ^ scan_lockup_0_1/D (sg13g2_dllrq_1)
  clk_adc hold: slack 0.121 ns (sign-off hold.rpt)
    from u_core.u_adc_frontend.u_request_sync.stage2$_DFF_PP0_ (flop, clk_adc)
    to   u_core.u_adc_frontend.manual_codes[12]$_DFF_P_ (flop, clk_adc)
    launch clock 0.538, capture clock 0.631, arrival 0.673, required 0.552
    library hold time -0.094
    data path 0.135 ns in 2 stages; largest:
      0.134 v u_core.u_adc_frontend.u_request_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1, fanout 2, 9.5 fF)
      0.001 v u_core.u_adc_frontend.manual_codes[12]$_DFF_P_/SCD (sg13g2_sdfrbpq_2)

::

  clk_ring setup: slack 18.818 ns (sign-off setup.rpt)
    from u_core.u_register_ring.u_irq_sync.stage2$_DFF_PP0_ (flop, clk_ring)
    to   scan_lockup_3_6 (latch, clk_ring)
    launch clock 0.489, capture clock 0.672, arrival 0.704, required 19.521
    time borrowed from endpoint 0.000
    data path 0.214 ns in 2 stages; largest:
      0.210 ^ u_core.u_register_ring.u_irq_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_2, fanout 2, 54.9 fF)
      0.004 ^ scan_lockup_3_6/D (sg13g2_dllrq_1)
  clk_ring hold: slack 0.155 ns (own session)
    from u_core.u_register_ring.gen_node[5].u_node.data[17]$_DFFE_PP_ (flop, clk_ring)
    to   u_core.u_register_ring.gen_node[5].u_node.data[16]$_DFFE_PP_ (flop, clk_ring)
    launch clock 0.467, capture clock 0.537, arrival 0.610, required 0.455
    library hold time -0.097
    data path 0.143 ns in 2 stages; largest:
      0.142 v u_core.u_register_ring.gen_node[5].u_node.data[17]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1, fanout 3, 14.1 fF)
      0.001 v u_core.u_register_ring.gen_node[5].u_node.data[16]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)

::

  ADC in setup: slack 27.992 ns (own session)
    from adc_chan[2] (input port, clk_adc)
    to   u_core.u_adc_frontend.pad_chan[2]$_DFF_PP0_ (flop, clk_adc)
    input delay 10.000, capture clock 0.516, arrival 11.190, required 39.182
    library setup time -0.134
    data path 1.112 ns in 5 stages; largest:
      0.300 v u_pad_adc_chan_2/p2c (sg13g2_IOPadIn, fanout 1, 4.9 fF)
      0.279 v hold14218/X (sg13g2_dlygate4sd3_1, fanout 1, 2.9 fF)
      0.267 v hold14220/X (sg13g2_dlygate4sd3_1, fanout 1, 3.7 fF)
  ADC in hold: slack 0.247 ns (own session)
    from adc_data[10] (input port, clk_adc)
    to   u_core.u_adc_frontend.pad_data[10]$_DFF_P_ (flop, clk_adc)
    input delay 0.000, capture clock 0.610, arrival 0.805, required 0.558
    library hold time -0.101
    data path 0.739 ns in 5 stages; largest:
      0.230 ^ hold14200/X (sg13g2_dlygate4sd3_1, fanout 1, 1.8 fF)
      0.232 ^ hold14201/X (sg13g2_dlygate4sd3_1, fanout 1, 2.5 fF)
      0.236 ^ hold14202/X (sg13g2_dlygate4sd3_1, fanout 1, 3.7 fF)

::

  ADC out setup: slack 25.975 ns (sign-off setup.rpt)
    from u_core.u_adc_frontend.adc_gain_ch[0]$_DFF_P_ (flop, clk_adc)
    to   adc_gain_ch[0] (output port, clk_adc)
    launch clock 0.593, arrival 2.825, required 28.800
    output external delay -10.000
    data path 2.232 ns in 3 stages; largest:
      0.254 ^ u_core.u_adc_frontend.adc_gain_ch[0]$_DFF_P_/Q (sg13g2_sdfrbpq_2, fanout 2, 101.6 fF)
      1.977 ^ u_pad_adc_gain_ch_0/pad (sg13g2_IOPadOut16mA, fanout 2, 10000.0 fF)
      0.000 ^ adc_gain_ch[0] (out)
  ADC out hold: slack 2.093 ns (own session)
    from u_core.u_adc_frontend.adc_gain_ch[1]$_DFF_P_ (flop, clk_adc)
    to   adc_gain_ch[1] (output port, clk_adc)
    launch clock 0.526, arrival 2.143, required 0.050
    output external delay 0.000
    data path 1.617 ns in 3 stages; largest:
      0.191 v u_core.u_adc_frontend.adc_gain_ch[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2, fanout 2, 57.2 fF)
      1.426 v u_pad_adc_gain_ch_1/pad (sg13g2_IOPadOut16mA, fanout 2, 10000.0 fF)
      0.000 v adc_gain_ch[1] (out)

::

  ring in setup: slack 26.563 ns (own session)
    from ring_sfr (input port, clk_ring)
    to   u_core.u_register_ring.gen_node[0].u_node.data[19]$_DFFE_PP_ (flop, clk_ring)
    input delay 10.000, capture clock 0.466, arrival 12.567, required 39.130
    library setup time -0.137
    data path 2.489 ns in 21 stages; largest:
      0.364 v u_pad_ring_sfr/p2c (sg13g2_IOPadIn, fanout 3, 130.4 fF)
      0.269 ^ hold15491/X (sg13g2_dlygate4sd3_1, fanout 1, 2.9 fF)
      0.138 ^ rebuffer5942/X (sg13g2_buf_1, fanout 8, 37.1 fF)
  ring in hold: slack 0.103 ns (sign-off hold.rpt)
    from ring_sdi (input port, clk_ring)
    to   u_core.u_register_ring.gen_node[0].u_node.command[0]$_DFFE_PP_ (flop, clk_ring)
    input delay 0.000, capture clock 0.526, arrival 0.577, required 0.475
    library hold time -0.101
    data path 0.511 ns in 5 stages; largest:
      0.078 ^ u_pad_ring_sdi/p2c (sg13g2_IOPadIn, fanout 3, 136.2 fF)
      0.358 ^ hold13531/X (sg13g2_dlygate4sd3_1, fanout 2, 14.0 fF)
      0.045 v u_core.u_register_ring.gen_node[0].u_node._103876609063_/Y (sg13g2_nand2_1, fanout 1, 6.6 fF)

::

  ring out setup: slack 25.667 ns (own session)
    from u_core.u_register_ring.gen_node[5].u_node.sfo$_DFF_PP0_ (flop, clk_ring)
    to   ring_sfo (output port, clk_ring)
    launch clock 0.524, arrival 3.133, required 28.800
    output external delay -10.000
    data path 2.609 ns in 4 stages; largest:
      0.300 ^ u_core.u_register_ring.gen_node[5].u_node.sfo$_DFF_PP0_/Q (sg13g2_sdfrbpq_1, fanout 2, 95.8 fF)
      0.264 ^ rebuffer2860/X (sg13g2_buf_1, fanout 1, 85.3 fF)
      2.046 ^ u_pad_ring_sfo/pad (sg13g2_IOPadOut16mA, fanout 2, 10000.0 fF)
  ring out hold: slack 1.994 ns (own session)
    from u_core.u_register_ring.u_irq_sync.stage2$_DFF_PP0_ (flop, clk_ring)
    to   ring_irq (output port, clk_ring)
    launch clock 0.433, arrival 2.044, required 0.050
    output external delay 0.000
    data path 1.611 ns in 3 stages; largest:
      0.184 v u_core.u_register_ring.u_irq_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_2, fanout 2, 50.1 fF)
      1.427 v u_pad_ring_irq/pad (sg13g2_IOPadOut16mA, fanout 2, 10000.0 fF)
      0.000 v ring_irq (out)

::

  clk_core to clk_adc setup: slack 17.632 ns (sign-off setup.rpt)
    from scan_lockup_0_2 (latch, clk_core)
    to   u_core.u_reset_control.u_adc_release.stage2$_DFF_PN0_ (flop, clk_adc)
    launch clock 1.112, capture clock 0.562, arrival 21.573, required 39.205
    library setup time -0.157
    data path 0.461 ns in 4 stages; largest:
      0.150 ^ scan_lockup_0_2/Q (sg13g2_dllrq_1, fanout 1, 3.3 fF)
      0.122 v rebuffer11021/Y (sg13g2_inv_1, fanout 1, 73.3 fF)
      0.137 ^ rebuffer11022/Y (sg13g2_inv_4, fanout 1, 139.9 fF)
  clk_core to clk_adc hold: slack 0.207 ns (own session)
    from rst_core_n (input port, clk_core)
    to   u_core.u_reset_control.u_adc_core_up.stage1$_DFF_PP0_ (flop, clk_adc)
    input delay 0.000, capture clock 0.657, arrival 0.813, required 0.606
    library hold time -0.101
    data path 0.747 ns in 5 stages; largest:
      0.235 ^ hold14182/X (sg13g2_dlygate4sd3_1, fanout 1, 2.7 fF)
      0.232 ^ hold14183/X (sg13g2_dlygate4sd3_1, fanout 1, 2.1 fF)
      0.236 ^ hold14184/X (sg13g2_dlygate4sd3_1, fanout 1, 3.9 fF)

::

  clk_core to clk_ring setup: slack 17.636 ns (sign-off setup.rpt)
    from scan_lockup_3_5 (latch, clk_core)
    to   u_core.u_register_ring.gen_node[5].u_node.data[21]$_DFFE_PP_ (flop, clk_ring)
    launch clock 1.132, capture clock 0.469, arrival 21.488, required 39.124
    library setup time -0.145
    data path 0.356 ns in 4 stages; largest:
      0.150 ^ scan_lockup_3_5/Q (sg13g2_dllrq_1, fanout 1, 3.3 fF)
      0.085 v rebuffer11071/Y (sg13g2_inv_1, fanout 1, 46.5 fF)
      0.090 ^ rebuffer11072/Y (sg13g2_inv_4, fanout 1, 97.2 fF)
  clk_core to clk_ring hold: slack 0.428 ns (own session)
    from u_core.u_register_ring.u_chip_registers.irq_level$_DFF_PP0_ (flop, clk_core)
    to   u_core.u_register_ring.u_irq_sync.stage1$_DFF_PP0_ (flop, clk_ring)
    launch clock 0.776, capture clock 0.529, arrival 0.910, required 0.482
    library hold time -0.098
    data path 0.134 ns in 2 stages; largest:
      0.133 v u_core.u_register_ring.u_chip_registers.irq_level$_DFF_PP0_/Q (sg13g2_sdfrbpq_1, fanout 2, 8.7 fF)
      0.001 v u_core.u_register_ring.u_irq_sync.stage1$_DFF_PP0_/D (sg13g2_sdfrbpq_2)

::

  clk_adc to clk_core setup: slack 18.158 ns (sign-off setup.rpt)
    from scan_lockup_0_1 (latch, clk_adc)
    to   u_core.u_capture.u_decimator.q_part3[2][6]$_DFF_P_ (flop, clk_core)
    launch clock 0.810, capture clock 0.749, arrival 21.252, required 39.410
    library setup time -0.139
    data path 0.442 ns in 3 stages; largest:
      0.259 ^ scan_lockup_0_1/Q (sg13g2_dllrq_1, fanout 1, 63.2 fF)
      0.164 ^ load_slew10293/X (sg13g2_buf_4, fanout 1, 71.5 fF)
      0.019 ^ u_core.u_capture.u_decimator.q_part3[2][6]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
  clk_adc to clk_core hold: slack 0.135 ns (own session)
    from u_core.u_fifo.storage[3][14]$_DFFE_PP_ (flop, clk_adc)
    to   u_core.u_capture.word[14]$_DFFE_PP_ (flop, clk_core)
    launch clock 0.550, capture clock 0.853, arrival 0.939, required 0.803
    library hold time -0.100
    data path 0.388 ns in 7 stages; largest:
      0.142 ^ u_core.u_fifo.storage[3][14]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1, fanout 3, 13.0 fF)
      0.079 ^ u_core.u_capture._348183552684_/Y (sg13g2_nor2b_1, fanout 1, 8.0 fF)
      0.049 ^ u_core.u_capture._989252792302_/X (sg13g2_a21o_1, fanout 1, 3.4 fF)

::

  clk_adc to clk_ring setup: no path is timed
  clk_adc to clk_ring hold: no path is timed

::

  clk_ring to clk_core setup: slack 18.336 ns (sign-off setup.rpt)
    from scan_lockup_3_6 (latch, clk_ring)
    to   u_core.u_peak_unit.entry[12].u_entry.value[31]$_DFFE_PP_ (flop, clk_core)
    launch clock 0.755, capture clock 0.814, arrival 21.102, required 39.438
    library setup time -0.176
    data path 0.347 ns in 2 stages; largest:
      0.314 ^ scan_lockup_3_6/Q (sg13g2_dllrq_1, fanout 1, 98.1 fF)
      0.033 ^ u_core.u_peak_unit.entry[12].u_entry.value[31]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
  clk_ring to clk_core hold: slack 0.099 ns (own session)
    from u_core.u_register_ring.gen_node[5].u_node.command[5]$_DFFE_PP_ (flop, clk_ring)
    to   u_core.u_bist_control.reg_rdata[0]$_DFF_PP0_ (flop, clk_core)
    launch clock 0.461, capture clock 0.873, arrival 0.919, required 0.820
    library hold time -0.103
    data path 0.458 ns in 7 stages; largest:
      0.151 ^ u_core.u_register_ring.gen_node[5].u_node.command[5]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1, fanout 4, 18.9 fF)
      0.091 ^ rebuffer9008/X (sg13g2_buf_4, fanout 5, 74.0 fF)
      0.082 v u_core.u_bist_control._166237076036_/Y (sg13g2_nor2b_1, fanout 1, 25.4 fF)

::

  clk_ring to clk_adc setup: no path is timed
  clk_ring to clk_adc hold: no path is timed

Of the 39 paths taken from our own sessions, 39 have a line of sign-off's own for the same endpoint and startpoint, and agree with it within 0.5 ps. For the others, sign-off lists another path of the same endpoint.
