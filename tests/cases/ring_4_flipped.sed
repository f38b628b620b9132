/u_ring_4[.]u_sram[.]u_macro RM_IHPSG13_1P_512x32_c2_bm_bist/s/ FS + HALO/ N + HALO/
