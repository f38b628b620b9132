# CLOCKS
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_adc -period 40.0 [get_ports clk_adc]
create_clock -name clk_ring -period 100.0 [get_ports clk_ring]

set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_adc]
set_clock_uncertainty -setup 3.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_adc clk_ring}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode holds the test controls low, so the scan muxes and clock gate test enables are static.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BOARD
# Every output drives up to 10 pF on the board.
set_load 10.0 [all_outputs]

# Board edges are taken as 1.0 ns at the input of the driver.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X -input_transition_rise 1.0 -input_transition_fall 1.0 [all_inputs]

# ADC INTERFACE (clk_adc)
set adc_inputs [get_ports {adc_data[*] adc_chan[*] adc_valid adc_ovr}]
set adc_outputs [get_ports {adc_gain_stb adc_gain_ch[*] adc_gain[*]}]
set_input_delay -clock clk_adc -max 26.0 $adc_inputs
set_input_delay -clock clk_adc -min 0.0 $adc_inputs
set_output_delay -clock clk_adc -max 26.0 $adc_outputs
set_output_delay -clock clk_adc -min 0.0 $adc_outputs

# REGISTER RING INTERFACE (clk_ring)
set ring_inputs [get_ports {ring_sdi ring_sfr}]
set ring_outputs [get_ports {ring_sdo ring_sfo ring_irq}]
set_input_delay -clock clk_ring -max 45.0 $ring_inputs
set_input_delay -clock clk_ring -min 0.0 $ring_inputs
set_output_delay -clock clk_ring -max 45.0 $ring_outputs
set_output_delay -clock clk_ring -min 0.0 $ring_outputs

# RESETS
set resets [get_ports {rst_core_n rst_adc_n rst_ring_n}]

# The resets are asserted asynchronously and released through a two-flop synchronizer in each domain,
# so only their spread over the die is bounded, to less than one core period.
set_max_delay 6.0 -ignore_clock_latency -from $resets

# No hold check applies to an asynchronous reset, whose release is synchronized in the receiving domain.
set_false_path -hold -from $resets

# SCAN INPUTS
# The scan inputs carry data only while scan_en is high, and the shift mode times them against the
# tester clock. In function only their delay through the die is bounded.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]

# The hold side of the scan inputs is checked in the shift mode, where the tester drives them.
set_false_path -hold -from [get_ports {scan_in[*]}]

# CLOCK CROSSINGS
# Every crossing between the core and the ADC front end goes through a Gray-coded FIFO pointer, a
# synchronized handshake or a reset synchronizer, so its skew is bounded to less than one core period.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]

# The register ring reaches the core registers through a four-phase handshake whose data is held
# stable until it is acknowledged, so only the skew of the request against its data is bounded.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]

# The synchronizers settle the hold side of every crossing above.
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
