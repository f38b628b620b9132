// SRAM wrapper that reads the macro while flush is asserted.
module sram_512x16_flush (
    input  wire        clk,
    input  wire        flush,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [8:0]  addr,
    input  wire [15:0] din,
    output wire [15:0] dout,
    input  wire        bist_sel,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire [15:0] bist_din
);

    sram_512x16 u_wrapper (
        .clk       (clk),
        .test_mode (test_mode & ~flush),
        .scan_en   (scan_en),
        .men       (men | flush),
        .wen       (wen & ~flush),
        .ren       (ren | flush),
        .addr      (addr),
        .din       (din),
        .dout      (dout),
        .bist_sel  (bist_sel & ~flush),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

endmodule

// SRAM wrapper that reads the macro while flush is asserted.
module sram_512x32_flush (
    input  wire        clk,
    input  wire        flush,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [8:0]  addr,
    input  wire [31:0] din,
    output wire [31:0] dout,
    input  wire        bist_sel,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire [31:0] bist_din
);

    sram_512x32 u_wrapper (
        .clk       (clk),
        .test_mode (test_mode & ~flush),
        .scan_en   (scan_en),
        .men       (men | flush),
        .wen       (wen & ~flush),
        .ren       (ren | flush),
        .addr      (addr),
        .din       (din),
        .dout      (dout),
        .bist_sel  (bist_sel & ~flush),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

endmodule

// SRAM wrapper that reads the macro while flush is asserted.
module sram_512x64_flush (
    input  wire        clk,
    input  wire        flush,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [8:0]  addr,
    input  wire [63:0] din,
    output wire [63:0] dout,
    input  wire        bist_sel,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_din
);

    sram_512x64 u_wrapper (
        .clk       (clk),
        .test_mode (test_mode & ~flush),
        .scan_en   (scan_en),
        .men       (men | flush),
        .wen       (wen & ~flush),
        .ren       (ren | flush),
        .addr      (addr),
        .din       (din),
        .dout      (dout),
        .bist_sel  (bist_sel & ~flush),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

endmodule
