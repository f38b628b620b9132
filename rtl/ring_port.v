// Core side of one ring node handshake, driving that node's register bus.
module ring_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_down,
    input  wire        scan_en,
    input  wire        request,
    input  wire        write,
    input  wire [5:0]  address,
    input  wire [31:0] wdata,
    output reg         ack,
    output reg         ok,
    output reg  [31:0] rdata,
    output reg         reg_req,
    output wire        reg_write,
    output wire [5:0]  reg_addr,
    output wire [31:0] reg_wdata,
    input  wire        reg_done,
    input  wire        reg_ok,
    input  wire [31:0] reg_rdata
);

    // REQUEST
    wire request_sync;

    sync_2ff u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // The ring side holds the command and data stable until it has seen the acknowledge.
    assign reg_write = write;
    assign reg_addr = address;
    assign reg_wdata = wdata;

    // HANDSHAKE
    reg started;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            reg_req <= 1'b0;
            ack <= 1'b0;
        end else if (ring_down) begin
            started <= 1'b0;
            reg_req <= 1'b0;
            ack <= 1'b0;
        end else begin
            started <= request_sync;
            reg_req <= request_sync & ~started;
            ack <= request_sync & (ack | reg_done);
        end
    end

    // ANSWER
    // The answer has no reset and changes only on reg_done, which comes while ack is low.
    wire answer_clk;

    clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (reg_done),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
    );

    always @(posedge answer_clk) begin
        ok <= reg_ok;
        rdata <= reg_rdata;
    end

endmodule
