`timescale 1ns / 1ps

module capture_tb;

    localparam int LANES = 4;
    localparam int FILL = 480 + LANES - 1;
    localparam int TAPS [16] = '{-7, -8, -3, 28, 100, 207, 318, 389, 389, 318, 207, 100, 28, -3, -8, -7};

    // SCOREBOARD
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string name);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $error("check failed: %0s at %0t", name, $time);
        end
    endtask

    // CLOCKS AND RESETS
    // The core clock can be stopped to fill the FIFO. The far-side reset flags are modelled as
    // two-flop synchronizers of the other domain's reset.
    logic clk_core_free = 1'b0;
    logic clk_adc = 1'b0;
    logic core_clock_on = 1'b1;
    logic core_rst_n = 1'b0;
    logic adc_rst_n = 1'b0;
    logic [1:0] adc_down_sync = 2'b11;
    logic [1:0] core_down_sync = 2'b11;
    wire  clk_core = clk_core_free & core_clock_on;
    wire  adc_down = adc_down_sync[1];
    wire  core_down = core_down_sync[1];

    always #4.3475 clk_core_free = ~clk_core_free;
    always #20.0 clk_adc = ~clk_adc;

    always @(posedge clk_core) begin
        adc_down_sync <= {adc_down_sync[0], ~adc_rst_n};
    end

    always @(posedge clk_adc) begin
        core_down_sync <= {core_down_sync[0], ~core_rst_n};
    end

    // DEVICE UNDER TEST
    logic [15:0]  adc_data = 16'd0;
    logic [2:0]   adc_chan = 3'd0;
    logic         adc_valid = 1'b0;
    logic         adc_ovr = 1'b0;
    wire          adc_gain_stb;
    wire  [2:0]   adc_gain_ch;
    wire  [1:0]   adc_gain;
    wire          fifo_wr_en;
    wire  [22:0]  fifo_wr_data;
    wire          fifo_full;
    wire          fifo_rd_en;
    wire  [22:0]  fifo_rd_data;
    wire          fifo_empty;
    wire          config_req;
    wire  [31:0]  config_data;
    wire          config_ack;
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [5:0]   reg_addr = 6'd0;
    logic [31:0]  reg_wdata = 32'd0;
    wire          reg_done;
    wire          reg_ok;
    wire  [31:0]  reg_rdata;
    wire  [7:0]   ring_wr_en;
    wire  [8:0]   ring_wr_addr;
    wire  [31:0]  ring_wr_data;
    wire  [15:0]  sample_index;
    wire          sample_strobe;
    wire  [7:0]   fill_full;
    wire          stream_restart;
    wire          capture_enabled;
    logic         bist_busy = 1'b0;
    logic         bist_clear = 1'b0;
    logic [7:0]   ring_rd_en = 8'd0;
    logic [8:0]   ring_rd_addr [8];
    wire  [31:0]  ring_rd_data [8];
    logic         bist_sel = 1'b0;
    logic         bist_men = 1'b0;
    logic         bist_wen = 1'b0;
    logic         bist_ren = 1'b0;
    logic [8:0]   bist_addr = 9'd0;
    logic [31:0]  bist_din = 32'd0;
    wire  [31:0]  bist_dout;

    adc_frontend u_frontend (
        .clk          (clk_adc),
        .rst_n        (adc_rst_n),
        .core_down    (core_down),
        .scan_en      (1'b0),
        .adc_data     (adc_data),
        .adc_chan     (adc_chan),
        .adc_valid    (adc_valid),
        .adc_ovr      (adc_ovr),
        .adc_gain_stb (adc_gain_stb),
        .adc_gain_ch  (adc_gain_ch),
        .adc_gain     (adc_gain),
        .fifo_wr_en   (fifo_wr_en),
        .fifo_wr_data (fifo_wr_data),
        .fifo_full    (fifo_full),
        .config_req   (config_req),
        .config_data  (config_data),
        .config_ack   (config_ack)
    );

    async_fifo u_fifo (
        .wr_clk   (clk_adc),
        .wr_rst_n (adc_rst_n),
        .wr_clear (core_down),
        .wr_en    (fifo_wr_en),
        .wr_data  (fifo_wr_data),
        .wr_full  (fifo_full),
        .rd_clk   (clk_core),
        .rd_rst_n (core_rst_n),
        .rd_clear (adc_down),
        .rd_en    (fifo_rd_en),
        .rd_data  (fifo_rd_data),
        .rd_empty (fifo_empty)
    );

    capture #(
        .LANES (LANES)
    ) u_capture (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .adc_down        (adc_down),
        .scan_en         (1'b0),
        .fifo_rd_en      (fifo_rd_en),
        .fifo_rd_data    (fifo_rd_data),
        .fifo_empty      (fifo_empty),
        .config_req      (config_req),
        .config_data     (config_data),
        .config_ack      (config_ack),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_done        (reg_done),
        .reg_ok          (reg_ok),
        .reg_rdata       (reg_rdata),
        .ring_wr_en      (ring_wr_en),
        .ring_wr_addr    (ring_wr_addr),
        .ring_wr_data    (ring_wr_data),
        .sample_index    (sample_index),
        .sample_strobe   (sample_strobe),
        .fill_full       (fill_full),
        .stream_restart  (stream_restart),
        .capture_enabled (capture_enabled),
        .bist_busy       (bist_busy),
        .bist_clear      (bist_clear)
    );

    for (genvar c = 0; c < 8; c++) begin : g_ring
        wire [31:0] ring_bist_dout;

        sample_ring u_ring (
            .clk       (clk_core),
            .scan_en   (1'b0),
            .rst_n     (core_rst_n),
            .test_mode (1'b0),
            .wr_en     (ring_wr_en[c]),
            .wr_addr   (ring_wr_addr),
            .wr_data   (ring_wr_data),
            .rd_en     (ring_rd_en[c]),
            .rd_addr   (ring_rd_addr[c]),
            .rd_data   (ring_rd_data[c]),
            .bist_sel  (c == 0 ? bist_sel : 1'b0),
            .bist_men  (c == 0 ? bist_men : 1'b0),
            .bist_wen  (c == 0 ? bist_wen : 1'b0),
            .bist_ren  (c == 0 ? bist_ren : 1'b0),
            .bist_addr (bist_addr),
            .bist_din  (bist_din),
            .bist_dout (ring_bist_dout)
        );
    end

    assign bist_dout = g_ring[0].ring_bist_dout;

    initial begin
        for (int c = 0; c < 8; c++) begin
            ring_rd_addr[c] = 9'd0;
        end
    end

    // X CHECKS
    // Control outputs must be known in every cycle once the resets have acted.
    bit x_checks = 1'b0;

    always @(negedge clk_core) begin
        if (x_checks && core_rst_n) begin
            check(!$isunknown({ring_wr_en, sample_strobe, stream_restart, fill_full, config_req, fifo_rd_en,
                               reg_done, capture_enabled, sample_index}), "core control outputs known");
        end
    end

    always @(negedge clk_adc) begin
        if (x_checks && adc_rst_n) begin
            check(!$isunknown({adc_gain_stb, adc_gain_ch, adc_gain, fifo_wr_en, config_ack}),
                  "ADC control outputs known");
        end
    end

    // ADC DRIVER
    int  adc_edge = 0;
    int  last_capture_edge;
    bit  gain_auto = 1'b1;
    int  gain_limit = 64;
    int  model_code [8];
    int  model_clean [8];
    int  expected_commands [$];

    always @(posedge clk_adc) begin
        adc_edge++;
    end

    // Same rules as the front end, without timing: the command list in order, and the code in
    // force for each sample.
    function automatic int gain_model(input int chan, input bit ovr);
        int code = model_code[chan];
        if (!gain_auto) begin
            return code;
        end
        if (ovr) begin
            model_clean[chan] = 0;
            if (code > 0) begin
                model_code[chan] = code - 1;
                expected_commands.push_back(chan * 4 + code - 1);
            end
        end else begin
            model_clean[chan]++;
            if (gain_limit != 0 && model_clean[chan] >= gain_limit) begin
                model_clean[chan] = 0;
                if (code < 3) begin
                    model_code[chan] = code + 1;
                    expected_commands.push_back(chan * 4 + code + 1);
                end
            end
        end
        return code;
    endfunction

    // Samples the front end will accept, in order, with the fields the FIFO word must carry.
    logic [21:0] expected_words [$];
    bit          track_words = 1'b0;

    task automatic adc_send(input int chan, input int data, input bit ovr);
        int code;
        @(negedge clk_adc);
        adc_chan = chan[2:0];
        adc_data = data[15:0];
        adc_ovr = ovr;
        adc_valid = 1'b1;
        last_capture_edge = adc_edge + 1;
        if (track_words) begin
            code = gain_model(chan, ovr);
            expected_words.push_back({ovr, code[1:0], chan[2:0], data[15:0]});
        end
    endtask

    task automatic adc_gap(input int cycles);
        repeat (cycles) begin
            @(negedge clk_adc);
            adc_valid = 1'b0;
            adc_ovr = 1'b0;
        end
    endtask

    // GAIN AND FIFO MONITORS
    int gain_edge [$];
    int gain_command [$];

    always @(negedge clk_adc) begin
        if (adc_gain_stb === 1'b1) begin
            gain_edge.push_back(adc_edge);
            gain_command.push_back(int'(adc_gain_ch) * 4 + int'(adc_gain));
        end
    end

    int  fifo_writes = 0;
    bit  expect_resync = 1'b1;
    int  resync_seen = 0;

    bit after_core_down = 1'b0;

    always @(posedge clk_adc) begin
        if (core_down) begin
            after_core_down = 1'b1;
        end else if (after_core_down && fifo_wr_en === 1'b1 && adc_rst_n) begin
            check(fifo_wr_data[22] && fifo_wr_data[18:16] == 3'd0,
                  "first word after rst_core_n carries resync");
            after_core_down = 1'b0;
        end
        if (fifo_wr_en === 1'b1 && adc_rst_n) begin
            fifo_writes++;
            if (fifo_wr_data[22]) begin
                resync_seen++;
            end
            if (track_words) begin
                check(expected_words.size() > 0, "FIFO word expected");
                if (expected_words.size() > 0) begin
                    check(fifo_wr_data[21:0] == expected_words.pop_front(), "FIFO word fields");
                end
                check(fifo_wr_data[22] == expect_resync, "FIFO resync flag");
                if (fifo_wr_data[22]) begin
                    check(fifo_wr_data[18:16] == 3'd0, "resync word is a channel 0 word");
                end
                expect_resync = 1'b0;
            end
        end
    end

    // FIFO SCOREBOARD
    // Words come out in the order they went in. Either reset empties the FIFO: words written
    // before it, or while it lasts, never come out.
    logic [22:0] fifo_queue [$];
    int          fifo_pops = 0;

    always @(negedge adc_rst_n or negedge core_rst_n) begin
        fifo_queue.delete();
    end

    always @(posedge clk_adc) begin
        if (adc_rst_n && core_rst_n && !core_down && fifo_wr_en === 1'b1 && fifo_full === 1'b0) begin
            fifo_queue.push_back(fifo_wr_data);
        end
    end

    int adc_down_cycles = 0;

    always @(posedge clk_core) begin
        adc_down_cycles = adc_down ? adc_down_cycles + 1 : 0;
        if (adc_down_cycles > 2) begin
            check(fifo_rd_en === 1'b0, "no FIFO reads while the ADC side is in reset");
        end
        if (core_rst_n && adc_rst_n && !adc_down && fifo_rd_en === 1'b1) begin
            fifo_pops++;
            check(fifo_queue.size() > 0, "FIFO word popped was written");
            if (fifo_queue.size() > 0) begin
                check(fifo_rd_data == fifo_queue.pop_front(), "FIFO order");
            end
        end
    end

    // CAPTURE MODEL
    // Follows the words that capture pops, with the stream rules of the specification, and
    // computes every baseband word from the filter formula over the raw samples.
    bit         model_synced = 1'b0;
    int         model_expect = 0;
    int         model_n = 0;
    int         model_restarts = 0;
    int         model_index = 0;
    int         model_fill = 0;
    bit         model_enabled = 1'b0;
    int         raw [8][$];
    bit         raw_ovr [8][$];
    logic [31:0] expected_ring [$];
    logic [22:0] popped_word;
    bit          popped = 1'b0;
    logic [31:0] ring_model [8][512];
    int          ring_written [8][512];
    int          outputs_checked = 0;

    function automatic int mix_sample(input int chan, input int n, input bit q);
        int x = raw[chan][n];
        case (n % 4)
            0: return q ? 0 : x;
            1: return q ? -x : 0;
            2: return q ? 0 : -x;
            default: return q ? x : 0;
        endcase
    endfunction

    function automatic int decimate(input int chan, input int m, input bit q);
        longint acc = 0;
        int y;
        for (int k = 0; k < 16; k++) begin
            acc += TAPS[k] * mix_sample(chan, 4 * m + 3 - k, q);
        end
        y = int'((acc + 16384) >>> 15);
        if (y > 2047) begin
            y = 2047;
        end
        if (y < -2048) begin
            y = -2048;
        end
        return y;
    endfunction

    task automatic model_restart();
        model_restarts++;
        model_synced = 1'b0;
        model_fill = 0;
    endtask

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            popped = 1'b0;
        end else begin
            if (model_enabled && model_synced && adc_down) begin
                model_restart();
            end
            if (popped) begin
                automatic logic [22:0] w = popped_word;
                automatic int chan = int'(w[18:16]);
                automatic bit live = model_enabled && !adc_down;
                automatic bit in_order = model_synced && !w[22] && chan == model_expect;
                if (model_enabled && model_synced && !in_order) begin
                    model_restart();
                end
                if (live && (in_order || chan == 0)) begin
                    if (!in_order) begin
                        model_synced = 1'b1;
                        model_n = 0;
                        for (int c = 0; c < 8; c++) begin
                            raw[c].delete();
                            raw_ovr[c].delete();
                        end
                    end
                    raw[chan].push_back(int'($signed(w[15:0])));
                    raw_ovr[chan].push_back(w[21]);
                    if (model_n % 4 == 3 && model_n >= 15) begin
                        automatic int m = model_n / 4;
                        automatic int yi = decimate(chan, m, 1'b0);
                        automatic int yq = decimate(chan, m, 1'b1);
                        automatic bit over = raw_ovr[chan][4 * m] | raw_ovr[chan][4 * m + 1]
                                             | raw_ovr[chan][4 * m + 2] | raw_ovr[chan][4 * m + 3];
                        expected_ring.push_back({chan[2:0], 2'd0, over, w[20:19], yq[11:0], yi[11:0]});
                    end
                    model_expect = (chan + 1) % 8;
                    if (chan == 7) begin
                        model_n++;
                    end
                end
            end
            popped = (fifo_rd_en === 1'b1);
            popped_word = fifo_rd_data;
        end
    end

    // RING WRITE MONITOR
    int buffered_writes = 0;

    always @(posedge clk_core) begin
        if (core_rst_n && ring_wr_en !== 8'd0) begin
            logic [31:0] e;
            int chan;
            check($onehot(ring_wr_en), "ring_wr_en is one-hot");
            check(expected_ring.size() > 0, "ring write expected");
            if (expected_ring.size() > 0) begin
                e = expected_ring.pop_front();
                chan = int'(e[31:29]);
                outputs_checked++;
                check(ring_wr_en == (8'd1 << chan), "ring write channel");
                check(ring_wr_data == {5'd0, e[26:0]}, $sformatf("baseband word, channel %0d", chan));
                check(ring_wr_addr == 9'((model_index + 1) % 512), "ring write address");
                ring_model[chan][ring_wr_addr] = ring_wr_data;
                ring_written[chan][ring_wr_addr] = 1;
                if (ring_rd_en[chan]) begin
                    buffered_writes++;
                end
                if (model_fill < FILL && chan == 7) begin
                    model_fill++;
                end
                if (chan == 7) begin
                    model_index = (model_index + 1) % 65536;
                    check(sample_strobe === 1'b1, "sample_strobe with channel 7");
                    check(sample_index == 16'(model_index), "sample_index advances with channel 7");
                end else begin
                    check(sample_strobe === 1'b0, "no sample_strobe before channel 7");
                end
                check(fill_full[7] == (model_fill == FILL), "fill_full of channel 7");
                check(fill_full[chan] == (model_fill + (chan == 7 ? 0 : 1) >= FILL),
                      "fill_full of the channel written");
            end
        end
    end

    // RING READ TRAFFIC
    // Reads on random rings, so that some writes meet a read and go through the write buffer.
    // The stream runs eight times faster than the ADC's rate, so a write reaches the same ring
    // every 147 cycles, and reads are kept shorter than that.
    bit read_traffic = 1'b0;
    int read_length [8];

    always @(negedge clk_core) begin
        if (read_traffic) begin
            for (int c = 0; c < 8; c++) begin
                read_length[c] = ring_rd_en[c] ? read_length[c] + 1 : 0;
                if ($urandom_range(0, 99) < 3 || read_length[c] == 100) begin
                    ring_rd_en[c] = ~ring_rd_en[c];
                end
                ring_rd_addr[c] = 9'($urandom());
            end
        end
    end

    // REGISTER ACCESS
    task automatic reg_access(input bit write, input int addr, input logic [31:0] data, output bit ok,
                              output logic [31:0] rdata);
        @(negedge clk_core);
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = addr[5:0];
        reg_wdata = data;
        @(negedge clk_core);
        reg_req = 1'b0;
        while (reg_done !== 1'b1) begin
            @(negedge clk_core);
        end
        ok = reg_ok;
        rdata = reg_rdata;
        @(negedge clk_core);
    endtask

    task automatic reg_write_expect(input int addr, input logic [31:0] data, input bit ok_expected,
                                    input string what);
        bit ok;
        logic [31:0] rdata;
        reg_access(1'b1, addr, data, ok, rdata);
        check(ok == ok_expected, what);
        check(rdata == 32'd0, {what, ", no read data"});
    endtask

    task automatic reg_read(input int addr, output logic [31:0] value);
        bit ok;
        reg_access(1'b0, addr, 32'd0, ok, value);
        check(ok, "register read accepted");
    endtask

    task automatic set_capture(input bit enable);
        bit ok;
        logic [31:0] rdata;
        reg_access(1'b1, 0, {31'd0, enable}, ok, rdata);
        check(ok, "CAPTURE_CONTROL write accepted");
        if (enable && !model_enabled) begin
            model_restart();
        end
        model_enabled = enable;
    endtask

    // Writes GAIN_CONFIG and waits for the transfer to reach the front end.
    task automatic set_gain_config(input logic [31:0] value);
        bit ok;
        logic [31:0] rdata;
        reg_access(1'b1, 1, value, ok, rdata);
        check(ok, "GAIN_CONFIG write accepted");
        wait_transfer();
        gain_auto = !value[16];
        gain_limit = int'(value[27:20]);
        if (!gain_auto) begin
            for (int c = 0; c < 8; c++) begin
                model_code[c] = int'(value[2 * c +: 2]);
            end
        end
    endtask

    task automatic wait_transfer();
        int waited = 0;
        while (config_req !== 1'b1 && waited < 200) begin
            @(negedge clk_core);
            waited++;
        end
        while (config_req === 1'b1 && waited < 400) begin
            @(negedge clk_core);
            waited++;
        end
        check(waited < 400, "configuration transfer completes");
        repeat (3) @(negedge clk_adc);
    endtask

    // STREAM HELPERS
    int stream_frame = 0;

    function automatic int stream_value(input int frame, input int chan, input int style);
        int fs;
        case (style)
            0: return int'($urandom_range(0, 65535)) - 32768;
            1: begin
                fs = $urandom_range(0, 1) ? 32767 : -32768;
                return fs;
            end
            2: return (frame * 4111 + chan * 2731) % 9000 - 4500;
            default: begin
                // Impulses whose products sit exactly on the rounding boundary
                fs = (frame / 16) % 2 == 0 ? 1 : -1;
                if (frame % 16 == 2) begin
                    return fs * 2048;
                end
                if (frame % 16 == 7) begin
                    return fs * 4096;
                end
                return 0;
            end
        endcase
    endfunction

    int ovr_per_mille = 5;

    task automatic send_frames(input int count, input int style, input int gap);
        for (int f = 0; f < count; f++) begin
            for (int c = 0; c < 8; c++) begin
                adc_send(c, stream_value(stream_frame, c, style), $urandom_range(0, 999) < ovr_per_mille);
                if (gap > 0) begin
                    adc_gap($urandom_range(0, gap));
                end
            end
            stream_frame++;
        end
        adc_gap(1);
    endtask

    int restart_pulses = 0;

    always @(posedge clk_core) begin
        if (core_rst_n && stream_restart === 1'b1) begin
            restart_pulses++;
        end
    end

    task automatic drain();
        adc_gap(4);
        repeat (80) @(negedge clk_core);
        check(expected_ring.size() == 0, "every expected ring write seen");
        check(restart_pulses == model_restarts, "one stream_restart pulse for every restart");
    endtask

    task automatic reset_core();
        @(negedge clk_core);
        core_rst_n = 1'b0;
        #400;
        @(negedge clk_core);
        core_rst_n = 1'b1;
        model_enabled = 1'b0;
        model_synced = 1'b0;
        model_index = 0;
        model_fill = 0;
        model_restarts = 0;
        restart_pulses = 0;
        expected_ring.delete();
    endtask

    task automatic expect_broadcast(input int first, input logic [15:0] codes, input string what);
        int waited = 0;
        while (gain_edge.size() < first + 8 && waited < 100) begin
            @(negedge clk_adc);
            waited++;
        end
        check(gain_edge.size() >= first + 8, {what, ": eight codes"});
        if (gain_edge.size() >= first + 8) begin
            for (int c = 0; c < 8; c++) begin
                check(gain_command[first + c] == c * 4 + int'(codes[2 * c +: 2]),
                      {what, ": channel and code"});
                check(gain_edge[first + c] == gain_edge[first] + c, {what, ": consecutive cycles"});
            end
        end
    endtask

    // GAIN TESTS
    task automatic gain_tests();
        int first;
        int edge_captured;
        int edge_up;

        $display("gain control");
        set_gain_config(32'h0030FFFF);
        adc_gap(4);

        // A step-down leaves four edges after the capturing edge
        first = gain_edge.size();
        adc_send(2, 100, 1'b1);
        edge_captured = last_capture_edge;
        adc_gap(8);
        check(gain_edge.size() == first + 1, "one step-down");
        check(gain_edge[first] == edge_captured + 4, "step-down four edges after capture");
        check(gain_command[first] == 2 * 4 + 2, "step-down to code 2");

        // A step-up after R = 3 clean samples, one cycle behind a step-down
        first = gain_edge.size();
        adc_send(2, 1, 1'b0);
        adc_send(2, 2, 1'b0);
        adc_send(2, 3, 1'b0);
        edge_up = last_capture_edge;
        adc_gap(8);
        check(gain_edge.size() == first + 1, "one step-up");
        check(gain_edge[first] == edge_up + 5, "step-up five edges after capture");
        check(gain_command[first] == 2 * 4 + 3, "step-up to code 3");

        // Step-down and step-up due in one output cycle
        adc_send(2, 4, 1'b1);
        adc_send(2, 5, 1'b0);
        adc_send(2, 6, 1'b0);
        adc_gap(6);
        first = gain_edge.size();
        adc_send(2, 7, 1'b0);
        edge_up = last_capture_edge;
        adc_send(5, 8, 1'b1);
        edge_captured = last_capture_edge;
        adc_gap(8);
        check(gain_edge.size() == first + 2, "step-down and step-up both sent");
        check(gain_edge[first] == edge_captured + 4, "step-down keeps its latency");
        check(gain_command[first] == 5 * 4 + 2, "step-down of channel 5 first");
        check(gain_edge[first + 1] == edge_up + 6, "step-up waits one cycle");
        check(gain_command[first + 1] == 2 * 4 + 3, "step-up of channel 2 second");

        // A waiting step-up is dropped when its channel steps down in the same cycle
        adc_send(2, 9, 1'b1);
        adc_send(2, 10, 1'b0);
        adc_send(2, 11, 1'b0);
        adc_gap(6);
        first = gain_edge.size();
        adc_send(2, 12, 1'b0);
        adc_send(2, 13, 1'b1);
        edge_captured = last_capture_edge;
        adc_gap(8);
        check(gain_edge.size() == first + 1, "cancelled step-up sends nothing");
        check(gain_edge[first] == edge_captured + 4, "step-down after cancelled step-up");
        check(gain_command[first] == 2 * 4 + 2, "channel 2 back at code 2");

        // A recovery count lowered below the running count steps up at the next clean sample
        adc_send(4, 0, 1'b1);
        adc_gap(6);
        set_gain_config(32'h00A0FFFF);
        adc_send(4, 0, 1'b0);
        adc_send(4, 0, 1'b0);
        adc_send(4, 0, 1'b0);
        adc_send(4, 0, 1'b0);
        adc_gap(6);
        set_gain_config(32'h0030FFFF);
        first = gain_edge.size();
        adc_send(4, 0, 1'b0);
        adc_gap(8);
        check(gain_edge.size() == first + 1 && gain_command[first] == 4 * 4 + 3,
              "step-up once the count has passed a lowered limit");

        // Clamped steps send nothing
        adc_send(6, 0, 1'b0);
        adc_send(6, 0, 1'b0);
        adc_send(6, 0, 1'b0);
        adc_send(1, 0, 1'b1);
        adc_send(1, 0, 1'b1);
        adc_send(1, 0, 1'b1);
        adc_gap(10);
        first = gain_edge.size();
        adc_send(1, 0, 1'b1);
        adc_send(6, 0, 1'b0);
        adc_send(6, 0, 1'b0);
        adc_send(6, 0, 1'b0);
        adc_gap(10);
        check(gain_edge.size() == first, "no command for clamped steps");

        // Manual mode broadcasts its codes and ignores over-range
        first = gain_edge.size();
        set_gain_config(32'h0031E4B1);
        expect_broadcast(first, 16'hE4B1, "manual broadcast");
        first = gain_edge.size();
        adc_send(3, 0, 1'b1);
        adc_gap(10);
        check(gain_edge.size() == first, "manual mode ignores over-range");

        // A second manual load broadcasts again, and leaving manual mode does not
        first = gain_edge.size();
        set_gain_config(32'h0031FFFF);
        expect_broadcast(first, 16'hFFFF, "second manual broadcast");
        first = gain_edge.size();
        set_gain_config(32'h0400FFFF);
        adc_gap(10);
        check(gain_edge.size() == first, "automatic mode load sends nothing");
        for (int c = 0; c < 8; c++) begin
            model_code[c] = 3;
            model_clean[c] = 0;
        end
    endtask

    // CAPTURE TESTS
    task automatic register_tests();
        logic [31:0] value;

        $display("registers");
        reg_read(1, value);
        check(value == 32'h0400FFFF, "GAIN_CONFIG reset value");
        reg_read(0, value);
        check(value == 32'd0, "CAPTURE_CONTROL reset value");
        reg_read(2, value);
        check(value == 32'd0, "SAMPLE_INDEX reset value");
        reg_read(3, value);
        check(value == 32'd0, "FILL reset value");
        reg_write_expect(2, 32'h1, 1'b0, "SAMPLE_INDEX write refused");
        reg_write_expect(3, 32'h1, 1'b0, "FILL write refused");
        reg_write_expect(17, 32'h1, 1'b0, "unmapped write refused");
        begin
            bit ok;
            reg_access(1'b0, 40, 32'd0, ok, value);
            check(!ok && value == 32'd0, "unmapped read refused");
        end
        bist_busy = 1'b1;
        reg_write_expect(0, 32'h1, 1'b0, "capture enable refused while BIST busy");
        bist_busy = 1'b0;
        reg_read(0, value);
        check(value == 32'd0, "refused enable changed nothing");
        reg_write_expect(1, 32'hFFFFFFFF, 1'b1, "GAIN_CONFIG write");
        reg_read(1, value);
        check(value == 32'h0FF1FFFF, "GAIN_CONFIG keeps only its fields");
        wait_transfer();
        check(config_data == 32'h0FF1FFFF, "configuration word sent");
        set_gain_config(32'h0400FFFF);
        check(config_data == 32'h0400FFFF, "configuration word sent again");
    endtask

    task automatic stream_tests();
        logic [31:0] value;
        int restarts;

        $display("decimator and rings");
        track_words = 1'b1;
        set_capture(1'b1);
        read_traffic = 1'b1;
        send_frames(40, 2, 1);
        send_frames(96, 3, 0);
        send_frames(300, 1, 0);
        send_frames(300, 0, 2);
        drain();
        reg_read(3, value);
        check(value[8:0] == 9'(model_fill) && value[23:16] == 8'h00, "FILL while filling");
        send_frames(1400, 0, 0);
        drain();
        reg_read(3, value);
        check(value[8:0] == 9'(FILL) && value[23:16] == 8'hFF, "FILL saturates with every channel full");
        reg_read(2, value);
        check(value[15:0] == 16'(model_index), "SAMPLE_INDEX");
        check(value[31:16] == 16'(model_restarts), "restart count");
        read_traffic = 1'b0;
        @(negedge clk_core);
        ring_rd_en = 8'd0;
        check(buffered_writes > 0, "some writes went through the write buffer");
        check_rings();

        // Out-of-order channel restarts the stream
        $display("stream restarts");
        restarts = model_restarts;
        for (int c = 0; c < 8; c++) begin
            if (c != 5) begin
                adc_send(c, c * 100, 1'b0);
            end
        end
        fork
            begin
                int waited = 0;
                while (stream_restart !== 1'b1 && waited < 2000) begin
                    @(negedge clk_core);
                    waited++;
                end
                check(stream_restart === 1'b1, "stream_restart pulse on a missing channel");
                @(negedge clk_core);
                check(stream_restart === 1'b0, "stream_restart is one cycle");
                check(fill_full == 8'd0, "restart clears fill");
            end
            send_frames(30, 0, 1);
        join
        drain();
        reg_read(2, value);
        check(value[31:16] == 16'(restarts + 1), "one restart for the missing channel");
        expected_words.delete();

        // A word with the channel repeated at the start of a frame
        adc_send(0, 0, 1'b0);
        send_frames(24, 0, 0);
        drain();
        reg_read(2, value);
        check(value[31:16] == 16'(restarts + 2), "one restart for the repeated channel");

        // Disable and enable restart the stream
        set_capture(1'b0);
        send_frames(2, 0, 0);
        drain();
        set_capture(1'b1);
        send_frames(20, 0, 0);
        drain();
        reg_read(2, value);
        check(value[31:16] == 16'(model_restarts), "enable counts as a restart");
        set_capture(1'b1);
        send_frames(4, 0, 0);
        drain();
        reg_read(2, value);
        check(value[31:16] == 16'(model_restarts), "enable while enabled is no restart");

        // A full FIFO drops words up to the next frame start, which carries resync
        $display("FIFO overrun");
        @(negedge clk_core_free);
        core_clock_on = 1'b0;
        track_words = 1'b0;
        send_frames(3, 0, 0);
        @(negedge clk_core_free);
        core_clock_on = 1'b1;
        expected_words.delete();
        resync_seen = 0;
        send_frames(24, 0, 0);
        drain();
        check(resync_seen == 1, "one resync word after the overrun");
        reg_read(2, value);
        check(value[31:16] == 16'(model_restarts), "overrun restarts the stream");

        // BIST clears the fill counts
        set_capture(1'b0);
        @(negedge clk_core);
        bist_clear = 1'b1;
        @(negedge clk_core);
        bist_clear = 1'b0;
        model_fill = 0;
        reg_read(3, value);
        check(value == 32'd0, "bist_clear clears FILL");
    endtask

    task automatic check_rings();
        int mismatches = 0;
        int compared = 0;
        for (int c = 0; c < 8; c++) begin
            for (int a = 0; a < 512; a++) begin
                if (ring_written[c][a] != 0) begin
                    @(negedge clk_core);
                    ring_rd_en[c] = 1'b1;
                    ring_rd_addr[c] = 9'(a);
                    @(negedge clk_core);
                    ring_rd_en[c] = 1'b0;
                    @(negedge clk_core);
                    compared++;
                    if (ring_rd_data[c] != ring_model[c][a]) begin
                        mismatches++;
                        $display("ring %0d address %0d: read %h, written %h", c, a, ring_rd_data[c],
                                 ring_model[c][a]);
                    end
                end
            end
        end
        check(compared >= 8 * 500, "ring addresses written");
        check(mismatches == 0, "ring contents read back");
    endtask

    task automatic bist_port_test();
        $display("BIST port");
        @(negedge clk_core);
        bist_sel = 1'b1;
        repeat (3) @(negedge clk_core);
        bist_men = 1'b1;
        bist_wen = 1'b1;
        bist_addr = 9'd77;
        bist_din = 32'hA5C3_0F96;
        @(negedge clk_core);
        bist_wen = 1'b0;
        bist_ren = 1'b1;
        @(negedge clk_core);
        bist_men = 1'b0;
        bist_ren = 1'b0;
        @(negedge clk_core);
        check(bist_dout == 32'hA5C3_0F96, "BIST write and read through the wrapper");
        repeat (3) @(negedge clk_core);
        bist_sel = 1'b0;
        repeat (3) @(negedge clk_core);
    endtask

    // PORT TESTS
    // A second front end and a second ring, driven directly, for port behaviour that the chain
    // above cannot reach: a far-side reset in the middle of a handshake, and a write address that
    // changes while its word waits in the buffer.
    logic        rx_req = 1'b0;
    logic [31:0] rx_data = 32'd0;
    logic        rx_core_down = 1'b0;
    wire         rx_ack;
    wire         rx_gain_stb;
    wire  [2:0]  rx_gain_ch;
    wire  [1:0]  rx_gain;
    wire         rx_fifo_wr_en;
    wire  [22:0] rx_fifo_wr_data;
    logic        unit_wr_en = 1'b0;
    logic [8:0]  unit_wr_addr = 9'd0;
    logic [31:0] unit_wr_data = 32'd0;
    logic        unit_rd_en = 1'b0;
    logic [8:0]  unit_rd_addr = 9'd0;
    wire  [31:0] unit_rd_data;
    wire  [31:0] unit_bist_dout;

    adc_frontend u_receiver (
        .clk          (clk_adc),
        .rst_n        (adc_rst_n),
        .core_down    (rx_core_down),
        .scan_en      (1'b0),
        .adc_data     (16'd0),
        .adc_chan     (3'd0),
        .adc_valid    (1'b0),
        .adc_ovr      (1'b0),
        .adc_gain_stb (rx_gain_stb),
        .adc_gain_ch  (rx_gain_ch),
        .adc_gain     (rx_gain),
        .fifo_wr_en   (rx_fifo_wr_en),
        .fifo_wr_data (rx_fifo_wr_data),
        .fifo_full    (1'b0),
        .config_req   (rx_req),
        .config_data  (rx_data),
        .config_ack   (rx_ack)
    );

    sample_ring u_unit_ring (
        .clk       (clk_core),
        .scan_en   (1'b0),
        .rst_n     (core_rst_n),
        .test_mode (1'b0),
        .wr_en     (unit_wr_en),
        .wr_addr   (unit_wr_addr),
        .wr_data   (unit_wr_data),
        .rd_en     (unit_rd_en),
        .rd_addr   (unit_rd_addr),
        .rd_data   (unit_rd_data),
        .bist_sel  (1'b0),
        .bist_men  (1'b0),
        .bist_wen  (1'b0),
        .bist_ren  (1'b0),
        .bist_addr (9'd0),
        .bist_din  (32'd0),
        .bist_dout (unit_bist_dout)
    );

    task automatic port_tests();
        int loads;

        $display("handshake receiver and write buffer");
        @(negedge clk_adc);
        rx_data = 32'h00420000;
        rx_req = 1'b1;
        repeat (4) @(negedge clk_adc);
        check(rx_ack === 1'b1, "receiver acknowledges");
        check(u_receiver.recovery_limit == 8'h04, "receiver loads the word");
        repeat (10) @(negedge clk_adc);
        rx_core_down = 1'b1;
        loads = 0;
        repeat (4) begin
            @(negedge clk_adc);
            loads += int'(u_receiver.apply);
            check(rx_ack === 1'b0, "acknowledge cleared while the core side is in reset");
        end
        check(loads == 0, "no load while the core side is in reset");
        rx_core_down = 1'b0;
        repeat (4) @(negedge clk_adc);
        check(rx_ack === 1'b1, "request still up is taken again after the core side returns");
        rx_req = 1'b0;
        repeat (4) @(negedge clk_adc);
        check(rx_ack === 1'b0, "acknowledge returns to zero");

        @(negedge clk_core);
        unit_rd_en = 1'b1;
        unit_rd_addr = 9'd3;
        unit_wr_en = 1'b1;
        unit_wr_addr = 9'd40;
        unit_wr_data = 32'h0123_4567;
        @(negedge clk_core);
        unit_wr_en = 1'b0;
        unit_wr_addr = 9'd41;
        unit_wr_data = 32'h0765_4321;
        repeat (5) @(negedge clk_core);
        unit_rd_en = 1'b0;
        repeat (2) @(negedge clk_core);
        unit_rd_en = 1'b1;
        unit_rd_addr = 9'd40;
        @(negedge clk_core);
        unit_rd_en = 1'b0;
        @(negedge clk_core);
        check(unit_rd_data == 32'h0123_4567, "buffered word written at its own address");
    endtask

    // RESET TESTS
    task automatic reset_tests();
        int first;
        int waited;
        int release_edge;
        int after_release;
        logic [31:0] value;

        // ADC side alone in mid-stream, with a manual configuration to resend
        $display("rst_adc_n alone");
        set_gain_config(32'h0031E4B1);
        set_capture(1'b1);
        fork
            send_frames(20, 0, 1);
            begin
                repeat (30) @(negedge clk_adc);
                first = gain_edge.size();
                adc_rst_n = 1'b0;
                #160;
                @(negedge clk_adc);
                adc_rst_n = 1'b1;
            end
        join
        expect_broadcast(first, 16'hE4B1, "broadcast after rst_adc_n");
        check(config_req === 1'b0, "resend finished");
        expected_words.delete();
        send_frames(24, 0, 0);
        drain();
        reg_read(2, value);
        check(value[31:16] == 16'(model_restarts), "rst_adc_n restarts the stream");
        reg_read(1, value);
        check(value == 32'h0031E4B1, "GAIN_CONFIG kept through rst_adc_n");

        // A long ADC-side reset restarts the stream before it ends
        send_frames(70, 0, 0);
        drain();
        check(fill_full == 8'd0 && model_fill > 0, "some fill before the long reset");
        reg_read(2, value);
        first = int'(value[31:16]);
        adc_rst_n = 1'b0;
        repeat (40) @(negedge clk_core);
        reg_read(2, value);
        check(int'(value[31:16]) == first + 1, "restart while rst_adc_n is held");
        reg_read(3, value);
        check(value[8:0] == 9'd0, "fill cleared while rst_adc_n is held");
        @(negedge clk_adc);
        adc_rst_n = 1'b1;
        send_frames(24, 0, 0);
        drain();
        reg_read(2, value);
        check(int'(value[31:16]) == first + 1, "no second restart for the resync word");

        // Core alone: the front end keeps its codes and receives the reset configuration
        $display("rst_core_n alone");
        first = gain_edge.size();
        ovr_per_mille = 0;
        fork
            send_frames(30, 2, 1);
            begin
                repeat (60) @(negedge clk_adc);
                reset_core();
                waited = 0;
                while (config_req !== 1'b1 && waited < 100) begin
                    @(negedge clk_core);
                    waited++;
                end
                check(config_req === 1'b1, "configuration resent after rst_core_n");
                wait_transfer();
            end
        join
        adc_gap(12);
        check(gain_edge.size() == first, "no broadcast for an automatic reset configuration");
        check(u_frontend.manual_mode === 1'b0, "front end back in automatic mode");
        gain_auto = 1'b1;
        gain_limit = 64;
        set_capture(1'b1);
        send_frames(24, 0, 0);
        drain();
        reg_read(2, value);
        check(value[15:0] == 16'(model_index) && value[15:0] != 16'd0,
              "sample index counts from 0 after rst_core_n");

        // Two quick writes: the later value arrives last
        $display("configuration handshake");
        first = gain_edge.size();
        begin
            bit ok;
            reg_access(1'b1, 1, 32'h0051AAAA, ok, value);
            reg_access(1'b1, 1, 32'h00615555, ok, value);
        end
        repeat (40) @(negedge clk_adc);
        check(config_req === 1'b0 && config_ack === 1'b0, "handshake idle after two writes");
        check(gain_edge.size() == first + 16, "two quick manual writes give two whole broadcasts");
        expect_broadcast(first, 16'hAAAA, "first of two quick broadcasts");
        expect_broadcast(first + 8, 16'h5555, "second of two quick broadcasts");
        check(u_frontend.manual_codes == 16'h5555 && u_frontend.recovery_limit == 8'h06,
              "later GAIN_CONFIG value reaches the front end");

        // Core reset with a transfer in flight: the reset value follows
        for (int delay = 0; delay < 6; delay++) begin
            bit ok;
            reg_access(1'b1, 1, 32'h0071AAAA, ok, value);
            repeat (delay) @(negedge clk_core);
            reset_core();
            repeat (100) @(negedge clk_core);
            check(config_req === 1'b0 && config_ack === 1'b0,
                  "handshake idle after rst_core_n in a transfer");
            check(u_frontend.manual_mode === 1'b0 && u_frontend.recovery_limit == 8'h40,
                  "reset configuration reaches the front end after rst_core_n in a transfer");
        end

        // ADC reset with a transfer in flight: the current value is sent again
        for (int delay = 0; delay < 24; delay += 3) begin
            bit ok;
            first = gain_edge.size();
            reg_access(1'b1, 1, 32'h0081C3C3, ok, value);
            repeat (delay) @(negedge clk_core);
            adc_rst_n = 1'b0;
            #160;
            @(negedge clk_adc);
            adc_rst_n = 1'b1;
            release_edge = adc_edge;
            repeat (40) @(negedge clk_adc);
            after_release = 0;
            foreach (gain_edge[i]) begin
                after_release += int'(gain_edge[i] > release_edge);
            end
            check(after_release == 8, "one broadcast after rst_adc_n in a transfer");
            expect_broadcast(gain_edge.size() - 8, 16'hC3C3, "broadcast after rst_adc_n in a transfer");
            check(config_req === 1'b0 && config_ack === 1'b0, "handshake idle after rst_adc_n in a transfer");
            check(u_frontend.manual_codes == 16'hC3C3 && u_frontend.recovery_limit == 8'h08,
                  "current configuration reaches the front end after rst_adc_n in a transfer");
        end
    endtask

    // SEQUENCE
    initial begin
        for (int c = 0; c < 8; c++) begin
            model_code[c] = 3;
            model_clean[c] = 0;
        end
        repeat (3) @(negedge clk_adc);
        core_rst_n = 1'b1;
        adc_rst_n = 1'b1;
        x_checks = 1'b1;

        // Samples before the broadcast has finished are not accepted
        $display("power-up");
        adc_send(0, 1, 1'b0);
        adc_send(1, 2, 1'b1);
        adc_gap(1);
        expect_broadcast(0, 16'hFFFF, "broadcast after power-up");
        check(fifo_writes == 0, "no samples accepted before the broadcast");

        register_tests();
        gain_tests();
        stream_tests();
        bist_port_test();
        port_tests();
        reset_tests();

        $display("%0d ring words checked", outputs_checked);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20ms;
        $error("watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
