0,/result_aborted <= 1'b0;/s/result_aborted <= 1'b0;//
