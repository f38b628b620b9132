// Core of the chirp correlator and beamformer, without the pad ring.
module abaya_core #(
    parameter LANES = 3
) (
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

    // SCAN PORTS
    // The chains are stitched after placement, so the outputs are tied here.
    assign scan_out = 4'b0000;

    // RESETS
    wire core_rst_n;
    wire adc_rst_n;
    wire ring_rst_n;
    wire core_adc_down;
    wire core_ring_down;
    wire adc_core_down;
    wire ring_core_down;

    reset_control u_reset_control (
        .clk_core       (clk_core),
        .clk_adc        (clk_adc),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_adc_n      (rst_adc_n),
        .rst_ring_n     (rst_ring_n),
        .test_mode      (test_mode),
        .core_rst_n     (core_rst_n),
        .adc_rst_n      (adc_rst_n),
        .ring_rst_n     (ring_rst_n),
        .core_adc_down  (core_adc_down),
        .core_ring_down (core_ring_down),
        .adc_core_down  (adc_core_down),
        .ring_core_down (ring_core_down)
    );

    // ADC FRONT END AND FIFO
    wire        fifo_wr_en;
    wire [22:0] fifo_wr_data;
    wire        fifo_full;
    wire        fifo_rd_en;
    wire [22:0] fifo_rd_data;
    wire        fifo_empty;
    wire        config_req;
    wire [31:0] config_data;
    wire        config_ack;

    adc_frontend u_adc_frontend (
        .clk          (clk_adc),
        .rst_n        (adc_rst_n),
        .core_down    (adc_core_down),
        .scan_en      (scan_en),
        .adc_data     (adc_data),
        .adc_chan     (adc_chan),
        .adc_valid    (adc_valid),
        .adc_ovr      (adc_ovr),
        .adc_gain_stb (adc_gain_stb),
        .adc_gain_ch  (adc_gain_ch),
        .adc_gain     (adc_gain),
        .fifo_wr_en   (fifo_wr_en),
        .fifo_wr_data (fifo_wr_data),
        .fifo_full    (fifo_full),
        .config_req   (config_req),
        .config_data  (config_data),
        .config_ack   (config_ack)
    );

    async_fifo u_fifo (
        .wr_clk   (clk_adc),
        .wr_rst_n (adc_rst_n),
        .wr_clear (adc_core_down),
        .wr_en    (fifo_wr_en),
        .wr_data  (fifo_wr_data),
        .wr_full  (fifo_full),
        .rd_clk   (clk_core),
        .rd_rst_n (core_rst_n),
        .rd_clear (core_adc_down),
        .rd_en    (fifo_rd_en),
        .rd_data  (fifo_rd_data),
        .rd_empty (fifo_empty)
    );

    // REGISTER BUSES
    wire        reg1_req;
    wire        reg1_write;
    wire [5:0]  reg1_addr;
    wire [31:0] reg1_wdata;
    wire        reg1_done;
    wire        reg1_ok;
    wire [31:0] reg1_rdata;
    wire        reg2_req;
    wire        reg2_write;
    wire [5:0]  reg2_addr;
    wire [31:0] reg2_wdata;
    wire        reg2_done;
    wire        reg2_ok;
    wire [31:0] reg2_rdata;
    wire        reg3_req;
    wire        reg3_write;
    wire [5:0]  reg3_addr;
    wire [31:0] reg3_wdata;
    wire        reg3_done;
    wire        reg3_ok;
    wire [31:0] reg3_rdata;
    wire        reg4_req;
    wire        reg4_write;
    wire [5:0]  reg4_addr;
    wire [31:0] reg4_wdata;
    wire        reg4_done;
    wire        reg4_ok;
    wire [31:0] reg4_rdata;
    wire        reg5_req;
    wire        reg5_write;
    wire [5:0]  reg5_addr;
    wire [31:0] reg5_wdata;
    wire        reg5_done;
    wire        reg5_ok;
    wire [31:0] reg5_rdata;

    // STATUS AND CONTROL BETWEEN UNITS
    wire [7:0]   ring_wr_en;
    wire [8:0]   ring_wr_addr;
    wire [31:0]  ring_wr_data;
    wire [7:0]   ring_rd_en;
    wire [71:0]  ring_rd_addr;
    wire [255:0] ring_rd_data;
    wire [15:0]  sample_index;
    wire         sample_strobe;
    wire [7:0]   fill_full;
    wire         stream_restart;
    wire         capture_enabled;
    wire         array_enabled;
    wire         array_busy;
    wire         replica_loaded;
    wire         bist_busy;
    wire         bist_clear;
    wire         result_valid;
    wire [2:0]   result_channel;
    wire [15:0]  result_lag;
    wire         result_ok;
    wire [63:0]  result_up;
    wire [63:0]  result_dn;
    wire         peak_rd_req;
    wire         peak_rd_sweep;
    wire [8:0]   peak_rd_addr;
    wire         peak_rd_grant;
    wire         peak_rd_valid;
    wire [63:0]  peak_rd_data;
    wire         phase_start;
    wire         phase_clear;
    wire [3:0]   phase_index;
    wire         phase_declared;
    wire [15:0]  phase_lag;
    wire [63:0]  phase_value;
    wire         phase_done;
    wire         result_ready;
    wire         result_aborted;
    wire [10:0]  bist_start;
    wire [10:0]  bist_engine_busy;
    wire [10:0]  bist_done;
    wire [10:0]  bist_fail;

    // SRAM BIST PORTS
    wire        ring_0_bist_sel;
    wire        ring_0_bist_men;
    wire        ring_0_bist_wen;
    wire        ring_0_bist_ren;
    wire [8:0]  ring_0_bist_addr;
    wire [31:0] ring_0_bist_din;
    wire [31:0] ring_0_bist_dout;
    wire        ring_1_bist_sel;
    wire        ring_1_bist_men;
    wire        ring_1_bist_wen;
    wire        ring_1_bist_ren;
    wire [8:0]  ring_1_bist_addr;
    wire [31:0] ring_1_bist_din;
    wire [31:0] ring_1_bist_dout;
    wire        ring_2_bist_sel;
    wire        ring_2_bist_men;
    wire        ring_2_bist_wen;
    wire        ring_2_bist_ren;
    wire [8:0]  ring_2_bist_addr;
    wire [31:0] ring_2_bist_din;
    wire [31:0] ring_2_bist_dout;
    wire        ring_3_bist_sel;
    wire        ring_3_bist_men;
    wire        ring_3_bist_wen;
    wire        ring_3_bist_ren;
    wire [8:0]  ring_3_bist_addr;
    wire [31:0] ring_3_bist_din;
    wire [31:0] ring_3_bist_dout;
    wire        ring_4_bist_sel;
    wire        ring_4_bist_men;
    wire        ring_4_bist_wen;
    wire        ring_4_bist_ren;
    wire [8:0]  ring_4_bist_addr;
    wire [31:0] ring_4_bist_din;
    wire [31:0] ring_4_bist_dout;
    wire        ring_5_bist_sel;
    wire        ring_5_bist_men;
    wire        ring_5_bist_wen;
    wire        ring_5_bist_ren;
    wire [8:0]  ring_5_bist_addr;
    wire [31:0] ring_5_bist_din;
    wire [31:0] ring_5_bist_dout;
    wire        ring_6_bist_sel;
    wire        ring_6_bist_men;
    wire        ring_6_bist_wen;
    wire        ring_6_bist_ren;
    wire [8:0]  ring_6_bist_addr;
    wire [31:0] ring_6_bist_din;
    wire [31:0] ring_6_bist_dout;
    wire        ring_7_bist_sel;
    wire        ring_7_bist_men;
    wire        ring_7_bist_wen;
    wire        ring_7_bist_ren;
    wire [8:0]  ring_7_bist_addr;
    wire [31:0] ring_7_bist_din;
    wire [31:0] ring_7_bist_dout;
    wire        replica_bist_sel;
    wire        replica_bist_men;
    wire        replica_bist_wen;
    wire        replica_bist_ren;
    wire [8:0]  replica_bist_addr;
    wire [15:0] replica_bist_din;
    wire [15:0] replica_bist_dout;
    wire        result_up_bist_sel;
    wire        result_up_bist_men;
    wire        result_up_bist_wen;
    wire        result_up_bist_ren;
    wire [8:0]  result_up_bist_addr;
    wire [63:0] result_up_bist_din;
    wire [63:0] result_up_bist_dout;
    wire        result_dn_bist_sel;
    wire        result_dn_bist_men;
    wire        result_dn_bist_wen;
    wire        result_dn_bist_ren;
    wire [8:0]  result_dn_bist_addr;
    wire [63:0] result_dn_bist_din;
    wire [63:0] result_dn_bist_dout;

    // CAPTURE
    capture #(
        .LANES (LANES)
    ) u_capture (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .adc_down        (core_adc_down),
        .scan_en         (scan_en),
        .fifo_rd_en      (fifo_rd_en),
        .fifo_rd_data    (fifo_rd_data),
        .fifo_empty      (fifo_empty),
        .config_req      (config_req),
        .config_data     (config_data),
        .config_ack      (config_ack),
        .reg_req         (reg1_req),
        .reg_write       (reg1_write),
        .reg_addr        (reg1_addr),
        .reg_wdata       (reg1_wdata),
        .reg_done        (reg1_done),
        .reg_ok          (reg1_ok),
        .reg_rdata       (reg1_rdata),
        .ring_wr_en      (ring_wr_en),
        .ring_wr_addr    (ring_wr_addr),
        .ring_wr_data    (ring_wr_data),
        .sample_index    (sample_index),
        .sample_strobe   (sample_strobe),
        .fill_full       (fill_full),
        .stream_restart  (stream_restart),
        .capture_enabled (capture_enabled),
        .bist_busy       (bist_busy),
        .bist_clear      (bist_clear)
    );

    // SAMPLE RINGS

    sample_ring u_ring_0 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .wr_en     (ring_wr_en[0]),
        .wr_addr   (ring_wr_addr),
        .wr_data   (ring_wr_data),
        .rd_en     (ring_rd_en[0]),
        .rd_addr   (ring_rd_addr[8:0]),
        .rd_data   (ring_rd_data[31:0]),
        .bist_sel  (ring_0_bist_sel),
        .bist_men  (ring_0_bist_men),
        .bist_wen  (ring_0_bist_wen),
        .bist_ren  (ring_0_bist_ren),
        .bist_addr (ring_0_bist_addr),
        .bist_din  (ring_0_bist_din),
        .bist_dout (ring_0_bist_dout)
    );

    sample_ring u_ring_1 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .wr_en     (ring_wr_en[1]),
        .wr_addr   (ring_wr_addr),
        .wr_data   (ring_wr_data),
        .rd_en     (ring_rd_en[1]),
        .rd_addr   (ring_rd_addr[17:9]),
        .rd_data   (ring_rd_data[63:32]),
        .bist_sel  (ring_1_bist_sel),
        .bist_men  (ring_1_bist_men),
        .bist_wen  (ring_1_bist_wen),
        .bist_ren  (ring_1_bist_ren),
        .bist_addr (ring_1_bist_addr),
        .bist_din  (ring_1_bist_din),
        .bist_dout (ring_1_bist_dout)
    );

    sample_ring u_ring_2 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .wr_en     (ring_wr_en[2]),
        .wr_addr   (ring_wr_addr),
        .wr_data   (ring_wr_data),
        .rd_en     (ring_rd_en[2]),
        .rd_addr   (ring_rd_addr[26:18]),
        .rd_data   (ring_rd_data[95:64]),
        .bist_sel  (ring_2_bist_sel),
        .bist_men  (ring_2_bist_men),
        .bist_wen  (ring_2_bist_wen),
        .bist_ren  (ring_2_bist_ren),
        .bist_addr (ring_2_bist_addr),
        .bist_din  (ring_2_bist_din),
        .bist_dout (ring_2_bist_dout)
    );

    sample_ring u_ring_3 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .wr_en     (ring_wr_en[3]),
        .wr_addr   (ring_wr_addr),
        .wr_data   (ring_wr_data),
        .rd_en     (ring_rd_en[3]),
        .rd_addr   (ring_rd_addr[35:27]),
        .rd_data   (ring_rd_data[127:96]),
        .bist_sel  (ring_3_bist_sel),
        .bist_men  (ring_3_bist_men),
        .bist_wen  (ring_3_bist_wen),
        .bist_ren  (ring_3_bist_ren),
        .bist_addr (ring_3_bist_addr),
        .bist_din  (ring_3_bist_din),
        .bist_dout (ring_3_bist_dout)
    );

    sample_ring u_ring_4 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .wr_en     (ring_wr_en[4]),
        .wr_addr   (ring_wr_addr),
        .wr_data   (ring_wr_data),
        .rd_en     (ring_rd_en[4]),
        .rd_addr   (ring_rd_addr[44:36]),
        .rd_data   (ring_rd_data[159:128]),
        .bist_sel  (ring_4_bist_sel),
        .bist_men  (ring_4_bist_men),
        .bist_wen  (ring_4_bist_wen),
        .bist_ren  (ring_4_bist_ren),
        .bist_addr (ring_4_bist_addr),
        .bist_din  (ring_4_bist_din),
        .bist_dout (ring_4_bist_dout)
    );

    sample_ring u_ring_5 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .wr_en     (ring_wr_en[5]),
        .wr_addr   (ring_wr_addr),
        .wr_data   (ring_wr_data),
        .rd_en     (ring_rd_en[5]),
        .rd_addr   (ring_rd_addr[53:45]),
        .rd_data   (ring_rd_data[191:160]),
        .bist_sel  (ring_5_bist_sel),
        .bist_men  (ring_5_bist_men),
        .bist_wen  (ring_5_bist_wen),
        .bist_ren  (ring_5_bist_ren),
        .bist_addr (ring_5_bist_addr),
        .bist_din  (ring_5_bist_din),
        .bist_dout (ring_5_bist_dout)
    );

    sample_ring u_ring_6 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .wr_en     (ring_wr_en[6]),
        .wr_addr   (ring_wr_addr),
        .wr_data   (ring_wr_data),
        .rd_en     (ring_rd_en[6]),
        .rd_addr   (ring_rd_addr[62:54]),
        .rd_data   (ring_rd_data[223:192]),
        .bist_sel  (ring_6_bist_sel),
        .bist_men  (ring_6_bist_men),
        .bist_wen  (ring_6_bist_wen),
        .bist_ren  (ring_6_bist_ren),
        .bist_addr (ring_6_bist_addr),
        .bist_din  (ring_6_bist_din),
        .bist_dout (ring_6_bist_dout)
    );

    sample_ring u_ring_7 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .wr_en     (ring_wr_en[7]),
        .wr_addr   (ring_wr_addr),
        .wr_data   (ring_wr_data),
        .rd_en     (ring_rd_en[7]),
        .rd_addr   (ring_rd_addr[71:63]),
        .rd_data   (ring_rd_data[255:224]),
        .bist_sel  (ring_7_bist_sel),
        .bist_men  (ring_7_bist_men),
        .bist_wen  (ring_7_bist_wen),
        .bist_ren  (ring_7_bist_ren),
        .bist_addr (ring_7_bist_addr),
        .bist_din  (ring_7_bist_din),
        .bist_dout (ring_7_bist_dout)
    );

    // CORRELATOR
    correlator #(
        .LANES (LANES)
    ) u_correlator (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .reg_req             (reg2_req),
        .reg_write           (reg2_write),
        .reg_addr            (reg2_addr),
        .reg_wdata           (reg2_wdata),
        .reg_done            (reg2_done),
        .reg_ok              (reg2_ok),
        .reg_rdata           (reg2_rdata),
        .sample_index        (sample_index),
        .sample_strobe       (sample_strobe),
        .fill_full           (fill_full),
        .stream_restart      (stream_restart),
        .ring_rd_en          (ring_rd_en),
        .ring_rd_addr        (ring_rd_addr),
        .ring_rd_data        (ring_rd_data),
        .result_valid        (result_valid),
        .result_channel      (result_channel),
        .result_lag          (result_lag),
        .result_ok           (result_ok),
        .result_up           (result_up),
        .result_dn           (result_dn),
        .peak_rd_req         (peak_rd_req),
        .peak_rd_sweep       (peak_rd_sweep),
        .peak_rd_addr        (peak_rd_addr),
        .peak_rd_grant       (peak_rd_grant),
        .peak_rd_valid       (peak_rd_valid),
        .peak_rd_data        (peak_rd_data),
        .replica_bist_sel    (replica_bist_sel),
        .replica_bist_men    (replica_bist_men),
        .replica_bist_wen    (replica_bist_wen),
        .replica_bist_ren    (replica_bist_ren),
        .replica_bist_addr   (replica_bist_addr),
        .replica_bist_din    (replica_bist_din),
        .replica_bist_dout   (replica_bist_dout),
        .result_up_bist_sel  (result_up_bist_sel),
        .result_up_bist_men  (result_up_bist_men),
        .result_up_bist_wen  (result_up_bist_wen),
        .result_up_bist_ren  (result_up_bist_ren),
        .result_up_bist_addr (result_up_bist_addr),
        .result_up_bist_din  (result_up_bist_din),
        .result_up_bist_dout (result_up_bist_dout),
        .result_dn_bist_sel  (result_dn_bist_sel),
        .result_dn_bist_men  (result_dn_bist_men),
        .result_dn_bist_wen  (result_dn_bist_wen),
        .result_dn_bist_ren  (result_dn_bist_ren),
        .result_dn_bist_addr (result_dn_bist_addr),
        .result_dn_bist_din  (result_dn_bist_din),
        .result_dn_bist_dout (result_dn_bist_dout),
        .array_enabled       (array_enabled),
        .array_busy          (array_busy),
        .replica_loaded      (replica_loaded),
        .bist_busy           (bist_busy),
        .bist_clear          (bist_clear)
    );

    // PEAK AND PHASE
    peak_unit u_peak_unit (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .reg_req        (reg3_req),
        .reg_write      (reg3_write),
        .reg_addr       (reg3_addr),
        .reg_wdata      (reg3_wdata),
        .reg_done       (reg3_done),
        .reg_ok         (reg3_ok),
        .reg_rdata      (reg3_rdata),
        .result_valid   (result_valid),
        .result_channel (result_channel),
        .result_lag     (result_lag),
        .result_ok      (result_ok),
        .result_up      (result_up),
        .result_dn      (result_dn),
        .rd_req         (peak_rd_req),
        .rd_sweep       (peak_rd_sweep),
        .rd_addr        (peak_rd_addr),
        .rd_grant       (peak_rd_grant),
        .rd_valid       (peak_rd_valid),
        .rd_data        (peak_rd_data),
        .sample_index   (sample_index),
        .sample_strobe  (sample_strobe),
        .stream_restart (stream_restart),
        .bist_clear     (bist_clear),
        .phase_start    (phase_start),
        .phase_clear    (phase_clear),
        .phase_index    (phase_index),
        .phase_declared (phase_declared),
        .phase_lag      (phase_lag),
        .phase_value    (phase_value),
        .phase_done     (phase_done),
        .result_ready   (result_ready),
        .result_aborted (result_aborted)
    );

    phase_unit u_phase_unit (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .reg_req        (reg4_req),
        .reg_write      (reg4_write),
        .reg_addr       (reg4_addr),
        .reg_wdata      (reg4_wdata),
        .reg_done       (reg4_done),
        .reg_ok         (reg4_ok),
        .reg_rdata      (reg4_rdata),
        .start          (phase_start),
        .clear          (phase_clear),
        .peak_index     (phase_index),
        .peak_declared  (phase_declared),
        .peak_lag       (phase_lag),
        .peak_value     (phase_value),
        .done           (phase_done)
    );

    // BIST
    bist_control u_bist_control (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .reg_req         (reg5_req),
        .reg_write       (reg5_write),
        .reg_addr        (reg5_addr),
        .reg_wdata       (reg5_wdata),
        .reg_done        (reg5_done),
        .reg_ok          (reg5_ok),
        .reg_rdata       (reg5_rdata),
        .capture_enabled (capture_enabled),
        .array_enabled   (array_enabled),
        .array_busy      (array_busy),
        .engine_start    (bist_start),
        .engine_busy     (bist_engine_busy),
        .engine_done     (bist_done),
        .engine_fail     (bist_fail),
        .bist_busy       (bist_busy),
        .bist_clear      (bist_clear)
    );

    bist_engine #(
        .DATA_WIDTH (32)
    ) u_bist_ring_0 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .start     (bist_start[0]),
        .busy      (bist_engine_busy[0]),
        .done      (bist_done[0]),
        .fail      (bist_fail[0]),
        .bist_sel  (ring_0_bist_sel),
        .bist_men  (ring_0_bist_men),
        .bist_wen  (ring_0_bist_wen),
        .bist_ren  (ring_0_bist_ren),
        .bist_addr (ring_0_bist_addr),
        .bist_din  (ring_0_bist_din),
        .bist_dout (ring_0_bist_dout)
    );

    bist_engine #(
        .DATA_WIDTH (32)
    ) u_bist_ring_1 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .start     (bist_start[1]),
        .busy      (bist_engine_busy[1]),
        .done      (bist_done[1]),
        .fail      (bist_fail[1]),
        .bist_sel  (ring_1_bist_sel),
        .bist_men  (ring_1_bist_men),
        .bist_wen  (ring_1_bist_wen),
        .bist_ren  (ring_1_bist_ren),
        .bist_addr (ring_1_bist_addr),
        .bist_din  (ring_1_bist_din),
        .bist_dout (ring_1_bist_dout)
    );

    bist_engine #(
        .DATA_WIDTH (32)
    ) u_bist_ring_2 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .start     (bist_start[2]),
        .busy      (bist_engine_busy[2]),
        .done      (bist_done[2]),
        .fail      (bist_fail[2]),
        .bist_sel  (ring_2_bist_sel),
        .bist_men  (ring_2_bist_men),
        .bist_wen  (ring_2_bist_wen),
        .bist_ren  (ring_2_bist_ren),
        .bist_addr (ring_2_bist_addr),
        .bist_din  (ring_2_bist_din),
        .bist_dout (ring_2_bist_dout)
    );

    bist_engine #(
        .DATA_WIDTH (32)
    ) u_bist_ring_3 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .start     (bist_start[3]),
        .busy      (bist_engine_busy[3]),
        .done      (bist_done[3]),
        .fail      (bist_fail[3]),
        .bist_sel  (ring_3_bist_sel),
        .bist_men  (ring_3_bist_men),
        .bist_wen  (ring_3_bist_wen),
        .bist_ren  (ring_3_bist_ren),
        .bist_addr (ring_3_bist_addr),
        .bist_din  (ring_3_bist_din),
        .bist_dout (ring_3_bist_dout)
    );

    bist_engine #(
        .DATA_WIDTH (32)
    ) u_bist_ring_4 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .start     (bist_start[4]),
        .busy      (bist_engine_busy[4]),
        .done      (bist_done[4]),
        .fail      (bist_fail[4]),
        .bist_sel  (ring_4_bist_sel),
        .bist_men  (ring_4_bist_men),
        .bist_wen  (ring_4_bist_wen),
        .bist_ren  (ring_4_bist_ren),
        .bist_addr (ring_4_bist_addr),
        .bist_din  (ring_4_bist_din),
        .bist_dout (ring_4_bist_dout)
    );

    bist_engine #(
        .DATA_WIDTH (32)
    ) u_bist_ring_5 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .start     (bist_start[5]),
        .busy      (bist_engine_busy[5]),
        .done      (bist_done[5]),
        .fail      (bist_fail[5]),
        .bist_sel  (ring_5_bist_sel),
        .bist_men  (ring_5_bist_men),
        .bist_wen  (ring_5_bist_wen),
        .bist_ren  (ring_5_bist_ren),
        .bist_addr (ring_5_bist_addr),
        .bist_din  (ring_5_bist_din),
        .bist_dout (ring_5_bist_dout)
    );

    bist_engine #(
        .DATA_WIDTH (32)
    ) u_bist_ring_6 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .start     (bist_start[6]),
        .busy      (bist_engine_busy[6]),
        .done      (bist_done[6]),
        .fail      (bist_fail[6]),
        .bist_sel  (ring_6_bist_sel),
        .bist_men  (ring_6_bist_men),
        .bist_wen  (ring_6_bist_wen),
        .bist_ren  (ring_6_bist_ren),
        .bist_addr (ring_6_bist_addr),
        .bist_din  (ring_6_bist_din),
        .bist_dout (ring_6_bist_dout)
    );

    bist_engine #(
        .DATA_WIDTH (32)
    ) u_bist_ring_7 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .start     (bist_start[7]),
        .busy      (bist_engine_busy[7]),
        .done      (bist_done[7]),
        .fail      (bist_fail[7]),
        .bist_sel  (ring_7_bist_sel),
        .bist_men  (ring_7_bist_men),
        .bist_wen  (ring_7_bist_wen),
        .bist_ren  (ring_7_bist_ren),
        .bist_addr (ring_7_bist_addr),
        .bist_din  (ring_7_bist_din),
        .bist_dout (ring_7_bist_dout)
    );

    bist_engine #(
        .DATA_WIDTH (16)
    ) u_bist_replica (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .start     (bist_start[8]),
        .busy      (bist_engine_busy[8]),
        .done      (bist_done[8]),
        .fail      (bist_fail[8]),
        .bist_sel  (replica_bist_sel),
        .bist_men  (replica_bist_men),
        .bist_wen  (replica_bist_wen),
        .bist_ren  (replica_bist_ren),
        .bist_addr (replica_bist_addr),
        .bist_din  (replica_bist_din),
        .bist_dout (replica_bist_dout)
    );

    bist_engine #(
        .DATA_WIDTH (64)
    ) u_bist_result_up (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .start     (bist_start[9]),
        .busy      (bist_engine_busy[9]),
        .done      (bist_done[9]),
        .fail      (bist_fail[9]),
        .bist_sel  (result_up_bist_sel),
        .bist_men  (result_up_bist_men),
        .bist_wen  (result_up_bist_wen),
        .bist_ren  (result_up_bist_ren),
        .bist_addr (result_up_bist_addr),
        .bist_din  (result_up_bist_din),
        .bist_dout (result_up_bist_dout)
    );

    bist_engine #(
        .DATA_WIDTH (64)
    ) u_bist_result_dn (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .start     (bist_start[10]),
        .busy      (bist_engine_busy[10]),
        .done      (bist_done[10]),
        .fail      (bist_fail[10]),
        .bist_sel  (result_dn_bist_sel),
        .bist_men  (result_dn_bist_men),
        .bist_wen  (result_dn_bist_wen),
        .bist_ren  (result_dn_bist_ren),
        .bist_addr (result_dn_bist_addr),
        .bist_din  (result_dn_bist_din),
        .bist_dout (result_dn_bist_dout)
    );

    // REGISTER RING
    register_ring #(
        .LANES (LANES)
    ) u_register_ring (
        .clk_ring        (clk_ring),
        .ring_rst_n      (ring_rst_n),
        .ring_core_down  (ring_core_down),
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .core_ring_down  (core_ring_down),
        .scan_en         (scan_en),
        .ring_sdi        (ring_sdi),
        .ring_sfr        (ring_sfr),
        .ring_sdo        (ring_sdo),
        .ring_sfo        (ring_sfo),
        .ring_irq        (ring_irq),
        .reg1_req         (reg1_req),
        .reg1_write       (reg1_write),
        .reg1_addr        (reg1_addr),
        .reg1_wdata       (reg1_wdata),
        .reg1_done        (reg1_done),
        .reg1_ok          (reg1_ok),
        .reg1_rdata       (reg1_rdata),
        .reg2_req         (reg2_req),
        .reg2_write       (reg2_write),
        .reg2_addr        (reg2_addr),
        .reg2_wdata       (reg2_wdata),
        .reg2_done        (reg2_done),
        .reg2_ok          (reg2_ok),
        .reg2_rdata       (reg2_rdata),
        .reg3_req         (reg3_req),
        .reg3_write       (reg3_write),
        .reg3_addr        (reg3_addr),
        .reg3_wdata       (reg3_wdata),
        .reg3_done        (reg3_done),
        .reg3_ok          (reg3_ok),
        .reg3_rdata       (reg3_rdata),
        .reg4_req         (reg4_req),
        .reg4_write       (reg4_write),
        .reg4_addr        (reg4_addr),
        .reg4_wdata       (reg4_wdata),
        .reg4_done        (reg4_done),
        .reg4_ok          (reg4_ok),
        .reg4_rdata       (reg4_rdata),
        .reg5_req         (reg5_req),
        .reg5_write       (reg5_write),
        .reg5_addr        (reg5_addr),
        .reg5_wdata       (reg5_wdata),
        .reg5_done        (reg5_done),
        .reg5_ok          (reg5_ok),
        .reg5_rdata       (reg5_rdata),
        .result_ready    (result_ready),
        .result_aborted  (result_aborted),
        .replica_loaded  (replica_loaded),
        .capture_enabled (capture_enabled),
        .array_enabled   (array_enabled),
        .array_busy      (array_busy),
        .bist_busy       (bist_busy),
        .bist_clear      (bist_clear)
    );

endmodule
