// Sample ring of one channel: a one-word write buffer in front of its 512x32 SRAM.
module sample_ring (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        wr_en,
    input  wire [8:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire        rd_en,
    input  wire [8:0]  rd_addr,
    output wire [31:0] rd_data,
    input  wire        bist_sel,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire [31:0] bist_din,
    output wire [31:0] bist_dout
);

    // WRITE BUFFER
    // A write that meets a read waits here for the first cycle without a read. Bits 31:27 of a
    // baseband word are zero, so they are not kept.
    reg        buffer_valid;
    reg [8:0]  buffer_addr;
    reg [26:0] buffer_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_valid <= 1'b0;
        end else begin
            buffer_valid <= rd_en & (buffer_valid | wr_en);
        end
    end

    wire buffer_clk;

    clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (wr_en),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    always @(posedge buffer_clk) begin
        buffer_addr <= wr_addr;
        buffer_data <= wr_data[26:0];
    end

    // SRAM
    wire        write_now = ~rd_en & (wr_en | buffer_valid);
    wire [8:0]  write_addr = buffer_valid ? buffer_addr : wr_addr;
    wire [31:0] write_data = {5'd0, buffer_valid ? buffer_data : wr_data[26:0]};

    sram_512x32 u_sram (
        .clk       (clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .men       (rd_en | write_now),
        .wen       (write_now),
        .ren       (rd_en),
        .addr      (rd_en ? rd_addr : write_addr),
        .din       (write_data),
        .dout      (rd_data),
        .bist_sel  (bist_sel),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    assign bist_dout = rd_data;

endmodule
