// Shared add-and-shift datapath for the conjugate product, the vectoring CORDIC and the lag correction.
module phase_cordic (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        load_x,        // x = product
    input  wire        add_x,         // x = x + product
    input  wire        load_y,        // y = product
    input  wire        subtract_y,    // y = y - product
    input  wire        rotate,        // turn into the right half plane
    input  wire        iterate,       // one CORDIC step
    input  wire        correct,       // angle = angle - product
    input  wire [3:0]  step,
    input  wire [31:0] product,
    output reg  [15:0] angle
);

    reg signed [31:0] x;
    reg signed [31:0] y;

    // ARCTANGENT TABLE
    reg [13:0] arctangent;

    always @(*) begin
        case (step)
            4'd0: arctangent = 14'd8192;
            4'd1: arctangent = 14'd4836;
            4'd2: arctangent = 14'd2555;
            4'd3: arctangent = 14'd1297;
            4'd4: arctangent = 14'd651;
            4'd5: arctangent = 14'd326;
            4'd6: arctangent = 14'd163;
            4'd7: arctangent = 14'd81;
            4'd8: arctangent = 14'd41;
            4'd9: arctangent = 14'd20;
            4'd10: arctangent = 14'd10;
            4'd11: arctangent = 14'd5;
            4'd12: arctangent = 14'd3;
            4'd13: arctangent = 14'd1;
            4'd14: arctangent = 14'd1;
            4'd15: arctangent = 14'd0;
        endcase
    end

    // X AND Y
    // The half-plane turn uses the same adders with a zero base and step 0, so that
    // (y, -x) and (-y, x) come out of the usual x + (y >>> i) and y - (x >>> i).
    wire        turning = rotate | iterate;
    wire        y_negative = y[31];
    wire [31:0] x_shifted = x >>> step;
    wire [31:0] y_shifted = y >>> step;

    wire [31:0] x_base = (load_x | rotate) ? 32'd0 : x;
    wire [31:0] x_operand = (load_x | add_x) ? product : y_shifted;
    wire        x_subtract = turning & y_negative;
    wire [31:0] x_next = x_subtract ? x_base - x_operand : x_base + x_operand;
    wire        x_write = load_x | add_x | iterate | (rotate & x[31]);

    wire [31:0] y_base = (load_y | rotate) ? 32'd0 : y;
    wire [31:0] y_operand = (load_y | subtract_y) ? product : x_shifted;
    wire        y_subtract = subtract_y | (turning & ~y_negative);
    wire [31:0] y_next = y_subtract ? y_base - y_operand : y_base + y_operand;
    wire        y_write = load_y | subtract_y | iterate | (rotate & x[31]);

    wire x_clk;
    wire y_clk;

    clock_gate u_x_gate (
        .clk         (clk),
        .enable      (x_write),
        .test_enable (scan_en),
        .gated_clk   (x_clk)
    );

    clock_gate u_y_gate (
        .clk         (clk),
        .enable      (y_write),
        .test_enable (scan_en),
        .gated_clk   (y_clk)
    );

    always @(posedge x_clk) begin
        x <= x_next;
    end

    always @(posedge y_clk) begin
        y <= y_next;
    end

    // ANGLE
    wire [15:0] start_angle = x[31] ? (y_negative ? 16'hc000 : 16'h4000) : 16'h0000;
    wire [15:0] angle_step = {2'b00, arctangent};

    wire angle_clk;

    clock_gate u_angle_gate (
        .clk         (clk),
        .enable      (rotate | iterate | correct),
        .test_enable (scan_en),
        .gated_clk   (angle_clk)
    );

    always @(posedge angle_clk) begin
        if (rotate) begin
            angle <= start_angle;
        end else if (iterate) begin
            angle <= y_negative ? angle - angle_step : angle + angle_step;
        end else begin
            angle <= angle - product[15:0];
        end
    end

endmodule
