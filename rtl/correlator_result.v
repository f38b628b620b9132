// Result memory of one sweep, 64 lags per channel.
module correlator_result (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        read_en,
    input  wire        write_en,
    input  wire [8:0]  addr,
    input  wire [63:0] din,
    output wire [63:0] dout,         // two cycles after read_en
    input  wire        bist_sel,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_din
);

    sram_512x64 u_sram (
        .clk       (clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .men       (read_en | write_en),
        .wen       (write_en),
        .ren       (read_en),
        .addr      (addr),
        .din       (din),
        .dout      (dout),
        .bist_sel  (bist_sel),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

endmodule
