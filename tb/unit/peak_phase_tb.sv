// Unit testbench of the peak and phase units against a reference written from the specification.
`timescale 1ns/1ps

module peak_phase_tb;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4 clk = ~clk;

    // PEAK UNIT
    logic        peak_req = 1'b0;
    logic        peak_write = 1'b0;
    logic [5:0]  peak_addr = 6'd0;
    logic [31:0] peak_wdata = 32'd0;
    wire         peak_done;
    wire         peak_ok;
    wire  [31:0] peak_rdata;
    logic        result_valid = 1'b0;
    logic [2:0]  result_channel = 3'd0;
    logic [15:0] result_lag = 16'd0;
    logic        result_ok = 1'b0;
    logic [63:0] result_up = 64'd0;
    logic [63:0] result_dn = 64'd0;
    wire         rd_req;
    wire         rd_sweep;
    wire  [8:0]  rd_addr;
    logic        rd_grant = 1'b0;
    logic        rd_valid = 1'b0;
    logic [63:0] rd_data = 64'd0;
    logic        stream_restart = 1'b0;
    logic        bist_clear = 1'b0;
    wire         phase_start;
    wire         phase_clear;
    wire  [3:0]  phase_index;
    wire         phase_declared;
    wire  [15:0] phase_lag;
    wire  [63:0] phase_value;
    wire         phase_done;
    wire         result_ready;
    wire         result_aborted;

    peak_unit u_peak (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .reg_req        (peak_req),
        .reg_write      (peak_write),
        .reg_addr       (peak_addr),
        .reg_wdata      (peak_wdata),
        .reg_done       (peak_done),
        .reg_ok         (peak_ok),
        .reg_rdata      (peak_rdata),
        .result_valid   (result_valid),
        .result_channel (result_channel),
        .result_lag     (result_lag),
        .result_ok      (result_ok),
        .result_up      (result_up),
        .result_dn      (result_dn),
        .rd_req         (rd_req),
        .rd_sweep       (rd_sweep),
        .rd_addr        (rd_addr),
        .rd_grant       (rd_grant),
        .rd_valid       (rd_valid),
        .rd_data        (rd_data),
        .stream_restart (stream_restart),
        .bist_clear     (bist_clear),
        .phase_start    (phase_start),
        .phase_clear    (phase_clear),
        .phase_index    (phase_index),
        .phase_declared (phase_declared),
        .phase_lag      (phase_lag),
        .phase_value    (phase_value),
        .phase_done     (phase_done),
        .result_ready   (result_ready),
        .result_aborted (result_aborted)
    );

    // PHASE UNIT
    logic        phase_req = 1'b0;
    logic        phase_write = 1'b0;
    logic [5:0]  phase_addr = 6'd0;
    logic [31:0] phase_wdata = 32'd0;
    wire         phase_reg_done;
    wire         phase_ok;
    wire  [31:0] phase_rdata;

    phase_unit u_phase (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .reg_req       (phase_req),
        .reg_write     (phase_write),
        .reg_addr      (phase_addr),
        .reg_wdata     (phase_wdata),
        .reg_done      (phase_reg_done),
        .reg_ok        (phase_ok),
        .reg_rdata     (phase_rdata),
        .start         (phase_start),
        .clear         (phase_clear),
        .peak_index    (phase_index),
        .peak_declared (phase_declared),
        .peak_lag      (phase_lag),
        .peak_value    (phase_value),
        .done          (phase_done)
    );

    // PHASE UNIT ALONE
    // A second phase unit reads a table of the testbench, for many CORDIC cases in a short run.
    logic        direct_req = 1'b0;
    logic        direct_write = 1'b0;
    logic [5:0]  direct_addr = 6'd0;
    logic [31:0] direct_wdata = 32'd0;
    wire         direct_done_reg;
    wire         direct_ok;
    wire  [31:0] direct_rdata;
    logic        direct_start = 1'b0;
    logic        direct_clear = 1'b0;
    wire  [3:0]  direct_index;
    wire         direct_done;
    logic        table_declared [16];
    logic [15:0] table_lag [16];
    logic [25:0] table_i [16];
    logic [25:0] table_q [16];

    phase_unit u_phase_direct (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .reg_req       (direct_req),
        .reg_write     (direct_write),
        .reg_addr      (direct_addr),
        .reg_wdata     (direct_wdata),
        .reg_done      (direct_done_reg),
        .reg_ok        (direct_ok),
        .reg_rdata     (direct_rdata),
        .start         (direct_start),
        .clear         (direct_clear),
        .peak_index    (direct_index),
        .peak_declared (table_declared[direct_index]),
        .peak_lag      (table_lag[direct_index]),
        .peak_value    ({{6{table_q[direct_index][25]}}, table_q[direct_index],
                         {6{table_i[direct_index][25]}}, table_i[direct_index]}),
        .done          (direct_done)
    );

    // CHECKS
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL: %s", what);
        end
    endtask

    // Read data stays 0 outside the answer cycle.
    always @(negedge clk) begin
        #2;
        if (!peak_done && peak_rdata !== 32'd0 || !phase_reg_done && phase_rdata !== 32'd0
            || !direct_done_reg && direct_rdata !== 32'd0) begin
            check(1'b0, "read data outside the answer cycle");
        end
    end

    // REGISTER ACCESS
    // Node 3 is the peak unit, node 4 the phase unit and node 5 the phase unit alone.
    task automatic access(input int node, input bit write, input int address, input logic [31:0] data,
                          output logic [31:0] value, output logic ok);
        int cycles;
        @(negedge clk);
        case (node)
            3: begin
                peak_req = 1'b1;
                peak_write = write;
                peak_addr = address[5:0];
                peak_wdata = data;
            end
            4: begin
                phase_req = 1'b1;
                phase_write = write;
                phase_addr = address[5:0];
                phase_wdata = data;
            end
            default: begin
                direct_req = 1'b1;
                direct_write = write;
                direct_addr = address[5:0];
                direct_wdata = data;
            end
        endcase
        @(negedge clk);
        peak_req = 1'b0;
        phase_req = 1'b0;
        direct_req = 1'b0;
        #1;
        cycles = 1;
        while (!(node == 3 ? peak_done : node == 4 ? phase_reg_done : direct_done_reg) && cycles < 8) begin
            @(negedge clk);
            #1;
            cycles++;
        end
        value = node == 3 ? peak_rdata : node == 4 ? phase_rdata : direct_rdata;
        ok = node == 3 ? peak_ok : node == 4 ? phase_ok : direct_ok;
        if (!(node == 3 ? peak_done : node == 4 ? phase_reg_done : direct_done_reg)) begin
            check(1'b0, $sformatf("node %0d register %0d gave no answer", node, address));
        end
        @(negedge clk);
    endtask

    task automatic write_register(input int node, input int address, input logic [31:0] data);
        logic [31:0] value;
        logic ok;
        access(node, 1'b1, address, data, value, ok);
        check(ok === 1'b1 && value === 32'd0, $sformatf("write node %0d register %0d accepted", node, address));
    endtask

    task automatic read_register(input int node, input int address, output logic [31:0] value);
        logic ok;
        access(node, 1'b0, address, 32'd0, value, ok);
        check(ok === 1'b1, $sformatf("read node %0d register %0d accepted", node, address));
    endtask

    task automatic expect_register(input int node, input int address, input logic [31:0] expected,
                                   input logic [31:0] mask, input string what);
        logic [31:0] value;
        read_register(node, address, value);
        check((value & mask) === (expected & mask),
              $sformatf("%s: node %0d register %0d reads %h, expected %h under %h", what, node, address,
                        value, expected, mask));
    endtask

    task automatic expect_refused(input int node, input bit write, input int address, input string what);
        logic [31:0] value;
        logic ok;
        access(node, write, address, 32'hffffffff, value, ok);
        check(ok === 1'b0 && value === 32'd0, $sformatf("%s refused", what));
    endtask

    // REFERENCE ARITHMETIC
    localparam int ARCTANGENT [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};

    function automatic int magnitude(input int i, input int q);
        int a;
        int b;
        a = i < 0 ? -i : i;
        b = q < 0 ? -q : q;
        return (a > b ? a : b) + ((a > b ? b : a) >>> 1);
    endfunction

    function automatic int interpolate(input int minus, input int centre, input int plus);
        longint d;
        longint numerator;
        longint f;
        d = 2 * longint'(centre) - minus - plus;
        if (d <= 0) begin
            return 0;
        end
        numerator = 128 * (longint'(plus) - minus);
        f = (numerator < 0 ? -numerator : numerator) / d;
        f = numerator < 0 ? -f : f;
        f = f > 127 ? 127 : f;
        f = f < -128 ? -128 : f;
        return int'(f);
    endfunction

    function automatic int normalize(input int value, input int other);
        for (int k = 0; k < 12; k++) begin
            if ((value >>> k) >= -16384 && (value >>> k) < 16384 && (other >>> k) >= -16384 && (other >>> k) < 16384) begin
                return value >>> k;
            end
        end
        return 0;
    endfunction

    function automatic int cordic(input int x_in, input int y_in);
        int x;
        int y;
        int x_old;
        int angle;
        x = x_in;
        y = y_in;
        angle = 0;
        if (x < 0 && y >= 0) begin
            x_old = x;
            x = y;
            y = -x_old;
            angle = 16384;
        end else if (x < 0) begin
            x_old = x;
            x = -y;
            y = x_old;
            angle = -16384;
        end
        for (int i = 0; i < 16; i++) begin
            x_old = x;
            if (y >= 0) begin
                x = x + (y >>> i);
                y = y - (x_old >>> i);
                angle = angle + ARCTANGENT[i];
            end else begin
                x = x - (y >>> i);
                y = y + (x_old >>> i);
                angle = angle - ARCTANGENT[i];
            end
        end
        return angle & 16'hffff;
    endfunction

    // Phase and delay of one element against the reference, as {delay, phase}.
    function automatic logic [31:0] phase_delay(input int element_i, input int element_q, input int element_lag,
                                                input int reference_i, input int reference_q,
                                                input int reference_lag, input logic [15:0] per_lag,
                                                input logic [15:0] scale);
        int ei;
        int eq;
        int ri;
        int rq;
        int angle;
        int phase;
        longint product;
        ei = normalize(element_i, element_q);
        eq = normalize(element_q, element_i);
        ri = normalize(reference_i, reference_q);
        rq = normalize(reference_q, reference_i);
        angle = cordic(ei * ri + eq * rq, eq * ri - ei * rq);
        phase = (angle - (element_lag - reference_lag) * int'($signed(per_lag))) & 16'hffff;
        product = longint'($signed(phase[15:0])) * longint'($signed(scale));
        return {16'(product >>> 16), phase[15:0]};
    endfunction

    // RESULT STREAM
    // Results for lags 0 to 1023 are kept per channel and sweep, the result SRAM per sweep.
    int          data_i [2][8][1024];
    int          data_q [2][8][1024];
    bit          data_ok [8][1024];
    logic [63:0] memory [2][512];
    int          grant_percent = 70;
    int          delivered [$];       // lags in the order they were sent, channel 0 only

    function automatic logic [63:0] word(input int sweep, input int channel, input int lag);
        logic [31:0] i;
        logic [31:0] q;
        i = data_i[sweep][channel][lag];
        q = data_q[sweep][channel][lag];
        return {q, i};
    endfunction

    task automatic send_result(input int channel, input int lag);
        @(negedge clk);
        result_valid = 1'b1;
        result_channel = channel[2:0];
        result_lag = lag[15:0];
        result_ok = data_ok[channel][lag];
        result_up = word(0, channel, lag);
        result_dn = word(1, channel, lag);
        memory[0][channel * 64 + lag % 64] = result_up;
        memory[1][channel * 64 + lag % 64] = result_dn;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            result_valid = 1'b0;
        end
    endtask

    // One pass of four lags ending at newest, channel by channel with a short gap.
    task automatic send_pass(input int newest);
        for (int c = 0; c < 8; c++) begin
            for (int j = 3; j >= 0; j--) begin
                send_result(c, newest - j);
            end
            idle(2 + $urandom % 20);
        end
        for (int j = 3; j >= 0; j--) begin
            delivered.push_back(newest - j);
        end
    endtask

    // Grants come only in cycles without a result write, and data two cycles after the grant.
    logic        read_1 = 1'b0;
    logic        read_2 = 1'b0;
    logic [63:0] data_1 = 64'd0;
    logic [63:0] data_2 = 64'd0;

    always @(negedge clk) begin
        #1;
        rd_valid = read_2;
        rd_data = data_2;
        read_2 = read_1;
        data_2 = data_1;
        rd_grant = rd_req && !result_valid && ($urandom % 100 < grant_percent);
        read_1 = rd_grant;
        data_1 = memory[rd_sweep][rd_addr];
    end

    // REFERENCE SEARCH
    typedef struct {
        bit declared;
        bit held;
        int lag;
        int level;
        int time_value;
    } peak_t;

    peak_t expected_peak [16];
    int    expected_reads;
    int    grants = 0;

    always @(posedge clk) begin
        if (rd_grant) begin
            grants++;
        end
    end

    // Three reads are expected for every maximum that stands for 32 lags, and for the one
    // that is still waiting at the close. A maximum replaced during its reads cuts them short.
    task automatic search_reference(input int window_start, input int window_length, input int threshold);
        expected_reads = 0;
        for (int index = 0; index < 16; index++) begin
            int channel;
            int sweep;
            int best;
            int best_level;
            bit waiting;
            channel = index / 2;
            sweep = index % 2;
            best = -1;
            best_level = -1;
            waiting = 1'b0;
            foreach (delivered[k]) begin
                int lag;
                int d;
                int level;
                lag = delivered[k];
                d = int'($signed(16'(lag - window_start)));
                level = magnitude(data_i[sweep][channel][lag], data_q[sweep][channel][lag]);
                if (d >= int'(window_length % 32768)) begin
                    expected_reads += waiting ? 3 : 0;
                    break;
                end
                if (data_ok[channel][lag] && d >= 0 && level > best_level) begin
                    best = lag;
                    best_level = level;
                    waiting = 1'b1;
                end else if (waiting && lag - best >= 32) begin
                    expected_reads += 3;
                    waiting = 1'b0;
                end
            end
            expected_peak[index].held = best >= 0;
            expected_peak[index].level = best_level < 0 ? 0 : best_level;
            expected_peak[index].declared = best >= 0 && best_level > threshold;
            expected_peak[index].lag = best;
            expected_peak[index].time_value = 0;
            if (expected_peak[index].declared) begin
                int minus;
                int plus;
                minus = magnitude(data_i[sweep][channel][best - 1], data_q[sweep][channel][best - 1]);
                plus = magnitude(data_i[sweep][channel][best + 1], data_q[sweep][channel][best + 1]);
                expected_peak[index].time_value = (best * 256 + interpolate(minus, best_level, plus)) & 24'hffffff;
            end
        end
    endtask

    // DATA
    task automatic fill_noise(input int amplitude);
        for (int s = 0; s < 2; s++) begin
            for (int c = 0; c < 8; c++) begin
                for (int lag = 0; lag < 1024; lag++) begin
                    data_i[s][c][lag] = $signed($urandom % (2 * amplitude + 1)) - amplitude;
                    data_q[s][c][lag] = $signed($urandom % (2 * amplitude + 1)) - amplitude;
                    data_ok[c][lag] = 1'b1;
                end
            end
        end
    endtask

    function automatic int random_component(input int limit);
        return int'($urandom % (2 * limit)) - limit;
    endfunction

    // A peak with a random angle and size, and neighbours at a random fraction of it.
    task automatic plant_peak(input int sweep, input int channel, input int lag, input int size);
        int i;
        int q;
        i = random_component(size);
        q = random_component(size);
        if (i > -size / 2 && i < size / 2 && q > -size / 2 && q < size / 2) begin
            i = size - 1;
        end
        data_i[sweep][channel][lag] = i;
        data_q[sweep][channel][lag] = q;
        for (int k = -1; k <= 1; k += 2) begin
            int part;
            part = 3 + $urandom % 12;
            data_i[sweep][channel][lag + k] = (i / 16) * part;
            data_q[sweep][channel][lag + k] = (q / 16) * part;
        end
    endtask

    // SEARCH RUN
    int window_start;
    int window_length;
    int threshold;
    int reference;
    logic [15:0] phase_per_lag;
    logic [15:0] delay_scale;

    task automatic configure();
        write_register(3, 1, window_start);
        write_register(3, 2, window_length);
        write_register(3, 3, threshold);
        write_register(4, 0, reference);
        write_register(4, 1, {16'd0, delay_scale});
        write_register(4, 2, {16'd0, phase_per_lag});
    endtask

    task automatic arm();
        write_register(3, 0, 32'd1);
        grants = 0;
        expect_register(3, 4, 32'h1, 32'h7, "armed");
    endtask

    task automatic stream(input int first, input int last);
        for (int newest = first; newest <= last; newest += 4) begin
            send_pass(newest);
        end
        idle(1);
    endtask

    task automatic wait_ready(input string what);
        int cycles;
        cycles = 0;
        while (!result_ready && cycles < 20000) begin
            @(negedge clk);
            cycles++;
        end
        check(result_ready === 1'b1, $sformatf("%s: ready", what));
    endtask

    task automatic check_results(input string what);
        logic [31:0] value;
        search_reference(window_start, window_length, threshold);
        check(grants >= expected_reads - 6 && grants <= expected_reads,
              $sformatf("%s: %0d reads, expected %0d", what, grants, expected_reads));
        expect_register(3, 4, 32'hffff0002, 32'hffff0007, $sformatf("%s: status", what));
        expect_register(4, 3, 32'h1, 32'h3, $sformatf("%s: phase done", what));
        for (int index = 0; index < 16; index++) begin
            peak_t peak;
            peak = expected_peak[index];
            if (peak.declared) begin
                expect_register(3, 16 + index, 32'h80000000 | peak.time_value, 32'hffffffff,
                                $sformatf("%s: PEAK_TIME %0d (lag %0d)", what, index, peak.lag));
                expect_register(3, 32 + index, 32'h80000000 | peak.level, 32'hffffffff,
                                $sformatf("%s: PEAK_LEVEL %0d", what, index));
            end else begin
                expect_register(3, 16 + index, 32'hc0000000, 32'hffffffff,
                                $sformatf("%s: PEAK_TIME %0d no peak", what, index));
                expect_register(3, 32 + index, 32'h80000000 | peak.level, 32'hffffffff,
                                $sformatf("%s: PEAK_LEVEL %0d no peak", what, index));
            end
        end
        for (int c = 0; c < 8; c++) begin
            peak_t up;
            peak_t down;
            up = expected_peak[2 * c];
            down = expected_peak[2 * c + 1];
            if (up.declared && down.declared) begin
                expect_register(3, 48 + c, 32'h80000000 | ((up.time_value + down.time_value) >> 1), 32'hffffffff,
                                $sformatf("%s: ARRIVAL %0d", what, c));
                expect_register(3, 56 + c, 32'h80000000 | ((down.time_value - up.time_value) & 24'hffffff),
                                32'hffffffff, $sformatf("%s: TIME_SCALE %0d", what, c));
            end else begin
                expect_register(3, 48 + c, 32'h0, 32'hffffffff, $sformatf("%s: ARRIVAL %0d invalid", what, c));
                expect_register(3, 56 + c, 32'h0, 32'hffffffff, $sformatf("%s: TIME_SCALE %0d invalid", what, c));
            end
        end
        for (int index = 0; index < 16; index++) begin
            int sweep;
            int channel;
            peak_t element;
            peak_t base;
            sweep = index % 2;
            channel = index / 2;
            element = expected_peak[index];
            base = expected_peak[2 * reference + sweep];
            if (element.declared && base.declared) begin
                logic [31:0] expected;
                expected = phase_delay(data_i[sweep][channel][element.lag], data_q[sweep][channel][element.lag],
                                       element.lag, data_i[sweep][reference][base.lag],
                                       data_q[sweep][reference][base.lag], base.lag, phase_per_lag, delay_scale);
                expect_register(4, 16 + index, 32'h80000000 | expected[15:0], 32'hffffffff,
                                $sformatf("%s: PHASE %0d", what, index));
                expect_register(4, 32 + index, 32'h80000000 | expected[31:16], 32'hffffffff,
                                $sformatf("%s: DELAY %0d", what, index));
            end else begin
                expect_register(4, 16 + index, 32'h0, 32'hffffffff, $sformatf("%s: PHASE %0d invalid", what, index));
                expect_register(4, 32 + index, 32'h0, 32'hffffffff, $sformatf("%s: DELAY %0d invalid", what, index));
            end
        end
    endtask

    task automatic check_cleared(input string what);
        for (int index = 0; index < 16; index++) begin
            expect_register(3, 16 + index, 32'h0, 32'hffffffff, $sformatf("%s: PEAK_TIME %0d", what, index));
        end
        for (int c = 0; c < 8; c++) begin
            expect_register(3, 48 + c, 32'h0, 32'hffffffff, $sformatf("%s: ARRIVAL %0d", what, c));
        end
        for (int index = 0; index < 16; index++) begin
            expect_register(4, 16 + index, 32'h0, 32'hffffffff, $sformatf("%s: PHASE %0d", what, index));
        end
    endtask

    // CASES
    // Lags 40 to 139 form the window, and lag 140 closes it.
    task automatic search_case(input int seed);
        void'($urandom(seed));
        delivered.delete();
        window_start = 40;
        window_length = 100;
        threshold = 5002;
        reference = $urandom % 8;
        phase_per_lag = 16'($urandom);
        delay_scale = 16'($urandom);
        fill_noise(1000);

        // Ordinary peaks of every size up to the full 26 bits
        for (int index = 0; index < 16; index++) begin
            int size;
            size = 1 << (14 + $urandom % 12);
            if (index != 2 && index != 5 && index != 6 && index != 7 && index != 11 && index != 13
                && index != 14) begin
                plant_peak(index % 2, index / 2, 45 + $urandom % 50, size - 1);
            end
        end

        // Channel 1 up: 10 lags before the close
        plant_peak(0, 1, 130, 1 << 22);

        // Channel 2 down: a candidate at 50, then a larger maximum at 100
        plant_peak(1, 2, 50, 1 << 20);
        plant_peak(1, 2, 100, 1 << 23);
        data_i[1][2][50] = 1 << 20;
        data_i[1][2][100] = 1 << 23;

        // Channel 3 up: the larger neighbour before the window gives no curvature
        plant_peak(0, 3, 40, 1 << 21);
        data_i[0][3][39] = 1 << 23;
        data_q[0][3][39] = 0;

        // Channel 3 down: an equal neighbour clamps the fraction
        plant_peak(1, 3, 70, 1 << 21);
        data_i[1][3][71] = data_i[1][3][70];
        data_q[1][3][71] = data_q[1][3][70];

        // Channel 5 down: a maximum equal to THRESHOLD is no peak
        data_i[1][5][90] = threshold;
        data_q[1][5][90] = 0;

        // Channel 6 down: a larger invalid neighbour clamps the fraction at -128
        plant_peak(1, 6, 60, 1 << 22);
        data_i[1][6][59] = data_i[1][6][60] + data_i[1][6][60] / 4;
        data_q[1][6][59] = data_q[1][6][60] + data_q[1][6][60] / 4;
        data_i[1][6][61] = 0;
        data_q[1][6][61] = 0;
        data_ok[6][59] = 1'b0;

        // Channel 7 up: three equal magnitudes give a zero divisor
        plant_peak(0, 7, 80, 1 << 22);
        for (int k = -1; k <= 1; k += 2) begin
            data_i[0][7][80 + k] = data_i[0][7][80];
            data_q[0][7][80 + k] = data_q[0][7][80];
        end
        data_ok[7][79] = 1'b0;

        // Channel 0 sees only invalid results in some searches, so no maximum is held
        if (seed % 3 == 0) begin
            for (int lag = 40; lag < 140; lag++) begin
                data_ok[0][lag] = 1'b0;
            end
        end

        // Channel 4 up: invalid results never count
        data_ok[4][60] = 1'b0;
        data_i[0][4][60] = (1 << 25) - 1;

        configure();
        arm();
        stream(36, 100);
        write_register(3, 3, threshold);
        expect_register(3, 4, 32'h1, 32'h7, "still armed after a THRESHOLD write");
        stream(104, 152);
        wait_ready($sformatf("search %0d", seed));
        check_results($sformatf("search %0d", seed));
    endtask

    // A direct run of the phase unit over a table of random and corner values.
    task automatic direct_case(input int seed);
        logic [15:0] per_lag;
        logic [15:0] scale;
        int base;
        void'($urandom(seed));
        per_lag = 16'($urandom);
        scale = 16'($urandom);
        base = $urandom % 8;
        for (int index = 0; index < 16; index++) begin
            int size;
            size = 1 << (1 + $urandom % 25);
            table_declared[index] = ($urandom % 8) != 0;
            table_lag[index] = 16'($urandom);
            table_i[index] = 26'(random_component(size));
            table_q[index] = 26'(random_component(size));
            case ($urandom % 8)
                0: table_q[index] = 26'd0;
                1: table_i[index] = 26'd0;
                2: table_i[index] = 26'h2000000;
                3: table_q[index] = 26'h1ffffff;
                default: ;
            endcase
        end
        if (seed % 4 == 0) begin
            table_declared[0] = 1'b0;
        end
        table_declared[2 * base] = 1'b1;
        table_declared[2 * base + 1] = $urandom % 4 != 0;
        write_register(5, 0, base);
        write_register(5, 1, {16'd0, scale});
        write_register(5, 2, {16'd0, per_lag});
        @(negedge clk);
        direct_clear = 1'b1;
        @(negedge clk);
        direct_clear = 1'b0;
        expect_register(5, 3, 32'h0, 32'h3, "direct: idle before the start");
        @(negedge clk);
        direct_start = 1'b1;
        @(negedge clk);
        direct_start = 1'b0;
        expect_register(5, 3, 32'h2, 32'h3, "direct: busy");
        for (int cycles = 0; cycles < 4000 && !direct_done; cycles++) begin
            @(negedge clk);
        end
        check(direct_done === 1'b1, $sformatf("direct %0d: done", seed));
        for (int index = 0; index < 16; index++) begin
            int sweep;
            int reference_index;
            sweep = index % 2;
            reference_index = 2 * base + sweep;
            if (table_declared[index] && table_declared[reference_index]) begin
                logic [31:0] expected;
                expected = phase_delay($signed(table_i[index]), $signed(table_q[index]), table_lag[index],
                                       $signed(table_i[reference_index]), $signed(table_q[reference_index]),
                                       table_lag[reference_index], per_lag, scale);
                expect_register(5, 16 + index, 32'h80000000 | expected[15:0], 32'hffffffff,
                                $sformatf("direct %0d: PHASE %0d", seed, index));
                expect_register(5, 32 + index, 32'h80000000 | expected[31:16], 32'hffffffff,
                                $sformatf("direct %0d: DELAY %0d", seed, index));
            end else begin
                expect_register(5, 16 + index, 32'h0, 32'hffffffff, $sformatf("direct %0d: PHASE %0d", seed, index));
            end
        end
    endtask

    // SEQUENCE
    initial begin
        logic [31:0] value;
        logic        ok;

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Reset values and refusals
        check(result_ready === 1'b0 && result_aborted === 1'b0 && rd_req === 1'b0 && phase_start === 1'b0,
              "control outputs after reset");
        expect_register(3, 2, 32'h1, 32'hffffffff, "WINDOW_LENGTH reset");
        expect_register(3, 4, 32'h0, 32'hffffffff, "SEARCH_STATUS reset");
        expect_register(3, 0, 32'h0, 32'hffffffff, "SEARCH_CONTROL read");
        expect_register(3, 16, 32'h0, 32'hffffffff, "PEAK_TIME reset");
        expect_register(4, 3, 32'h0, 32'hffffffff, "PHASE_STATUS reset");
        expect_refused(3, 1'b1, 4, "write of SEARCH_STATUS");
        expect_refused(3, 1'b0, 5, "read of peak register 5");
        expect_refused(3, 1'b0, 15, "read of peak register 15");
        expect_refused(3, 1'b1, 16, "write of PEAK_TIME");
        expect_refused(4, 1'b1, 3, "write of PHASE_STATUS");
        expect_refused(4, 1'b0, 4, "read of phase register 4");
        expect_refused(4, 1'b0, 48, "read of phase register 48");
        expect_refused(4, 1'b1, 16, "write of PHASE");
        write_register(3, 3, 32'hffffffff);
        expect_register(3, 3, 32'h07ffffff, 32'hffffffff, "THRESHOLD width");
        write_register(4, 0, 32'hffffffff);
        expect_register(4, 0, 32'h7, 32'hffffffff, "REFERENCE width");

        // Searches over random data
        for (int seed = 1; seed <= 6; seed++) begin
            search_case(seed);
        end

        // Stream restart while armed
        search_case(7);
        arm();
        stream(36, 60);
        @(negedge clk);
        stream_restart = 1'b1;
        @(negedge clk);
        stream_restart = 1'b0;
        expect_register(3, 4, 32'h4, 32'hffff0007, "restart: aborted");
        check(result_aborted === 1'b1 && result_ready === 1'b0, "restart: aborted output");
        check_cleared("restart");
        stream(64, 160);
        expect_register(3, 4, 32'h4, 32'hffff0007, "restart: stays aborted");

        // Abort command, then a search from a fresh arm
        delivered.delete();
        arm();
        check(result_aborted === 1'b0, "arm clears aborted");
        stream(36, 90);
        write_register(3, 0, 32'd3);
        expect_register(3, 4, 32'h4, 32'h7, "abort command");
        delivered.delete();
        arm();
        stream(36, 152);
        wait_ready("after abort");
        check_results("after abort");

        // Stream restart after ready leaves the results
        stream_restart = 1'b1;
        @(negedge clk);
        stream_restart = 1'b0;
        expect_register(3, 4, 32'h2, 32'h7, "restart after ready");

        // BIST clears everything
        @(negedge clk);
        bist_clear = 1'b1;
        @(negedge clk);
        bist_clear = 1'b0;
        expect_register(3, 4, 32'h0, 32'hffffffff, "BIST clear");
        check(result_ready === 1'b0, "BIST clear: ready output");
        check_cleared("BIST clear");

        // Arm again while a search runs
        search_case(8);
        delivered.delete();
        arm();
        stream(36, 80);
        delivered.delete();
        arm();
        stream(36, 152);
        wait_ready("armed twice");
        check_results("armed twice");

        // Arm in the cycle after a result that came while disarmed
        delivered.delete();
        arm();
        data_i[0][0][99] = (1 << 25) - 1;
        send_result(0, 99);
        idle(1);
        write_register(3, 0, 32'd2);
        data_i[0][0][99] = 1000;
        send_result(0, 36);
        fork
            access(3, 1'b1, 0, 32'd1, value, ok);
            idle(1);
        join
        check(ok === 1'b1, "arm after a result");
        stream(40, 152);
        wait_ready("arm after a result");
        check_results("arm after a result");

        // Phase unit alone
        for (int seed = 20; seed < 60; seed++) begin
            direct_case(seed);
        end

        if (failed != 0) begin
            $error("peak and phase unit test failed");
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
