// Peak search on the correlator results, with fractional lags, arrival and time scale.
module peak_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [5:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_done,
    output wire        reg_ok,
    output wire [31:0] reg_rdata,
    input  wire        result_valid,
    input  wire [2:0]  result_channel,
    input  wire [15:0] result_lag,
    input  wire        result_ok,
    input  wire [63:0] result_up,
    input  wire [63:0] result_dn,
    output wire        rd_req,
    output wire        rd_sweep,
    output wire [8:0]  rd_addr,
    input  wire        rd_grant,
    input  wire        rd_valid,
    input  wire [63:0] rd_data,
    input  wire [15:0] sample_index,
    input  wire        sample_strobe,
    input  wire        stream_restart,
    input  wire        bist_clear,
    output reg         phase_start,
    output reg         phase_clear,
    input  wire [3:0]  phase_index,
    output wire        phase_declared,
    output wire [15:0] phase_lag,
    output wire [63:0] phase_value,
    input  wire        phase_done,
    output reg         result_ready,
    output reg         result_aborted
);

    // REGISTER WRITES
    reg  [15:0] window_start;
    reg  [15:0] window_length;
    reg  [26:0] threshold;
    reg         armed;

    wire write_access = reg_req & reg_write;
    wire control_write = write_access & (reg_addr == 6'd0);
    wire arm = control_write & reg_wdata[0] & ~reg_wdata[1];
    wire abort_request = control_write & reg_wdata[1];
    wire window_start_write = write_access & (reg_addr == 6'd1);
    wire window_length_write = write_access & (reg_addr == 6'd2);
    wire threshold_write = write_access & (reg_addr == 6'd3);
    wire window_start_clk;
    wire window_length_clk;
    wire threshold_clk;

    // Gates of banks with a reset also open while rst_n is low, so that the reset values load on
    // clock edges even where rst_n is already low at power-up and never falls.
    clock_gate u_window_start_gate (
        .clk         (clk),
        .enable      (window_start_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (window_start_clk)
    );

    clock_gate u_window_length_gate (
        .clk         (clk),
        .enable      (window_length_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (window_length_clk)
    );

    clock_gate u_threshold_gate (
        .clk         (clk),
        .enable      (threshold_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
    );

    always @(posedge window_start_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_start <= 16'd0;
        end else begin
            window_start <= reg_wdata[15:0];
        end
    end

    always @(posedge window_length_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_length <= 16'd1;
        end else begin
            window_length <= reg_wdata[15:0];
        end
    end

    always @(posedge threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= 27'd0;
        end else begin
            threshold <= reg_wdata[26:0];
        end
    end

    // SEARCH CONTROL
    // The end of a BIST run aborts an armed search, since it overwrites the memories that the
    // search reads.
    reg  lag_break;
    wire abort = armed & (abort_request | stream_restart | lag_break | bist_clear);
    wire clear = arm | abort | bist_clear;
    wire all_final;
    wire finished = armed & all_final & phase_done;
    reg  all_final_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else if (bist_clear) begin
            armed <= 1'b0;
        end else if (arm) begin
            armed <= 1'b1;
        end else if (abort | finished) begin
            armed <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_ready <= 1'b0;
        end else if (clear) begin
            result_ready <= 1'b0;
        end else if (finished) begin
            result_ready <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_aborted <= 1'b0;
        end else if (arm) begin
            result_aborted <= 1'b0;
        end else if (abort) begin
            result_aborted <= 1'b1;
        end else if (bist_clear) begin
            result_aborted <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            all_final_q <= 1'b0;
            phase_start <= 1'b0;
            phase_clear <= 1'b0;
        end else begin
            all_final_q <= all_final;
            phase_start <= all_final & ~all_final_q;
            phase_clear <= clear;
        end
    end

    // CLOCK GATE
    // Entries and the interpolator change only while armed or cleared. A search leaves the
    // armed state only through a clear or with every entry final and the interpolator idle.
    wire gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (armed | clear | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // MAGNITUDE PIPELINE
    // The valid bits run on the free clock and the data stages on the gated clock. A result is
    // taken only while armed, when the gated clock also runs, so that no valid bit is set over
    // stale data after an arm.
    wire [15:0] offset = result_lag - window_start;
    wire        below_length = offset[14:0] < window_length[14:0];
    reg         valid_1;
    reg         valid_2;
    reg  [2:0]  channel_1;
    reg  [2:0]  channel_2;
    reg  [15:0] lag_1;
    reg  [15:0] lag_2;
    reg         ok_1;
    reg         ok_2;
    reg         inside_1;
    reg         inside_2;
    reg         past_1;
    reg         past_2;
    wire [51:0] level_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
        end else begin
            valid_1 <= result_valid & armed;
            valid_2 <= valid_1;
        end
    end

    always @(posedge gated_clk) begin
        channel_1 <= result_channel;
        lag_1 <= result_lag;
        ok_1 <= result_ok;
        inside_1 <= ~offset[15] & below_length;
        past_1 <= ~offset[15] & ~below_length;
        channel_2 <= channel_1;
        lag_2 <= lag_1;
        ok_2 <= ok_1;
        inside_2 <= inside_1;
        past_2 <= past_1;
    end

    peak_magnitude u_magnitude_up (
        .clk       (gated_clk),
        .in_i      (result_up[25:0]),
        .in_q      (result_up[57:32]),
        .magnitude (level_2[25:0])
    );

    peak_magnitude u_magnitude_dn (
        .clk       (gated_clk),
        .in_i      (result_dn[25:0]),
        .in_q      (result_dn[57:32]),
        .magnitude (level_2[51:26])
    );

    // SEARCH
    reg  [7:0]   closed;
    wire [15:0]  held;
    wire [15:0]  waiting;
    wire [15:0]  reading;
    wire [15:0]  declared;
    wire [415:0] entry_level;
    wire [255:0] entry_lag;
    wire [127:0] entry_fraction;
    wire [831:0] entry_value;
    wire [1:0]   take;
    wire [1:0]   promote;
    wire [1:0]   above;
    wire         live = valid_2 & armed & ~closed[channel_2];
    wire         close = live & past_2;

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : sweep
            wire [3:0]  index = {channel_2, s == 1};
            wire [25:0] level = entry_level[26*index +: 26];
            wire [15:0] age = lag_2 - entry_lag[16*index +: 16];
            wire        aged = ~age[15] & (age[14:5] != 10'd0);
            wire        larger = level_2[26*s +: 26] > level;

            assign take[s] = live & ok_2 & inside_2 & (~held[index] | larger);
            assign promote[s] = live & waiting[index] & (past_2 | aged);
            assign above[s] = held[index] & ({1'b0, level} > threshold);
        end
    endgenerate

    wire closed_clk;

    clock_gate u_closed_gate (
        .clk         (gated_clk),
        .enable      (clear | close | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (closed_clk)
    );

    always @(posedge closed_clk or negedge rst_n) begin
        if (!rst_n) begin
            closed <= 8'd0;
        end else if (clear) begin
            closed <= 8'd0;
        end else begin
            closed[channel_2] <= 1'b1;
        end
    end

    // ENTRIES
    wire [3:0]  engine_index;
    wire        value_write;
    wire        finish;
    wire [7:0]  fraction;
    wire [15:0] final_entry;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : entry
            localparam integer CHANNEL = i / 2;
            wire selected = channel_2 == CHANNEL[2:0];
            wire engine = engine_index == i;

            peak_entry u_entry (
                .clk         (gated_clk),
                .rst_n       (rst_n),
                .scan_en     (scan_en),
                .clear       (clear),
                .take        (take[i % 2] & selected),
                .promote     (promote[i % 2] & selected),
                .declare     (close & selected),
                .above       (above[i % 2]),
                .finish      (finish & engine),
                .value_write (value_write & engine),
                .level_in    (level_2[26*(i % 2) +: 26]),
                .lag_in      (lag_2),
                .fraction_in (fraction),
                .value_in    ({rd_data[57:32], rd_data[25:0]}),
                .held        (held[i]),
                .waiting     (waiting[i]),
                .reading     (reading[i]),
                .declared    (declared[i]),
                .level       (entry_level[26*i +: 26]),
                .lag         (entry_lag[16*i +: 16]),
                .fraction    (entry_fraction[8*i +: 8]),
                .value       (entry_value[52*i +: 52])
            );

            assign final_entry[i] = closed[i / 2] & ~reading[i];
        end
    endgenerate

    assign all_final = &final_entry;

    // LAG SEQUENCE
    // The unit follows the correlator's lags whether armed or not, so that channel 0's first
    // result of a pass can be compared with the lag after the last one written. A pass that
    // skipped lags aborts the search when it holds a maximum, since a waiting candidate could then
    // read lags already overwritten, or when a skipped lag lies in the window of a channel that
    // has not closed, since those lags would never be searched.
    // A pass whose first lag has offset d skipped the lags d - 1 down to d - K, counted without
    // wrapping, so a lag of an earlier lap never stands for a lag of the window. A window lag was
    // skipped only when 0 < d, and then when d < WINDOW_LENGTH or K > d - WINDOW_LENGTH; only the
    // 32,767 lags before the pass can count.
    reg  [15:0] expected_lag;
    wire        expected_clk;

    clock_gate u_expected_gate (
        .clk         (clk),
        .enable      (result_valid),
        .test_enable (scan_en),
        .gated_clk   (expected_clk)
    );

    always @(posedge expected_clk or negedge rst_n) begin
        if (!rst_n) begin
            expected_lag <= 16'd1;
        end else begin
            expected_lag <= result_lag + 16'd1;
        end
    end

    // K is a 16-bit difference, which loses whole laps. The sample index never trails the last
    // result's lag, so its return to that lag marks a lap, and from then on every lag before the
    // pass counts as skipped.
    reg         lapped;
    wire        lap_reached = sample_strobe & (sample_index == expected_lag - 16'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lapped <= 1'b0;
        end else if (result_valid) begin
            lapped <= 1'b0;
        end else if (lap_reached) begin
            lapped <= 1'b1;
        end
    end

    wire [15:0] skip_count = result_lag - expected_lag;
    wire [14:0] skip_past_end = offset[14:0] - window_length[14:0];
    wire        skip_after_start = ~offset[15] & (offset[14:0] != 15'd0) & (window_length[14:0] != 15'd0);
    wire        skip_in_window = skip_after_start & (below_length | lapped | (skip_count > {1'b0, skip_past_end}));
    wire        skip = result_valid & (result_channel == 3'd0) & ((result_lag != expected_lag) | lapped);
    wire        skip_hit = skip & ((|held) | (skip_in_window & ~&closed));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lag_break <= 1'b0;
        end else begin
            lag_break <= armed & skip_hit;
        end
    end

    // INTERPOLATION
    wire replace = take[engine_index[0]] & (engine_index[3:1] == channel_2);

    peak_interpolator u_interpolator (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .abort       (clear | replace),
        .pending     (reading),
        .index       (engine_index),
        .peak_lag    (entry_lag[16*engine_index +: 6]),
        .rd_req      (rd_req),
        .rd_sweep    (rd_sweep),
        .rd_addr     (rd_addr),
        .rd_grant    (rd_grant),
        .rd_valid    (rd_valid),
        .rd_i        (rd_data[25:0]),
        .rd_q        (rd_data[57:32]),
        .value_write (value_write),
        .finish      (finish),
        .fraction    (fraction)
    );

    // PHASE LOOKUP
    wire [51:0] peak_value = entry_value[52*phase_index +: 52];

    assign phase_declared = declared[phase_index];
    assign phase_lag = entry_lag[16*phase_index +: 16];
    assign phase_value = {{6{peak_value[51]}}, peak_value[51:26], {6{peak_value[25]}}, peak_value[25:0]};

    // REGISTER READS
    // A read of ARRIVAL or TIME_SCALE keeps the down-sweep time of its request cycle and
    // looks up the up-sweep entry in the answer cycle.
    reg         access_1;
    wire        pair = reg_addr[5:4] == 2'b11;
    wire [3:0]  read_index = pair ? {reg_addr[2:0], reg_req} : reg_addr[3:0];
    wire [7:0]  read_fraction = entry_fraction[8*read_index +: 8];
    wire [23:0] read_time = {entry_lag[16*read_index +: 16], 8'd0} + {{16{read_fraction[7]}}, read_fraction};
    wire        read_final = final_entry[read_index];
    wire        read_declared = read_final & declared[read_index];
    wire        read_held = read_final & held[read_index];
    reg  [23:0] time_down;
    reg         declared_down;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_1 <= 1'b0;
        end else begin
            access_1 <= reg_req;
        end
    end

    // The down-sweep registers load only in the request cycle, while the ring's command is held
    // stable under the synchronized request, and hold otherwise.
    wire        time_down_clk;

    clock_gate u_time_down_gate (
        .clk         (clk),
        .enable      (reg_req),
        .test_enable (scan_en),
        .gated_clk   (time_down_clk)
    );

    always @(posedge time_down_clk) begin
        time_down <= read_time;
        declared_down <= read_declared;
    end

    wire        both = read_declared & declared_down;
    wire [24:0] time_sum = {1'b0, read_time} + {1'b0, time_down};
    wire [23:0] time_difference = time_down - read_time;
    reg  [31:0] read_data;

    always @(*) begin
        read_data = 32'd0;
        casez (reg_addr)
            6'd1: read_data = {16'd0, window_start};
            6'd2: read_data = {16'd0, window_length};
            6'd3: read_data = {5'd0, threshold};
            6'd4: read_data = {final_entry, 13'd0, result_aborted, result_ready, armed};
            6'b01????: read_data = {read_final, read_final & ~read_declared, 6'd0, read_declared ? read_time : 24'd0};
            6'b10????: read_data = {read_final, 5'd0, read_held ? entry_level[26*read_index +: 26] : 26'd0};
            6'b110???: read_data = {both, 7'd0, both ? time_sum[24:1] : 24'd0};
            6'b111???: read_data = {both, 7'd0, both ? time_difference : 24'd0};
            default: ;
        endcase
    end

    wire readable = (reg_addr[5:4] != 2'b00) | (reg_addr[3:0] <= 4'd4);
    wire writable = reg_addr[5:2] == 4'd0;
    wire ok = reg_write ? writable : readable;

    assign reg_done = access_1;
    assign reg_ok = access_1 & ok;
    assign reg_rdata = (access_1 & ok & ~reg_write) ? read_data : 32'd0;

endmodule
