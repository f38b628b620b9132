/(INSTANCE u_core\\\.u_correlator\\\.ring_address\\\[11\\\]\\\$_DFF_PP0_)/,/(TIMINGCHECK/s/(IOPATH CLK Q ([^)]*) ([^)]*))/(IOPATH CLK Q (0.0000::0.0000) (0.0000::0.0000))/
s/(INTERCONNECT \(u_core\\\.u_correlator\\\.ring_address\\\[11\\\]\\\$_DFF_PP0_\.Q u_core\\\.u_register_ring\\\.gen_node\\\[2\\\]\\\.u_port\\\.rdata\\\[4\\\]\\\$_DFF_P_\.SCD\) .*/(INTERCONNECT \1 (0.0000::0.0000) (0.0000::0.0000))/
s/(INTERCONNECT \(\S* u_core\\\.u_register_ring\\\.gen_node\\\[2\\\]\\\.u_port\\\.rdata\\\[4\\\]\\\$_DFF_P_\.CLK\) .*/(INTERCONNECT \1 (0.0600::0.0600) (0.0600::0.0600))/
