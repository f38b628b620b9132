// Sample ring SRAM wrapper with the BIST port guard and a data-out register at the macro pins.
module sram_512x32 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [8:0]  addr,
    input  wire [31:0] din,
    output reg  [31:0] dout,
    input  wire        bist_sel,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire [31:0] bist_din
);

    // BIST ENABLE GUARD
    // Both enables stay low for one cycle on each side of an A_BIST_EN change, as the datasheet asks.
    reg  bist_en_q;
    reg  bist_en_qq;
    wire guard = (bist_sel != bist_en_q) || (bist_en_q != bist_en_qq);

    always @(posedge clk) begin
        bist_en_q <= bist_sel & ~test_mode;
        bist_en_qq <= bist_en_q;
    end

    wire macro_men = men & ~guard & ~test_mode;
    wire macro_bist_men = bist_men & ~guard & ~test_mode;
    wire [31:0] macro_dout;

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en_q),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({32{1'b1}})
    );

    // READ STROBE
    // The strobe is taken from the macro pins after the guard, because the macro changes A_DOUT only
    // on an edge that samples MEN and REN high on the port that A_BIST_EN selects.
    reg  macro_read_q;
    wire macro_read = bist_en_q ? (macro_bist_men & bist_ren) : (macro_men & ren);

    always @(posedge clk) begin
        macro_read_q <= macro_read;
    end

    // OUTPUT REGISTER
    wire dout_clk;

    clock_gate u_dout_gate (
        .clk         (clk),
        .enable      (macro_read_q),
        .test_enable (scan_en),
        .gated_clk   (dout_clk)
    );

    always @(posedge dout_clk) begin
        dout <= macro_dout;
    end

endmodule
