// Macro with its array abstracted: the output latch loads only on a read.
module RM_IHPSG13_1P_512x16_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [15:0] A_DIN,
    input  wire        A_DLY,
    output reg  [15:0] A_DOUT,
    input  wire [15:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [15:0] A_BIST_DIN,
    input  wire [15:0] A_BIST_BM
);

    wire [15:0] read_data;
    wire        read = A_BIST_EN ? A_BIST_MEN & A_BIST_REN : A_MEN & A_REN;

    sram_array_512x16 u_array (
        .men       (A_MEN),
        .wen       (A_WEN),
        .ren       (A_REN),
        .addr      (A_ADDR),
        .din       (A_DIN),
        .dly       (A_DLY),
        .bm        (A_BM),
        .bist_en   (A_BIST_EN),
        .bist_men  (A_BIST_MEN),
        .bist_wen  (A_BIST_WEN),
        .bist_ren  (A_BIST_REN),
        .bist_addr (A_BIST_ADDR),
        .bist_din  (A_BIST_DIN),
        .bist_bm   (A_BIST_BM),
        .read_data (read_data)
    );

    // Both wrappers tie A_BIST_CLK to A_CLK, so one clock serves both ports.
    always @(posedge A_CLK) begin
        if (read) begin
            A_DOUT <= read_data;
        end
    end

endmodule

// Macro with its array abstracted: the output latch loads only on a read.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output reg  [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM
);

    wire [31:0] read_data;
    wire        read = A_BIST_EN ? A_BIST_MEN & A_BIST_REN : A_MEN & A_REN;

    sram_array_512x32 u_array (
        .men       (A_MEN),
        .wen       (A_WEN),
        .ren       (A_REN),
        .addr      (A_ADDR),
        .din       (A_DIN),
        .dly       (A_DLY),
        .bm        (A_BM),
        .bist_en   (A_BIST_EN),
        .bist_men  (A_BIST_MEN),
        .bist_wen  (A_BIST_WEN),
        .bist_ren  (A_BIST_REN),
        .bist_addr (A_BIST_ADDR),
        .bist_din  (A_BIST_DIN),
        .bist_bm   (A_BIST_BM),
        .read_data (read_data)
    );

    // Both wrappers tie A_BIST_CLK to A_CLK, so one clock serves both ports.
    always @(posedge A_CLK) begin
        if (read) begin
            A_DOUT <= read_data;
        end
    end

endmodule

// Macro with its array abstracted: the output latch loads only on a read.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output reg  [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    wire [63:0] read_data;
    wire        read = A_BIST_EN ? A_BIST_MEN & A_BIST_REN : A_MEN & A_REN;

    sram_array_512x64 u_array (
        .men       (A_MEN),
        .wen       (A_WEN),
        .ren       (A_REN),
        .addr      (A_ADDR),
        .din       (A_DIN),
        .dly       (A_DLY),
        .bm        (A_BM),
        .bist_en   (A_BIST_EN),
        .bist_men  (A_BIST_MEN),
        .bist_wen  (A_BIST_WEN),
        .bist_ren  (A_BIST_REN),
        .bist_addr (A_BIST_ADDR),
        .bist_din  (A_BIST_DIN),
        .bist_bm   (A_BIST_BM),
        .read_data (read_data)
    );

    // Both wrappers tie A_BIST_CLK to A_CLK, so one clock serves both ports.
    always @(posedge A_CLK) begin
        if (read) begin
            A_DOUT <= read_data;
        end
    end

endmodule
