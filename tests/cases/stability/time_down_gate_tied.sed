/ \\u_core\.u_peak_unit\.u_time_down_gate\.u_cell /,/;/s/\.GATE([^)]*)/.GATE(1'b1)/
