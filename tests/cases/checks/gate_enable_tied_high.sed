/^ *sg13g2_s*lgcp_1 \\u_core\.u_peak_unit\.u_clock_gate\.u_cell /,/);$/s/\.GATE([^)]*)/.GATE(1'b1)/
