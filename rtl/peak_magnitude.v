// Magnitude estimate of one complex result, the larger part plus half the smaller.
module peak_magnitude (
    input  wire        clk,
    input  wire [25:0] in_i,
    input  wire [25:0] in_q,
    output reg  [25:0] magnitude
);

    // ABSOLUTE VALUES
    reg [25:0] abs_i;
    reg [25:0] abs_q;

    always @(posedge clk) begin
        abs_i <= in_i[25] ? -in_i : in_i;
        abs_q <= in_q[25] ? -in_q : in_q;
    end

    // LARGER PLUS HALF THE SMALLER
    wire        i_larger = abs_i >= abs_q;
    wire [25:0] larger = i_larger ? abs_i : abs_q;
    wire [25:0] smaller = i_larger ? abs_q : abs_i;

    always @(posedge clk) begin
        magnitude <= larger + {1'b0, smaller[25:1]};
    end

endmodule
