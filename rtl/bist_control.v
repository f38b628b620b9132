// BIST node registers, engine starts and the clear pulse after self-test.
module bist_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [5:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_done,
    output reg         reg_ok,
    output reg  [31:0] reg_rdata,
    input  wire        capture_enabled,
    input  wire        array_enabled,
    input  wire        array_busy,
    output reg  [10:0] engine_start,
    input  wire [10:0] engine_busy,
    input  wire [10:0] engine_done,
    input  wire [10:0] engine_fail,
    output reg         bist_busy,
    output reg         bist_clear
);

    localparam BIST_START = 6'd0;
    localparam BIST_STATUS = 6'd1;

    // REQUEST DECODE
    wire        blocked = capture_enabled | array_enabled | array_busy | bist_busy;
    wire        start_ok = reg_write && (reg_addr == BIST_START) && !blocked;
    wire        status_ok = !reg_write && (reg_addr == BIST_STATUS);
    wire        start_read_ok = !reg_write && (reg_addr == BIST_START);
    wire        start_now = reg_req && start_ok && (reg_wdata[10:0] != 11'd0);
    wire [31:0] status = {bist_busy, 4'd0, engine_fail, 5'd0, engine_done};

    // REGISTER ANSWER
    wire gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (reg_req | reg_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_done <= 1'b0;
            reg_ok <= 1'b0;
            reg_rdata <= 32'd0;
            engine_start <= 11'd0;
        end else begin
            reg_done <= reg_req;
            reg_ok <= reg_req & (start_ok | status_ok | start_read_ok);
            reg_rdata <= (reg_req & status_ok) ? status : 32'd0;
            engine_start <= (reg_req & start_ok) ? reg_wdata[10:0] : 11'd0;
        end
    end

    // BUSY AND CLEAR
    // Busy is registered for the long wires to the other units, so it is set from the accepted
    // request itself to cover the cycle of the start pulse.
    wire running = (|engine_start) | (|engine_busy);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_busy <= 1'b0;
            bist_clear <= 1'b0;
        end else begin
            bist_busy <= start_now | running;
            bist_clear <= bist_busy & !running;
        end
    end

endmodule
