/(INSTANCE u_core\\\.u_ring_3\\\.u_sram\\\.u_macro)/,/(TIMINGCHECK/s/(IOPATH \(A_CLK\|A_BIST_CLK\) \(A_DOUT\[[0-9]*\]\) .*/(IOPATH \1 \2 (10.0000::10.0000) (10.0000::10.0000))/
