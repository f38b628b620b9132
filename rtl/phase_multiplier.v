// Signed 16 x 16 multiplier that adds one partial product per cycle.
module phase_multiplier (
    input  wire        clk,
    input  wire        load,
    input  wire        run,
    input  wire        last,          // sign bit of the multiplier, subtracted
    input  wire [15:0] multiplicand,
    input  wire [15:0] multiplier,
    output wire [31:0] product
);

    reg  [16:0] high;
    reg  [15:0] low;

    wire [16:0] addend = {multiplicand[15], multiplicand};
    wire [16:0] sum = last ? high - addend : high + addend;
    wire [16:0] partial = low[0] ? sum : high;

    always @(posedge clk) begin
        if (load) begin
            high <= 17'd0;
            low <= multiplier;
        end else if (run) begin
            high <= {partial[16], partial[16:1]};
            low <= {partial[0], low[15:1]};
        end
    end

    assign product = {high[15:0], low};

endmodule
