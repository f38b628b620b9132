// Chip node registers: identification, scratch, status, interrupt enable and BIST completion.
module chip_registers #(
    parameter LANES = 4
) (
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
    input  wire        result_ready,
    input  wire        result_aborted,
    input  wire        replica_loaded,
    input  wire        capture_enabled,
    input  wire        array_enabled,
    input  wire        array_busy,
    input  wire        bist_busy,
    input  wire        bist_clear,
    output reg         irq_level
);

    // ADDRESS DECODE
    localparam [5:0] ID = 6'd0;
    localparam [5:0] SCRATCH = 6'd1;
    localparam [5:0] STATUS = 6'd2;
    localparam [5:0] IRQ_ENABLE = 6'd3;

    localparam [31:0] ID_VALUE = 32'hABAF0002 | (LANES << 8);

    wire readable = (reg_addr[5:2] == 4'd0);
    wire writable = (reg_addr == SCRATCH) | (reg_addr == IRQ_ENABLE);
    wire accepted = reg_write ? writable : readable;
    wire scratch_write = reg_req & reg_write & (reg_addr == SCRATCH);
    wire irq_enable_write = reg_req & reg_write & (reg_addr == IRQ_ENABLE);

    // SCRATCH
    reg  [31:0] scratch;
    wire        scratch_clk;

    clock_gate u_scratch_gate (
        .clk         (clk),
        .enable      (scratch_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (scratch_clk)
    );

    always @(posedge scratch_clk or negedge rst_n) begin
        if (!rst_n) begin
            scratch <= 32'd0;
        end else begin
            scratch <= reg_wdata;
        end
    end

    // BIST COMPLETE
    // Set by the clear pulse at the end of a BIST run and cleared once an accepted start raises busy.
    reg bist_complete;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_complete <= 1'b0;
        end else begin
            bist_complete <= bist_clear | (bist_complete & ~bist_busy);
        end
    end

    // IRQ ENABLE AND LEVEL
    // The level is registered here so that the ring clock synchronizes a glitch-free signal.
    reg irq_enable;
    reg irq_enable_bist;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable <= 1'b1;
            irq_enable_bist <= 1'b0;
            irq_level <= 1'b0;
        end else begin
            if (irq_enable_write) begin
                irq_enable <= reg_wdata[0];
                irq_enable_bist <= reg_wdata[1];
            end
            irq_level <= (irq_enable & (result_ready | result_aborted)) | (irq_enable_bist & bist_complete);
        end
    end

    // READ DATA
    wire [31:0] status = {25'd0, bist_busy, array_busy, array_enabled, capture_enabled,
                          replica_loaded, result_aborted, result_ready};
    reg  [31:0] read_value;

    always @(*) begin
        case (reg_addr[1:0])
            ID[1:0]:      read_value = ID_VALUE;
            SCRATCH[1:0]: read_value = scratch;
            STATUS[1:0]:  read_value = status;
            default:      read_value = {30'd0, irq_enable_bist, irq_enable};
        endcase
    end

    // ANSWER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_done <= 1'b0;
            reg_ok <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_done <= reg_req;
            reg_ok <= reg_req & accepted;
            reg_rdata <= (reg_req & readable & ~reg_write) ? read_value : 32'd0;
        end
    end

endmodule
