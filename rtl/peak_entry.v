// Running maximum and declared peak of one channel and sweep.
module peak_entry (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        clear,
    input  wire        take,        // strictly larger maximum
    input  wire        promote,     // stood for 32 lags, or window closed
    input  wire        declare,     // window closed
    input  wire        above,       // maximum exceeds THRESHOLD
    input  wire        finish,      // interpolation done
    input  wire        value_write,
    input  wire [25:0] level_in,
    input  wire [15:0] lag_in,
    input  wire [7:0]  fraction_in,
    input  wire [51:0] value_in,
    output wire        held,
    output wire        waiting,
    output wire        reading,
    output reg         declared,
    output reg  [25:0] level,
    output reg  [15:0] lag,
    output reg  [7:0]  fraction,
    output reg  [51:0] value
);

    localparam EMPTY = 2'd0;
    localparam WAIT = 2'd1;
    localparam READ = 2'd2;
    localparam DONE = 2'd3;

    // STATE
    reg [1:0] state;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= EMPTY;
        end else if (clear) begin
            state <= EMPTY;
        end else if (take) begin
            state <= WAIT;
        end else if (promote) begin
            state <= READ;
        end else if (finish) begin
            state <= DONE;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            declared <= 1'b0;
        end else if (clear) begin
            declared <= 1'b0;
        end else if (declare) begin
            declared <= above;
        end
    end

    assign held = state != EMPTY;
    assign waiting = state == WAIT;
    assign reading = state == READ;

    // PEAK DATA
    wire maximum_clk;
    wire fraction_clk;
    wire value_clk;

    clock_gate u_maximum_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (maximum_clk)
    );

    clock_gate u_fraction_gate (
        .clk         (clk),
        .enable      (finish),
        .test_enable (scan_en),
        .gated_clk   (fraction_clk)
    );

    clock_gate u_value_gate (
        .clk         (clk),
        .enable      (value_write),
        .test_enable (scan_en),
        .gated_clk   (value_clk)
    );

    always @(posedge maximum_clk) begin
        level <= level_in;
        lag <= lag_in;
    end

    always @(posedge fraction_clk) begin
        fraction <= fraction_in;
    end

    always @(posedge value_clk) begin
        value <= value_in;
    end

endmodule
