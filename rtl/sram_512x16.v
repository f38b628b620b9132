// Replica SRAM wrapper with the BIST port guard and a data-out register at the macro pins.
module sram_512x16 (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [8:0]  addr,
    input  wire [15:0] din,
    output reg  [15:0] dout,
    input  wire        bist_sel,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire [15:0] bist_din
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
    wire [15:0] macro_dout;

    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({16{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en_q),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({16{1'b1}})
    );

    // OUTPUT REGISTER
    // Not gated, because the replica is read on every tap cycle of a pass.
    always @(posedge clk) begin
        dout <= macro_dout;
    end

endmodule
