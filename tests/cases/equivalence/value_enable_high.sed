/u_value_gate/,/);/s/\.enable *(value_write)/.enable      (1'b1)/
