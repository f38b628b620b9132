/^ *sg13g2_sdf[a-z0-9_]* \\u_core\.u_register_ring\.gen_node\[0\]\.u_node\.armed\$/,/\.SCE(/s/\.SCD([^)]*)/.SCD(1'b0)/
