// One correlator lane, which accumulates the conjugate products of samples and taps for both sweeps.
module correlator_lane (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               enable,       // pass running
    input  wire        [23:0] sample,       // Q in 23:12, I in 11:0
    input  wire        [15:0] tap_in,       // one cycle ahead of sample
    input  wire               first,        // first tap of a slot, with sample
    output reg  signed [25:0] acc_up_i,
    output reg  signed [25:0] acc_up_q,
    output reg  signed [25:0] acc_dn_i,
    output reg  signed [25:0] acc_dn_q
);

    // CLOCK GATE
    wire lane_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // TAP COPY
    reg [15:0] tap;

    always @(posedge lane_clk) begin
        tap <= tap_in;
    end

    // PRODUCTS
    wire signed [11:0] x_i = sample[11:0];
    wire signed [11:0] x_q = sample[23:12];
    wire signed [3:0]  up_i = tap[3:0];
    wire signed [3:0]  up_q = tap[7:4];
    wire signed [3:0]  dn_i = tap[11:8];
    wire signed [3:0]  dn_q = tap[15:12];

    wire signed [15:0] up_ii = x_i * up_i;
    wire signed [15:0] up_qq = x_q * up_q;
    wire signed [15:0] up_qi = x_q * up_i;
    wire signed [15:0] up_iq = x_i * up_q;
    wire signed [15:0] dn_ii = x_i * dn_i;
    wire signed [15:0] dn_qq = x_q * dn_q;
    wire signed [15:0] dn_qi = x_q * dn_i;
    wire signed [15:0] dn_iq = x_i * dn_q;

    reg signed [16:0] up_re;
    reg signed [16:0] up_im;
    reg signed [16:0] dn_re;
    reg signed [16:0] dn_im;
    reg               restart;

    always @(posedge lane_clk) begin
        up_re <= up_ii + up_qq;
        up_im <= up_qi - up_iq;
        dn_re <= dn_ii + dn_qq;
        dn_im <= dn_qi - dn_iq;
    end

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            restart <= 1'b0;
        end else begin
            restart <= first;
        end
    end

    // ACCUMULATORS
    wire signed [25:0] add_up_i = {{9{up_re[16]}}, up_re};
    wire signed [25:0] add_up_q = {{9{up_im[16]}}, up_im};
    wire signed [25:0] add_dn_i = {{9{dn_re[16]}}, dn_re};
    wire signed [25:0] add_dn_q = {{9{dn_im[16]}}, dn_im};

    always @(posedge lane_clk) begin
        if (restart) begin
            acc_up_i <= add_up_i;
            acc_up_q <= add_up_q;
            acc_dn_i <= add_dn_i;
            acc_dn_q <= add_dn_q;
        end else begin
            acc_up_i <= acc_up_i + add_up_i;
            acc_up_q <= acc_up_q + add_up_q;
            acc_dn_i <= acc_dn_i + add_dn_i;
            acc_dn_q <= acc_dn_q + add_dn_q;
        end
    end

endmodule
