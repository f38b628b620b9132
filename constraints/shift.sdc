# CLOCKS
# The tester drives all three clock pads from one 40 ns waveform, so the clocks are timed against each
# other and chain links between domains get setup and hold checks through their lockup latches.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_adc -period 40.0 [get_ports clk_adc]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_adc clk_ring}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_adc clk_ring}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode holds test_mode and scan_en high, so every flop loads its scan input and the clock gates are open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# BOARD
# Every output drives up to 10 pF on the board.
set_load 10.0 [all_outputs]

# Board edges are taken as 1.0 ns at the input of the driver.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X -input_transition_rise 1.0 -input_transition_fall 1.0 [all_inputs]

# SCAN PORTS (clk_core)
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay -clock clk_core -max 10.0 $scan_inputs
set_input_delay -clock clk_core -min 0.0 $scan_inputs
set_output_delay -clock clk_core -max 10.0 $scan_outputs
set_output_delay -clock clk_core -min 0.0 $scan_outputs

# RESETS (clk_core)
# In test mode the reset pins reach the flops directly, and the tester changes them with its shift clock.
set resets [get_ports {rst_core_n rst_adc_n rst_ring_n}]
set_input_delay -clock clk_core -max 10.0 $resets
set_input_delay -clock clk_core -min 0.0 $resets

# FUNCTIONAL PORTS
# The tester holds these pins still during shift, and the delays only keep their pad registers timed.
set adc_inputs [get_ports {adc_data[*] adc_chan[*] adc_valid adc_ovr}]
set adc_outputs [get_ports {adc_gain_stb adc_gain_ch[*] adc_gain[*]}]
set_input_delay -clock clk_adc -max 10.0 $adc_inputs
set_input_delay -clock clk_adc -min 0.0 $adc_inputs
set_output_delay -clock clk_adc -max 10.0 $adc_outputs
set_output_delay -clock clk_adc -min 0.0 $adc_outputs

set ring_inputs [get_ports {ring_sdi ring_sfr}]
set ring_outputs [get_ports {ring_sdo ring_sfo ring_irq}]
set_input_delay -clock clk_ring -max 10.0 $ring_inputs
set_input_delay -clock clk_ring -min 0.0 $ring_inputs
set_output_delay -clock clk_ring -max 10.0 $ring_outputs
set_output_delay -clock clk_ring -min 0.0 $ring_outputs
