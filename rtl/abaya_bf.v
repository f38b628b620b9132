// Abaya-BF chip top: the pad ring around abaya_core.
module abaya_bf (
    input  wire        clk_core,
    input  wire        clk_adc,
    input  wire        clk_ring,
    input  wire        rst_core_n,
    input  wire        rst_adc_n,
    input  wire        rst_ring_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,
    input  wire [15:0] adc_data,
    input  wire [2:0]  adc_chan,
    input  wire        adc_valid,
    input  wire        adc_ovr,
    output wire        adc_gain_stb,
    output wire [2:0]  adc_gain_ch,
    output wire [1:0]  adc_gain,
    input  wire        ring_sdi,
    input  wire        ring_sfr,
    output wire        ring_sdo,
    output wire        ring_sfo,
    output wire        ring_irq
);

    // CORE SIDE OF THE PADS
    wire        clk_core_core;
    wire        clk_adc_core;
    wire        clk_ring_core;
    wire        rst_core_n_core;
    wire        rst_adc_n_core;
    wire        rst_ring_n_core;
    wire        test_mode_core;
    wire        scan_en_core;
    wire [3:0]  scan_in_core;
    wire [3:0]  scan_out_core;
    wire [15:0] adc_data_core;
    wire [2:0]  adc_chan_core;
    wire        adc_valid_core;
    wire        adc_ovr_core;
    wire        adc_gain_stb_core;
    wire [2:0]  adc_gain_ch_core;
    wire [1:0]  adc_gain_core;
    wire        ring_sdi_core;
    wire        ring_sfr_core;
    wire        ring_sdo_core;
    wire        ring_sfo_core;
    wire        ring_irq_core;

    // Every pad is kept through synthesis, also one whose core pin is unused, such as a scan input
    // before the chains are stitched, or a supply pad, which has no signal pin.

    // CLOCK PADS
    (* keep *) sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(clk_core_core));
    (* keep *) sg13g2_IOPadIn u_pad_clk_adc (.pad(clk_adc), .p2c(clk_adc_core));
    (* keep *) sg13g2_IOPadIn u_pad_clk_ring (.pad(clk_ring), .p2c(clk_ring_core));

    // RESET PADS
    (* keep *) sg13g2_IOPadIn u_pad_rst_core_n (.pad(rst_core_n), .p2c(rst_core_n_core));
    (* keep *) sg13g2_IOPadIn u_pad_rst_adc_n (.pad(rst_adc_n), .p2c(rst_adc_n_core));
    (* keep *) sg13g2_IOPadIn u_pad_rst_ring_n (.pad(rst_ring_n), .p2c(rst_ring_n_core));

    // TEST PADS
    (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
    (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
    (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
    (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
    (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
    (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_0 (.c2p(scan_out_core[0]), .pad(scan_out[0]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_1 (.c2p(scan_out_core[1]), .pad(scan_out[1]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_2 (.c2p(scan_out_core[2]), .pad(scan_out[2]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_3 (.c2p(scan_out_core[3]), .pad(scan_out[3]));

    // ADC PADS
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_0 (.pad(adc_data[0]), .p2c(adc_data_core[0]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_1 (.pad(adc_data[1]), .p2c(adc_data_core[1]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_2 (.pad(adc_data[2]), .p2c(adc_data_core[2]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_3 (.pad(adc_data[3]), .p2c(adc_data_core[3]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_4 (.pad(adc_data[4]), .p2c(adc_data_core[4]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_5 (.pad(adc_data[5]), .p2c(adc_data_core[5]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_6 (.pad(adc_data[6]), .p2c(adc_data_core[6]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_7 (.pad(adc_data[7]), .p2c(adc_data_core[7]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_8 (.pad(adc_data[8]), .p2c(adc_data_core[8]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_9 (.pad(adc_data[9]), .p2c(adc_data_core[9]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_10 (.pad(adc_data[10]), .p2c(adc_data_core[10]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_11 (.pad(adc_data[11]), .p2c(adc_data_core[11]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_12 (.pad(adc_data[12]), .p2c(adc_data_core[12]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_13 (.pad(adc_data[13]), .p2c(adc_data_core[13]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_14 (.pad(adc_data[14]), .p2c(adc_data_core[14]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_15 (.pad(adc_data[15]), .p2c(adc_data_core[15]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_chan_0 (.pad(adc_chan[0]), .p2c(adc_chan_core[0]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_chan_1 (.pad(adc_chan[1]), .p2c(adc_chan_core[1]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_chan_2 (.pad(adc_chan[2]), .p2c(adc_chan_core[2]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_valid (.pad(adc_valid), .p2c(adc_valid_core));
    (* keep *) sg13g2_IOPadIn u_pad_adc_ovr (.pad(adc_ovr), .p2c(adc_ovr_core));
    (* keep *) sg13g2_IOPadOut16mA u_pad_adc_gain_stb (.c2p(adc_gain_stb_core), .pad(adc_gain_stb));
    (* keep *) sg13g2_IOPadOut16mA u_pad_adc_gain_ch_0 (.c2p(adc_gain_ch_core[0]), .pad(adc_gain_ch[0]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_adc_gain_ch_1 (.c2p(adc_gain_ch_core[1]), .pad(adc_gain_ch[1]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_adc_gain_ch_2 (.c2p(adc_gain_ch_core[2]), .pad(adc_gain_ch[2]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_adc_gain_0 (.c2p(adc_gain_core[0]), .pad(adc_gain[0]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_adc_gain_1 (.c2p(adc_gain_core[1]), .pad(adc_gain[1]));

    // REGISTER RING PADS
    (* keep *) sg13g2_IOPadIn u_pad_ring_sdi (.pad(ring_sdi), .p2c(ring_sdi_core));
    (* keep *) sg13g2_IOPadIn u_pad_ring_sfr (.pad(ring_sfr), .p2c(ring_sfr_core));
    (* keep *) sg13g2_IOPadOut16mA u_pad_ring_sdo (.c2p(ring_sdo_core), .pad(ring_sdo));
    (* keep *) sg13g2_IOPadOut16mA u_pad_ring_sfo (.c2p(ring_sfo_core), .pad(ring_sfo));
    (* keep *) sg13g2_IOPadOut16mA u_pad_ring_irq (.c2p(ring_irq_core), .pad(ring_irq));

    // SUPPLY PADS
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s2 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s2 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s2 ();

    // CORE
    abaya_core u_core (
        .clk_core     (clk_core_core),
        .clk_adc      (clk_adc_core),
        .clk_ring     (clk_ring_core),
        .rst_core_n   (rst_core_n_core),
        .rst_adc_n    (rst_adc_n_core),
        .rst_ring_n   (rst_ring_n_core),
        .test_mode    (test_mode_core),
        .scan_en      (scan_en_core),
        .scan_in      (scan_in_core),
        .scan_out     (scan_out_core),
        .adc_data     (adc_data_core),
        .adc_chan     (adc_chan_core),
        .adc_valid    (adc_valid_core),
        .adc_ovr      (adc_ovr_core),
        .adc_gain_stb (adc_gain_stb_core),
        .adc_gain_ch  (adc_gain_ch_core),
        .adc_gain     (adc_gain_core),
        .ring_sdi     (ring_sdi_core),
        .ring_sfr     (ring_sfr_core),
        .ring_sdo     (ring_sdo_core),
        .ring_sfo     (ring_sfo_core),
        .ring_irq     (ring_irq_core)
    );

endmodule
