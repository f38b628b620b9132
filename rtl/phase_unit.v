// Phase of every element against the reference element, and its fractional delay.
module phase_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [5:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_done,
    output wire        reg_ok,
    output wire [31:0] reg_rdata,
    input  wire        start,
    input  wire        clear,
    output wire [3:0]  peak_index,
    input  wire        peak_declared,
    input  wire [15:0] peak_lag,
    input  wire [63:0] peak_value,
    output reg         done
);

    localparam IDLE = 3'd0;
    localparam CHECK_ELEMENT = 3'd1;
    localparam CHECK_REFERENCE = 3'd2;
    localparam LOAD = 3'd3;
    localparam MULTIPLY = 3'd4;
    localparam APPLY = 3'd5;
    localparam ROTATE = 3'd6;
    localparam ITERATE = 3'd7;

    // REGISTER WRITES
    reg [2:0]  reference;
    reg [15:0] delay_scale;
    reg [15:0] phase_per_lag;

    wire write_access = reg_req & reg_write;
    wire delay_scale_write = write_access & (reg_addr == 6'd1);
    wire phase_per_lag_write = write_access & (reg_addr == 6'd2);
    wire delay_scale_clk;
    wire phase_per_lag_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference <= 3'd0;
        end else if (write_access & (reg_addr == 6'd0)) begin
            reference <= reg_wdata[2:0];
        end
    end

    // Gates of banks with a reset also open while rst_n is low, so that the reset values load on
    // clock edges even where rst_n is already low at power-up and never falls.
    clock_gate u_delay_scale_gate (
        .clk         (clk),
        .enable      (delay_scale_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (delay_scale_clk)
    );

    clock_gate u_phase_per_lag_gate (
        .clk         (clk),
        .enable      (phase_per_lag_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (phase_per_lag_clk)
    );

    always @(posedge delay_scale_clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_scale <= 16'd0;
        end else begin
            delay_scale <= reg_wdata[15:0];
        end
    end

    always @(posedge phase_per_lag_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_per_lag <= 16'd0;
        end else begin
            phase_per_lag <= reg_wdata[15:0];
        end
    end

    // CLOCK GATE
    reg  [2:0] state;
    wire       busy = state != IDLE;
    wire       gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy | start | clear | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // SEQUENCE
    // Each entry runs six multiplies: eI rI and eQ rQ into x, eQ rI and eI rQ into y,
    // then the lag correction and the delay.
    reg  [3:0] index;
    reg  [2:0] operation;
    reg  [3:0] step;
    wire       last_step = step == 4'd15;
    wire       checking = (state == CHECK_ELEMENT) | (state == CHECK_REFERENCE);
    wire       skip = checking & ~peak_declared;
    wire       store = (state == APPLY) & (operation == 3'd5);
    wire       next_entry = skip | store;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else if (clear) begin
            state <= IDLE;
        end else if (next_entry) begin
            state <= (index == 4'd15) ? IDLE : CHECK_ELEMENT;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= CHECK_ELEMENT;
                    end
                end
                CHECK_ELEMENT: begin
                    state <= CHECK_REFERENCE;
                end
                CHECK_REFERENCE: begin
                    state <= LOAD;
                end
                LOAD: begin
                    state <= MULTIPLY;
                end
                MULTIPLY: begin
                    if (last_step) begin
                        state <= APPLY;
                    end
                end
                APPLY: begin
                    state <= (operation == 3'd3) ? ROTATE : LOAD;
                end
                ROTATE: begin
                    state <= ITERATE;
                end
                ITERATE: begin
                    if (last_step) begin
                        state <= LOAD;
                    end
                end
            endcase
        end
    end

    wire index_clk;

    clock_gate u_index_gate (
        .clk         (gated_clk),
        .enable      (clear | next_entry | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
    );

    always @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= 4'd0;
        end else if (clear) begin
            index <= 4'd0;
        end else begin
            index <= index + 4'd1;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            operation <= 3'd0;
            step <= 4'd0;
            done <= 1'b0;
        end else if (clear) begin
            operation <= 3'd0;
            step <= 4'd0;
            done <= 1'b0;
        end else begin
            if (next_entry & (index == 4'd15)) begin
                done <= 1'b1;
            end
            if (state == CHECK_REFERENCE) begin
                operation <= 3'd0;
            end
            if (state == APPLY) begin
                operation <= operation + 3'd1;
            end
            if ((state == MULTIPLY) | (state == ITERATE)) begin
                step <= step + 4'd1;
            end
        end
    end

    assign peak_index = (state == CHECK_REFERENCE) ? {reference, index[0]} : index;

    // NORMALIZATION
    wire signed [25:0] value_i = peak_value[25:0];
    wire signed [25:0] value_q = peak_value[57:32];
    wire [10:0] excess = (value_i[24:14] ^ {11{value_i[25]}}) | (value_q[24:14] ^ {11{value_q[25]}});
    reg  [3:0]  shift;
    integer     b;

    always @(*) begin
        shift = 4'd0;
        for (b = 0; b < 11; b = b + 1) begin
            if (excess[b]) begin
                shift = b[3:0] + 4'd1;
            end
        end
    end

    wire [25:0] normal_i = value_i >>> shift;
    wire [25:0] normal_q = value_q >>> shift;

    reg  [14:0] element_i;
    reg  [14:0] element_q;
    reg  [14:0] reference_i;
    reg  [14:0] reference_q;
    reg  [15:0] lag_difference;

    wire element_clk;
    wire reference_clk;
    wire lag_difference_clk;

    clock_gate u_element_gate (
        .clk         (gated_clk),
        .enable      (state == CHECK_ELEMENT),
        .test_enable (scan_en),
        .gated_clk   (element_clk)
    );

    clock_gate u_reference_gate (
        .clk         (gated_clk),
        .enable      (state == CHECK_REFERENCE),
        .test_enable (scan_en),
        .gated_clk   (reference_clk)
    );

    clock_gate u_lag_difference_gate (
        .clk         (gated_clk),
        .enable      (checking),
        .test_enable (scan_en),
        .gated_clk   (lag_difference_clk)
    );

    always @(posedge element_clk) begin
        element_i <= normal_i[14:0];
        element_q <= normal_q[14:0];
    end

    always @(posedge reference_clk) begin
        reference_i <= normal_i[14:0];
        reference_q <= normal_q[14:0];
    end

    always @(posedge lag_difference_clk) begin
        if (state == CHECK_REFERENCE) begin
            lag_difference <= lag_difference - peak_lag;
        end else begin
            lag_difference <= peak_lag;
        end
    end

    // MULTIPLIER
    wire [15:0] angle;
    wire [31:0] product;
    reg  [15:0] multiplicand;
    reg  [15:0] multiplier;

    always @(*) begin
        case (operation)
            3'd0: multiplicand = {element_i[14], element_i};
            3'd1: multiplicand = {element_q[14], element_q};
            3'd2: multiplicand = {element_q[14], element_q};
            3'd3: multiplicand = {element_i[14], element_i};
            3'd4: multiplicand = lag_difference;
            default: multiplicand = angle;
        endcase
    end

    always @(*) begin
        case (operation)
            3'd0: multiplier = {reference_i[14], reference_i};
            3'd1: multiplier = {reference_q[14], reference_q};
            3'd2: multiplier = {reference_i[14], reference_i};
            3'd3: multiplier = {reference_q[14], reference_q};
            3'd4: multiplier = phase_per_lag;
            default: multiplier = delay_scale;
        endcase
    end

    phase_multiplier u_multiplier (
        .clk          (gated_clk),
        .load         (state == LOAD),
        .run          (state == MULTIPLY),
        .last         (last_step),
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .product      (product)
    );

    // CORDIC
    wire apply = state == APPLY;

    phase_cordic u_cordic (
        .clk        (gated_clk),
        .scan_en    (scan_en),
        .load_x     (apply & (operation == 3'd0)),
        .add_x      (apply & (operation == 3'd1)),
        .load_y     (apply & (operation == 3'd2)),
        .subtract_y (apply & (operation == 3'd3)),
        .rotate     (state == ROTATE),
        .iterate    (state == ITERATE),
        .correct    (apply & (operation == 3'd4)),
        .step       (step),
        .product    (product),
        .angle      (angle)
    );

    // RESULTS
    reg  [15:0]  valid;
    wire [255:0] angle_table;
    wire [255:0] delay_table;

    wire valid_clk;

    clock_gate u_valid_gate (
        .clk         (gated_clk),
        .enable      (clear | store | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
    );

    always @(posedge valid_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 16'd0;
        end else if (clear) begin
            valid <= 16'd0;
        end else begin
            valid[index] <= 1'b1;
        end
    end

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : result
            reg  [15:0] angle_value;
            reg  [15:0] delay_value;
            wire        result_clk;

            clock_gate u_result_gate (
                .clk         (gated_clk),
                .enable      (store & (index == i)),
                .test_enable (scan_en),
                .gated_clk   (result_clk)
            );

            always @(posedge result_clk) begin
                angle_value <= angle;
                delay_value <= product[31:16];
            end

            assign angle_table[16*i +: 16] = angle_value;
            assign delay_table[16*i +: 16] = delay_value;
        end
    endgenerate

    // REGISTER READS
    wire        found = valid[reg_addr[3:0]];
    wire [15:0] read_angle = angle_table[16*reg_addr[3:0] +: 16];
    wire [15:0] read_delay = delay_table[16*reg_addr[3:0] +: 16];
    reg  [31:0] read_data;

    always @(*) begin
        read_data = 32'd0;
        casez (reg_addr)
            6'd0: read_data = {29'd0, reference};
            6'd1: read_data = {16'd0, delay_scale};
            6'd2: read_data = {16'd0, phase_per_lag};
            6'd3: read_data = {30'd0, busy, done};
            6'b01????: read_data = {found, 15'd0, found ? read_angle : 16'd0};
            6'b10????: read_data = {found, 15'd0, found ? read_delay : 16'd0};
            default: ;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_done <= 1'b0;
        end else begin
            reg_done <= reg_req;
        end
    end

    wire readable = (reg_addr[5:2] == 4'd0) | (reg_addr[5:4] == 2'b01) | (reg_addr[5:4] == 2'b10);
    wire writable = reg_addr[5:2] == 4'd0 && reg_addr[1:0] != 2'd3;
    wire ok = reg_write ? writable : readable;

    assign reg_ok = reg_done & ok;
    assign reg_rdata = (reg_done & ok & ~reg_write) ? read_data : 32'd0;

endmodule
