// Reads the results beside a declared peak and divides out its fractional lag.
module peak_interpolator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        abort,
    input  wire [15:0] pending,     // entries waiting for their reads
    output reg  [3:0]  index,
    input  wire [5:0]  peak_lag,    // lag n of entry index, modulo 64
    output wire        rd_req,
    output wire        rd_sweep,
    output wire [8:0]  rd_addr,
    input  wire        rd_grant,
    input  wire        rd_valid,
    input  wire [25:0] rd_i,
    input  wire [25:0] rd_q,
    output wire        value_write,
    output wire        finish,
    output wire [7:0]  fraction
);

    localparam IDLE = 3'd0;
    localparam REQUEST = 3'd1;
    localparam WAIT = 3'd2;
    localparam SETTLE = 3'd3;
    localparam LEVEL = 3'd4;
    localparam DIVIDE = 3'd5;
    localparam WRITE = 3'd6;

    reg  [2:0]  state;
    reg  [1:0]  read;           // 0, 1, 2 for lags n - 1, n, n + 1
    reg  [2:0]  step;
    wire [25:0] read_level;

    // NEXT ENTRY
    reg [3:0] first_pending;
    integer   k;

    always @(*) begin
        first_pending = 4'd0;
        for (k = 15; k >= 0; k = k - 1) begin
            if (pending[k]) begin
                first_pending = k[3:0];
            end
        end
    end

    // SEQUENCE
    // The work on an entry is dropped once the entry leaves READ, which a larger maximum does at
    // any step, the cycle that loads index included; the entry then waits to be promoted again.
    // An abort can leave a granted read in flight. Every abort passes through IDLE, so that read's
    // data arrives in IDLE or REQUEST, where rd_valid is ignored.
    wire dropped = (state != IDLE) & ~pending[index];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else if (abort | dropped) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (pending != 16'd0) begin
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (rd_grant) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (rd_valid) begin
                        state <= SETTLE;
                    end
                end
                SETTLE: begin
                    state <= LEVEL;
                end
                LEVEL: begin
                    state <= (read == 2'd2) ? DIVIDE : REQUEST;
                end
                DIVIDE: begin
                    if (step == 3'd7) begin
                        state <= WRITE;
                    end
                end
                default: begin  // WRITE
                    state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= 4'd0;
            read <= 2'd0;
            step <= 3'd0;
        end else if (state == IDLE) begin
            index <= first_pending;
            read <= 2'd0;
            step <= 3'd0;
        end else if (state == LEVEL) begin
            read <= read + 2'd1;
        end else if (state == DIVIDE) begin
            step <= step + 3'd1;
        end
    end

    assign finish = state == WRITE;

    // RESULT READS
    wire [5:0] read_offset = peak_lag + {4'd0, read} - 6'd1;

    assign rd_req = state == REQUEST;
    assign rd_sweep = index[0];
    assign rd_addr = {index[3:1], read_offset};
    assign value_write = (state == WAIT) & rd_valid & (read == 2'd1);

    peak_magnitude u_magnitude (
        .clk       (clk),
        .in_i      (rd_i),
        .in_q      (rd_q),
        .magnitude (read_level)
    );

    // DIVISION
    // The quotient bit of weight 128 only flags a clamp, so the loop runs 8 steps with the
    // remainder starting below the divisor whenever the result is in range.
    reg  [25:0] level_before;
    reg  [25:0] level_centre;
    reg         negative;
    reg  [27:0] remainder;
    reg  [28:0] divisor;
    reg  [7:0]  quotient;

    wire [26:0] numerator = {1'b0, read_level} - {1'b0, level_before};
    wire [26:0] numerator_abs = numerator[26] ? -numerator : numerator;
    wire [28:0] curvature = {2'b00, level_centre, 1'b0} - {3'b000, level_before} - {3'b000, read_level};
    wire [28:0] trial = {1'b0, remainder} - divisor;
    wire        accept = ~trial[28];

    wire before_load = (state == LEVEL) & (read == 2'd0);
    wire centre_load = (state == LEVEL) & (read == 2'd1);
    wire divisor_load = (state == LEVEL) & (read == 2'd2);
    wire dividing = state == DIVIDE;
    wire level_before_clk;
    wire level_centre_clk;
    wire divisor_clk;
    wire remainder_clk;
    wire quotient_clk;

    clock_gate u_level_before_gate (
        .clk         (clk),
        .enable      (before_load),
        .test_enable (scan_en),
        .gated_clk   (level_before_clk)
    );

    clock_gate u_level_centre_gate (
        .clk         (clk),
        .enable      (centre_load),
        .test_enable (scan_en),
        .gated_clk   (level_centre_clk)
    );

    clock_gate u_divisor_gate (
        .clk         (clk),
        .enable      (divisor_load),
        .test_enable (scan_en),
        .gated_clk   (divisor_clk)
    );

    clock_gate u_remainder_gate (
        .clk         (clk),
        .enable      (divisor_load | dividing),
        .test_enable (scan_en),
        .gated_clk   (remainder_clk)
    );

    clock_gate u_quotient_gate (
        .clk         (clk),
        .enable      (dividing),
        .test_enable (scan_en),
        .gated_clk   (quotient_clk)
    );

    always @(posedge level_before_clk) begin
        level_before <= read_level;
    end

    always @(posedge level_centre_clk) begin
        level_centre <= read_level;
    end

    always @(posedge divisor_clk) begin
        negative <= numerator[26];
        divisor <= curvature;
    end

    always @(posedge remainder_clk) begin
        if (dividing) begin
            remainder <= {accept ? trial[26:0] : remainder[26:0], 1'b0};
        end else begin
            remainder <= {1'b0, numerator_abs};
        end
    end

    always @(posedge quotient_clk) begin
        quotient <= {quotient[6:0], accept};
    end

    // FRACTION
    wire       flat = divisor[28] | (divisor == 29'd0);
    wire [7:0] clamped = negative ? 8'h80 : 8'h7f;
    wire [7:0] in_range = negative ? -{1'b0, quotient[6:0]} : {1'b0, quotient[6:0]};

    assign fraction = flat ? 8'd0 : (quotient[7] ? clamped : in_range);

endmodule
