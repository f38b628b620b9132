s/(INSTANCE spare_0_flop)/(INSTANCE spare_0_flop_missing)/
