`timescale 1ns / 1ps

module correlator_tb;

    parameter LANES = 4;

    localparam TAPS = 480;
    localparam PASS_TAP_CYCLES = 3840;

    // CLOCK AND RESET
    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.3475 clk = ~clk;

    // SCOREBOARD
    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit condition, input string name);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $error("check failed: %0s at %0t", name, $time);
        end
    endtask

    // DEVICE UNDER TEST
    reg          reg_req = 1'b0;
    reg          reg_write = 1'b0;
    reg  [5:0]   reg_addr = 6'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire         reg_done;
    wire         reg_ok;
    wire [31:0]  reg_rdata;
    reg  [15:0]  sample_index = 16'd0;
    reg  [7:0]   fill_full = 8'hff;
    wire [7:0]   ring_rd_en;
    wire [71:0]  ring_rd_addr;
    reg  [255:0] ring_rd_data;
    wire         result_valid;
    wire [2:0]   result_channel;
    wire [15:0]  result_lag;
    wire         result_ok;
    wire [63:0]  result_up;
    wire [63:0]  result_dn;
    reg          peak_rd_req = 1'b0;
    reg          peak_rd_sweep = 1'b0;
    reg  [8:0]   peak_rd_addr = 9'd0;
    wire         peak_rd_grant;
    wire         peak_rd_valid;
    wire [63:0]  peak_rd_data;
    wire [15:0]  replica_bist_dout;
    wire [63:0]  result_up_bist_dout;
    wire [63:0]  result_dn_bist_dout;
    wire         array_enabled;
    wire         array_busy;
    wire         replica_loaded;
    reg          bist_busy = 1'b0;
    reg          bist_clear = 1'b0;

    correlator #(
        .LANES (LANES)
    ) dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .test_mode           (1'b0),
        .reg_req             (reg_req),
        .reg_write           (reg_write),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_done            (reg_done),
        .reg_ok              (reg_ok),
        .reg_rdata           (reg_rdata),
        .sample_index        (sample_index),
        .sample_strobe       (1'b0),
        .fill_full           (fill_full),
        .stream_restart      (1'b0),
        .ring_rd_en          (ring_rd_en),
        .ring_rd_addr        (ring_rd_addr),
        .ring_rd_data        (ring_rd_data),
        .result_valid        (result_valid),
        .result_channel      (result_channel),
        .result_lag          (result_lag),
        .result_ok           (result_ok),
        .result_up           (result_up),
        .result_dn           (result_dn),
        .peak_rd_req         (peak_rd_req),
        .peak_rd_sweep       (peak_rd_sweep),
        .peak_rd_addr        (peak_rd_addr),
        .peak_rd_grant       (peak_rd_grant),
        .peak_rd_valid       (peak_rd_valid),
        .peak_rd_data        (peak_rd_data),
        .replica_bist_sel    (1'b0),
        .replica_bist_men    (1'b0),
        .replica_bist_wen    (1'b0),
        .replica_bist_ren    (1'b0),
        .replica_bist_addr   (9'd0),
        .replica_bist_din    (16'd0),
        .replica_bist_dout   (replica_bist_dout),
        .result_up_bist_sel  (1'b0),
        .result_up_bist_men  (1'b0),
        .result_up_bist_wen  (1'b0),
        .result_up_bist_ren  (1'b0),
        .result_up_bist_addr (9'd0),
        .result_up_bist_din  (64'd0),
        .result_up_bist_dout (result_up_bist_dout),
        .result_dn_bist_sel  (1'b0),
        .result_dn_bist_men  (1'b0),
        .result_dn_bist_wen  (1'b0),
        .result_dn_bist_ren  (1'b0),
        .result_dn_bist_addr (9'd0),
        .result_dn_bist_din  (64'd0),
        .result_dn_bist_dout (result_dn_bist_dout),
        .array_enabled       (array_enabled),
        .array_busy          (array_busy),
        .replica_loaded      (replica_loaded),
        .bist_busy           (bist_busy),
        .bist_clear          (bist_clear)
    );

    // SAMPLE RINGS
    // Each ring answers two cycles after the read, like the macro and its output register.
    reg [31:0] ring_mem [0:7][0:511];
    reg [31:0] ring_out [0:7];
    integer    ring_reads [0:7];

    always @(posedge clk) begin
        for (int c = 0; c < 8; c++) begin
            if (rst_n && ring_rd_en[c]) begin
                ring_out[c] <= ring_mem[c][ring_rd_addr[9*c +: 9]];
                ring_reads[c] <= ring_reads[c] + 1;
            end
            ring_rd_data[32*c +: 32] <= ring_out[c];
        end
    end

    // REFERENCE
    reg [15:0] taps [0:511];

    function automatic int sample_part(int channel, int index, bit quadrature);
        reg [31:0] word;
        word = ring_mem[channel][index & 511];
        return quadrature ? $signed(word[23:12]) : $signed(word[11:0]);
    endfunction

    function automatic int tap_part(int k, bit sweep, bit quadrature);
        reg [3:0] part;
        part = taps[k][8*sweep + 4*quadrature +: 4];
        return $signed(part);
    endfunction

    // y(lag) = sum over k of x(lag - k) * conj(h(k)), as {Q, I} sign-extended to 32 bits each
    function automatic [63:0] reference(int channel, int lag, bit sweep);
        int re;
        int im;
        int x_i;
        int x_q;
        int h_i;
        int h_q;
        re = 0;
        im = 0;
        for (int k = 0; k < TAPS; k++) begin
            x_i = sample_part(channel, lag - k, 1'b0);
            x_q = sample_part(channel, lag - k, 1'b1);
            h_i = tap_part(k, sweep, 1'b0);
            h_q = tap_part(k, sweep, 1'b1);
            re = re + x_i * h_i + x_q * h_q;
            im = im + x_q * h_i - x_i * h_q;
        end
        return {im[31:0], re[31:0]};
    endfunction

    // REGISTER BUS
    task automatic access(input bit write, input [5:0] addr, input [31:0] wdata,
                          output bit ok, output [31:0] rdata);
        int cycles;
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = addr;
        reg_wdata = wdata;
        @(posedge clk);
        #1;
        reg_req = 1'b0;
        cycles = 1;
        while (!reg_done && cycles < 20) begin
            @(posedge clk);
            #1;
            cycles++;
        end
        check(reg_done && cycles <= 8, $sformatf("answer to register %0d within 8 cycles (%0d)", addr, cycles));
        ok = reg_ok;
        rdata = reg_rdata;
        if (write || !ok) begin
            check(rdata == 32'd0, $sformatf("zero data on write or refusal of register %0d", addr));
        end
        @(posedge clk);
        #1;
    endtask

    task automatic write_reg(input [5:0] addr, input [31:0] wdata, input bit expect_ok);
        bit ok;
        reg [31:0] rdata;
        access(1'b1, addr, wdata, ok, rdata);
        check(ok == expect_ok, $sformatf("write of register %0d %0s", addr, expect_ok ? "accepted" : "refused"));
    endtask

    task automatic read_reg(input [5:0] addr, output [31:0] rdata, input bit expect_ok);
        bit ok;
        access(1'b0, addr, 32'd0, ok, rdata);
        check(ok == expect_ok, $sformatf("read of register %0d %0s", addr, expect_ok ? "accepted" : "refused"));
    endtask

    task automatic expect_reg(input [5:0] addr, input [31:0] value, input string name);
        reg [31:0] rdata;
        read_reg(addr, rdata, 1'b1);
        check(rdata == value, $sformatf("%0s reads 0x%08h, expected 0x%08h", name, rdata, value));
    endtask

    task automatic cycles(input int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    // RESULT MONITOR
    // The result memories are mirrored here so that every later read can be checked.
    reg [7:0]  fill_full_at_start;
    reg [63:0] memory_up [0:511];
    reg [63:0] memory_dn [0:511];
    bit        written [0:511];
    int        expected_lag = 0;
    int        result_count = 0;
    int        next_channel = 0;
    int        next_offset = 0;

    always @(posedge clk) begin
        if (rst_n && result_valid) begin
            automatic int lag = expected_lag - (LANES - 1) + next_offset;
            automatic reg [8:0] address = {result_channel, result_lag[5:0]};
            check(result_channel == next_channel, "result channel order");
            check(result_lag == lag[15:0], $sformatf("result lag %0d, expected %0d", result_lag, lag[15:0]));
            check(result_ok == fill_full_at_start[result_channel], "result_ok from the fill at pass start");
            check(result_up == reference(result_channel, lag, 1'b0), $sformatf("up result of channel %0d lag %0d", result_channel, lag));
            check(result_dn == reference(result_channel, lag, 1'b1), $sformatf("down result of channel %0d lag %0d", result_channel, lag));
            check(!peak_rd_grant, "no peak grant during a result write");
            memory_up[address] <= result_up;
            memory_dn[address] <= result_dn;
            written[address] <= 1'b1;
            result_count <= result_count + 1;
            if (next_offset == LANES - 1) begin
                next_offset <= 0;
                next_channel <= (next_channel + 1) % 8;
            end else begin
                next_offset <= next_offset + 1;
            end
        end
    end

    // LANE WIRING
    // At the holding-bank load every lane j must hold lag t - j of the slot that just ended.
    int bank_loads = 0;

    always @(posedge clk) begin
        if (rst_n && dut.pass_start) begin
            fill_full_at_start <= fill_full;
        end
    end

    generate
        for (genvar j = 0; j < LANES; j++) begin : lane_check
            always @(posedge clk) begin
                if (rst_n && dut.bank_load) begin
                    automatic int lag = expected_lag - j;
                    automatic int channel = bank_loads % 8;
                    automatic reg [63:0] up = reference(channel, lag, 1'b0);
                    automatic reg [63:0] dn = reference(channel, lag, 1'b1);
                    check(dut.lane[j].u_lane.acc_up_i == up[25:0] && dut.lane[j].u_lane.acc_up_q == up[57:32],
                          $sformatf("lane %0d holds up lag t - %0d", j, j));
                    check(dut.lane[j].u_lane.acc_dn_i == dn[25:0] && dut.lane[j].u_lane.acc_dn_q == dn[57:32],
                          $sformatf("lane %0d holds down lag t - %0d", j, j));
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst_n && dut.bank_load) begin
            bank_loads <= bank_loads + 1;
        end
    end

    // TAP WINDOW
    // The replica is read once per tap broadcast, four cycles ahead, so its read window is the broadcast window.
    int cycle_number = 0;
    int first_read = 0;
    int last_read = 0;
    int tap_window_last = 0;
    bit tap_reading = 1'b0;

    always @(posedge clk) begin
        cycle_number <= cycle_number + 1;
        if (array_busy && dut.u_replica.read_en) begin
            if (!tap_reading) begin
                first_read <= cycle_number;
            end
            tap_reading <= 1'b1;
            last_read <= cycle_number;
        end else if (!array_busy && tap_reading) begin
            tap_reading <= 1'b0;
            tap_window_last <= last_read - first_read + 1;
        end
    end

    // PEAK REQUESTER
    bit        peak_on = 1'b0;
    bit        granted = 1'b0;
    reg [1:0]  grant_pipe = 2'b00;
    reg [63:0] grant_expected [0:1];
    int        peak_reads = 0;

    // The expected word is taken at the grant, since a later write to the same address must not reach the read.
    always @(posedge clk) begin
        granted <= peak_rd_grant;
        grant_pipe <= {grant_pipe[0], peak_rd_grant};
        grant_expected[0] <= peak_rd_sweep ? memory_dn[peak_rd_addr] : memory_up[peak_rd_addr];
        grant_expected[1] <= grant_expected[0];
        if (rst_n) begin
            check(peak_rd_valid == grant_pipe[1], "peak data two cycles after the grant");
            if (peak_rd_grant) begin
                check(peak_rd_req, "grant only on request");
            end
            if (peak_rd_valid) begin
                check(peak_rd_data == grant_expected[1], "peak read data");
                peak_reads <= peak_reads + 1;
            end
        end
    end

    initial begin
        forever begin
            @(posedge clk);
            #1;
            if (granted) begin
                peak_rd_req = 1'b0;
            end
            if (peak_on && !peak_rd_req && ($urandom % 3 == 0)) begin
                automatic int address = $urandom % 512;
                if (written[address]) begin
                    peak_rd_req = 1'b1;
                    peak_rd_sweep = $urandom % 2;
                    peak_rd_addr = address;
                end
            end
        end
    end

    // STEPS
    task automatic wait_idle();
        int count;
        count = 0;
        while (array_busy && count < 20000) begin
            cycles(1);
            count++;
        end
        check(!array_busy, "pass finished");
    endtask

    // Runs one pass with newest lag t and checks the registers that follow it.
    task automatic run_pass(input int index, input int t, input int passes_before);
        int results_before;
        results_before = result_count;
        expected_lag = t;
        sample_index = index;
        cycles(2);
        check(array_busy, $sformatf("pass starts at sample index %0d", index));
        wait_idle();
        cycles(2);
        check(result_count - results_before == 8 * LANES, "one result per lane and channel");
        check(tap_window_last == PASS_TAP_CYCLES, $sformatf("tap window %0d cycles", tap_window_last));
        expect_reg(6'd5, t & 16'hffff, "PASS_LAG");
        expect_reg(6'd4, {16'(PASS_TAP_CYCLES), 16'(PASS_TAP_CYCLES)}, "PASS_CYCLES");
        expect_reg(6'd3, {16'(passes_before + 1), 13'd0, 3'b101}, "ARRAY_STATUS");
    endtask

    task automatic host_result_check(input [9:0] address);
        reg [31:0] value;
        reg [63:0] expected;
        expected = address[9] ? memory_dn[address[8:0]] : memory_up[address[8:0]];
        write_reg(6'd6, {22'd0, address}, 1'b1);
        expect_reg(6'd6, {22'd0, address}, "RESULT_ADDRESS");
        read_reg(6'd7, value, 1'b1);
        check(value == expected[31:0], $sformatf("RESULT_I of 0x%03h", address));
        expect_reg(6'd8, expected[63:32], "RESULT_Q");
    endtask

    reg [31:0] value;
    int        start_index;
    int        newest;

    initial begin
        // random rings with the extreme values in place
        for (int c = 0; c < 8; c++) begin
            ring_reads[c] = 0;
            for (int a = 0; a < 512; a++) begin
                ring_mem[c][a] = $urandom;
            end
            ring_mem[c][c * 37] = {8'h00, 12'h800, 12'h800};
            ring_mem[c][c * 37 + 1] = {8'h00, 12'h7ff, 12'h800};
        end
        for (int k = 0; k < 512; k++) begin
            taps[k] = $urandom;
            written[k] = 1'b0;
        end
        taps[0] = 16'h8888;
        taps[1] = 16'h7878;

        cycles(5);
        check(!$isunknown({reg_done, reg_ok, reg_rdata, ring_rd_en, ring_rd_addr, result_valid, result_channel,
                           result_lag, result_ok, peak_rd_grant, peak_rd_valid, array_enabled, array_busy,
                           replica_loaded}), "no unknown control output in reset");
        rst_n = 1'b1;
        cycles(3);

        // RESET VALUES
        check(!array_enabled && !array_busy && !replica_loaded, "reset status");
        check(ring_rd_en == 8'd0 && !result_valid, "no ring reads and results after reset");
        expect_reg(6'd0, 32'd0, "ARRAY_CONTROL");
        expect_reg(6'd1, 32'd0, "REPLICA_ADDRESS");
        expect_reg(6'd3, 32'd0, "ARRAY_STATUS");
        expect_reg(6'd4, 32'd0, "PASS_CYCLES");
        expect_reg(6'd5, 32'd0, "PASS_LAG");
        expect_reg(6'd6, 32'd0, "RESULT_ADDRESS");
        expect_reg(6'd8, 32'd0, "RESULT_Q");
        expect_reg(6'd9, 32'd0, "RING_ADDRESS");

        // REFUSALS
        read_reg(6'd11, value, 1'b0);
        read_reg(6'd63, value, 1'b0);
        write_reg(6'd11, 32'hffffffff, 1'b0);
        write_reg(6'd3, 32'hffffffff, 1'b0);
        write_reg(6'd5, 32'hffffffff, 1'b0);
        write_reg(6'd7, 32'hffffffff, 1'b0);
        write_reg(6'd8, 32'hffffffff, 1'b0);
        write_reg(6'd10, 32'hffffffff, 1'b0);
        write_reg(6'd0, 32'd1, 1'b0);
        check(!array_enabled, "enable refused without a replica");
        write_reg(6'd0, 32'd0, 1'b1);

        // REPLICA LOAD
        write_reg(6'd1, 32'd0, 1'b1);
        for (int k = 0; k < 476; k += 2) begin
            write_reg(6'd2, {taps[k + 1], taps[k]}, 1'b1);
        end
        check(!replica_loaded, "replica not loaded before address 478");
        expect_reg(6'd1, 32'd476, "REPLICA_ADDRESS advances by two");
        write_reg(6'd2, {taps[477], taps[476]}, 1'b1);
        write_reg(6'd2, {taps[479], taps[478]}, 1'b1);
        check(replica_loaded, "replica loaded by the write at 478");
        expect_reg(6'd3, 32'h4, "ARRAY_STATUS replica loaded");
        write_reg(6'd1, 32'd510, 1'b1);
        write_reg(6'd2, {taps[511], taps[510]}, 1'b1);
        expect_reg(6'd1, 32'd0, "REPLICA_ADDRESS wraps at 512");
        write_reg(6'd1, 32'd2, 1'b1);
        expect_reg(6'd2, {taps[3], taps[2]}, "REPLICA_DATA read");
        expect_reg(6'd2, {taps[5], taps[4]}, "REPLICA_DATA read advances");
        expect_reg(6'd1, 32'd6, "REPLICA_ADDRESS after reads");
        write_reg(6'd1, 32'd477, 1'b1);
        expect_reg(6'd2, {taps[478], taps[477]}, "REPLICA_DATA read at an odd address");

        // RING READBACK
        for (int c = 0; c < 8; c++) begin
            automatic int address = (c * 61 + 5) % 512;
            write_reg(6'd9, (c << 9) | address, 1'b1);
            expect_reg(6'd9, (c << 9) | address, "RING_ADDRESS");
            expect_reg(6'd10, ring_mem[c][address], $sformatf("RING_DATA of ring %0d", c));
        end

        // BIST INTERLOCKS
        bist_busy = 1'b1;
        write_reg(6'd0, 32'd1, 1'b0);
        write_reg(6'd2, 32'd0, 1'b0);
        read_reg(6'd2, value, 1'b0);
        bist_busy = 1'b0;

        // SCHEDULING
        peak_on = 1'b1;
        fill_full = 8'b1011_0110;
        start_index = 1000;
        sample_index = start_index;
        write_reg(6'd0, 32'd1, 1'b1);
        check(array_enabled, "array enabled");
        expect_reg(6'd0, 32'd1, "ARRAY_CONTROL");
        sample_index = start_index + LANES - 1;
        cycles(20);
        check(!array_busy, "no pass with a backlog below LANES");

        // refusals while the array is enabled
        write_reg(6'd2, 32'd0, 1'b0);
        read_reg(6'd10, value, 1'b0);
        write_reg(6'd0, 32'd1, 1'b1);

        run_pass(start_index + LANES, start_index + LANES, 0);
        fill_full = 8'hff;

        // a backlog over 16 skips to the newest sample
        run_pass(start_index + LANES + 17, start_index + LANES + 17, 1);

        // a backlog of exactly 16 does not skip, and what remains runs passes back to back
        start_index = start_index + LANES + 17;
        sample_index = start_index + 16;
        for (int n = 1; (n * LANES) <= 16; n++) begin
            newest = start_index + n * LANES;
            expected_lag = newest;
            cycles(2);
            check(array_busy, "next pass starts at once");
            wait_idle();
        end
        cycles(5);
        check(!array_busy, "no pass without backlog");
        expect_reg(6'd5, newest, "PASS_LAG after passes back to back");
        expect_reg(6'd3, {16'(2 + 16 / LANES), 13'd0, 3'b101}, "ARRAY_STATUS after passes back to back");

        // HOST READS OF RESULTS
        for (int n = 0; n < 8; n++) begin
            host_result_check({n[0], n[2:0], 6'((newest - n) % 64)});
        end

        // a RESULT_I read that meets the write window waits for it
        expected_lag = newest + LANES;
        sample_index = newest + LANES;
        write_reg(6'd6, {22'd0, 1'b1, 3'd2, 6'(newest % 64)}, 1'b1);
        while (!result_valid) begin
            cycles(1);
        end
        begin
            automatic reg [63:0] expected = memory_dn[{3'd2, 6'(newest % 64)}];
            read_reg(6'd7, value, 1'b1);
            check(value == expected[31:0], "RESULT_I read during the write window");
        end

        // disabling in mid-pass lets the pass finish
        write_reg(6'd0, 32'd0, 1'b1);
        check(array_busy && !array_enabled, "pass continues after disable");
        write_reg(6'd2, 32'd0, 1'b0);
        read_reg(6'd10, value, 1'b0);
        wait_idle();
        check(next_channel == 0 && next_offset == 0, "every channel of the pass written");

        // PASS_CYCLES clears on any write
        write_reg(6'd4, 32'h1234, 1'b1);
        expect_reg(6'd4, 32'd0, "PASS_CYCLES cleared");

        // T follows the sample index on enable, across the 16-bit wrap
        sample_index = 16'hfffe;
        write_reg(6'd0, 32'd1, 1'b1);
        sample_index = 16'hfffe + LANES - 1;
        cycles(10);
        check(!array_busy, "no pass after enable without new samples");
        run_pass((16'hfffe + LANES) & 16'hffff, (16'hfffe + LANES) & 16'hffff, 3 + (16 / LANES));
        write_reg(6'd0, 32'd0, 1'b1);

        // each ring is read for 480 + LANES - 1 samples per pass
        for (int c = 0; c < 8; c++) begin
            check(ring_reads[c] % (TAPS + LANES - 1) == 1, $sformatf("ring %0d read count %0d", c, ring_reads[c]));
        end

        // BIST CLEAR
        bist_clear = 1'b1;
        cycles(1);
        bist_clear = 1'b0;
        check(!replica_loaded, "bist_clear drops the replica");
        write_reg(6'd0, 32'd1, 1'b0);
        write_reg(6'd1, 32'd476, 1'b1);
        write_reg(6'd2, 32'd0, 1'b1);
        check(!replica_loaded, "a write below 478 does not load the replica");
        write_reg(6'd2, {taps[479], taps[478]}, 1'b1);
        check(replica_loaded, "replica loaded again");
        write_reg(6'd0, 32'd1, 1'b1);
        write_reg(6'd0, 32'd0, 1'b1);

        peak_on = 1'b0;
        cycles(10);
        check(peak_reads > 50, $sformatf("peak reads done (%0d)", peak_reads));
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
