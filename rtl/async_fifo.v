// Eight-word asynchronous FIFO from the ADC clock to the core clock, with Gray pointers.
module async_fifo (
    input  wire        wr_clk,
    input  wire        wr_rst_n,
    input  wire        wr_clear,  // read side in reset
    input  wire        wr_en,
    input  wire [22:0] wr_data,
    output reg         wr_full,
    input  wire        rd_clk,
    input  wire        rd_rst_n,
    input  wire        rd_clear,  // write side in reset
    input  wire        rd_en,
    output wire [22:0] rd_data,
    output reg         rd_empty
);

    // STORAGE
    reg  [22:0] storage [0:7];
    reg  [3:0]  wr_bin;
    reg  [3:0]  rd_bin;
    wire        write = wr_en & ~wr_full;

    always @(posedge wr_clk) begin
        if (write) begin
            storage[wr_bin[2:0]] <= wr_data;
        end
    end

    assign rd_data = storage[rd_bin[2:0]];

    // POINTER SYNCHRONIZERS
    reg  [3:0] wr_gray;
    reg  [3:0] rd_gray;
    wire [3:0] rd_gray_seen;
    wire [3:0] wr_gray_seen;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_sync
            sync_2ff u_rd_gray_sync (
                .clk   (wr_clk),
                .rst_n (wr_rst_n),
                .d     (rd_gray[i]),
                .q     (rd_gray_seen[i])
            );

            sync_2ff u_wr_gray_sync (
                .clk   (rd_clk),
                .rst_n (rd_rst_n),
                .d     (wr_gray[i]),
                .q     (wr_gray_seen[i])
            );
        end
    endgenerate

    // WRITE POINTER
    wire [3:0] wr_bin_next = wr_bin + {3'b000, write};
    wire [3:0] wr_gray_next = wr_bin_next ^ {1'b0, wr_bin_next[3:1]};

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin <= 4'd0;
            wr_gray <= 4'd0;
            wr_full <= 1'b0;
        end else if (wr_clear) begin
            wr_bin <= 4'd0;
            wr_gray <= 4'd0;
            wr_full <= 1'b0;
        end else begin
            wr_bin <= wr_bin_next;
            wr_gray <= wr_gray_next;
            wr_full <= (wr_gray_next == {~rd_gray_seen[3:2], rd_gray_seen[1:0]});
        end
    end

    // READ POINTER
    wire       read = rd_en & ~rd_empty;
    wire [3:0] rd_bin_next = rd_bin + {3'b000, read};
    wire [3:0] rd_gray_next = rd_bin_next ^ {1'b0, rd_bin_next[3:1]};

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin <= 4'd0;
            rd_gray <= 4'd0;
            rd_empty <= 1'b1;
        end else if (rd_clear) begin
            rd_bin <= 4'd0;
            rd_gray <= 4'd0;
            rd_empty <= 1'b1;
        end else begin
            rd_bin <= rd_bin_next;
            rd_gray <= rd_gray_next;
            rd_empty <= (rd_gray_next == wr_gray_seen);
        end
    end

endmodule
