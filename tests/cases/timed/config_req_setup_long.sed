/(INSTANCE u_core\\\.u_capture\\\.config_req\\\$_DFFE_PP0P_)/,/(WIDTH/s/(SETUP (\(posedge\|negedge\) D) (posedge CLK) ([^)]*))/(SETUP (\1 D) (posedge CLK) (8.0000::8.0000))/
