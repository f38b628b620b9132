/^ *sg13g2_sdf[a-z0-9_]* \\u_core\.u_bist_result_dn\.fail\$/,/\.SCE(/s/\.D([^)]*)/.D(1'b0)/
