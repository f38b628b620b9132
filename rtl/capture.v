// Capture unit: FIFO reader, stream control, decimator, ring writer and the capture registers.
module capture #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        adc_down,
    input  wire        scan_en,
    output wire        fifo_rd_en,
    input  wire [22:0] fifo_rd_data,
    input  wire        fifo_empty,
    output reg         config_req,
    output wire [31:0] config_data,
    input  wire        config_ack,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [5:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_done,
    output reg         reg_ok,
    output reg  [31:0] reg_rdata,
    output reg  [7:0]  ring_wr_en,
    output reg  [8:0]  ring_wr_addr,
    output wire [31:0] ring_wr_data,
    output reg  [15:0] sample_index,
    output reg         sample_strobe,
    output wire [7:0]  fill_full,
    output reg         stream_restart,
    output wire        capture_enabled,
    input  wire        bist_busy,
    input  wire        bist_clear
);

    localparam FILL = 480 + LANES - 1;

    // REGISTER ACCESS
    reg         enabled;
    reg  [15:0] gain_codes;
    reg         gain_manual;
    reg  [7:0]  gain_recovery;
    reg  [15:0] restart_count;
    reg  [8:0]  fill_count;
    reg         access_ok;
    reg  [31:0] read_value;

    always @(*) begin
        access_ok = 1'b0;
        read_value = 32'd0;
        case (reg_addr)
            6'd0: begin
                access_ok = ~reg_write | ~bist_busy;
                read_value = {31'd0, enabled};
            end
            6'd1: begin
                access_ok = 1'b1;
                read_value = {4'd0, gain_recovery, 3'd0, gain_manual, gain_codes};
            end
            6'd2: begin
                access_ok = ~reg_write;
                read_value = {restart_count, sample_index};
            end
            6'd3: begin
                access_ok = ~reg_write;
                read_value = {8'd0, fill_full, 7'd0, fill_count};
            end
            default: begin
                access_ok = 1'b0;
            end
        endcase
    end

    wire write_ok = reg_req & reg_write & access_ok;
    wire control_write = write_ok & (reg_addr == 6'd0);
    wire gain_write = write_ok & (reg_addr == 6'd1);
    wire enable_rise = control_write & reg_wdata[0] & ~enabled;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_done <= 1'b0;
            reg_ok <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_done <= reg_req;
            reg_ok <= reg_req & access_ok;
            reg_rdata <= (reg_req & ~reg_write & access_ok) ? read_value : 32'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled <= 1'b0;
            gain_codes <= 16'hFFFF;
            gain_manual <= 1'b0;
            gain_recovery <= 8'h40;
        end else begin
            if (control_write) begin
                enabled <= reg_wdata[0];
            end
            if (gain_write) begin
                gain_codes <= reg_wdata[15:0];
                gain_manual <= reg_wdata[16];
                gain_recovery <= reg_wdata[27:20];
            end
        end
    end

    assign capture_enabled = enabled;

    // CONFIGURATION SENDER
    // A transfer is owed after the core reset, after every ADC-side reset and after every write,
    // and config_data only changes while no request is up.
    wire        ack_seen;
    reg         config_pending;
    reg  [24:0] config_word;
    wire        config_start = config_pending & ~config_req & ~ack_seen & ~adc_down;

    sync_2ff u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_ack),
        .q     (ack_seen)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_req <= 1'b0;
            config_pending <= 1'b1;
        end else begin
            if (adc_down) begin
                config_req <= 1'b0;
            end else if (config_start) begin
                config_req <= 1'b1;
            end else if (ack_seen) begin
                config_req <= 1'b0;
            end
            if (adc_down || gain_write) begin
                config_pending <= 1'b1;
            end else if (config_start) begin
                config_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (config_start) begin
            config_word <= {gain_recovery, gain_manual, gain_codes};
        end
    end

    assign config_data = {4'd0, config_word[24:17], 3'd0, config_word[16:0]};

    // FIFO READ
    // A word is popped every second cycle at most, so the decimator state has rotated before the
    // next word looks at it.
    reg         word_valid;
    reg  [22:0] word;

    assign fifo_rd_en = ~fifo_empty & ~word_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= fifo_rd_en;
        end
    end

    always @(posedge clk) begin
        if (fifo_rd_en) begin
            word <= fifo_rd_data;
        end
    end

    wire        word_resync = word[22];
    wire        word_ovr = word[21];
    wire [1:0]  word_gain = word[20:19];
    wire [2:0]  word_chan = word[18:16];
    wire [15:0] word_data = word[15:0];

    // STREAM CONTROL
    // A word that breaks the stream can itself start the next one when it is a channel 0 word.
    reg        synced;
    reg  [2:0] expect_chan;
    reg  [1:0] phase;
    reg  [1:0] windows;

    wire       live = enabled & ~adc_down;
    wire       in_order = synced & ~word_resync & (word_chan == expect_chan);
    wire       continuing = live & in_order;
    wire       starting = live & ~in_order & (word_chan == 3'd0);
    wire       accept = word_valid & (continuing | starting);
    wire       stream_break = enabled & synced & (adc_down | (word_valid & ~in_order));
    wire       restart = enable_rise | stream_break;
    wire       word_output = word_valid & continuing & (phase == 2'd3) & (windows == 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synced <= 1'b0;
            expect_chan <= 3'd0;
            phase <= 2'd0;
            windows <= 2'd0;
        end else begin
            if (!enabled || stream_break) begin
                synced <= 1'b0;
            end
            if (accept) begin
                synced <= 1'b1;
                expect_chan <= word_chan + 3'd1;
                if (starting) begin
                    phase <= 2'd0;
                    windows <= 2'd0;
                end else if (word_chan == 3'd7) begin
                    phase <= phase + 2'd1;
                    if (phase == 2'd3 && windows != 2'd3) begin
                        windows <= windows + 2'd1;
                    end
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_restart <= 1'b0;
            restart_count <= 16'd0;
        end else begin
            stream_restart <= restart;
            if (restart) begin
                restart_count <= restart_count + 16'd1;
            end
        end
    end

    // DECIMATOR
    wire [11:0] result_i;
    wire [11:0] result_q;
    wire        result_ovr;

    capture_decimator u_decimator (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .sample_valid (accept),
        .sample_start (starting),
        .sample_phase (phase),
        .sample_data  (word_data),
        .sample_ovr   (word_ovr),
        .result_i     (result_i),
        .result_q     (result_q),
        .result_ovr   (result_ovr)
    );

    reg       output_valid;
    reg [2:0] output_chan;
    reg [1:0] output_gain;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
        end else begin
            output_valid <= word_output;
        end
    end

    always @(posedge clk) begin
        output_chan <= word_chan;
        output_gain <= word_gain;
    end

    // RING WRITES
    wire frame_done = output_valid & (output_chan == 3'd7);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_wr_en <= 8'd0;
            sample_index <= 16'd0;
            sample_strobe <= 1'b0;
        end else begin
            ring_wr_en <= output_valid ? 8'd1 << output_chan : 8'd0;
            sample_strobe <= frame_done;
            if (frame_done) begin
                sample_index <= sample_index + 16'd1;
            end
        end
    end

    reg [26:0] ring_word;

    always @(posedge clk) begin
        if (output_valid) begin
            ring_wr_addr <= sample_index[8:0] + 9'd1;
            ring_word <= {result_ovr, output_gain, result_q, result_i};
        end
    end

    assign ring_wr_data = {5'd0, ring_word};

    // FILL COUNTS
    // Channels are written in order, so one count serves all of them: channels already written in
    // the current frame are one sample ahead of it.
    reg [6:0] fill_ahead;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_count <= 9'd0;
            fill_ahead <= 7'd0;
        end else if (restart || bist_clear) begin
            fill_count <= 9'd0;
            fill_ahead <= 7'd0;
        end else if (frame_done) begin
            fill_ahead <= 7'd0;
            if (fill_count != FILL) begin
                fill_count <= fill_count + 9'd1;
            end
        end else if (output_valid) begin
            fill_ahead[output_chan] <= 1'b1;
        end
    end

    assign fill_full = {8{fill_count == FILL}} | ({1'b0, {7{fill_count == FILL - 1}} & fill_ahead});

endmodule
