// ADC front end with the pad registers, the per-channel gain control and the FIFO writer.
module adc_frontend (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_down,
    input  wire        scan_en,
    input  wire [15:0] adc_data,
    input  wire [2:0]  adc_chan,
    input  wire        adc_valid,
    input  wire        adc_ovr,
    output reg         adc_gain_stb,
    output reg  [2:0]  adc_gain_ch,
    output reg  [1:0]  adc_gain,
    output wire        fifo_wr_en,
    output wire [22:0] fifo_wr_data,
    input  wire        fifo_full,
    input  wire        config_req,
    input  wire [31:0] config_data,
    output reg         config_ack
);

    // INPUT PAD REGISTERS
    reg [15:0] pad_data;
    reg [2:0]  pad_chan;
    reg        pad_valid;
    reg        pad_ovr;

    always @(posedge clk) begin
        pad_data <= adc_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pad_chan <= 3'd0;
            pad_valid <= 1'b0;
            pad_ovr <= 1'b0;
        end else begin
            pad_chan <= adc_chan;
            pad_valid <= adc_valid;
            pad_ovr <= adc_ovr;
        end
    end

    // CONFIGURATION RECEIVER
    wire request;
    reg  broadcast;

    sync_2ff u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_req),
        .q     (request)
    );

    // A load waits for a running broadcast, so a broadcast never meets a step-down.
    wire config_load = request & ~config_ack & ~core_down & ~broadcast;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_ack <= 1'b0;
        end else if (core_down) begin
            config_ack <= 1'b0;
        end else if (config_load) begin
            config_ack <= 1'b1;
        end else if (!request) begin
            config_ack <= 1'b0;
        end
    end

    wire config_clk;

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_load),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    reg [15:0] manual_codes;
    reg        manual_mode;
    reg [7:0]  recovery_limit;

    always @(posedge config_clk) begin
        manual_codes <= config_data[15:0];
        manual_mode <= config_data[16];
        recovery_limit <= config_data[27:20];
    end

    reg apply;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apply <= 1'b0;
        end else begin
            apply <= config_load;
        end
    end

    // CODE BROADCAST
    reg [2:0] broadcast_chan;
    reg       running;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            broadcast <= 1'b0;
            broadcast_chan <= 3'd0;
            running <= 1'b0;
        end else if (apply && (manual_mode || !running)) begin
            broadcast <= 1'b1;
            broadcast_chan <= 3'd0;
        end else if (broadcast) begin
            broadcast_chan <= broadcast_chan + 3'd1;
            if (broadcast_chan == 3'd7) begin
                broadcast <= 1'b0;
                running <= 1'b1;
            end
        end
    end

    // GAIN CONTROL
    // A step-up waits in up_valid for one cycle, or longer while step-downs take the output. At
    // most one step-up is ever waiting, because a sample gives either a step-down or a step-up.
    reg  [15:0] gain_codes;
    reg  [63:0] recovery;
    reg         up_valid;
    reg  [2:0]  up_chan;
    integer     c;

    wire       sample = pad_valid & running;
    wire       automatic_sample = sample & ~manual_mode;
    wire [1:0] code = gain_codes[pad_chan * 2 +: 2];
    wire [8:0] count_next = {1'b0, recovery[pad_chan * 8 +: 8]} + 9'd1;
    wire       recovered = (recovery_limit != 8'd0) && (count_next >= {1'b0, recovery_limit});
    wire       step_down = automatic_sample & pad_ovr & (code != 2'd0);
    wire       step_up = automatic_sample & ~pad_ovr & recovered & (code != 2'd3);
    wire       up_issue = up_valid & ~step_down;
    wire [1:0] code_next = step_down ? code - 2'd1 : step_up ? code + 2'd1 : code;
    wire [7:0] recovery_next = (pad_ovr | recovered) ? 8'd0 : count_next[7:0];

    // Channel fields are written through a loop with constant slices. Yosys turns a part-select
    // write at pad_chan * 2 into a select at a negative offset, which Verilator does not shift.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_codes <= 16'hFFFF;
            recovery <= 64'd0;
            up_valid <= 1'b0;
            up_chan <= 3'd0;
        end else if (apply && manual_mode) begin
            gain_codes <= manual_codes;
            up_valid <= 1'b0;
        end else begin
            if (up_issue) begin
                up_valid <= 1'b0;
            end
            if (automatic_sample & pad_ovr & (pad_chan == up_chan)) begin
                up_valid <= 1'b0;
            end
            if (step_up) begin
                up_valid <= 1'b1;
                up_chan <= pad_chan;
            end
            for (c = 0; c < 8; c = c + 1) begin
                if (automatic_sample && (pad_chan == c[2:0])) begin
                    gain_codes[2 * c +: 2] <= code_next;
                    recovery[8 * c +: 8] <= recovery_next;
                end
            end
        end
    end

    // COMMAND PIPELINE
    // Stages 1 to 3 and the output register give exactly four edges from the pad register.
    reg       cmd1_valid;
    reg [2:0] cmd1_chan;
    reg [1:0] cmd1_code;
    reg       cmd2_valid;
    reg [2:0] cmd2_chan;
    reg [1:0] cmd2_code;
    reg       cmd3_valid;
    reg [2:0] cmd3_chan;
    reg [1:0] cmd3_code;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd1_valid <= 1'b0;
            cmd1_chan <= 3'd0;
            cmd1_code <= 2'd0;
            cmd2_valid <= 1'b0;
            cmd2_chan <= 3'd0;
            cmd2_code <= 2'd0;
            cmd3_valid <= 1'b0;
            cmd3_chan <= 3'd0;
            cmd3_code <= 2'd0;
        end else begin
            cmd1_valid <= broadcast | step_down | up_issue;
            if (broadcast) begin
                cmd1_chan <= broadcast_chan;
                cmd1_code <= gain_codes[broadcast_chan * 2 +: 2];
            end else if (step_down) begin
                cmd1_chan <= pad_chan;
                cmd1_code <= code - 2'd1;
            end else if (up_issue) begin
                cmd1_chan <= up_chan;
                cmd1_code <= gain_codes[up_chan * 2 +: 2];
            end
            cmd2_valid <= cmd1_valid;
            cmd2_chan <= cmd1_chan;
            cmd2_code <= cmd1_code;
            cmd3_valid <= cmd2_valid;
            cmd3_chan <= cmd2_chan;
            cmd3_code <= cmd2_code;
        end
    end

    // OUTPUT PAD REGISTERS
    // The reset acts at a clock edge, so the pins never change inside the ADC sampling window.
    always @(posedge clk) begin
        if (!rst_n) begin
            adc_gain_stb <= 1'b0;
            adc_gain_ch <= 3'd0;
            adc_gain <= 2'd0;
        end else begin
            adc_gain_stb <= cmd3_valid;
            adc_gain_ch <= cmd3_chan;
            adc_gain <= cmd3_code;
        end
    end

    // FIFO WRITER
    // After a lost word or a reset, words are dropped up to the next frame start, which then
    // carries the resync flag.
    reg  dropping;
    wire frame_start = (pad_chan == 3'd0);

    assign fifo_wr_en = sample & (~dropping | frame_start) & ~fifo_full;
    assign fifo_wr_data = {dropping, pad_ovr, code, pad_chan, pad_data};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropping <= 1'b1;
        end else if (core_down) begin
            dropping <= 1'b1;
        end else if (sample) begin
            dropping <= ~fifo_wr_en;
        end
    end

endmodule
