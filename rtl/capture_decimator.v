// Polyphase fs/4 mixer and 16-tap decimator for eight interleaved channels.
module capture_decimator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        sample_valid,
    input  wire        sample_start,  // first sample of a stream, n = 0
    input  wire [1:0]  sample_phase,  // n mod 4 unless sample_start
    input  wire [15:0] sample_data,
    input  wire        sample_ovr,
    output wire [11:0] result_i,      // valid the cycle after a phase 3 sample
    output wire [11:0] result_q,
    output wire        result_ovr
);

    // CHANNEL STATE
    // One entry per channel, rotated by one position for every sample, so the head is always the
    // channel of the sample in hand. Partial sums one, two and three outputs ahead are kept for
    // I and Q, each just wide enough for full-scale input and the rounding constant.
    reg signed [26:0] i_part1 [0:7];
    reg signed [24:0] i_part2 [0:7];
    reg signed [19:0] i_part3 [0:7];
    reg signed [26:0] q_part1 [0:7];
    reg signed [25:0] q_part2 [0:7];
    reg signed [21:0] q_part3 [0:7];
    reg signed [15:0] i_hold [0:7];  // sample 4m, then the I result
    reg signed [15:0] q_hold [0:7];  // sample 4m + 1
    reg               over [0:7];

    // TAP PAIRS
    // At phase 2 the pairs act on samples 4m and 4m + 2 (I), at phase 3 on 4m + 3 and 4m + 1 (Q).
    // The taps are symmetric, so Q takes the same pairs in reverse slot order. Pairs 0 and 2 are
    // kept without their zero low bits. The operand select ignores sample_start to keep it off
    // the multiplier path, which is safe because a first sample takes no pair.
    wire               q_phase = (sample_phase == 2'd3);
    wire signed [15:0] first = q_phase ? sample_data : i_hold[0];
    wire signed [15:0] second = q_phase ? q_hold[0] : sample_data;

    wire signed [19:0] pair0 = 20'sd7 * first + 20'sd2 * second;      // times 4
    wire signed [25:0] pair1 = 26'sd389 * first - 26'sd207 * second;
    wire signed [23:0] pair2 = 24'sd50 * first - 24'sd159 * second;   // times 2
    wire signed [19:0] pair3 = 20'sd3 * second - 20'sd7 * first;

    reg               step_valid;
    reg  [1:0]        step_phase;
    reg  [15:0]       step_sample;
    reg               step_ovr;
    reg signed [19:0] step_pair0;
    reg signed [25:0] step_pair1;
    reg signed [23:0] step_pair2;
    reg signed [19:0] step_pair3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
        end else begin
            step_valid <= sample_valid;
        end
    end

    always @(posedge clk) begin
        step_phase <= sample_start ? 2'd0 : sample_phase;
        step_sample <= sample_data;
        step_ovr <= sample_ovr;
        step_pair0 <= pair0;
        step_pair1 <= pair1;
        step_pair2 <= pair2;
        step_pair3 <= pair3;
    end

    // ACCUMULATE
    // The rounding constant 2^14 enters with the first term of each output, so the result is a
    // plain bit slice. Saturation is left out because the output never exceeds 1061 in magnitude.
    wire               update_i = (step_phase == 2'd2);
    wire               update_q = (step_phase == 2'd3);
    wire signed [26:0] wide0 = {{5{step_pair0[19]}}, step_pair0, 2'b00};
    wire signed [26:0] wide1 = {step_pair1[25], step_pair1};
    wire signed [26:0] wide2 = {{2{step_pair2[23]}}, step_pair2, 1'b0};
    wire signed [26:0] wide3 = {{7{step_pair3[19]}}, step_pair3};
    wire signed [26:0] add0 = update_q ? wide3 : wide0;
    wire signed [26:0] add1 = update_q ? wide2 : wide1;
    wire signed [26:0] add2 = update_q ? wide1 : wide2;
    wire signed [26:0] add3 = update_q ? wide0 : wide3;
    wire signed [26:0] part1 = update_q ? q_part1[0] : i_part1[0];
    wire signed [26:0] part2 = update_q ? {q_part2[0][25], q_part2[0]}
                                        : {{2{i_part2[0][24]}}, i_part2[0]};
    wire signed [26:0] part3 = update_q ? {{5{q_part3[0][21]}}, q_part3[0]}
                                        : {{7{i_part3[0][19]}}, i_part3[0]};
    wire signed [26:0] sum0 = part1 + add0;
    wire signed [26:0] sum1 = part2 + add1;
    wire signed [26:0] sum2 = part3 + add2;
    wire signed [26:0] sum3 = add3 + 27'sd16384;

    assign result_i = i_hold[0][11:0];
    assign result_q = sum0[26:15];
    assign result_ovr = over[0] | step_ovr;

    // STATE ROTATION
    wire    ring_clk;
    integer e;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (step_valid),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
    );

    always @(posedge ring_clk) begin
        for (e = 0; e < 7; e = e + 1) begin
            i_part1[e] <= i_part1[e + 1];
            i_part2[e] <= i_part2[e + 1];
            i_part3[e] <= i_part3[e + 1];
            q_part1[e] <= q_part1[e + 1];
            q_part2[e] <= q_part2[e + 1];
            q_part3[e] <= q_part3[e + 1];
            i_hold[e] <= i_hold[e + 1];
            q_hold[e] <= q_hold[e + 1];
            over[e] <= over[e + 1];
        end
        i_part1[7] <= update_i ? sum1 : i_part1[0];
        i_part2[7] <= update_i ? sum2[24:0] : i_part2[0];
        i_part3[7] <= update_i ? sum3[19:0] : i_part3[0];
        q_part1[7] <= update_q ? sum1 : q_part1[0];
        q_part2[7] <= update_q ? sum2[25:0] : q_part2[0];
        q_part3[7] <= update_q ? sum3[21:0] : q_part3[0];
        if (step_phase == 2'd0) begin
            i_hold[7] <= step_sample;
        end else if (update_i) begin
            i_hold[7] <= {4'd0, sum0[26:15]};
        end else begin
            i_hold[7] <= i_hold[0];
        end
        q_hold[7] <= (step_phase == 2'd1) ? step_sample : q_hold[0];
        over[7] <= step_ovr | ((step_phase != 2'd0) & over[0]);
    end

endmodule
