// Self-checking top-level testbench of abaya_bf, one scenario per +test run.
`timescale 1ns / 1ps

module abaya_bf_tb;

    // REGISTER MAP
    localparam int NODE_CHIP       = 0;
    localparam int NODE_CAPTURE    = 1;
    localparam int NODE_CORRELATOR = 2;
    localparam int NODE_PEAK       = 3;
    localparam int NODE_PHASE      = 4;
    localparam int NODE_BIST       = 5;

    localparam int REG_ID         = 0;
    localparam int REG_SCRATCH    = 1;
    localparam int REG_STATUS     = 2;
    localparam int REG_IRQ_ENABLE = 3;

    localparam int REG_CAPTURE_CONTROL = 0;
    localparam int REG_GAIN_CONFIG     = 1;
    localparam int REG_SAMPLE_INDEX    = 2;
    localparam int REG_FILL            = 3;

    localparam int REG_ARRAY_CONTROL   = 0;
    localparam int REG_REPLICA_ADDRESS = 1;
    localparam int REG_REPLICA_DATA    = 2;
    localparam int REG_ARRAY_STATUS    = 3;
    localparam int REG_PASS_CYCLES     = 4;
    localparam int REG_PASS_LAG        = 5;
    localparam int REG_RESULT_ADDRESS  = 6;
    localparam int REG_RESULT_I        = 7;
    localparam int REG_RESULT_Q        = 8;
    localparam int REG_RING_ADDRESS    = 9;
    localparam int REG_RING_DATA       = 10;

    localparam int REG_SEARCH_CONTROL = 0;
    localparam int REG_WINDOW_START   = 1;
    localparam int REG_WINDOW_LENGTH  = 2;
    localparam int REG_THRESHOLD      = 3;
    localparam int REG_SEARCH_STATUS  = 4;
    localparam int REG_PEAK_TIME      = 16;
    localparam int REG_PEAK_LEVEL     = 32;
    localparam int REG_ARRIVAL        = 48;
    localparam int REG_TIME_SCALE     = 56;

    localparam int REG_REFERENCE     = 0;
    localparam int REG_DELAY_SCALE   = 1;
    localparam int REG_PHASE_PER_LAG = 2;
    localparam int REG_PHASE_STATUS  = 3;
    localparam int REG_PHASE         = 16;
    localparam int REG_DELAY         = 32;

    localparam int REG_BIST_START  = 0;
    localparam int REG_BIST_STATUS = 1;

    localparam logic [31:0] ID_VALUE          = 32'hABAF0302;
    localparam logic [31:0] GAIN_CONFIG_RESET = 32'h0400FFFF;
    localparam int          BIST_MIN_CYCLES   = 2 * 10 * 512;   // March C- on both backgrounds

    // TIMING OF THE BOARD
    localparam real ADC_PERIOD_NS  = 40.0;
    localparam real RING_PERIOD_NS = 100.0;
    localparam real CORE_RESET_NS  = 400.0;
    localparam real ADC_RESET_NS   = 160.0;
    localparam real RING_RESET_NS  = 400.0;
    localparam int  FRAME_BITS     = 59;
    localparam int  RING_NODES     = 6;
    localparam int  GAIN_LATENCY   = 5;     // drive negedge to the negedge after capture edge 4

    // PINS
    logic        clk_core;
    logic        clk_adc;
    logic        clk_ring;
    logic        rst_core_n;
    logic        rst_adc_n;
    logic        rst_ring_n;
    logic        test_mode;
    logic        scan_en;
    logic [3:0]  scan_in;
    wire  [3:0]  scan_out;
    logic [15:0] adc_data;
    logic [2:0]  adc_chan;
    logic        adc_valid;
    logic        adc_ovr;
    wire         adc_gain_stb;
    wire  [2:0]  adc_gain_ch;
    wire  [1:0]  adc_gain;
    logic        ring_sdi;
    logic        ring_sfr;
    wire         ring_sdo;
    wire         ring_sfo;
    wire         ring_irq;

    abaya_bf dut (
        .clk_core     (clk_core),
        .clk_adc      (clk_adc),
        .clk_ring     (clk_ring),
        .rst_core_n   (rst_core_n),
        .rst_adc_n    (rst_adc_n),
        .rst_ring_n   (rst_ring_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .adc_data     (adc_data),
        .adc_chan     (adc_chan),
        .adc_valid    (adc_valid),
        .adc_ovr      (adc_ovr),
        .adc_gain_stb (adc_gain_stb),
        .adc_gain_ch  (adc_gain_ch),
        .adc_gain     (adc_gain),
        .ring_sdi     (ring_sdi),
        .ring_sfr     (ring_sfr),
        .ring_sdo     (ring_sdo),
        .ring_sfo     (ring_sfo),
        .ring_irq     (ring_irq)
    );

    // RUN CONTROL
    string test_name;
    real   core_period_ns;
    real   watchdog_ns;
    int    errors;
    int    lanes;

    task automatic error(input string message);
        errors++;
        if (errors <= 40)
            $display("ERROR at %0d ns: %s", $time, message);
    endtask

    task automatic finish_run();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // REGISTER TABLES
    // Correlator registers that read zero after reset.
    int correlator_zero_registers [0:6] = '{REG_ARRAY_CONTROL, REG_REPLICA_ADDRESS, REG_ARRAY_STATUS,
                                            REG_PASS_CYCLES, REG_PASS_LAG, REG_RESULT_ADDRESS,
                                            REG_RING_ADDRESS};

    // Read-write registers with the bits that hold a value.
    int          rw_node [0:11] = '{0, 0, 1, 2, 2, 2, 3, 3, 3, 4, 4, 4};
    int          rw_register [0:11] = '{REG_SCRATCH, REG_IRQ_ENABLE, REG_GAIN_CONFIG, REG_REPLICA_ADDRESS,
                                        REG_RESULT_ADDRESS, REG_RING_ADDRESS, REG_WINDOW_START,
                                        REG_WINDOW_LENGTH, REG_THRESHOLD, REG_REFERENCE, REG_DELAY_SCALE,
                                        REG_PHASE_PER_LAG};
    logic [31:0] rw_mask [0:11] = '{32'hFFFFFFFF, 32'h3, 32'h0FF1FFFF, 32'h1FF, 32'h3FF, 32'hFFF, 32'hFFFF,
                                    32'hFFFF, 32'h07FFFFFF, 32'h7, 32'hFFFF, 32'hFFFF};

    // Read-only registers, one of each kind.
    int ro_node [0:17] = '{0, 0, 1, 1, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3, 4, 4, 4, 5};
    int ro_register [0:17] = '{REG_ID, REG_STATUS, REG_SAMPLE_INDEX, REG_FILL, REG_ARRAY_STATUS, REG_PASS_LAG,
                               REG_RESULT_I, REG_RESULT_Q, REG_RING_DATA, REG_SEARCH_STATUS, REG_PEAK_TIME + 5,
                               REG_PEAK_LEVEL + 15, REG_ARRIVAL + 2, REG_TIME_SCALE + 7, REG_PHASE_STATUS,
                               REG_PHASE + 9, REG_DELAY + 15, REG_BIST_STATUS};

    // Registers that do not exist.
    int unmapped_node [0:13] = '{0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 4, 4, 5, 5};
    int unmapped_register [0:13] = '{4, 63, 4, 63, 11, 63, 5, 15, 4, 15, 48, 63, 2, 63};

    // CLOCKS
    real  adc_rise_ns;                    // last clk_adc rise, for the gain pin check
    logic core_clock_on;                  // cleared, clk_core stops low

    initial begin
        core_period_ns = 8.695;
        if ($value$plusargs("period_ns=%f", core_period_ns))
            $display("core clock period %0.3f ns", core_period_ns);
        core_clock_on = 1'b1;
        clk_core = 1'b0;
        #1.3;
        forever begin
            #(core_period_ns / 2.0);
            if (core_clock_on || clk_core)
                clk_core = ~clk_core;
        end
    end

    initial begin
        clk_adc = 1'b0;
        adc_rise_ns = 0.0;
        #5.7;
        forever begin
            #(ADC_PERIOD_NS / 2.0);
            adc_rise_ns = $realtime;
            clk_adc = 1'b1;
            #(ADC_PERIOD_NS / 2.0);
            clk_adc = 1'b0;
        end
    end

    initial begin
        clk_ring = 1'b0;
        #13.1;
        forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
    end

    // Cycle counts advance with nonblocking updates, so every process woken by the
    // same negedge reads the same value.
    longint adc_cycle;
    longint ring_cycle;

    initial begin
        adc_cycle = 0;
        ring_cycle = 0;
    end

    always @(negedge clk_ring)
        ring_cycle <= ring_cycle + 1;

    // WATCHDOG
    initial begin
        watchdog_ns = 1.0e6;
        forever begin
            #10000;
            if ($realtime > watchdog_ns) begin
                error($sformatf("watchdog: run %s still going at %0d ns", test_name, $time));
                finish_run();
            end
        end
    end

    // CASE DATA
    // Every array has one bit above the file's width, set before loading, which marks the
    // entries that the file did not fill.
    logic [20:0]  case_adc     [0:65535];
    logic [16:0]  case_replica [0:511];
    logic [44:0]  case_setup   [0:255];
    logic [76:0]  case_expect  [0:1023];
    logic [88:0]  case_results [0:32767];
    logic [52:0]  case_samples [0:32767];
    logic [24:0]  case_gain    [0:1023];
    int adc_count;
    int replica_count;
    int setup_count;
    int expect_count;
    int results_count;
    int samples_count;
    int gain_expect_count;
    string case_name;

    task automatic load_case(input string name);
        string folder;
        folder = {"tests/cases/", name, "/"};
        case_name = name;
        for (int i = 0; i < 65536; i++)
            case_adc[i] = {1'b1, 20'h0};
        for (int i = 0; i < 512; i++)
            case_replica[i] = {1'b1, 16'h0};
        for (int i = 0; i < 256; i++)
            case_setup[i] = {1'b1, 44'h0};
        for (int i = 0; i < 1024; i++)
            case_expect[i] = {1'b1, 76'h0};
        for (int i = 0; i < 32768; i++)
            case_results[i] = {1'b1, 88'h0};
        for (int i = 0; i < 32768; i++)
            case_samples[i] = {1'b1, 52'h0};

        $readmemh({folder, "adc.hex"}, case_adc);
        $readmemh({folder, "setup.hex"}, case_setup);
        $readmemh({folder, "replica.hex"}, case_replica);
        $readmemh({folder, "expect.hex"}, case_expect);
        $readmemh({folder, "results.hex"}, case_results);
        $readmemh({folder, "samples.hex"}, case_samples);

        adc_count = 0;
        while (adc_count < 65536 && case_adc[adc_count][20] == 1'b0)
            adc_count++;
        replica_count = 0;
        while (replica_count < 512 && case_replica[replica_count][16] == 1'b0)
            replica_count++;
        setup_count = 0;
        while (setup_count < 256 && case_setup[setup_count][44] == 1'b0)
            setup_count++;
        expect_count = 0;
        while (expect_count < 1024 && case_expect[expect_count][76] == 1'b0)
            expect_count++;
        results_count = 0;
        while (results_count < 32768 && case_results[results_count][88] == 1'b0)
            results_count++;
        samples_count = 0;
        while (samples_count < 32768 && case_samples[samples_count][52] == 1'b0)
            samples_count++;
        $display("case %s: %0d ADC words, %0d taps, %0d setup writes, %0d expected reads, %0d results, %0d samples",
                 name, adc_count, replica_count, setup_count, expect_count, results_count, samples_count);

        if (adc_count == 0 || adc_count % 8 != 0)
            error($sformatf("case %s: adc.hex holds %0d words, not whole frames", name, adc_count));
        if (replica_count != 480)
            error($sformatf("case %s: replica.hex holds %0d taps", name, replica_count));
    endtask

    task automatic load_gain_expect(input string name);
        for (int i = 0; i < 1024; i++)
            case_gain[i] = {1'b1, 24'h0};
        $readmemh({"tests/cases/", name, "/gain.hex"}, case_gain);
        gain_expect_count = 0;
        while (gain_expect_count < 1024 && case_gain[gain_expect_count][24] == 1'b0)
            gain_expect_count++;
        $display("case %s: %0d gain commands expected", name, gain_expect_count);
    endtask

    // Returns the index of a model result, or -1.
    function automatic int find_result(input int channel, input int sweep, input int lag);
        for (int i = 0; i < results_count; i++) begin
            if (case_results[i][87:84] == channel[3:0] && case_results[i][83:80] == sweep[3:0] &&
                case_results[i][79:64] == lag[15:0])
                return i;
        end
        return -1;
    endfunction

    function automatic int find_sample(input int index, input int channel);
        for (int i = 0; i < samples_count; i++) begin
            if (case_samples[i][51:36] == index[15:0] && case_samples[i][35:32] == channel[3:0])
                return i;
        end
        return -1;
    endfunction

    // ADC DRIVER
    // Two sources share the bus: the case stream at its cadence, and a queue of single
    // words that the gain and restart scenarios schedule by clk_adc cycle.
    logic   stream_on;
    logic   stream_fast;
    int     stream_next;
    int     stream_first;
    int     stream_end;
    int     stream_lead;                  // silent words ahead of case_adc[0]
    longint stream_base;

    longint queue_cycle [0:1023];
    logic [19:0] queue_word [0:1023];
    int     queue_head;
    int     queue_tail;

    logic   drive_log_on;
    longint drive_cycle [0:16383];
    logic [19:0] drive_word [0:16383];
    int     drive_count;

    initial begin
        stream_on = 1'b0;
        stream_fast = 1'b0;
        stream_next = 0;
        stream_first = 0;
        stream_end = 0;
        stream_lead = 0;
        stream_base = 0;
        queue_head = 0;
        queue_tail = 0;
        drive_log_on = 1'b0;
        drive_count = 0;
        adc_data = 16'h0;
        adc_chan = 3'h0;
        adc_valid = 1'b0;
        adc_ovr = 1'b0;
    end

    function automatic longint stream_offset(input int k);
        if (stream_fast)
            return longint'(k);
        return (longint'(k) * 625) / 64;
    endfunction

    // Word k of the stream. The silent words let a stream run far longer than case_adc holds.
    function automatic logic [19:0] stream_word(input int k);
        if (k < stream_lead)
            return {1'b0, 3'(k % 8), 16'h0};
        return case_adc[k - stream_lead][19:0];
    endfunction

    always @(negedge clk_adc) begin
        logic [19:0] word;
        logic        send;
        send = 1'b0;
        word = 20'h0;
        adc_cycle <= adc_cycle + 1;
        if (stream_on && stream_next < stream_end &&
            adc_cycle >= stream_base + stream_offset(stream_next - stream_first)) begin
            word = stream_word(stream_next);
            send = 1'b1;
            stream_next <= stream_next + 1;
        end else if (queue_head != queue_tail && adc_cycle >= queue_cycle[queue_head % 1024]) begin
            word = queue_word[queue_head % 1024];
            send = 1'b1;
            queue_head <= queue_head + 1;
        end
        adc_valid <= send;
        adc_ovr <= send & word[19];
        adc_chan <= word[18:16];
        adc_data <= word[15:0];
        if (send && drive_log_on && drive_count < 16384) begin
            drive_cycle[drive_count] = adc_cycle;
            drive_word[drive_count] = word;
            drive_count = drive_count + 1;
        end
    end

    // Starts the case stream at word first; the word at first + k goes out k * 625 / 64
    // clk_adc cycles later (or k cycles later in fast mode).
    task automatic stream_start(input int first, input int last, input logic fast);
        @(negedge clk_adc);
        stream_fast = fast;
        stream_first = first;
        stream_next = first;
        stream_end = last;
        stream_base = adc_cycle + 2;
        stream_on = 1'b1;
    endtask

    // Stops the stream after the frame that is being sent.
    task automatic stream_pause();
        int stop;
        if (!stream_on)
            return;
        @(negedge clk_adc);
        stop = ((stream_next + 7) / 8) * 8;
        if (stop < stream_end)
            stream_end = stop;
        wait (stream_next >= stream_end);
        @(negedge clk_adc);
        stream_on = 1'b0;
        @(negedge clk_adc);
    endtask

    task automatic stream_resume(input int last, input logic fast);
        stream_start(stream_next, last, fast);
    endtask

    task automatic stream_wait_end();
        wait (stream_next >= stream_end);
        @(negedge clk_adc);
    endtask

    // Queues one word gap cycles after the previous queued word.
    longint queue_last;

    task automatic adc_queue(input int gap, input int channel, input logic [15:0] sample, input logic over);
        longint at;
        at = queue_last + gap;
        if (queue_head == queue_tail && at < adc_cycle + 2)
            at = adc_cycle + 2;
        queue_cycle[queue_tail % 1024] = at;
        queue_word[queue_tail % 1024] = {over, channel[2:0], sample};
        queue_last = at;
        queue_tail++;
    endtask

    // One frame, channels 0 to 7 in consecutive cycles, over-range where mask is set.
    task automatic adc_frame(input int gap, input logic [7:0] over_mask);
        for (int c = 0; c < 8; c++)
            adc_queue(c == 0 ? gap : 1, c, 16'(c * 1000 + 100), over_mask[c]);
    endtask

    task automatic adc_drain();
        wait (queue_head == queue_tail);
        repeat (2) @(negedge clk_adc);
    endtask

    // GAIN MONITOR
    logic   gain_watch;
    longint gain_cycle [0:4095];
    int     gain_channel [0:4095];
    int     gain_code [0:4095];
    int     gain_count;

    initial begin
        gain_watch = 1'b0;
        gain_count = 0;
    end

    always @(negedge clk_adc) begin
        if (gain_watch) begin
            if (adc_gain_stb === 1'b1) begin
                if (gain_count < 4096) begin
                    gain_cycle[gain_count] = adc_cycle;
                    gain_channel[gain_count] = int'(adc_gain_ch);
                    gain_code[gain_count] = int'(adc_gain);
                end
                gain_count = gain_count + 1;
            end else if (adc_gain_stb !== 1'b0) begin
                error("adc_gain_stb is unknown");
            end
        end
    end

    // The gain pads must only change right after a clk_adc rising edge, also when
    // rst_adc_n is asserted. A run with delays gives the port's output budget as
    // +gain_window_ns, and the pins may then change up to that long after the edge.
    real gain_window_ns;

    initial
        if (!$value$plusargs("gain_window_ns=%f", gain_window_ns))
            gain_window_ns = 0.0;

    always @(adc_gain_stb or adc_gain_ch or adc_gain) begin
        if (gain_watch && $realtime - adc_rise_ns > gain_window_ns)
            error($sformatf("adc_gain pins changed %0.3f ns after the clk_adc edge", $realtime - adc_rise_ns));
    end

    // rst_adc_n is asserted asynchronously, so the first clk_adc edge inside the reset clears
    // the gain strobe, even with a command in the pipeline. A fall within 5 ns of the edge is
    // left out as a race.
    realtime adc_reset_fall_ns;
    logic    adc_reset_edge;

    initial begin
        adc_reset_fall_ns = 0.0;
        adc_reset_edge = 1'b0;
    end

    always @(negedge rst_adc_n)
        adc_reset_fall_ns = $realtime;

    always @(posedge clk_adc)
        adc_reset_edge <= rst_adc_n === 1'b0 && $realtime - adc_reset_fall_ns >= 5.0;

    always @(negedge clk_adc) begin
        if (adc_reset_edge && adc_gain_stb !== 1'b0)
            error($sformatf("adc_gain_stb is %b after a clk_adc edge inside rst_adc_n", adc_gain_stb));
    end

    // BROADCAST TIMING
    // A pin change right after a clk_adc rising edge is logged with the adc_cycle of that
    // edge, so the first edge after an event gives edge 0 of the timing rules in the log.
    localparam int ADC_RELEASE_CODE   = 9;     // rst_adc_n release to the first broadcast code
    localparam int TRANSFER_CODE_MIN  = 7;     // rst_core_n release or node 1 request to that code
    localparam int TRANSFER_CODE_MAX  = 9;
    localparam int CONFIG_LOAD_MIN    = 2;     // the same events to the configuration load
    localparam int CONFIG_LOAD_MAX    = 4;
    localparam int LOAD_BEFORE_CODE   = 5;     // configuration load to the first broadcast code
    localparam int WRITE_REQUEST_EDGE = 51;    // clk_ring edge of node 1's request, from bit 0

    realtime adc_edge_ns;
    longint  adc_edge_cycle;
    realtime adc_release_ns;
    realtime core_release_ns;
    int      transfer_delays [TRANSFER_CODE_MIN:TRANSFER_CODE_MAX];

    initial begin
        adc_edge_ns = 0.0;
        adc_edge_cycle = 0;
        adc_release_ns = 0.0;
        core_release_ns = 0.0;
        for (int d = TRANSFER_CODE_MIN; d <= TRANSFER_CODE_MAX; d++)
            transfer_delays[d] = 0;
    end

    always @(posedge clk_adc) begin
        adc_edge_ns = $realtime;
        adc_edge_cycle = adc_cycle;
    end

    always @(posedge rst_adc_n)
        adc_release_ns = $realtime;

    always @(posedge rst_core_n)
        core_release_ns = $realtime;

    // Log cycle of the first clk_adc edge after time at, in the past or the future. An edge at
    // the same instant is a race, and the edge after it is given.
    function automatic longint adc_edge_after(input realtime at, output logic race);
        real periods;
        longint whole;
        periods = (at - adc_edge_ns) / ADC_PERIOD_NS;
        whole = longint'($floor(periods + 1.0e-6));
        race = (periods - real'(whole)) < 1.0e-6 && (periods - real'(whole)) > -1.0e-6;
        return adc_edge_cycle + whole + 1;
    endfunction

    // The first code of a broadcast must leave between edges low and high after the first
    // clk_adc edge after the event. After a race, that edge may be the one before.
    task automatic check_code_delay(input longint code_cycle, input realtime event_ns, input int low, input int high,
                                    input string what);
        logic race;
        longint first_edge;
        longint delay;
        first_edge = adc_edge_after(event_ns, race);
        delay = code_cycle - first_edge;
        if (delay < low - (race ? 1 : 0) || delay > high)
            error($sformatf("%s: first broadcast code %0d clk_adc edges after the event, not %0d to %0d", what,
                            delay, low, high));
        else if (!race && low != high)
            transfer_delays[delay]++;
    endtask

    // Both ends of the transfer bound must have been met by the time a run ends.
    task automatic check_transfer_ends(input string what);
        $display("%s: first broadcast code after edge 7 %0d times, edge 8 %0d, edge 9 %0d", what,
                 transfer_delays[7], transfer_delays[8], transfer_delays[9]);
        if (transfer_delays[TRANSFER_CODE_MIN] == 0 || transfer_delays[TRANSFER_CODE_MAX] == 0)
            error($sformatf("%s: the first broadcast code never left after edge %0d or edge %0d", what,
                            TRANSFER_CODE_MIN, TRANSFER_CODE_MAX));
    endtask

    // Node 1 raises its request for a write at clk_ring edge 51 of the frame, edge 0 being
    // the rising edge that samples bit 0, half a period after the bench drives it.
    function automatic realtime write_request_ns();
        return tx_start_ns + RING_PERIOD_NS / 2.0 + WRITE_REQUEST_EDGE * RING_PERIOD_NS;
    endfunction

    function automatic string gain_entry(input int index);
        return $sformatf("channel %0d code %0d at cycle %0d", gain_channel[index], gain_code[index], gain_cycle[index]);
    endfunction

    // Waits for a broadcast that begins at log entry first and checks it against codes.
    task automatic expect_broadcast(input int first, input logic [15:0] codes, input string what);
        int waited;
        waited = 0;
        while (gain_count < first + 8 && waited < 400) begin
            @(negedge clk_adc);
            waited++;
        end
        if (gain_count < first + 8) begin
            error($sformatf("%s: %0d of 8 broadcast codes seen", what, gain_count - first));
            return;
        end
        for (int c = 0; c < 8; c++) begin
            if (gain_channel[first + c] != c || gain_code[first + c] != int'(codes[2 * c +: 2]) ||
                gain_cycle[first + c] != gain_cycle[first] + c)
                error($sformatf("%s: broadcast entry %0d is %s, expected channel %0d code %0d at cycle %0d",
                                what, c, gain_entry(first + c), c, codes[2 * c +: 2], gain_cycle[first] + c));
        end
    endtask

    task automatic dump_gain(input int first, input int last);
        for (int i = first; i < last && i < first + 12; i++)
            $display("    gain command %0d: %s", i, gain_entry(i));
    endtask

    task automatic expect_no_gain(input int first, input string what);
        if (gain_count != first) begin
            error($sformatf("%s: %0d unexpected gain commands", what, gain_count - first));
            dump_gain(first, gain_count);
        end
    endtask

    // RING HOST
    logic [63:0] rx_frame [0:255];
    int          rx_length [0:255];
    longint      rx_start [0:255];
    int          rx_count;
    logic [63:0] rx_bits;
    int          rx_bit_count;
    longint      rx_first_cycle;
    longint      tx_start;
    realtime     tx_start_ns;
    event        tx_begin;
    int          ring_latency;

    initial begin
        rx_count = 0;
        rx_bits = 64'h0;
        rx_bit_count = 0;
        rx_first_cycle = 0;
        ring_sdi = 1'b0;
        ring_sfr = 1'b0;
        ring_latency = -1;
    end

    always @(negedge clk_ring) begin
        if (ring_sfo === 1'b1) begin
            if (rx_bit_count == 0)
                rx_first_cycle <= ring_cycle;
            if (rx_bit_count < 64)
                rx_bits[rx_bit_count] <= ring_sdo;
            rx_bit_count <= rx_bit_count + 1;
        end else if (rx_bit_count != 0) begin
            rx_frame[rx_count % 256] <= rx_bits;
            rx_length[rx_count % 256] <= rx_bit_count;
            rx_start[rx_count % 256] <= rx_first_cycle;
            rx_count <= rx_count + 1;
            rx_bits <= 64'h0;
            rx_bit_count <= 0;
        end
    end

    function automatic logic [58:0] frame_bits(input logic write, input int node, input int register,
                                               input logic [31:0] data);
        logic [58:0] bits;
        bits = '0;
        bits[0] = write;
        for (int i = 0; i < 3; i++)
            bits[1 + i] = node[2 - i];
        for (int i = 0; i < 6; i++)
            bits[4 + i] = register[5 - i];
        for (int i = 0; i < 32; i++)
            bits[18 + i] = data[31 - i];
        return bits;
    endfunction

    function automatic logic [31:0] frame_data(input logic [63:0] bits);
        logic [31:0] data;
        for (int i = 0; i < 32; i++)
            data[31 - i] = bits[18 + i];
        return data;
    endfunction

    // Sends one frame and leaves ring_sfr low for one bit after it. With now set, the
    // caller is at a negedge and bit 0 goes out at once.
    task automatic ring_send(input logic [58:0] bits, input logic now);
        for (int i = 0; i < FRAME_BITS; i++) begin
            if (i != 0 || !now)
                @(negedge clk_ring);
            if (i == 0) begin
                tx_start = ring_cycle;
                tx_start_ns = $realtime;
                -> tx_begin;
            end
            ring_sfr = 1'b1;
            ring_sdi = bits[i];
        end
        @(negedge clk_ring);
        ring_sfr = 1'b0;
        ring_sdi = 1'b0;
    endtask

    task automatic ring_idle(input int bits);
        repeat (bits) @(negedge clk_ring);
    endtask

    // Waits for the returned frame number index.
    task automatic ring_receive(input int index, output logic [63:0] bits, output int length,
                                output logic received);
        int waited;
        waited = 0;
        while (rx_count <= index && waited < 40) begin
            @(negedge clk_ring);
            waited++;
        end
        received = (rx_count > index);
        bits = received ? rx_frame[index % 256] : 64'h0;
        length = received ? rx_length[index % 256] : 0;
    endtask

    // Checks a returned frame against the one that was sent and gives its acknowledge
    // and data field.
    task automatic ring_check_return(input logic [58:0] sent, input logic [63:0] bits, input int length,
                                     input string what, output logic ack, output logic [31:0] data);
        ack = bits[58];
        data = frame_data(bits);
        if (length != FRAME_BITS)
            error($sformatf("%s: returned frame has %0d bits", what, length));
        if (bits[9:0] !== sent[9:0])
            error($sformatf("%s: command field came back as %b", what, bits[9:0]));
        if (bits[17:10] !== 8'h0 || bits[57:50] !== 8'h0)
            error($sformatf("%s: gap bits came back set", what));
        if ((sent[0] || !ack) && data !== frame_data({5'h0, sent}))
            error($sformatf("%s: data field changed to %h", what, data));
        if (^{bits[58:50], bits[17:0]} === 1'bx)
            error($sformatf("%s: command, gap or acknowledge bits unknown", what));
    endtask

    task automatic ring_access(input logic write, input int node, input int register, input logic [31:0] data,
                               input logic now, output logic ack, output logic [31:0] value);
        logic [58:0] sent;
        logic [63:0] bits;
        int          length;
        int          index;
        logic        received;
        string       what;
        what = $sformatf("%s node %0d register %0d", write ? "write" : "read", node, register);
        sent = frame_bits(write, node, register, data);
        index = rx_count;
        ring_send(sent, now);
        ring_receive(index, bits, length, received);
        if (!received) begin
            error($sformatf("%s: no frame returned", what));
            ack = 1'b0;
            value = 32'hx;
            return;
        end
        if (ring_latency < 0)
            ring_latency = int'(rx_start[index % 256] - tx_start);
        ring_check_return(sent, bits, length, what, ack, value);
    endtask

    // Sends count frames from burst_sent with one idle bit between them, then checks them.
    logic [58:0] burst_sent [0:63];
    logic        burst_ack [0:63];
    logic [31:0] burst_value [0:63];

    task automatic ring_burst(input int count, input string what);
        int first;
        logic [63:0] bits;
        int length;
        logic received;
        first = rx_count;
        for (int i = 0; i < count; i++)
            ring_send(burst_sent[i], 1'b0);
        for (int i = 0; i < count; i++) begin
            ring_receive(first + i, bits, length, received);
            if (!received) begin
                error($sformatf("%s: frame %0d of the burst did not return", what, i));
                burst_ack[i] = 1'b0;
                burst_value[i] = 32'hx;
            end else begin
                ring_check_return(burst_sent[i], bits, length, $sformatf("%s, frame %0d", what, i),
                                  burst_ack[i], burst_value[i]);
            end
        end
    endtask

    // RING SERVER
    // One process sends and checks every frame, so that the frame code is built once
    // and the scenarios only post jobs to it.
    localparam int JOB_ACCESS = 0;
    localparam int JOB_BURST  = 1;
    localparam int JOB_SEND   = 2;

    logic        job_pending;
    int          job_kind;
    logic        job_write;
    int          job_node;
    int          job_register;
    logic [31:0] job_data;
    logic        job_now;
    logic [58:0] job_bits;
    int          job_count;
    string       job_what;
    logic        job_ack;
    logic [31:0] job_value;

    initial begin
        job_pending = 1'b0;
        forever begin
            wait (job_pending);
            case (job_kind)
                JOB_ACCESS: ring_access(job_write, job_node, job_register, job_data, job_now, job_ack, job_value);
                JOB_BURST:  ring_burst(job_count, job_what);
                default:    ring_send(job_bits, job_now);
            endcase
            job_pending = 1'b0;
        end
    end

    task automatic host_access(input logic write, input int node, input int register, input logic [31:0] data,
                               input logic now, output logic ack, output logic [31:0] value);
        job_kind = JOB_ACCESS;
        job_write = write;
        job_node = node;
        job_register = register;
        job_data = data;
        job_now = now;
        job_pending = 1'b1;
        wait (!job_pending);
        ack = job_ack;
        value = job_value;
    endtask

    task automatic host_burst(input int count, input string what);
        job_kind = JOB_BURST;
        job_count = count;
        job_what = what;
        job_pending = 1'b1;
        wait (!job_pending);
    endtask

    // Posts a frame without waiting for it; job_pending falls when the frame is out.
    task automatic host_send(input logic [58:0] bits, input logic now);
        job_kind = JOB_SEND;
        job_bits = bits;
        job_now = now;
        job_pending = 1'b1;
    endtask

    task automatic reg_write(input int node, input int register, input logic [31:0] data);
        logic ack;
        logic [31:0] value;
        host_access(1'b1, node, register, data, 1'b0, ack, value);
        if (ack !== 1'b1)
            error($sformatf("write node %0d register %0d = %h was refused", node, register, data));
    endtask

    task automatic reg_read(input int node, input int register, output logic [31:0] value);
        logic ack;
        host_access(1'b0, node, register, 32'h0, 1'b0, ack, value);
        if (ack !== 1'b1)
            error($sformatf("read node %0d register %0d was refused", node, register));
    endtask

    task automatic reg_expect(input int node, input int register, input logic [31:0] expected,
                              input logic [31:0] mask, input string what);
        logic [31:0] value;
        reg_read(node, register, value);
        if ((value & mask) !== (expected & mask))
            error($sformatf("%s (node %0d register %0d): read %h, expected %h under mask %h",
                            what, node, register, value, expected, mask));
    endtask

    // A refused access keeps its data field and its acknowledge bit clear.
    task automatic reg_refused(input logic write, input int node, input int register, input logic [31:0] data,
                               input string what);
        logic ack;
        logic [31:0] value;
        host_access(write, node, register, data, 1'b0, ack, value);
        if (ack !== 1'b0)
            error($sformatf("%s: %s node %0d register %0d was accepted", what, write ? "write" : "read",
                            node, register));
    endtask

    task automatic wait_irq(input logic level, input int cycles, input string what);
        int waited;
        waited = 0;
        while (ring_irq !== level && waited < cycles) begin
            @(negedge clk_ring);
            waited++;
        end
        if (ring_irq !== level)
            error($sformatf("%s: ring_irq still %b after %0d clk_ring cycles", what, ring_irq, cycles));
    endtask

    // RESETS
    // The reset pins fall just after power-up, so that every asynchronous reset sees an
    // edge whatever state the flops start in. Each is held for its minimum length.
    task automatic power_up();
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 4'h0;
        rst_core_n = 1'b1;
        rst_adc_n = 1'b1;
        rst_ring_n = 1'b1;
        #0.5;
        rst_core_n = 1'b0;
        rst_adc_n = 1'b0;
        rst_ring_n = 1'b0;
        #(ADC_RESET_NS);
        rst_adc_n = 1'b1;
        #(CORE_RESET_NS - ADC_RESET_NS);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        gain_watch = 1'b1;
        ring_idle(4);

        // Reset broadcast
        expect_broadcast(0, 16'hFFFF, "broadcast after power-up");
        if (ring_irq !== 1'b0)
            error("ring_irq is not low after reset");

        // Reset values after power-up
        // The reads and the second reset take about 1.5 ms, which the watchdog of power-up allows for.
        watchdog_ns += 2.0e6;
        check_reset_values();

        // Reset values after rst_core_n alone
        // The banks behind the reset-term clock gates hold ones, and so does the data register of every
        // node, since the last frame is a refused read of the last node with a data field of ones. A gate
        // that closed one edge late would load ones.
        reg_write(NODE_CHIP, REG_SCRATCH, 32'hFFFFFFFF);
        reg_write(NODE_PEAK, REG_WINDOW_START, 32'hFFFFFFFF);
        reg_write(NODE_PEAK, REG_WINDOW_LENGTH, 32'hFFFFFFFF);
        reg_write(NODE_PEAK, REG_THRESHOLD, 32'hFFFFFFFF);
        reg_write(NODE_PHASE, REG_DELAY_SCALE, 32'hFFFFFFFF);
        reg_write(NODE_PHASE, REG_PHASE_PER_LAG, 32'hFFFFFFFF);
        reg_refused(1'b0, NODE_BIST, 63, 32'hFFFFFFFF, "data field of ones before rst_core_n");
        core_reset_pulse(CORE_RESET_NS);
        check_reset_values();
    endtask

    task automatic core_reset_pulse(input real length_ns);
        rst_core_n = 1'b0;
        #(length_ns);
        rst_core_n = 1'b1;
    endtask

    task automatic adc_reset_pulse(input real length_ns);
        rst_adc_n = 1'b0;
        #(length_ns);
        rst_adc_n = 1'b1;
    endtask

    // COMMON STEPS
    task automatic read_lanes();
        logic [31:0] value;
        reg_read(NODE_CHIP, REG_ID, value);
        if ((value & 32'hFFFFF0FF) !== (ID_VALUE & 32'hFFFFF0FF))
            error($sformatf("ID reads %h", value));
        lanes = int'(value[11:8]);
        if (lanes < 3 || lanes > 6) begin
            error($sformatf("ID gives %0d lanes", lanes));
            lanes = 4;
        end
    endtask

    task automatic load_replica();
        reg_write(NODE_CORRELATOR, REG_REPLICA_ADDRESS, 32'h0);
        for (int k = 0; k < 480; k += 2)
            reg_write(NODE_CORRELATOR, REG_REPLICA_DATA, {case_replica[k + 1][15:0], case_replica[k][15:0]});
        reg_expect(NODE_CORRELATOR, REG_REPLICA_ADDRESS, 32'd480, 32'h1FF, "replica address after the load");
        reg_expect(NODE_CORRELATOR, REG_ARRAY_STATUS, 32'h4, 32'h4, "replica loaded");
    endtask

    // Sets the replica-loaded flag with a single write at address 478, for runs that
    // need the array running but not its results.
    task automatic mark_replica_loaded();
        reg_write(NODE_CORRELATOR, REG_REPLICA_ADDRESS, 32'd478);
        reg_write(NODE_CORRELATOR, REG_REPLICA_DATA, 32'h0);
        reg_expect(NODE_CHIP, REG_STATUS, 32'h4, 32'h4, "replica loaded by the write at 478");
    endtask

    task automatic write_setup();
        for (int i = 0; i < setup_count; i++)
            reg_write(int'(case_setup[i][43:40]), int'(case_setup[i][39:32]), case_setup[i][31:0]);
    endtask

    // The cases hold the ID of revision 1, so the version field of an ID line is replaced.
    task automatic check_expect_list();
        logic [31:0] expected;
        for (int i = 0; i < expect_count; i++) begin
            expected = case_expect[i][63:32];
            if (int'(case_expect[i][75:72]) == NODE_CHIP && int'(case_expect[i][71:64]) == REG_ID)
                expected[7:0] = ID_VALUE[7:0];
            reg_expect(int'(case_expect[i][75:72]), int'(case_expect[i][71:64]), expected, case_expect[i][31:0],
                       $sformatf("%s expect.hex line %0d", case_name, i + 1));
        end
    endtask

    task automatic sample_index(output int index, output int restarts);
        logic [31:0] value;
        reg_read(NODE_CAPTURE, REG_SAMPLE_INDEX, value);
        index = int'(value[15:0]);
        restarts = int'(value[31:16]);
    endtask

    // Compares ring words with samples.hex; offset is the sample index of model sample 0.
    task automatic check_ring_sample(input int model_index, input int channel, input int offset);
        logic [31:0] value;
        int entry;
        entry = find_sample(model_index, channel);
        if (entry < 0) begin
            error($sformatf("samples.hex has no sample %0d of channel %0d", model_index, channel));
            return;
        end
        reg_write(NODE_CORRELATOR, REG_RING_ADDRESS, {20'h0, channel[2:0], 9'((model_index + offset) % 512)});
        reg_read(NODE_CORRELATOR, REG_RING_DATA, value);
        if (value !== case_samples[entry][31:0])
            error($sformatf("ring %0d, sample %0d (model sample %0d): read %h, expected %h", channel,
                            (model_index + offset) % 65536, model_index, value, case_samples[entry][31:0]));
    endtask

    task automatic check_result(input int channel, input int sweep, input int lag);
        logic [31:0] real_part;
        logic [31:0] imaginary_part;
        int entry;
        entry = find_result(channel, sweep, lag);
        if (entry < 0) begin
            error($sformatf("results.hex has no lag %0d of channel %0d sweep %0d", lag, channel, sweep));
            return;
        end
        reg_write(NODE_CORRELATOR, REG_RESULT_ADDRESS, {22'h0, sweep[0], 9'(channel * 64 + lag % 64)});
        reg_read(NODE_CORRELATOR, REG_RESULT_I, real_part);
        reg_read(NODE_CORRELATOR, REG_RESULT_Q, imaginary_part);
        if (real_part !== case_results[entry][63:32] || imaginary_part !== case_results[entry][31:0])
            error($sformatf("result channel %0d sweep %0d lag %0d: read %h %h, expected %h %h", channel, sweep,
                            lag, real_part, imaginary_part, case_results[entry][63:32], case_results[entry][31:0]));
    endtask

    task automatic wait_array_idle(input string what);
        logic [31:0] value;
        int polls;
        polls = 0;
        reg_read(NODE_CORRELATOR, REG_ARRAY_STATUS, value);
        while (value[1] && polls < 20) begin
            ring_idle(40);
            reg_read(NODE_CORRELATOR, REG_ARRAY_STATUS, value);
            polls++;
        end
        if (value[1])
            error($sformatf("%s: the array stays busy", what));
    endtask

    // Polls BIST_STATUS until no engine is busy. An engine makes one access a cycle at most,
    // so a read that has ended within BIST_MIN_CYCLES of the start frame must not show any
    // engine of the mask done.
    task automatic wait_bist(input logic [10:0] mask, input realtime started, input string what,
                             output logic [31:0] value);
        int polls;
        polls = 0;
        forever begin
            reg_read(NODE_BIST, REG_BIST_STATUS, value);
            if ($realtime < started + BIST_MIN_CYCLES * core_period_ns && (value[10:0] & mask) != 11'h0)
                error($sformatf("%s: engines %h done %0.0f ns after the start, under %0d cycles", what,
                                value[10:0] & mask, $realtime - started, BIST_MIN_CYCLES));
            if (!value[31] || polls == 400)
                break;
            ring_idle(40);
            polls++;
        end
        $display("%s: finished within %0.0f us", what, ($realtime - started) / 1000.0);
    endtask

    // Polls ARRAY_STATUS until the completed pass count reaches target.
    task automatic wait_passes(input int target, input int polls, input string what);
        logic [31:0] value;
        int count;
        count = 0;
        reg_read(NODE_CORRELATOR, REG_ARRAY_STATUS, value);
        while (int'(value[31:16]) < target && count < polls) begin
            ring_idle(20);
            reg_read(NODE_CORRELATOR, REG_ARRAY_STATUS, value);
            count++;
        end
        if (int'(value[31:16]) < target)
            error($sformatf("%s: %0d passes, expected %0d", what, value[31:16], target));
    endtask

    // PASS_LAG must be first_lag plus LANES for each pass since passes_before. A pass
    // may end between the reads, so the count is read on both sides of PASS_LAG.
    task automatic check_pass_lag(input int first_lag, input int passes_before, input string what);
        logic [31:0] value;
        int passes_first;
        int passes_second;
        int lag;
        reg_read(NODE_CORRELATOR, REG_ARRAY_STATUS, value);
        passes_first = int'(value[31:16]) - passes_before;
        reg_read(NODE_CORRELATOR, REG_PASS_LAG, value);
        lag = int'(value[15:0]);
        reg_read(NODE_CORRELATOR, REG_ARRAY_STATUS, value);
        passes_second = int'(value[31:16]) - passes_before;
        if (lag != (first_lag + lanes * passes_first) % 65536 && lag != (first_lag + lanes * passes_second) % 65536)
            error($sformatf("%s: PASS_LAG %0d after %0d or %0d passes from lag %0d with %0d lanes", what, lag,
                            passes_first, passes_second, first_lag, lanes));
    endtask

    // Starts a case: setup, capture, stream, replica, array and search, in that order.
    int enable_index_before;
    int enable_index_after;

    task automatic start_case();
        int restarts;
        write_setup();
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1);
        stream_start(0, adc_count, 1'b0);
        load_replica();
        sample_index(enable_index_before, restarts);
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1);
        sample_index(enable_index_after, restarts);
        reg_write(NODE_PEAK, REG_SEARCH_CONTROL, 32'h1);
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h1, 32'h7, "search armed");
        $display("array enabled between samples %0d and %0d, search armed", enable_index_before, enable_index_after);
    endtask

    task automatic wait_ready(input string what);
        longint limit;
        limit = ring_cycle + 200000;
        while (ring_irq !== 1'b1 && ring_cycle < limit)
            @(negedge clk_ring);
        if (ring_irq !== 1'b1) begin
            error($sformatf("%s: no ring_irq", what));
            return;
        end
        $display("ring_irq at %0d ns", $time);
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h2, 32'h6, $sformatf("%s: ready, not aborted", what));
        reg_expect(NODE_CHIP, REG_STATUS, 32'h1, 32'h3, $sformatf("%s: STATUS ready", what));
    endtask

    // RUN: WORKLOAD
    task automatic run_workload();
        logic [31:0] value;
        int longest;
        int last;
        int index;
        int restarts;
        int passes;
        int pass_lag;
        int first_lag;

        watchdog_ns = 30.0e6;
        load_case("workload");
        read_lanes();
        start_case();

        // The power window opens at the first read that shows a completed pass, within one poll of that
        // pass, so that the replica load and the wait for the first samples stay out of the average.
        wait_passes(1, 40, "first pass of the workload");
        $display("FIGURE power_from_ns %0.0f", $realtime);
        wait_ready("workload");

        // Pass length
        reg_read(NODE_CORRELATOR, REG_PASS_CYCLES, value);
        longest = int'(value[31:16]);
        last = int'(value[15:0]);
        if (longest != 8 * 480)
            error($sformatf("longest pass %0d cycles, expected %0d", longest, 8 * 480));
        if (last != 8 * 480)
            error($sformatf("last pass %0d cycles, expected %0d", last, 8 * 480));

        // PASS_CYCLES clear
        reg_write(NODE_CORRELATOR, REG_PASS_CYCLES, 32'h0);
        reg_read(NODE_CORRELATOR, REG_PASS_CYCLES, value);
        if (value !== 32'h0 && value !== {16'(8 * 480), 16'(8 * 480)})
            error($sformatf("PASS_CYCLES after the clear reads %h", value));

        // Results, while the stream goes on
        check_expect_list();
        reg_read(NODE_CORRELATOR, REG_PASS_CYCLES, value);
        if (value !== {16'(8 * 480), 16'(8 * 480)})
            error($sformatf("PASS_CYCLES after further passes reads %h", value));

        // Correlator kept up
        stream_wait_end();
        $display("FIGURE power_to_ns %0.0f", $realtime);
        ring_idle(800);
        sample_index(index, restarts);
        reg_read(NODE_CORRELATOR, REG_ARRAY_STATUS, value);
        passes = int'(value[31:16]);
        reg_read(NODE_CORRELATOR, REG_PASS_LAG, value);
        pass_lag = int'(value[15:0]);
        first_lag = pass_lag - lanes * passes;
        $display("%0d passes up to lag %0d, newest sample %0d", passes, pass_lag, index);
        if (index - pass_lag < 0 || index - pass_lag >= lanes)
            error($sformatf("newest lag %0d trails sample %0d by %0d or more", pass_lag, index, lanes));
        if (first_lag < enable_index_before || first_lag > enable_index_after)
            error($sformatf("%0d passes end at lag %0d, so the array did not keep up from its enable at %0d to %0d",
                            passes, pass_lag, enable_index_before, enable_index_after));
        reg_expect(NODE_CAPTURE, REG_FILL, 32'h00FF0000 | (480 + lanes - 1), 32'h00FF01FF, "fill counts full");

        // Results of the last passes
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h0);
        wait_array_idle("workload");
        for (int i = 0; i < 2; i++)
            reg_expect(NODE_CORRELATOR, REG_PASS_CYCLES, {16'(8 * 480), 16'(8 * 480)}, 32'hFFFFFFFF,
                       $sformatf("PASS_CYCLES at read %0d with the array idle", i + 1));
        for (int c = 0; c < 8; c++) begin
            check_result(c, 0, pass_lag);
            check_result(c, 1, pass_lag - (c % lanes));
        end
        for (int j = 1; j < lanes; j++)
            check_result(j, j % 2, pass_lag - j);
        check_result(3, 0, pass_lag - 63);
        check_result(6, 1, pass_lag - 40);
        check_result(1, 1, pass_lag - 17);

        // Ring contents
        for (int c = 0; c < 8; c++)
            check_ring_sample(index, c, 0);
        for (int s = 0; s < 8; s++)
            check_ring_sample(index - 1 - 61 * s, s, 0);
        check_ring_sample(index - 511, 7, 0);

        run_throughput();
    endtask

    // THROUGHPUT
    // The case's stream is replayed after a core reset, so that every sample keeps its index and the case's
    // results still hold. The first samples go out at once with the array off, and the rest a little faster
    // than the array takes them, so that every pass of the stretch starts with a backlog of LANES to 16.
    localparam int THROUGHPUT_CUSHION    = 8;       // samples sent at once after the enable
    localparam int THROUGHPUT_MIN_PASSES = 16;
    localparam int THROUGHPUT_MAX_PASSES = 45;
    localparam int THROUGHPUT_LEAD       = 400;     // clk_adc cycles of frames queued ahead

    logic   feed_on;
    int     feed_next;
    int     feed_end;
    int     feed_first;
    int     feed_cushion;
    int     feed_frame_cycles;
    longint feed_base;

    // clk_adc cycle of the first word of a frame
    function automatic longint feed_cycle(input int frame);
        int i;
        i = frame - feed_first;
        if (i < feed_cushion)
            return feed_base + 8 * i;
        return feed_base + 8 * feed_cushion + longint'(feed_frame_cycles) * (i - feed_cushion);
    endfunction

    task automatic feed_frames();
        logic [20:0] word;
        while (feed_next < feed_end && feed_cycle(feed_next) <= adc_cycle + THROUGHPUT_LEAD) begin
            for (int c = 0; c < 8; c++) begin
                word = case_adc[8 * feed_next + c];
                adc_queue_at(feed_cycle(feed_next) + c, int'(word[18:16]), word[15:0], word[19]);
            end
            feed_next++;
        end
    endtask

    // A read whose frame starts at r takes the completed pass count between r + d and r + d + T, where d is
    // fixed but unknown and T is the clk_core period that the synchronizer adds. A read that shows k passes
    // therefore puts pass k at or before r + d + T and pass k + 1 after r + d. With every pass of one length,
    // each pair of passes bounds that length. Each read is aimed at the middle of the window left for the
    // next pass that it can reach, and the period is exact once the bounds hold one whole number of cycles.
    task automatic measure_pass_period(output int period, output int last_pass);
        real         low_ns [0:63];
        real         high_ns [0:63];
        logic        low_set [0:63];
        logic        high_set [0:63];
        logic [31:0] value;
        logic        ack;
        real         edge_ns;
        real         core_ns;
        real         lower;
        real         upper;
        real         window_low;
        real         window_high;
        real         target;
        logic        bounded;
        int          first_pass;
        int          count;
        int          reads;
        int          shortest;
        int          longest;
        int          idle;

        @(posedge clk_core);
        edge_ns = $realtime;
        @(posedge clk_core);
        core_ns = $realtime - edge_ns;

        for (int k = 0; k < 64; k++) begin
            low_set[k] = 1'b0;
            high_set[k] = 1'b0;
        end
        lower = -1.0e12;
        upper = 1.0e12;
        bounded = 1'b0;
        first_pass = -1;
        count = 0;
        reads = 0;
        shortest = 0;
        longest = 0;
        idle = 1;
        period = -1;

        forever begin
            ring_idle(idle);
            host_access(1'b0, NODE_CORRELATOR, REG_ARRAY_STATUS, 32'h0, 1'b1, ack, value);
            reads++;
            if (ack !== 1'b1) begin
                error("throughput: a read of ARRAY_STATUS was refused");
                break;
            end
            count = int'(value[31:16]);

            // Pass windows
            if (count >= 1) begin
                if (first_pass < 0)
                    first_pass = count;
                if (!high_set[count] || tx_start_ns + core_ns < high_ns[count])
                    high_ns[count] = tx_start_ns + core_ns;
                high_set[count] = 1'b1;
                if (!low_set[count + 1] || tx_start_ns > low_ns[count + 1])
                    low_ns[count + 1] = tx_start_ns;
                low_set[count + 1] = 1'b1;
            end

            // Period bounds
            if (first_pass >= 0) begin
                for (int a = first_pass; a <= count; a++)
                    for (int b = a + 1; b <= count + 1; b++) begin
                        if (high_set[a] && low_set[b] && (low_ns[b] - high_ns[a]) / (b - a) > lower)
                            lower = (low_ns[b] - high_ns[a]) / (b - a);
                        if (low_set[a] && high_set[b] && (high_ns[b] - low_ns[a]) / (b - a) < upper)
                            upper = (high_ns[b] - low_ns[a]) / (b - a);
                    end
                bounded = lower > -1.0e11 && upper < 1.0e11;
                if (bounded) begin
                    shortest = int'($ceil(lower / core_ns - 1.0e-6));
                    longest = int'($floor(upper / core_ns + 1.0e-6));
                end
            end

            if (bounded && shortest > longest)
                break;
            if (bounded && shortest == longest && count - first_pass >= THROUGHPUT_MIN_PASSES)
                break;
            if (first_pass >= 0 && count - first_pass >= THROUGHPUT_MAX_PASSES)
                break;
            if (count >= 62 || reads >= 20 * THROUGHPUT_MAX_PASSES)
                break;

            // Next read
            idle = 1;
            if (bounded) begin
                for (int k = count + 1; k <= count + 8; k++) begin
                    window_low = -1.0e12;
                    window_high = 1.0e12;
                    for (int j = first_pass; j <= count + 1; j++) begin
                        if (low_set[j] && low_ns[j] + (k - j) * lower > window_low)
                            window_low = low_ns[j] + (k - j) * lower;
                        if (high_set[j] && high_ns[j] + (k - j) * upper < window_high)
                            window_high = high_ns[j] + (k - j) * upper;
                    end
                    target = (window_low + window_high - core_ns) / 2.0;
                    if (target >= $realtime + RING_PERIOD_NS / 2.0) begin
                        idle = int'((target - $realtime) / RING_PERIOD_NS);
                        break;
                    end
                end
            end
        end

        last_pass = count;
        if (!bounded) begin
            error($sformatf("throughput: no pass period bounded after %0d reads", reads));
            return;
        end
        $display("throughput: %0d reads over passes %0d to %0d bound the pass period to %0.3f .. %0.3f cycles",
                 reads, first_pass, count, lower / core_ns, upper / core_ns);
        $display("throughput: clk_core period %0.3f ns", core_ns);
        if (shortest > longest)
            error("throughput: no single pass period fits every read, so the passes differ in length");
        else if (shortest != longest)
            error($sformatf("throughput: the bounds still hold %0d to %0d cycles after %0d passes", shortest, longest,
                            count - first_pass));
        else
            period = shortest;
    endtask

    task automatic run_throughput();
        logic [31:0] value;
        int last_sample;
        int first_sample;
        int index;
        int restarts;
        int period;
        int last_pass;
        int passes;
        int pass_lag;
        int lag;
        int figure;

        // Replay with the array off
        // Sample s is complete with raw frame 4 s + 11.
        last_sample = (adc_count / 8 - 12) / 4;
        first_sample = last_sample - lanes * (THROUGHPUT_MAX_PASSES + 2) - THROUGHPUT_CUSHION - 4;
        core_reset_pulse(CORE_RESET_NS);
        reg_write(NODE_CORRELATOR, REG_REPLICA_ADDRESS, 32'd478);
        reg_write(NODE_CORRELATOR, REG_REPLICA_DATA, {case_replica[479][15:0], case_replica[478][15:0]});
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1);
        stream_start(0, 8 * (4 * first_sample + 12), 1'b1);
        stream_wait_end();
        sample_index(index, restarts);
        if (index != first_sample)
            error($sformatf("throughput: the replay ends at sample %0d, not %0d", index, first_sample));

        // Chained passes
        // The frame spacing is rounded down, so the stream runs faster than the array by less than one
        // clk_adc cycle a frame.
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1);
        feed_first = 4 * first_sample + 12;
        feed_next = feed_first;
        feed_end = adc_count / 8;
        feed_cushion = 4 * THROUGHPUT_CUSHION;
        feed_frame_cycles = int'($floor(8.0 * 480.0 / lanes * core_period_ns / (4.0 * ADC_PERIOD_NS)));
        feed_base = adc_cycle + 4;
        feed_on = 1'b1;
        fork
            while (feed_on && feed_next < feed_end) begin
                feed_frames();
                repeat (100) @(negedge clk_adc);
            end
        join_none
        measure_pass_period(period, last_pass);
        feed_on = 1'b0;

        // Drain
        repeat (100) @(negedge clk_adc);
        adc_drain();
        ring_idle(40);
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h0);
        wait_array_idle("throughput");

        // Sample cycles
        // The figure is rounded up, so that a single cycle added to every pass raises it.
        if (period > 0) begin
            figure = (period + lanes - 1) / lanes;
            $display("throughput: pass period %0d clk_core cycles, %0d lanes", period, lanes);
            $display("FIGURE sample_cycles %0d", figure);
            if (figure > 8 * 480 / lanes)
                error($sformatf("sample_cycles %0d over %0d", figure, 8 * 480 / lanes));
        end

        // No lag skipped
        reg_read(NODE_CORRELATOR, REG_ARRAY_STATUS, value);
        passes = int'(value[31:16]);
        reg_read(NODE_CORRELATOR, REG_PASS_LAG, value);
        pass_lag = int'(value[15:0]);
        if (pass_lag != (first_sample + lanes * passes) % 65536)
            error($sformatf("throughput: %0d passes from lag %0d end at lag %0d", passes, first_sample, pass_lag));
        reg_expect(NODE_CORRELATOR, REG_PASS_CYCLES, {16'(8 * 480), 16'(8 * 480)}, 32'hFFFFFFFF,
                   "PASS_CYCLES after chained passes");

        // Results of chained passes
        lag = first_sample + lanes * last_pass;
        for (int sweep = 0; sweep < 2; sweep++)
            for (int j = 0; j < lanes; j++) begin
                check_result(0, sweep, lag - j);
                check_result(7, sweep, lag - j);
            end
        check_result(3, 1, lag - 2 * lanes);
        check_result(4, 0, lag - 2 * lanes - 1);
    endtask

    // PHASE MODEL
    localparam int ARCTANGENT [0:15] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};

    // Smallest right shift that brings both components into [-2^14, 2^14 - 1].
    function automatic int normal_shift(input int value_i, input int value_q);
        for (int k = 0; k < 11; k++)
            if ((value_i >>> k) >= -16384 && (value_i >>> k) < 16384 && (value_q >>> k) >= -16384 &&
                (value_q >>> k) < 16384)
                return k;
        return 11;
    endfunction

    function automatic logic [15:0] cordic_angle(input int x_start, input int y_start);
        int x;
        int y;
        int x_next;
        logic [15:0] angle;
        x = x_start;
        y = y_start;
        angle = 16'h0000;
        if (x_start < 0 && y_start >= 0) begin
            x = y_start;
            y = -x_start;
            angle = 16'h4000;
        end else if (x_start < 0) begin
            x = -y_start;
            y = x_start;
            angle = 16'hC000;
        end
        for (int i = 0; i < 16; i++) begin
            if (y >= 0) begin
                x_next = x + (y >>> i);
                y = y - (x >>> i);
                angle = angle + 16'(ARCTANGENT[i]);
            end else begin
                x_next = x - (y >>> i);
                y = y + (x >>> i);
                angle = angle - 16'(ARCTANGENT[i]);
            end
            x = x_next;
        end
        return angle;
    endfunction

    // Reads every peak back from the result memories and holds PHASE and DELAY to the
    // arithmetic of the specification. The stream must stand still, with every peak lag
    // still among the newest 64 lags of its channel.
    logic model_declared [0:15];

    task automatic check_phase_model(input string what);
        logic [31:0] value;
        logic [31:0] expected;
        logic [2:0]  reference;
        logic [15:0] delay_scale;
        logic [15:0] phase_per_lag;
        logic [15:0] angle;
        logic [15:0] phase;
        logic [31:0] scaled;
        logic [23:0] rounded;
        int lag [0:15];
        int value_i [0:15];
        int value_q [0:15];
        int index;
        int restarts;

        reg_read(NODE_PHASE, REG_REFERENCE, value);
        reference = value[2:0];
        reg_read(NODE_PHASE, REG_DELAY_SCALE, value);
        delay_scale = value[15:0];
        reg_read(NODE_PHASE, REG_PHASE_PER_LAG, value);
        phase_per_lag = value[15:0];
        sample_index(index, restarts);

        // Peak lags and values
        for (int i = 0; i < 16; i++) begin
            reg_read(NODE_PEAK, REG_PEAK_TIME + i, value);
            model_declared[i] = value[31] & ~value[30];
            rounded = value[23:0] + 24'd128;
            lag[i] = int'(rounded[23:8]);
            value_i[i] = 0;
            value_q[i] = 0;
            if (model_declared[i]) begin
                if (16'(index - lag[i]) >= 16'd60)
                    error($sformatf("%s: peak lag %0d of entry %0d has left the result memory at sample %0d", what,
                                    lag[i], i, index));
                reg_write(NODE_CORRELATOR, REG_RESULT_ADDRESS, {22'h0, 1'(i % 2), 3'(i / 2), 6'(lag[i] % 64)});
                reg_read(NODE_CORRELATOR, REG_RESULT_I, value);
                value_i[i] = int'(value);
                reg_read(NODE_CORRELATOR, REG_RESULT_Q, value);
                value_q[i] = int'(value);
            end
        end

        // Every entry against the reference element of its sweep
        for (int i = 0; i < 16; i++) begin
            int r;
            int shift;
            int element_i;
            int element_q;
            int reference_i;
            int reference_q;
            logic valid;
            r = 2 * int'(reference) + i % 2;
            valid = model_declared[i] & model_declared[r];
            phase = 16'h0;
            scaled = 32'h0;
            if (valid) begin
                shift = normal_shift(value_i[i], value_q[i]);
                element_i = value_i[i] >>> shift;
                element_q = value_q[i] >>> shift;
                shift = normal_shift(value_i[r], value_q[r]);
                reference_i = value_i[r] >>> shift;
                reference_q = value_q[r] >>> shift;
                angle = cordic_angle(element_i * reference_i + element_q * reference_q,
                                     element_q * reference_i - element_i * reference_q);
                phase = angle - 16'(lag[i] - lag[r]) * phase_per_lag;
                scaled = $signed({{16{phase[15]}}, phase}) * $signed({{16{delay_scale[15]}}, delay_scale});
            end
            expected = {valid, 15'h0, valid ? phase : 16'h0};
            reg_read(NODE_PHASE, REG_PHASE + i, value);
            if (value !== expected)
                error($sformatf("%s: PHASE %0d reads %h, the model gives %h", what, i, value, expected));
            expected = {valid, 15'h0, valid ? scaled[31:16] : 16'h0};
            reg_read(NODE_PHASE, REG_DELAY + i, value);
            if (value !== expected)
                error($sformatf("%s: DELAY %0d reads %h, the model gives %h", what, i, value, expected));
        end
    endtask

    // RUN: PEAK
    task automatic run_peak();
        logic [31:0] value;
        realtime started;
        int index;
        int restarts;
        int tone_i [0:7] = '{3, -1, -2, 1, 2, 0, -3, 1};
        int tone_q [0:7] = '{1, 2, -2, -3, 0, -1, 1, 1};

        watchdog_ns = 30.0e6;
        load_case("late_peak");
        read_lanes();

        // Self-test first, so the search runs on memories that BIST has used
        started = $realtime;
        reg_write(NODE_BIST, REG_BIST_START, 32'h7FF);
        wait_bist(11'h7FF, started, "BIST before the search", value);
        if (value !== 32'h000007FF)
            error($sformatf("BIST_STATUS before the search %h, expected 000007ff", value));

        start_case();
        wait_ready("late_peak");
        check_expect_list();

        // Phase arithmetic on the case's own peaks
        stream_wait_end();
        ring_idle(100);
        check_phase_model("late_peak");

        // SMALL PEAKS
        // A tone at fs/4 of a few LSB gives peaks below 2^10, so the CORDIC starts from products
        // near 2^17, where its low bits decide the angle. The tone continues the case's frames in
        // channel order, so the fill counts stay full while 490 of its samples fill the correlation.
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h0);
        wait_array_idle("before the tone");
        for (int k = 0; k < 4 * 530; k++)
            for (int c = 0; c < 8; c++) begin
                int level;
                case (k % 4)
                    0: level = 32 * tone_i[c];
                    1: level = -32 * tone_q[c];
                    2: level = -32 * tone_i[c];
                    default: level = 32 * tone_q[c];
                endcase
                case_adc[8 * k + c] = {2'b00, 3'(c), 16'(level)};
            end
        stream_start(0, 8 * 4 * 490, 1'b1);
        reg_write(NODE_PEAK, REG_THRESHOLD, 32'h0);
        reg_write(NODE_PEAK, REG_WINDOW_LENGTH, 32'h4);
        reg_write(NODE_PHASE, REG_REFERENCE, 32'h5);
        reg_write(NODE_PHASE, REG_PHASE_PER_LAG, 32'h0000_0123);
        reg_write(NODE_PHASE, REG_DELAY_SCALE, 32'h0000_6A3B);
        stream_wait_end();
        stream_start(8 * 4 * 490, 8 * 4 * 530, 1'b0);
        sample_index(index, restarts);
        reg_write(NODE_PEAK, REG_WINDOW_START, 32'(index + 12));
        reg_write(NODE_PEAK, REG_SEARCH_CONTROL, 32'h1);
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1);
        wait_ready("tone");
        stream_wait_end();
        ring_idle(100);
        check_phase_model("tone");
        for (int i = 0; i < 16; i++)
            if (!model_declared[i])
                error($sformatf("tone: entry %0d has no peak", i));

        // IMPULSE CASES AFTER RST_CORE_N
        // The reset brings SAMPLE_INDEX and the correlator's last lag back to 0.
        core_reset_pulse(CORE_RESET_NS);
        impulse_setup();
        late_enable();
        replaced_candidate();
        skip_after_window();
    endtask

    // IMPULSE CASES
    // One full-scale raw sample per channel c, at frame 4 (300 + c) + 3 of a stream that starts at
    // SAMPLE_INDEX 0, against a replica that is zero but for taps 200 and 233. The decimator gives Q
    // samples of -7, 100, 389 and 28 at samples 298 + c to 301 + c, so the results of channel c
    // reach 1,945 at lag 500 + c and jump to 2,723 at lag 533 + c, with 700 at lag 532 + c and 196
    // at lag 534 + c.
    localparam int IMPULSE_LAST_SAMPLE = 600;

    // Case words that bring SAMPLE_INDEX to index
    function automatic int words_to_sample(input int index);
        return 8 * (4 * index + 12);
    endfunction

    task automatic stream_to_sample(input int first_word, input int index, input logic fast);
        int reached;
        int restarts;
        stream_start(first_word, words_to_sample(index), fast);
        stream_wait_end();
        ring_idle(2);
        sample_index(reached, restarts);
        if (reached != index)
            error($sformatf("stream stopped at sample %0d, not %0d", reached, index));
    endtask

    task automatic impulse_setup();
        for (int k = 0; k < 480; k++)
            case_replica[k] = {1'b0, 16'h0};
        case_replica[200] = {1'b0, 16'h0505};
        case_replica[233] = {1'b0, 16'h0707};
        for (int i = 0; i < words_to_sample(IMPULSE_LAST_SAMPLE); i++)
            case_adc[i] = {2'b00, 3'(i % 8), 16'h0};
        for (int c = 0; c < 8; c++)
            case_adc[8 * (4 * (300 + c) + 3) + c][15:0] = 16'h7FFF;
        load_replica();
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1);
    endtask

    // The search is armed with the array off, and the array is enabled at sample 306, so its first
    // pass skips lags 1 to 306, of which 288 to 306 lie in the window.
    task automatic late_enable();
        reg_write(NODE_PEAK, REG_WINDOW_START, 32'd288);
        reg_write(NODE_PEAK, REG_WINDOW_LENGTH, 32'd40);
        reg_write(NODE_PEAK, REG_THRESHOLD, 32'd1000);
        arm("armed after rst_core_n with the array off");
        stream_to_sample(0, 306, 1'b1);
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1);
        stream_to_sample(stream_next, 306 + lanes, 1'b1);
        wait_passes(1, 100, "first pass after the enable at sample 306");
        check_pass_lag(306, 0, "first pass after the enable at sample 306");
        expect_aborted("array enabled at sample 306 with lags 288 to 306 in the window");
    endtask

    // The array starts at sample 467, so every pass ends on a lag 467 + k * LANES. In a channel c
    // whose lag 533 + c ends a pass, lag 532 + c makes the maximum at 500 + c a candidate, and the
    // next result replaces it in the cycle in which the interpolator takes the entry up, while lag
    // 534 + c is not yet written and its address holds lag 470 + c. The new maximum must be read at
    // the close, at lag 551.
    task automatic replaced_candidate();
        logic [31:0] expected [0:47];
        logic [23:0] peak_time;
        string       name [0:47];
        int          channel;
        int          last;

        channel = 0;
        for (int c = 7; c > 0; c--)
            if ((533 + c - 467) % lanes == 0)
                channel = c;
        if (channel == 0)
            error($sformatf("replaced candidate: no new maximum on the last lag of a pass at %0d lanes", lanes));
        else
            $display("replaced candidate: channel %0d takes its new maximum on the last lag of a pass", channel);

        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h0);
        wait_array_idle("before the replaced candidate");
        stream_to_sample(stream_next, 467, 1'b1);
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1);
        reg_write(NODE_PEAK, REG_WINDOW_START, 32'd494);
        reg_write(NODE_PEAK, REG_WINDOW_LENGTH, 32'd57);
        reg_write(NODE_PEAK, REG_THRESHOLD, 32'd100);
        arm("armed before the replaced candidate");
        last = 467 + lanes * ((551 - 467 + lanes - 1) / lanes);
        stream_to_sample(stream_next, last, 1'b0);
        wait_ready("replaced candidate");

        // Every entry peaks at lag 533 + c with f = trunc(128 (196 - 700) / (2 x 2,723 - 700 - 196)) = -14
        for (int i = 0; i < 16; i++) begin
            peak_time = 24'((533 + i / 2) * 256 - 14);
            burst_sent[i] = frame_bits(1'b0, NODE_PEAK, REG_PEAK_TIME + i, 32'h0);
            name[i] = $sformatf("PEAK_TIME %0d", i);
            expected[i] = {8'h80, peak_time};
            burst_sent[16 + i] = frame_bits(1'b0, NODE_PEAK, REG_PEAK_LEVEL + i, 32'h0);
            name[16 + i] = $sformatf("PEAK_LEVEL %0d", i);
            expected[16 + i] = 32'h80000000 | 32'd2723;
        end
        for (int c = 0; c < 8; c++) begin
            peak_time = 24'((533 + c) * 256 - 14);
            burst_sent[32 + c] = frame_bits(1'b0, NODE_PEAK, REG_ARRIVAL + c, 32'h0);
            name[32 + c] = $sformatf("ARRIVAL %0d", c);
            expected[32 + c] = {8'h80, peak_time};
            burst_sent[40 + c] = frame_bits(1'b0, NODE_PEAK, REG_TIME_SCALE + c, 32'h0);
            name[40 + c] = $sformatf("TIME_SCALE %0d", c);
            expected[40 + c] = 32'h80000000;
        end
        host_burst(48, "results of the replaced candidate");
        for (int i = 0; i < 48; i++)
            if (burst_ack[i] !== 1'b1 || burst_value[i] !== expected[i])
                error($sformatf("replaced candidate: %s reads %h, expected %h", name[i], burst_value[i],
                                expected[i]));
    endtask

    // Every entry takes a maximum from a window that ends on the last lag of a pass, so no channel
    // has closed. The array is then off for 10 samples, and the skip that follows lies wholly after
    // the window, so only the maximum held aborts the search.
    task automatic skip_after_window();
        logic [31:0] value;
        int lag;

        reg_read(NODE_CORRELATOR, REG_PASS_LAG, value);
        lag = int'(value[15:0]);
        reg_write(NODE_PEAK, REG_WINDOW_START, 32'(lag + 1));
        reg_write(NODE_PEAK, REG_WINDOW_LENGTH, 32'(lanes));
        arm("armed over the next pass");
        stream_to_sample(stream_next, lag + lanes, 1'b1);
        wait_array_idle("pass over the window");
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h1, 32'hFFFF0007, "window over one pass: armed, none closed");

        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h0);
        stream_to_sample(stream_next, lag + lanes + 10, 1'b1);
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1);
        stream_to_sample(stream_next, lag + 2 * lanes + 10, 1'b1);
        wait_array_idle("first pass after the skip");
        reg_expect(NODE_CORRELATOR, REG_PASS_LAG, 32'(lag + 2 * lanes + 10), 32'hFFFF,
                   "first pass after the enable at the window's end plus 10");
        expect_aborted("skip after the window with a maximum held");
    endtask

    // RUN: RING
    task automatic check_reset_values();
        int n;
        n = 0;

        // Chip and capture nodes
        burst_sent[n++] = frame_bits(1'b0, NODE_CHIP, REG_ID, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_CHIP, REG_SCRATCH, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_CHIP, REG_STATUS, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_CHIP, REG_IRQ_ENABLE, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_CAPTURE, REG_GAIN_CONFIG, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_CAPTURE, REG_SAMPLE_INDEX, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_CAPTURE, REG_FILL, 32'h0);
        host_burst(n, "reset values of nodes 0 and 1");
        if ((burst_value[0] & 32'hFFFFF0FF) !== (ID_VALUE & 32'hFFFFF0FF))
            error($sformatf("ID reads %h", burst_value[0]));
        if (burst_value[1] !== 32'h0)
            error($sformatf("SCRATCH reset value %h", burst_value[1]));
        if (burst_value[2] !== 32'h0)
            error($sformatf("STATUS reset value %h", burst_value[2]));
        if (burst_value[3] !== 32'h1)
            error($sformatf("IRQ_ENABLE reset value %h", burst_value[3]));
        if (burst_value[4] !== 32'h0)
            error($sformatf("CAPTURE_CONTROL reset value %h", burst_value[4]));
        if (burst_value[5] !== GAIN_CONFIG_RESET)
            error($sformatf("GAIN_CONFIG reset value %h", burst_value[5]));
        if (burst_value[6] !== 32'h0)
            error($sformatf("SAMPLE_INDEX reset value %h", burst_value[6]));
        if (burst_value[7] !== 32'h0)
            error($sformatf("FILL reset value %h", burst_value[7]));
        for (int i = 0; i < n; i++)
            if (burst_ack[i] !== 1'b1)
                error($sformatf("reset value read %0d refused", i));

        // Correlator node
        n = 0;
        foreach (correlator_zero_registers[i])
            burst_sent[n++] = frame_bits(1'b0, NODE_CORRELATOR, correlator_zero_registers[i], 32'h0);
        host_burst(n, "reset values of node 2");
        for (int i = 0; i < n; i++)
            if (burst_ack[i] !== 1'b1 || burst_value[i] !== 32'h0)
                error($sformatf("correlator register %0d after reset: ack %b, value %h", correlator_zero_registers[i],
                                burst_ack[i], burst_value[i]));

        // Peak node
        for (int group = 0; group < 4; group++) begin
            n = 0;
            for (int i = 0; i < 12; i++)
                burst_sent[n++] = frame_bits(1'b0, NODE_PEAK, 16 + group * 12 + i, 32'h0);
            host_burst(n, "reset values of node 3");
            for (int i = 0; i < n; i++)
                if (burst_ack[i] !== 1'b1 || burst_value[i] !== 32'h0)
                    error($sformatf("peak register %0d after reset: ack %b, value %h", 16 + group * 12 + i,
                                    burst_ack[i], burst_value[i]));
        end
        reg_expect(NODE_PEAK, REG_WINDOW_START, 32'h0, 32'hFFFFFFFF, "WINDOW_START reset value");
        reg_expect(NODE_PEAK, REG_WINDOW_LENGTH, 32'h1, 32'hFFFFFFFF, "WINDOW_LENGTH reset value");
        reg_expect(NODE_PEAK, REG_THRESHOLD, 32'h0, 32'hFFFFFFFF, "THRESHOLD reset value");
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h0, 32'hFFFFFFFF, "SEARCH_STATUS reset value");

        // Phase and BIST nodes
        for (int group = 0; group < 3; group++) begin
            n = 0;
            for (int i = 0; i < 12; i++) begin
                int register;
                register = group * 12 + i;
                register = register < 4 ? register : register + 12;
                burst_sent[n++] = frame_bits(1'b0, NODE_PHASE, register, 32'h0);
            end
            host_burst(n, "reset values of node 4");
            for (int i = 0; i < n; i++)
                if (burst_ack[i] !== 1'b1 || burst_value[i] !== 32'h0)
                    error($sformatf("phase register %0d after reset: ack %b, value %h", group * 12 + i,
                                    burst_ack[i], burst_value[i]));
        end
        reg_expect(NODE_BIST, REG_BIST_STATUS, 32'h0, 32'hFFFFFFFF, "BIST_STATUS reset value");
    endtask

    task automatic run_ring();
        logic [31:0] value;
        logic [31:0] pattern;
        int n;

        watchdog_ns = 20.0e6;
        read_lanes();
        if (ring_latency != RING_NODES)
            error($sformatf("a frame leaves the ring %0d clk_ring periods after it enters, expected %0d",
                            ring_latency, RING_NODES));
        check_reset_values();

        // Scratch patterns, back to back
        n = 0;
        for (int i = 0; i < 68; i++) begin
            case (i)
                0: pattern = 32'h00000000;
                1: pattern = 32'hFFFFFFFF;
                2: pattern = 32'hAAAAAAAA;
                3: pattern = 32'h55555555;
                default: pattern = i < 36 ? (32'h1 << (i - 4)) : ~(32'h1 << (i - 36));
            endcase
            burst_sent[n++] = frame_bits(1'b1, NODE_CHIP, REG_SCRATCH, pattern);
            burst_sent[n++] = frame_bits(1'b0, NODE_CHIP, REG_SCRATCH, 32'h0);
            if (n == 32 || i == 67) begin
                host_burst(n, "SCRATCH patterns");
                for (int j = 0; j < n; j += 2) begin
                    if (burst_ack[j] !== 1'b1 || burst_ack[j + 1] !== 1'b1)
                        error($sformatf("SCRATCH pattern %h refused", frame_data({5'h0, burst_sent[j]})));
                    if (burst_value[j + 1] !== frame_data({5'h0, burst_sent[j]}))
                        error($sformatf("SCRATCH wrote %h, read %h", frame_data({5'h0, burst_sent[j]}),
                                        burst_value[j + 1]));
                end
                n = 0;
            end
        end

        // Read-write registers
        for (int i = 0; i < 12; i++) begin
            logic [31:0] original;
            reg_read(rw_node[i], rw_register[i], original);
            n = 0;
            burst_sent[n++] = frame_bits(1'b1, rw_node[i], rw_register[i], 32'hFFFFFFFF);
            burst_sent[n++] = frame_bits(1'b0, rw_node[i], rw_register[i], 32'h0);
            burst_sent[n++] = frame_bits(1'b1, rw_node[i], rw_register[i], 32'h5A5A5A5A);
            burst_sent[n++] = frame_bits(1'b0, rw_node[i], rw_register[i], 32'h0);
            burst_sent[n++] = frame_bits(1'b1, rw_node[i], rw_register[i], original);
            burst_sent[n++] = frame_bits(1'b0, rw_node[i], rw_register[i], 32'h0);
            host_burst(n, $sformatf("node %0d register %0d", rw_node[i], rw_register[i]));
            for (int j = 0; j < n; j++)
                if (burst_ack[j] !== 1'b1)
                    error($sformatf("node %0d register %0d: access %0d refused", rw_node[i], rw_register[i], j));
            if (burst_value[1] !== rw_mask[i])
                error($sformatf("node %0d register %0d: wrote ones, read %h", rw_node[i], rw_register[i],
                                burst_value[1]));
            if (burst_value[3] !== (32'h5A5A5A5A & rw_mask[i]))
                error($sformatf("node %0d register %0d: wrote 5a5a5a5a, read %h", rw_node[i], rw_register[i],
                                burst_value[3]));
            if (burst_value[5] !== original)
                error($sformatf("node %0d register %0d: restored %h, read %h", rw_node[i], rw_register[i],
                                original, burst_value[5]));
        end
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'hFFFFFFFF);
        reg_expect(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1, 32'hFFFFFFFF, "CAPTURE_CONTROL enable");
        reg_expect(NODE_CHIP, REG_STATUS, 32'h8, 32'h7F, "STATUS capture enabled");
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h0);
        reg_expect(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h0, 32'hFFFFFFFF, "CAPTURE_CONTROL disable");
        reg_refused(1'b1, NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1, "array enable without a replica");
        reg_expect(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h0, 32'hFFFFFFFF, "ARRAY_CONTROL after the refusal");
        reg_write(NODE_CORRELATOR, REG_PASS_CYCLES, 32'hFFFFFFFF);
        reg_expect(NODE_CORRELATOR, REG_PASS_CYCLES, 32'h0, 32'hFFFFFFFF, "PASS_CYCLES after a write");

        // Write-only registers read as zero
        reg_expect(NODE_PEAK, REG_SEARCH_CONTROL, 32'h0, 32'hFFFFFFFF, "SEARCH_CONTROL read");
        reg_expect(NODE_BIST, REG_BIST_START, 32'h0, 32'hFFFFFFFF, "BIST_START read");

        // Search control and ring_irq
        reg_write(NODE_PEAK, REG_SEARCH_CONTROL, 32'h1);
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h1, 32'h7, "armed");
        if (ring_irq !== 1'b0)
            error("ring_irq high while armed");
        reg_write(NODE_PEAK, REG_SEARCH_CONTROL, 32'h2);
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h4, 32'h7, "aborted");
        reg_expect(NODE_CHIP, REG_STATUS, 32'h2, 32'h3, "STATUS aborted");
        wait_irq(1'b1, 8, "abort");
        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h0);
        wait_irq(1'b0, 8, "IRQ_ENABLE cleared");
        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h1);
        wait_irq(1'b1, 8, "IRQ_ENABLE set");
        reg_write(NODE_PEAK, REG_SEARCH_CONTROL, 32'h1);
        wait_irq(1'b0, 8, "arm after abort");
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h1, 32'h7, "armed again");
        reg_write(NODE_PEAK, REG_SEARCH_CONTROL, 32'h2);
        wait_irq(1'b1, 8, "second abort");

        // Read-only registers refuse writes
        for (int i = 0; i < 18; i++) begin
            logic [31:0] first_read;
            logic [31:0] second_read;
            reg_read(ro_node[i], ro_register[i], first_read);
            reg_refused(1'b1, ro_node[i], ro_register[i], ~first_read,
                        $sformatf("read-only node %0d register %0d", ro_node[i], ro_register[i]));
            reg_read(ro_node[i], ro_register[i], second_read);
            if (second_read !== first_read)
                error($sformatf("read-only node %0d register %0d changed from %h to %h", ro_node[i],
                                ro_register[i], first_read, second_read));
        end

        // Registers that do not exist
        reg_write(NODE_CHIP, REG_SCRATCH, 32'h0);
        for (int i = 0; i < 14; i++) begin
            reg_refused(1'b0, unmapped_node[i], unmapped_register[i], 32'hC3A5965A, "unmapped read");
            reg_refused(1'b1, unmapped_node[i], unmapped_register[i], 32'h3C5A69A5, "unmapped write");
        end
        reg_expect(NODE_CHIP, REG_SCRATCH, 32'h0, 32'hFFFFFFFF, "SCRATCH after unmapped writes");

        // Nodes 6 and 7
        for (int node = 6; node < 8; node++) begin
            reg_refused(1'b0, node, 0, 32'h12345678, "missing node");
            reg_refused(1'b1, node, 1, 32'h9ABCDEF0, "missing node");
            reg_refused(1'b0, node, 63, 32'hFFFFFFFF, "missing node");
        end
        reg_expect(NODE_CHIP, REG_SCRATCH, 32'h0, 32'hFFFFFFFF, "SCRATCH after writes to node 6 and 7");

        // Mixed nodes back to back
        n = 0;
        burst_sent[n++] = frame_bits(1'b1, NODE_CHIP, REG_SCRATCH, 32'hCAFE0001);
        burst_sent[n++] = frame_bits(1'b1, NODE_PEAK, REG_WINDOW_START, 32'h00001234);
        burst_sent[n++] = frame_bits(1'b0, NODE_CHIP, REG_SCRATCH, 32'h0);
        burst_sent[n++] = frame_bits(1'b1, NODE_PHASE, REG_DELAY_SCALE, 32'h0000BEEF);
        burst_sent[n++] = frame_bits(1'b0, NODE_PEAK, REG_WINDOW_START, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, 7, 2, 32'h0F0F0F0F);
        burst_sent[n++] = frame_bits(1'b0, NODE_PHASE, REG_DELAY_SCALE, 32'h0);
        burst_sent[n++] = frame_bits(1'b1, NODE_CHIP, REG_ID, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_CHIP, REG_SCRATCH, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_CAPTURE, REG_GAIN_CONFIG, 32'h0);
        host_burst(n, "mixed burst");
        if (burst_value[2] !== 32'hCAFE0001 || burst_value[4] !== 32'h1234 || burst_value[6] !== 32'hBEEF ||
            burst_value[8] !== 32'hCAFE0001 || burst_value[9] !== GAIN_CONFIG_RESET)
            error($sformatf("mixed burst read %h %h %h %h %h", burst_value[2], burst_value[4], burst_value[6],
                            burst_value[8], burst_value[9]));
        if (burst_ack[5] !== 1'b0 || burst_ack[7] !== 1'b0)
            error("mixed burst: a refused access was acknowledged");
        for (int i = 0; i < n; i++)
            if (i != 5 && i != 7 && burst_ack[i] !== 1'b1)
                error($sformatf("mixed burst: access %0d refused", i));
    endtask

    // RUN: BIST
    task automatic bist_with_search_armed();
        logic [31:0] value;
        realtime started;
        int index;
        int restarts;

        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1);
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1);
        sample_index(index, restarts);
        reg_write(NODE_PEAK, REG_WINDOW_START, 32'(index + 2000));
        reg_write(NODE_PEAK, REG_WINDOW_LENGTH, 32'd20);
        reg_write(NODE_PEAK, REG_SEARCH_CONTROL, 32'h1);
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h1, 32'hFFFFFFFF, "search armed before BIST");
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h0);
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h0);
        wait_array_idle("before BIST with a search armed");

        started = $realtime;
        reg_write(NODE_BIST, REG_BIST_START, 32'h001);
        wait_bist(11'h001, started, "BIST of ring 0 with a search armed", value);
        if (value !== 32'h00000001)
            error($sformatf("BIST_STATUS after the run of ring 0 %h, expected 00000001", value));
        expect_aborted("end of a BIST run with a search armed");

        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1);
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h4, 32'h7, "capture enabled after the BIST run: still aborted");
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h0);
    endtask

    task automatic run_bist();
        logic [31:0] value;
        realtime started;

        watchdog_ns = 20.0e6;
        load_case("workload");
        read_lanes();

        // Starts that are refused
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1);
        reg_refused(1'b1, NODE_BIST, REG_BIST_START, 32'h7FF, "BIST start with capture enabled");
        reg_expect(NODE_BIST, REG_BIST_STATUS, 32'h0, 32'hFFFFFFFF, "BIST_STATUS after the refused start");
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h0);
        mark_replica_loaded();
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1);
        reg_refused(1'b1, NODE_BIST, REG_BIST_START, 32'h7FF, "BIST start with the array enabled");
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h0);
        wait_array_idle("before BIST");
        reg_expect(NODE_BIST, REG_BIST_STATUS, 32'h0, 32'hFFFFFFFF, "BIST_STATUS after the second refusal");

        // A search armed at the start of a run is aborted at its end
        bist_with_search_armed();

        // All engines
        started = $realtime;
        reg_write(NODE_BIST, REG_BIST_START, 32'h7FF);
        reg_expect(NODE_BIST, REG_BIST_STATUS, 32'h80000000, 32'h80000000, "BIST busy");
        reg_expect(NODE_CHIP, REG_STATUS, 32'h40, 32'h40, "STATUS BIST busy");
        reg_refused(1'b1, NODE_CORRELATOR, REG_REPLICA_DATA, 32'h12345678, "replica write during BIST");
        reg_refused(1'b0, NODE_CORRELATOR, REG_REPLICA_DATA, 32'h0, "replica read during BIST");
        reg_refused(1'b1, NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1, "capture enable during BIST");
        reg_refused(1'b1, NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1, "array enable during BIST");
        reg_refused(1'b1, NODE_BIST, REG_BIST_START, 32'h7FF, "BIST start during BIST");
        reg_expect(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h0, 32'h1, "capture after the refused enable");
        wait_bist(11'h7FF, started, "BIST of every engine", value);
        if (value !== 32'h000007FF)
            error($sformatf("BIST_STATUS after the run %h, expected 000007ff (all done, none failed)", value));
        reg_expect(NODE_CHIP, REG_STATUS, 32'h0, 32'h7F, "STATUS after BIST");

        // State cleared by BIST
        reg_expect(NODE_CORRELATOR, REG_ARRAY_STATUS, 32'h0, 32'h7, "replica no longer loaded");
        reg_expect(NODE_CAPTURE, REG_FILL, 32'h0, 32'hFFFFFFFF, "fill after BIST");
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h0, 32'h6, "no result after BIST");
        reg_refused(1'b1, NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1, "array enable after BIST");

        // A single engine
        started = $realtime;
        reg_write(NODE_BIST, REG_BIST_START, 32'h100);
        wait_bist(11'h100, started, "BIST of the replica", value);
        if (value !== 32'h000007FF)
            error($sformatf("BIST_STATUS after the replica engine %h", value));

        // Reload, the flag set only by the write at 478
        reg_write(NODE_CORRELATOR, REG_REPLICA_ADDRESS, 32'h0);
        for (int k = 0; k < 8; k += 2)
            reg_write(NODE_CORRELATOR, REG_REPLICA_DATA, {case_replica[k + 1][15:0], case_replica[k][15:0]});
        reg_write(NODE_CORRELATOR, REG_REPLICA_ADDRESS, 32'd476);
        reg_write(NODE_CORRELATOR, REG_REPLICA_DATA, {case_replica[477][15:0], case_replica[476][15:0]});
        reg_refused(1'b1, NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1, "array enable before tap 478");
        reg_write(NODE_CORRELATOR, REG_REPLICA_DATA, {case_replica[479][15:0], case_replica[478][15:0]});
        reg_expect(NODE_CORRELATOR, REG_ARRAY_STATUS, 32'h4, 32'h7, "replica loaded again");
        for (int k = 0; k < 8; k += 2) begin
            reg_write(NODE_CORRELATOR, REG_REPLICA_ADDRESS, 32'(k));
            reg_expect(NODE_CORRELATOR, REG_REPLICA_DATA, {case_replica[k + 1][15:0], case_replica[k][15:0]},
                       32'hFFFFFFFF, $sformatf("replica taps %0d and %0d after BIST", k, k + 1));
        end
        for (int k = 476; k < 480; k += 2) begin
            reg_write(NODE_CORRELATOR, REG_REPLICA_ADDRESS, 32'(k));
            reg_expect(NODE_CORRELATOR, REG_REPLICA_DATA, {case_replica[k + 1][15:0], case_replica[k][15:0]},
                       32'hFFFFFFFF, $sformatf("replica taps %0d and %0d after BIST", k, k + 1));
        end
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1);
        reg_expect(NODE_CHIP, REG_STATUS, 32'h14, 32'h14, "array enabled after the reload");
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h0);
        wait_array_idle("after BIST");

        // Rings work after BIST
        begin
            int index;
            int restarts;
            reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1);
            sample_index(index, restarts);
            stream_start(0, 8 * 4 * 12, 1'b0);
            stream_wait_end();
            ring_idle(20);
            for (int c = 0; c < 8; c++)
                check_ring_sample(1 + c, c, index);
            check_ring_sample(9, 0, index);
            check_ring_sample(9, 7, index);
        end
    endtask

    // GAIN MODEL
    // Predicts the commands of automatic mode from the words the bench drove. A
    // step-down leaves GAIN_LATENCY negedges after the word was driven. The step-up
    // latency is not stated, so it is measured once and then held constant.
    int     model_code [0:7];
    int     model_count [0:7];
    int     model_recovery;
    int     up_latency;
    longint expect_cycle [0:4095];
    int     expect_channel [0:4095];
    int     expect_code [0:4095];
    logic   expect_up [0:4095];
    int     expect_count_total;

    task automatic model_reset(input int recovery);
        for (int c = 0; c < 8; c++) begin
            model_code[c] = 3;
            model_count[c] = 0;
        end
        model_recovery = recovery;
        expect_count_total = 0;
    endtask

    task automatic model_words(input int first, input int last);
        for (int i = first; i < last; i++) begin
            int channel;
            channel = int'(drive_word[i][18:16]);
            if (drive_word[i][19]) begin
                model_count[channel] = 0;
                if (model_code[channel] > 0) begin
                    model_code[channel]--;
                    expect_cycle[expect_count_total] = drive_cycle[i] + GAIN_LATENCY;
                    expect_channel[expect_count_total] = channel;
                    expect_code[expect_count_total] = model_code[channel];
                    expect_up[expect_count_total] = 1'b0;
                    expect_count_total++;
                end
            end else if (model_recovery != 0) begin
                model_count[channel]++;
                if (model_count[channel] >= model_recovery) begin
                    model_count[channel] = 0;
                    if (model_code[channel] < 3) begin
                        model_code[channel]++;
                        expect_cycle[expect_count_total] = drive_cycle[i] + up_latency;
                        expect_channel[expect_count_total] = channel;
                        expect_code[expect_count_total] = model_code[channel];
                        expect_up[expect_count_total] = 1'b1;
                        expect_count_total++;
                    end
                end
            end
        end
    endtask

    // Moves each step-up to the first cycle at or after its due cycle that holds no
    // step-down and no earlier step-up, then compares with the log in cycle order.
    task automatic model_compare(input int log_first, input int log_last, input string what);
        longint slot [0:4095];
        int order [0:4095];
        int count;
        count = expect_count_total;
        for (int i = 0; i < count; i++)
            slot[i] = expect_cycle[i];
        for (int i = 0; i < count; i++) begin
            if (expect_up[i]) begin
                logic taken;
                do begin
                    taken = 1'b0;
                    for (int j = 0; j < count; j++)
                        if (j != i && slot[j] == slot[i] && (!expect_up[j] || j < i))
                            taken = 1'b1;
                    if (taken)
                        slot[i]++;
                end while (taken);
            end
        end
        for (int i = 0; i < count; i++)
            order[i] = i;
        for (int i = 1; i < count; i++)
            for (int j = i; j > 0 && slot[order[j]] < slot[order[j - 1]]; j--) begin
                int swap;
                swap = order[j];
                order[j] = order[j - 1];
                order[j - 1] = swap;
            end
        if (log_last - log_first != count) begin
            error($sformatf("%s: %0d gain commands, expected %0d", what, log_last - log_first, count));
            dump_gain(log_first, log_last);
        end
        for (int i = 0; i < count && log_first + i < log_last; i++) begin
            int e;
            e = order[i];
            if (gain_cycle[log_first + i] != slot[e] || gain_channel[log_first + i] != expect_channel[e] ||
                gain_code[log_first + i] != expect_code[e])
                error($sformatf("%s: command %0d is %s, expected channel %0d code %0d at cycle %0d (%s)", what, i,
                                gain_entry(log_first + i), expect_channel[e], expect_code[e], slot[e],
                                expect_up[e] ? "step-up" : "step-down"));
        end
        expect_count_total = 0;
    endtask

    task automatic gain_config(input logic [31:0] value);
        reg_write(NODE_CAPTURE, REG_GAIN_CONFIG, value);
        ring_idle(30);
    endtask

    // Writes GAIN_CONFIG and drives one over-range word on each channel, 0 to 7, captured at
    // the clk_adc edges from the one before edge 0 of the write's transfer on. Edge 0 is
    // returned as a log cycle.
    task automatic timed_gain_config(input logic [31:0] value, output longint first_edge, input string what);
        logic [63:0] bits;
        int frame_index;
        int length;
        logic received;
        logic race;
        frame_index = rx_count;
        host_send(frame_bits(1'b1, NODE_CAPTURE, REG_GAIN_CONFIG, value), 1'b0);
        @(tx_begin);
        first_edge = adc_edge_after(write_request_ns(), race);
        for (int c = 0; c < 8; c++)
            adc_queue_at(first_edge - 2 + c, c, 16'h7F00 - 16'(c * 1000), 1'b1);
        wait (!job_pending);
        ring_receive(frame_index, bits, length, received);
        if (!received || bits[58] !== 1'b1)
            error($sformatf("%s: GAIN_CONFIG write refused", what));
        repeat (24) @(negedge clk_adc);
    endtask

    // RUN: GAIN
    // All three resets at their minimum lengths, released at a clk_ring negedge.
    task automatic reset_all();
        @(negedge clk_ring);
        rst_core_n = 1'b0;
        rst_adc_n = 1'b0;
        rst_ring_n = 1'b0;
        fork
            begin
                #(ADC_RESET_NS);
                rst_adc_n = 1'b1;
            end
        join_none
        repeat (4) @(negedge clk_ring);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        repeat (4) @(negedge clk_ring);
    endtask

    // Plays a gain case from a fresh start and compares every command since the end of
    // the reset, broadcast included, with gain.hex.
    task automatic play_gain_case(input string name, input int log_first, output int case_drive_first,
                                  output int case_drive_last, output int case_log_last);
        load_case(name);
        load_gain_expect(name);
        write_setup();
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1);
        case_drive_first = drive_count;
        stream_start(0, adc_count, 1'b0);
        stream_wait_end();
        repeat (40) @(negedge clk_adc);
        case_drive_last = drive_count;
        case_log_last = gain_count;
        if (gain_count - log_first != gain_expect_count)
            error($sformatf("%s: %0d commands, gain.hex has %0d", name, gain_count - log_first, gain_expect_count));
        for (int i = 0; i < gain_expect_count && log_first + i < gain_count; i++)
            if (gain_channel[log_first + i] != int'(case_gain[i][23:16]) ||
                gain_code[log_first + i] != int'(case_gain[i][15:8]))
                error($sformatf("%s: command %0d is %s, gain.hex gives channel %0d code %0d", name, i,
                                gain_entry(log_first + i), case_gain[i][23:16], case_gain[i][15:8]));
        ring_idle(20);
        check_expect_list();
        for (int c = 0; c < 8; c++)
            check_ring_sample(samples_count / 8, c, 0);
        check_ring_sample(2, 5, 0);
        check_ring_sample(3, 2, 0);
        check_ring_sample(5, 7, 0);
    endtask

    task automatic run_gain();
        int log_first;
        int drive_first;
        int seen;
        int margin;
        int up_channel;
        longint due;
        int case_drive_first;
        int case_drive_last;
        int case_log_last;
        int manual_drive_first;
        int manual_drive_last;
        int manual_log_first;
        int manual_log_last;
        longint first_edge;
        longint broadcast_edge;
        int load_channel;
        int code_before [0:7];

        watchdog_ns = 20.0e6;
        drive_log_on = 1'b1;

        // Cases from the model
        play_gain_case("gain", 0, case_drive_first, case_drive_last, case_log_last);
        manual_log_first = gain_count;
        reset_all();
        expect_broadcast(manual_log_first, 16'hFFFF, "broadcast after all resets");
        check_code_delay(gain_cycle[manual_log_first], core_release_ns, TRANSFER_CODE_MIN, TRANSFER_CODE_MAX,
                         "broadcast after all resets");
        play_gain_case("gain_manual", manual_log_first, manual_drive_first, manual_drive_last, manual_log_last);

        // From a fresh start again, on R = 4
        log_first = gain_count;
        reset_all();
        expect_broadcast(log_first, 16'hFFFF, "broadcast before the timing scenarios");
        check_code_delay(gain_cycle[log_first], core_release_ns, TRANSFER_CODE_MIN, TRANSFER_CODE_MAX,
                         "broadcast before the timing scenarios");
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1);
        gain_config(32'h0040FFFF);
        expect_no_gain(log_first + 8, "automatic configuration");
        model_reset(4);
        queue_last = adc_cycle;

        // Step-down latency
        log_first = gain_count;
        drive_first = drive_count;
        adc_frame(4, 8'h04);
        adc_drain();
        repeat (8) @(negedge clk_adc);
        up_latency = 0;
        model_words(drive_first, drive_count);
        model_compare(log_first, gain_count, "step-down of channel 2");

        // Step-up after R clean samples, latency measured
        log_first = gain_count;
        drive_first = drive_count;
        for (int f = 0; f < 4; f++)
            adc_frame(24, 8'h00);
        adc_drain();
        repeat (24) @(negedge clk_adc);
        seen = -1;
        for (int i = log_first; i < gain_count; i++)
            if (gain_channel[i] == 2)
                seen = i;
        if (seen < 0) begin
            error("no step-up of channel 2 after four clean samples");
            up_latency = GAIN_LATENCY;
        end else begin
            up_latency = int'(gain_cycle[seen] - drive_cycle[drive_first + 3 * 8 + 2]);
            $display("step-up latency %0d clk_adc cycles from the word, step-down %0d", up_latency, GAIN_LATENCY);
            if (up_latency < GAIN_LATENCY || up_latency > 24)
                error($sformatf("step-up %0d cycles after the fourth clean sample", up_latency));
        end
        model_words(drive_first, drive_count);
        model_compare(log_first, gain_count, "step-up of channel 2");

        // Step-up latency holds
        log_first = gain_count;
        drive_first = drive_count;
        adc_frame(24, 8'h40);
        for (int f = 0; f < 4; f++)
            adc_frame(24, 8'h00);
        adc_drain();
        repeat (24) @(negedge clk_adc);
        model_words(drive_first, drive_count);
        model_compare(log_first, gain_count, "step-down and step-up of channel 6");

        // Exact timing of the gain case, now that the step-up latency is known
        model_reset(5);
        model_words(case_drive_first, case_drive_last);
        model_compare(8, case_log_last, "gain case timing");
        model_reset(4);

        // Step-down and step-up due in the same cycle. The over-range word goes margin
        // cycles after the R-th clean word, so its step-down is due with the step-up.
        // A second over-range word on the next channel pushes the step-up one cycle more.
        margin = up_latency - GAIN_LATENCY;
        up_channel = 5 - margin;
        if (up_channel < 0 || margin == 0) begin
            $display("step-up latency %0d: a step-up cannot meet a step-down", up_latency);
            up_channel = 3;
            margin = 1;
        end
        log_first = gain_count;
        drive_first = drive_count;
        adc_frame(24, 8'(1 << up_channel));
        for (int f = 0; f < 3; f++)
            adc_frame(24, 8'h00);
        adc_frame(24, 8'(3 << (up_channel + margin)));
        adc_drain();
        repeat (24) @(negedge clk_adc);
        model_words(drive_first, drive_count);
        due = drive_cycle[drive_first + 4 * 8 + up_channel] + up_latency;
        $display("collision: step-up of channel %0d due at cycle %0d", up_channel, due);
        model_compare(log_first, gain_count, "step-up meeting step-downs");

        // Configuration load. From manual codes 3, leaving manual mode must load at edge 2, 3 or
        // 4 of the transfer: words captured before the load are ignored, and each one from the
        // load on steps its channel down. Entering manual mode again must load five edges before
        // the first broadcast code, so that a word captured at the load edge or later is ignored
        // and one captured before it still steps down.
        log_first = gain_count;
        gain_config(32'h0041FFFF);
        expect_broadcast(log_first, 16'hFFFF, "manual codes 3 before the timed writes");
        log_first = gain_count;
        timed_gain_config(32'h0040FFFF, first_edge, "leaving manual mode");
        load_channel = 8 - (gain_count - log_first);
        for (int c = 0; c < 8; c++)
            code_before[c] = 3;
        if (load_channel - 1 < CONFIG_LOAD_MIN || load_channel - 1 > CONFIG_LOAD_MAX) begin
            error($sformatf("leaving manual mode: %0d step-downs, so the load came at edge %0d, not %0d to %0d",
                            gain_count - log_first, load_channel - 1, CONFIG_LOAD_MIN, CONFIG_LOAD_MAX));
            dump_gain(log_first, gain_count);
        end else begin
            $display("leaving manual mode: configuration load at edge %0d of the transfer", load_channel - 1);
            for (int c = load_channel; c < 8; c++) begin
                if (gain_channel[log_first + c - load_channel] != c || gain_code[log_first + c - load_channel] != 2 ||
                    gain_cycle[log_first + c - load_channel] != first_edge - 1 + c + 4)
                    error($sformatf("leaving manual mode: command %s, expected channel %0d code 2 at cycle %0d",
                                    gain_entry(log_first + c - load_channel), c, first_edge - 1 + c + 4));
                code_before[c] = 2;
            end
        end
        log_first = gain_count;
        timed_gain_config(32'h00411B1B, first_edge, "entering manual mode");
        if (gain_count - log_first < 8) begin
            error($sformatf("entering manual mode: %0d commands, no broadcast", gain_count - log_first));
        end else begin
            broadcast_edge = gain_cycle[gain_count - 8];
            $display("entering manual mode: first broadcast code after edge %0d of the transfer",
                     broadcast_edge - first_edge);
            expect_broadcast(gain_count - 8, 16'h1B1B, "entering manual mode");
            check_code_delay(broadcast_edge, write_request_ns(), TRANSFER_CODE_MIN, TRANSFER_CODE_MAX,
                             "entering manual mode");
            seen = log_first;
            for (int c = 0; c < 8; c++) begin
                longint capture;
                capture = first_edge - 1 + c;
                if (capture < broadcast_edge - LOAD_BEFORE_CODE) begin
                    if (seen >= gain_count - 8 || gain_channel[seen] != c || gain_code[seen] != code_before[c] - 1 ||
                        gain_cycle[seen] != capture + 4)
                        error($sformatf("entering manual mode: channel %0d word captured %0d edges before the broadcast gave no step-down to code %0d at cycle %0d",
                                        c, broadcast_edge - capture, code_before[c] - 1, capture + 4));
                    else
                        seen++;
                end
            end
            if (seen != gain_count - 8) begin
                error($sformatf("entering manual mode: %0d step-downs from words captured at or after the load",
                                gain_count - 8 - seen));
                dump_gain(log_first, gain_count);
            end
        end
        ring_idle(20);

        // Manual mode
        log_first = gain_count;
        reg_write(NODE_CAPTURE, REG_GAIN_CONFIG, 32'h00411B1B);
        expect_broadcast(log_first, 16'h1B1B, "broadcast on entering manual mode");
        ring_idle(20);
        log_first = gain_count;
        for (int f = 0; f < 6; f++)
            adc_frame(8, 8'hFF);
        for (int f = 0; f < 6; f++)
            adc_frame(8, 8'h00);
        adc_drain();
        repeat (24) @(negedge clk_adc);
        expect_no_gain(log_first, "manual mode ignores over-range and recovery");
        log_first = gain_count;
        reg_write(NODE_CAPTURE, REG_GAIN_CONFIG, 32'h00411B1B);
        expect_broadcast(log_first, 16'h1B1B, "broadcast on the same manual configuration");
        ring_idle(20);
        log_first = gain_count;
        reg_write(NODE_CAPTURE, REG_GAIN_CONFIG, 32'h0041E4E4);
        expect_broadcast(log_first, 16'hE4E4, "broadcast on new manual codes");
        ring_idle(20);
        log_first = gain_count;
        reg_write(NODE_CAPTURE, REG_GAIN_CONFIG, 32'h0071E4E4);
        expect_broadcast(log_first, 16'hE4E4, "broadcast on a new recovery count in manual mode");
        ring_idle(20);

        // Leaving manual mode keeps the manual codes, which the ADC holds. The codes 2, 1, 0,
        // 3, 1, 1, 0, 2 differ from 3 and from the automatic codes before manual mode in all
        // channels but 3. The first frame is over range in every channel, which also
        // restarts every recovery count.
        log_first = gain_count;
        reg_write(NODE_CAPTURE, REG_GAIN_CONFIG, 32'h004185C6);
        expect_broadcast(log_first, 16'h85C6, "broadcast before leaving manual mode");
        ring_idle(20);
        log_first = gain_count;
        gain_config(32'h004085C6);
        expect_no_gain(log_first, "leaving manual mode");
        for (int c = 0; c < 8; c++) begin
            model_code[c] = int'(16'h85C6 >> (2 * c)) % 4;
            model_count[c] = 0;
        end
        model_recovery = 4;
        drive_first = drive_count;
        adc_frame(8, 8'hFF);
        for (int f = 0; f < 9; f++)
            adc_frame(24, 8'h00);

        // Clamped steps send nothing
        for (int f = 0; f < 4; f++)
            adc_frame(24, 8'h08);
        for (int f = 0; f < 4; f++)
            adc_frame(24, 8'h00);
        adc_drain();
        repeat (24) @(negedge clk_adc);
        model_words(drive_first, drive_count);
        model_compare(log_first, gain_count, "automatic mode after manual mode");
    endtask

    // RUN: RESETS
    // Old and new SCRATCH values for the write that rst_ring_n interrupts.
    localparam logic [31:0] OLD_SCRATCH = 32'h0F0F3C3C;
    localparam logic [31:0] NEW_SCRATCH = 32'hF0F0C3C3;

    task automatic send_in_background(input logic [58:0] bits);
        host_send(bits, 1'b0);
    endtask

    task automatic ring_reset_during_write(input int bit_index, input real phase_ns, output logic changed);
        logic [31:0] value;
        longint start;
        send_in_background(frame_bits(1'b1, NODE_CHIP, REG_SCRATCH, NEW_SCRATCH));
        @(negedge clk_ring);
        #1;
        start = tx_start;
        while (ring_cycle < start + bit_index)
            @(negedge clk_ring);
        #(phase_ns);
        rst_ring_n = 1'b0;
        #(RING_RESET_NS);
        rst_ring_n = 1'b1;
        wait (!job_pending);
        ring_idle(8);
        reg_read(NODE_CHIP, REG_SCRATCH, value);
        changed = (value === NEW_SCRATCH);
        if (value !== OLD_SCRATCH && value !== NEW_SCRATCH)
            error($sformatf("rst_ring_n at bit %0d + %0.1f ns of a SCRATCH write left %h", bit_index, phase_ns,
                            value));
        if (changed)
            reg_write(NODE_CHIP, REG_SCRATCH, OLD_SCRATCH);
    endtask

    task automatic core_registers_at_reset(input string what);
        int n;
        n = 0;
        burst_sent[n++] = frame_bits(1'b0, NODE_CHIP, REG_SCRATCH, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_CHIP, REG_IRQ_ENABLE, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_CHIP, REG_STATUS, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_CAPTURE, REG_GAIN_CONFIG, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_CAPTURE, REG_SAMPLE_INDEX, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_CAPTURE, REG_FILL, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_CORRELATOR, REG_ARRAY_STATUS, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_PEAK, REG_WINDOW_START, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_PEAK, REG_SEARCH_STATUS, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_PHASE, REG_DELAY_SCALE, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_PEAK, REG_WINDOW_LENGTH, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_PEAK, REG_THRESHOLD, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_PHASE, REG_PHASE_PER_LAG, 32'h0);
        host_burst(n, what);
        for (int i = 0; i < n; i++)
            if (burst_ack[i] !== 1'b1)
                error($sformatf("%s: read %0d refused", what, i));
        if (burst_value[10] !== 32'h1 || burst_value[11] !== 32'h0 || burst_value[12] !== 32'h0)
            error($sformatf("%s: WINDOW_LENGTH, THRESHOLD and PHASE_PER_LAG read %h %h %h", what, burst_value[10],
                            burst_value[11], burst_value[12]));
        if (burst_value[0] !== 32'h0 || burst_value[1] !== 32'h1 || (burst_value[2] & 32'h7F) !== 32'h0 ||
            burst_value[3] !== GAIN_CONFIG_RESET || burst_value[4][15:0] !== 16'h0 || burst_value[5] !== 32'h0 ||
            burst_value[6] !== 32'h0 || burst_value[7] !== 32'h0 || burst_value[8] !== 32'h0 ||
            burst_value[9] !== 32'h0)
            error($sformatf("%s: registers read %h %h %h %h %h %h %h %h %h %h", what, burst_value[0], burst_value[1],
                            burst_value[2], burst_value[3], burst_value[4], burst_value[5], burst_value[6],
                            burst_value[7], burst_value[8], burst_value[9]));
    endtask

    task automatic set_core_registers();
        reg_write(NODE_CHIP, REG_SCRATCH, 32'h13579BDF);
        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h2);
        reg_write(NODE_PEAK, REG_WINDOW_START, 32'h00000321);
        reg_write(NODE_PHASE, REG_DELAY_SCALE, 32'h00004321);
        reg_write(NODE_CAPTURE, REG_GAIN_CONFIG, 32'h0030FFFF);
    endtask

    task automatic check_core_registers_kept(input string what);
        reg_expect(NODE_CHIP, REG_SCRATCH, 32'h13579BDF, 32'hFFFFFFFF, what);
        reg_expect(NODE_CHIP, REG_IRQ_ENABLE, 32'h2, 32'hFFFFFFFF, what);
        reg_expect(NODE_PEAK, REG_WINDOW_START, 32'h321, 32'hFFFFFFFF, what);
        reg_expect(NODE_PHASE, REG_DELAY_SCALE, 32'h4321, 32'hFFFFFFFF, what);
        reg_expect(NODE_CAPTURE, REG_GAIN_CONFIG, 32'h0030FFFF, 32'hFFFFFFFF, what);
    endtask

    // Replays the case from frame 0 on a paused stream and compares the first samples
    // with the model. The front end or capture drops words up to the next channel 0
    // word after a restart, so model sample 1 lands at the index read here plus one.
    task automatic check_stream_from_start(input string what);
        int index;
        int restarts;
        sample_index(index, restarts);
        stream_start(0, 8 * 4 * 10, 1'b0);
        stream_wait_end();
        ring_idle(20);
        $display("%s: stream replayed after sample %0d, %0d restarts", what, index, restarts);
        for (int c = 0; c < 8; c++)
            check_ring_sample(1 + (c % 4), c, index);
        check_ring_sample(7, 2, index);
    endtask

    // Waits until clk_adc negedge number cycle.
    task automatic adc_wait_cycle(input longint cycle);
        while (adc_cycle < cycle)
            @(negedge clk_adc);
    endtask

    // RESETS ACROSS TRANSFERS BETWEEN CLOCKS
    localparam int RESET_ADC  = 0;
    localparam int RESET_CORE = 1;
    localparam int RESET_BOTH = 2;

    // Sixteen clk_core cycles from the negedge that drives a word reach past capture edge 2,
    // beyond the pad register, the FIFO write and the read side's pointer synchronizer.
    localparam int  SAMPLE_SWEEP_CYCLES = 16;
    localparam int  REPLAY_FRAMES       = 20;       // raw frames 0 to 19 give model samples 1 and 2
    localparam real LAST_DATA_BIT_NS    = 5050.0;   // bit 49 of a frame reaches the capture node

    int unsigned random_state;

    initial
        random_state = 32'h2545F491;

    // Fixed seed, so that a failing start state comes back on the next run.
    function automatic int random_below(input int limit);
        random_state = random_state * 32'd1664525 + 32'd1013904223;
        return int'(random_state[30:16]) % limit;
    endfunction

    function automatic string reset_name(input int kind);
        if (kind == RESET_ADC)
            return "rst_adc_n";
        if (kind == RESET_CORE)
            return "rst_core_n";
        return "rst_adc_n with rst_core_n";
    endfunction

    // Queues one word for clk_adc negedge number cycle, after every word already queued.
    task automatic adc_queue_at(input longint cycle, input int channel, input logic [15:0] sample,
                                input logic over);
        queue_cycle[queue_tail % 1024] = cycle;
        queue_word[queue_tail % 1024] = {over, channel[2:0], sample};
        queue_last = cycle;
        queue_tail++;
    endtask

    // Asserts the resets of kind at once and holds each for its minimum length. With
    // with_frame, words go out on every clk_adc cycle while the front end must not take
    // them, either two frames from the first edge after rst_adc_n ends (the eight-cycle
    // broadcast cannot have ended when the second one starts) or one frame inside
    // rst_core_n alone.
    task automatic transfer_reset(input int kind, input logic with_frame);
        longint first;
        if (with_frame) begin
            if (kind == RESET_CORE)
                first = adc_cycle + 1;
            else
                first = adc_cycle + (clk_adc ? 4 : 3);
            for (int i = 0; i < (kind == RESET_CORE ? 8 : 16); i++)
                adc_queue_at(first + i, i % 8, 16'h4A50 + 16'(i * 257), 1'b0);
        end
        if (kind != RESET_CORE)
            rst_adc_n = 1'b0;
        if (kind != RESET_ADC)
            rst_core_n = 1'b0;
        if (kind == RESET_CORE) begin
            #(CORE_RESET_NS);
        end else begin
            #(ADC_RESET_NS);
            rst_adc_n = 1'b1;
        end
        if (kind == RESET_BOTH)
            #(CORE_RESET_NS - ADC_RESET_NS);
        rst_core_n = 1'b1;
    endtask

    // Every command from log entry first up to the last eight must carry the code of its
    // channel in codes or in other_codes.
    task automatic expect_codes_before_broadcast(input int first, input logic [15:0] codes,
                                                 input logic [15:0] other_codes, input string what);
        for (int i = first; i < gain_count - 8; i++)
            if (gain_code[i] != int'(codes[2 * gain_channel[i] +: 2]) &&
                gain_code[i] != int'(other_codes[2 * gain_channel[i] +: 2]))
                error($sformatf("%s: command %s before the last broadcast fits no written code", what,
                                gain_entry(i)));
    endtask

    // One word of a sample in flight meets the reset, at each clk_core cycle of its way
    // into the core. The stream then restarts from frame 0 of the case, and two samples
    // of every channel must come out as the model gives them. In a misaligned start a
    // short frame breaks the stream first, so that FIFO slots no longer hold the channel
    // of their number and a stale word left in the FIFO can be a channel 0 word.
    task automatic sweep_sample_transfer(input int kind);
        logic [31:0] value;
        string  what;
        int     index;
        int     restarts;
        int     base;
        int     log_first;
        int     words;
        int     source;
        int     channel;
        int     sample;
        int     entry;
        int     n;
        int     short_frame;
        longint cycle;

        sample_index(index, restarts);
        for (int offset = 0; offset < SAMPLE_SWEEP_CYCLES; offset++) begin
            what = $sformatf("%s at clk_core cycle %0d of a sample transfer", reset_name(kind), offset);

            // Random start, whole frames and part of one more at random gaps
            short_frame = random_below(2) * (1 + random_below(7));
            words = 8 * (random_below(3) + (short_frame > 0 ? 1 : 0)) + 1 + random_below(8);
            source = 8 * (100 + random_below(1800));
            if (short_frame > 0) begin
                queue_last = adc_cycle;
                for (int i = 0; i < short_frame + 8; i++)
                    adc_queue(1 + random_below(5), i < short_frame ? i : i - short_frame,
                              case_adc[source - 8 + i][15:0], 1'b0);
                adc_drain();
                if (kind == RESET_ADC) begin
                    reg_write(NODE_PEAK, REG_SEARCH_CONTROL, 32'h1);
                    wait_irq(1'b0, 8, $sformatf("%s: search armed after the short frame", what));
                end
            end
            cycle = adc_cycle + 1;
            for (int i = 0; i < words; i++) begin
                cycle = cycle + 1 + random_below(5);
                adc_queue_at(cycle, i % 8, case_adc[source + i][15:0], 1'b0);
            end
            adc_wait_cycle(cycle);
            if (kind == RESET_ADC && ring_irq !== 1'b0)
                error($sformatf("%s: ring_irq high before the reset, with the search armed", what));
            log_first = gain_count;

            // Reset at the offset
            repeat (offset) @(posedge clk_core);
            #1;
            transfer_reset(kind, 1'b1);

            // Abort, or cleared status and a capture enable that aborts the new search
            if (kind == RESET_ADC) begin
                expect_broadcast(log_first, 16'hFFFF, what);
                wait_irq(1'b1, 40, $sformatf("%s: search aborted", what));
            end else begin
                ring_idle(4);
                if (ring_irq !== 1'b0)
                    error($sformatf("%s: ring_irq %b four clk_ring cycles after the reset", what, ring_irq));
                if (kind == RESET_BOTH)
                    expect_broadcast(log_first, 16'hFFFF, what);
                n = 0;
                burst_sent[n++] = frame_bits(1'b0, NODE_PEAK, REG_SEARCH_STATUS, 32'h0);
                burst_sent[n++] = frame_bits(1'b1, NODE_PEAK, REG_SEARCH_CONTROL, 32'h1);
                burst_sent[n++] = frame_bits(1'b1, NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1);
                host_burst(n, what);
                for (int i = 0; i < n; i++)
                    if (burst_ack[i] !== 1'b1)
                        error($sformatf("%s: access %0d after the reset refused", what, i));
                if ((burst_value[0] & 32'h7) !== 32'h0)
                    error($sformatf("%s: SEARCH_STATUS %h after the reset", what, burst_value[0]));
                wait_irq(1'b1, 40, $sformatf("%s: capture enable aborts the search", what));
            end
            if (gain_count - log_first >= 8) begin
                if (kind == RESET_BOTH)
                    check_code_delay(gain_cycle[log_first], core_release_ns, TRANSFER_CODE_MIN, TRANSFER_CODE_MAX,
                                     what);
                else
                    check_code_delay(gain_cycle[log_first], adc_release_ns, ADC_RELEASE_CODE, ADC_RELEASE_CODE,
                                     what);
            end

            // Stream from frame 0
            adc_drain();
            base = kind == RESET_ADC ? index : 0;
            stream_start(0, 8 * REPLAY_FRAMES, 1'b1);
            stream_wait_end();
            channel = (3 * offset + kind) % 8;
            sample = 1 + offset % 2;
            entry = find_sample(sample, channel);
            n = 0;
            burst_sent[n++] = frame_bits(1'b0, NODE_CAPTURE, REG_SAMPLE_INDEX, 32'h0);
            burst_sent[n++] = frame_bits(1'b0, NODE_CAPTURE, REG_FILL, 32'h0);
            burst_sent[n++] = frame_bits(1'b1, NODE_CORRELATOR, REG_RING_ADDRESS,
                                         {20'h0, channel[2:0], 9'((base + sample) % 512)});
            burst_sent[n++] = frame_bits(1'b0, NODE_CORRELATOR, REG_RING_DATA, 32'h0);
            if (kind == RESET_ADC)
                burst_sent[n++] = frame_bits(1'b1, NODE_PEAK, REG_SEARCH_CONTROL, 32'h1);
            host_burst(n, what);
            for (int i = 0; i < n; i++)
                if (burst_ack[i] !== 1'b1)
                    error($sformatf("%s: access %0d after the stream refused", what, i));

            // One restart, two samples, counts cleared, model data
            value = burst_value[0];
            if (kind == RESET_ADC)
                restarts = (restarts + 1 + (short_frame > 0 ? 1 : 0)) % 65536;
            else
                restarts = 1;
            if (int'(value[15:0]) != (base + 2) % 65536 || int'(value[31:16]) != restarts)
                error($sformatf("%s: SAMPLE_INDEX %h, expected sample %0d and restart count %0d", what, value,
                                (base + 2) % 65536, restarts));
            if ((burst_value[1] & 32'h00FF01FF) !== 32'h2)
                error($sformatf("%s: FILL %h, expected two samples in every channel", what, burst_value[1]));
            if (entry < 0)
                error($sformatf("samples.hex has no sample %0d of channel %0d", sample, channel));
            else if (burst_value[3] !== case_samples[entry][31:0])
                error($sformatf("%s: ring %0d, model sample %0d reads %h, expected %h", what, channel, sample,
                                burst_value[3], case_samples[entry][31:0]));
            if (gain_count - log_first != (kind == RESET_CORE ? 0 : 8)) begin
                error($sformatf("%s: %0d gain commands, expected %0d", what, gain_count - log_first,
                                kind == RESET_CORE ? 0 : 8));
                dump_gain(log_first, gain_count);
            end
            index = int'(value[15:0]);
            restarts = int'(value[31:16]);
            if (kind == RESET_ADC)
                wait_irq(1'b0, 8, $sformatf("%s: search armed again", what));
        end
    endtask

    // Measures when the broadcast of a manual GAIN_CONFIG write begins, in ns from bit 0
    // of the frame, so that the sweep below covers the configuration transfer.
    task automatic time_configuration_transfer(output real strobe_ns);
        realtime bit_zero;
        int log_first;
        log_first = gain_count;
        send_in_background(frame_bits(1'b1, NODE_CAPTURE, REG_GAIN_CONFIG, 32'h0031E4E6));
        @(negedge clk_ring);
        bit_zero = $realtime;
        for (int waited = 0; adc_gain_stb !== 1'b1 && waited < 400; waited++) begin
            @(posedge clk_adc);
            strobe_ns = $realtime - bit_zero;
            #1;
        end
        wait (!job_pending);
        expect_broadcast(log_first, 16'hE4E6, "broadcast of the timed GAIN_CONFIG write");
        check_code_delay(gain_cycle[log_first], write_request_ns(), TRANSFER_CODE_MIN, TRANSFER_CODE_MAX,
                         "broadcast of the timed GAIN_CONFIG write");
        $display("configuration transfer: broadcast begins %0.1f ns after bit 0 of the GAIN_CONFIG write",
                 strobe_ns);
        if (strobe_ns < LAST_DATA_BIT_NS)
            error($sformatf("broadcast %0.1f ns after bit 0 of its GAIN_CONFIG write, before the last data bit",
                            strobe_ns));
    endtask

    // A manual GAIN_CONFIG write meets the reset at each clk_core cycle from the capture
    // node's last data bit to the first broadcast cycle, then at each broadcast cycle.
    // An over-range word on channel 0 then shows whether the front end runs in manual or
    // automatic mode. code_zero follows the front end's code of channel 0, and core_codes
    // the manual codes in the core's GAIN_CONFIG.
    task automatic sweep_configuration_transfer(input int kind, input real strobe_ns, inout int code_zero,
                                                inout logic [15:0] core_codes);
        logic [63:0] bits;
        logic [15:0] codes;
        string  what;
        int     core_steps;
        int     log_first;
        int     frame_index;
        int     length;
        int     count;
        logic   received;
        logic   manual;
        longint drive;
        int     whole;
        int     cut;
        int     first;
        logic   race;

        whole = 0;
        cut = 0;
        core_steps = int'((strobe_ns + ADC_PERIOD_NS - LAST_DATA_BIT_NS) / core_period_ns) + 1;
        for (int step = 0; step < core_steps + 8; step++) begin
            codes = {14'(random_below(16384)), 2'b10};
            if (step < core_steps)
                what = $sformatf("%s at clk_core cycle %0d after the last data bit of a GAIN_CONFIG write",
                                 reset_name(kind), step);
            else
                what = $sformatf("%s after code %0d of the broadcast of a GAIN_CONFIG write", reset_name(kind),
                                 step - core_steps + 1);
            log_first = gain_count;
            frame_index = rx_count;
            send_in_background(frame_bits(1'b1, NODE_CAPTURE, REG_GAIN_CONFIG, {16'h0031, codes}));
            @(negedge clk_ring);

            // Reset at the step
            if (step < core_steps) begin
                #(LAST_DATA_BIT_NS);
                repeat (step + 1) @(posedge clk_core);
                #1;
            end else begin
                for (int waited = 0; gain_count < log_first + step - core_steps + 1 && waited < 400; waited++)
                    @(negedge clk_adc);
                #(real'(3 + step % 5));
            end
            transfer_reset(kind, 1'b0);
            wait (!job_pending);
            repeat (40) @(negedge clk_adc);
            ring_receive(frame_index, bits, length, received);
            count = gain_count - log_first;

            // Commands since the write
            if (kind == RESET_CORE) begin
                if (count == 8) begin
                    expect_broadcast(log_first, codes, what);
                    code_zero = 2;
                    whole++;
                end else if (count == 0) begin
                    cut++;
                end else begin
                    error($sformatf("%s: %0d gain commands, not none or one broadcast", what, count));
                    dump_gain(log_first, gain_count);
                end
                manual = 1'b0;
            end else if (count < 8 || count > 16) begin
                error($sformatf("%s: %0d gain commands, not one or two broadcasts", what, count));
                dump_gain(log_first, gain_count);
            end else begin
                if (count == 8 || count == 16)
                    whole++;
                else
                    cut++;

                // rst_adc_n alone can end before the write reaches the core, and then the
                // configuration sent after the reset still holds the earlier codes.
                expect_codes_before_broadcast(log_first, codes, kind == RESET_ADC ? core_codes : codes, what);
                if (kind == RESET_ADC) begin
                    if (!received || bits[58] !== 1'b1)
                        error($sformatf("%s: GAIN_CONFIG write refused", what));
                    expect_broadcast(gain_count - 8, codes, what);
                    first = log_first;
                    while (first < gain_count && gain_cycle[first] < adc_edge_after(adc_release_ns, race))
                        first++;
                    check_code_delay(gain_cycle[first], adc_release_ns, ADC_RELEASE_CODE, ADC_RELEASE_CODE,
                                     $sformatf("%s, first code after the reset", what));
                    code_zero = 2;
                    manual = 1'b1;
                end else begin
                    expect_broadcast(gain_count - 8, 16'hFFFF, what);
                    check_code_delay(gain_cycle[gain_count - 8], core_release_ns, TRANSFER_CODE_MIN,
                                     TRANSFER_CODE_MAX, what);
                    code_zero = 3;
                    manual = 1'b0;
                end
            end

            core_codes = kind == RESET_ADC ? codes : 16'hFFFF;

            // Over-range on channel 0
            log_first = gain_count;
            drive = adc_cycle + 2;
            adc_queue_at(drive, 0, 16'h7FFF, 1'b1);
            adc_wait_cycle(drive + GAIN_LATENCY + 2);
            if (manual) begin
                expect_no_gain(log_first, $sformatf("%s: over-range in manual mode", what));
            end else if (code_zero == 0) begin
                expect_no_gain(log_first, $sformatf("%s: over-range at code 0", what));
            end else if (gain_count - log_first != 1 || gain_channel[log_first] != 0 ||
                         gain_code[log_first] != code_zero - 1 ||
                         gain_cycle[log_first] != drive + GAIN_LATENCY) begin
                error($sformatf("%s: over-range in automatic mode gave %0d commands, not channel 0 code %0d at %0d",
                                what, gain_count - log_first, code_zero - 1, drive + GAIN_LATENCY));
                dump_gain(log_first, gain_count);
            end
            if (!manual && code_zero > 0)
                code_zero--;
        end

        // Outcomes
        if (kind == RESET_CORE) begin
            $display("%s across GAIN_CONFIG writes: %0d without a broadcast, %0d with the written codes",
                     reset_name(kind), cut, whole);
            if (cut == 0 || whole == 0)
                error("rst_core_n across the configuration transfer never gave one of the two outcomes");
        end else begin
            $display("%s across GAIN_CONFIG writes: %0d cut a broadcast, %0d left whole broadcasts",
                     reset_name(kind), cut, whole);
        end
    endtask

    task automatic run_resets();
        logic [31:0] value;
        logic ack;
        logic changed;
        int old_count;
        int new_count;
        int log_first;
        int index;
        int restarts;
        int restarts_before;
        int code_zero;
        logic [15:0] core_codes;
        real strobe_ns;

        watchdog_ns = 30.0e6;
        load_case("workload");
        read_lanes();

        // RST_RING_N IN EACH CYCLE OF A WRITE HANDSHAKE
        reg_write(NODE_CHIP, REG_SCRATCH, OLD_SCRATCH);
        old_count = 0;
        new_count = 0;
        for (int b = 44; b < 72; b++) begin
            ring_reset_during_write(b, real'((b * 37) % 100), changed);
            if (changed)
                new_count++;
            else
                old_count++;
        end
        $display("rst_ring_n during SCRATCH writes: %0d kept the old value, %0d took the new one", old_count,
                 new_count);
        if (old_count == 0 || new_count == 0)
            error("rst_ring_n across the write handshake never gave one of the two outcomes");

        // RST_RING_N AND FRAMES AROUND ITS RELEASE
        // The release comes at a negedge, so the next posedge is edge 0. A frame whose
        // bit 0 went in before the release, or at edges 0 to 2, is dropped.
        for (int start_edge = -1; start_edge < 3; start_edge++) begin
            int frames_before;
            @(negedge clk_ring);
            rst_ring_n = 1'b0;
            repeat (3) @(negedge clk_ring);
            frames_before = rx_count;
            if (start_edge < 0) begin
                host_send(frame_bits(1'b1, NODE_CHIP, REG_SCRATCH, NEW_SCRATCH), 1'b1);
                @(negedge clk_ring);
                rst_ring_n = 1'b1;
                wait (!job_pending);
            end else begin
                @(negedge clk_ring);
                rst_ring_n = 1'b1;
                repeat (start_edge) @(negedge clk_ring);
                host_send(frame_bits(1'b1, NODE_CHIP, REG_SCRATCH, NEW_SCRATCH), 1'b1);
                wait (!job_pending);
            end
            ring_idle(12);
            if (rx_count != frames_before)
                error($sformatf("frame with bit 0 at edge %0d of the ring reset release came out", start_edge));
            reg_expect(NODE_CHIP, REG_SCRATCH, OLD_SCRATCH, 32'hFFFFFFFF,
                       $sformatf("SCRATCH after a frame with bit 0 at edge %0d of the release", start_edge));
        end

        // Earliest accepted frame, bit 0 at edge 3
        @(negedge clk_ring);
        rst_ring_n = 1'b0;
        repeat (4) @(negedge clk_ring);
        rst_ring_n = 1'b1;
        repeat (3) @(negedge clk_ring);
        host_access(1'b1, NODE_CHIP, REG_SCRATCH, NEW_SCRATCH, 1'b1, ack, value);
        if (ack !== 1'b1)
            error("write with bit 0 at edge 3 after the ring reset was refused");
        reg_expect(NODE_CHIP, REG_SCRATCH, NEW_SCRATCH, 32'hFFFFFFFF, "write at edge 3 after the ring reset");

        // RST_RING_N IN MID-TRAFFIC
        set_core_registers();
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1);
        stream_start(0, adc_count, 1'b0);
        ring_idle(30);
        send_in_background(frame_bits(1'b0, NODE_CHIP, REG_SCRATCH, 32'h0));
        ring_idle(20);
        rst_ring_n = 1'b0;
        #(RING_RESET_NS);
        rst_ring_n = 1'b1;
        wait (!job_pending);
        ring_idle(4);
        check_core_registers_kept("registers after rst_ring_n");

        // RST_ADC_N IN MID-TRAFFIC
        // The stream stops right after the reset, so that the restart point is the
        // replayed frame 0.
        ring_idle(600);
        sample_index(index, restarts_before);
        log_first = gain_count;
        adc_reset_pulse(ADC_RESET_NS);
        stream_pause();
        expect_broadcast(log_first, 16'hFFFF, "broadcast after rst_adc_n in mid-stream");
        check_core_registers_kept("registers after rst_adc_n");
        check_stream_from_start("rst_adc_n");
        sample_index(index, restarts);
        if (restarts == restarts_before)
            error("rst_adc_n did not restart the stream");
        if (restarts - restarts_before > 1)
            error($sformatf("rst_adc_n counted %0d stream restarts, not one", restarts - restarts_before));

        // Gain command in flight, a word in the first cycle, configuration resent
        for (int k = 1; k <= 4; k++) begin
            int drive_first;
            longint word_cycle;
            log_first = gain_count;
            queue_last = adc_cycle;
            adc_queue(4, 2, 16'h7FFF, 1'b1);
            word_cycle = queue_last;
            adc_wait_cycle(word_cycle + k);
            rst_adc_n = 1'b0;
            #(ADC_RESET_NS);
            @(negedge clk_adc);
            queue_last = adc_cycle;
            adc_queue(1, 1, 16'h7FFF, 1'b1);
            adc_wait_cycle(queue_last);
            #0.5;
            rst_adc_n = 1'b1;
            repeat (100) @(negedge clk_adc);
            if (gain_count - log_first < 8 || gain_count - log_first > 9) begin
                error($sformatf("rst_adc_n %0d cycles after an over-range word: %0d commands", k,
                                gain_count - log_first));
            end else begin
                expect_broadcast(gain_count - 8, 16'hFFFF, $sformatf("broadcast after rst_adc_n, case %0d", k));
                if (gain_count - log_first == 9 &&
                    (gain_channel[log_first] != 2 || gain_code[log_first] != 2 ||
                     gain_cycle[log_first] != word_cycle + GAIN_LATENCY))
                    error($sformatf("command in flight came out as %s", gain_entry(log_first)));
            end

            // R = 3 comes only from the core's copy of GAIN_CONFIG
            drive_log_on = 1'b1;
            drive_first = drive_count;
            log_first = gain_count;
            queue_last = adc_cycle;
            adc_frame(8, 8'h10);
            for (int f = 0; f < 3; f++)
                adc_frame(16, 8'h00);
            adc_drain();
            repeat (40) @(negedge clk_adc);
            drive_log_on = 1'b0;
            if (gain_count - log_first != 2 || gain_channel[log_first] != 4 || gain_code[log_first] != 2 ||
                gain_cycle[log_first] != drive_cycle[drive_first + 4] + GAIN_LATENCY ||
                gain_channel[log_first + 1] != 4 || gain_code[log_first + 1] != 3)
                begin
                    error($sformatf("after rst_adc_n, case %0d: %0d commands, not a step-down and a step-up of channel 4 with R = 3",
                                    k, gain_count - log_first));
                    dump_gain(log_first, gain_count);
                end
        end

        // RST_CORE_N IN EACH CYCLE OF A READ HANDSHAKE
        for (int b = 6; b < 24; b++) begin
            longint start;
            int index_frame;
            logic [63:0] bits;
            int length;
            logic received;
            index_frame = rx_count;
            send_in_background(frame_bits(1'b0, NODE_CHIP, REG_ID, 32'h5A5AA5A5));
            @(negedge clk_ring);
            #1;
            start = tx_start;
            while (ring_cycle < start + b)
                @(negedge clk_ring);
            #(real'((b * 29) % 100));
            core_reset_pulse(CORE_RESET_NS);
            wait (!job_pending);
            ring_receive(index_frame, bits, length, received);
            if (!received) begin
                error($sformatf("rst_core_n at bit %0d: frame lost", b));
            end else if (bits[58]) begin
                if ((frame_data(bits) & 32'hFFFFF0FF) !== (ID_VALUE & 32'hFFFFF0FF))
                    error($sformatf("rst_core_n at bit %0d: accepted read of ID gave %h", b, frame_data(bits)));
            end else if (frame_data(bits) !== 32'h5A5AA5A5) begin
                error($sformatf("rst_core_n at bit %0d: refused read changed the data to %h", b, frame_data(bits)));
            end
            ring_idle(2);
        end

        // RST_CORE_N IN EACH CYCLE OF A WRITE HANDSHAKE
        for (int b = 44; b < 64; b++) begin
            longint start;
            int index_frame;
            logic [63:0] bits;
            int length;
            logic received;
            index_frame = rx_count;
            send_in_background(frame_bits(1'b1, NODE_CHIP, REG_SCRATCH, NEW_SCRATCH));
            @(negedge clk_ring);
            #1;
            start = tx_start;
            while (ring_cycle < start + b)
                @(negedge clk_ring);
            #(real'((b * 41) % 100));
            core_reset_pulse(CORE_RESET_NS);
            wait (!job_pending);
            ring_receive(index_frame, bits, length, received);
            reg_read(NODE_CHIP, REG_SCRATCH, value);
            if (value !== 32'h0 && value !== NEW_SCRATCH)
                error($sformatf("rst_core_n at bit %0d of a SCRATCH write left %h", b, value));
            if (received && !bits[58] && value !== 32'h0)
                error($sformatf("rst_core_n at bit %0d: refused SCRATCH write took effect", b));
        end

        // RST_CORE_N ALONE IN MID-TRAFFIC
        set_core_registers();
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1);
        stream_resume(adc_count, 1'b0);
        ring_idle(30);
        log_first = gain_count;

        // Ring accesses refused for the whole reset
        fork
            begin
                rst_core_n = 1'b0;
                #(16000);
                rst_core_n = 1'b1;
            end
            begin
                ring_idle(5);
                reg_refused(1'b0, NODE_CHIP, REG_ID, 32'h77777777, "read during rst_core_n");
                reg_refused(1'b1, NODE_CHIP, REG_SCRATCH, 32'h77777777, "write during rst_core_n");
            end
        join

        // Access in the first cycle after the release
        @(negedge clk_ring);
        core_reset_pulse(CORE_RESET_NS);
        host_access(1'b1, NODE_CHIP, REG_SCRATCH, 32'h2468ACE0, 1'b1, ack, value);
        if (ack !== 1'b1)
            error("write in the first cycle after rst_core_n refused");
        reg_expect(NODE_CHIP, REG_SCRATCH, 32'h2468ACE0, 32'hFFFFFFFF, "write in the first cycle after rst_core_n");
        reg_write(NODE_CHIP, REG_SCRATCH, 32'h0);
        core_registers_at_reset("registers after rst_core_n");
        expect_no_gain(log_first, "rst_core_n with an automatic configuration");

        // The front end follows the reset configuration (R = 64), not the R = 3 from before
        stream_pause();
        drive_log_on = 1'b1;
        begin
            int drive_first;
            drive_first = drive_count;
            log_first = gain_count;
            queue_last = adc_cycle;
            adc_frame(8, 8'h10);
            for (int f = 0; f < 64; f++)
                adc_frame(12, 8'h00);
            adc_drain();
            repeat (40) @(negedge clk_adc);
            if (gain_count - log_first != 2 || gain_channel[log_first] != 4 || gain_code[log_first] != 2 ||
                gain_cycle[log_first] != drive_cycle[drive_first + 4] + GAIN_LATENCY ||
                gain_channel[log_first + 1] != 4 || gain_code[log_first + 1] != 3 ||
                gain_cycle[log_first + 1] < drive_cycle[drive_first + 64 * 8 + 4] ||
                gain_cycle[log_first + 1] > drive_cycle[drive_first + 64 * 8 + 4] + 24)
                begin
                    error($sformatf("after rst_core_n: %0d commands, not a step-down of channel 4 and its step-up after 64 samples",
                                    gain_count - log_first));
                    dump_gain(log_first, gain_count);
                end
        end
        drive_log_on = 1'b0;

        // READY SET, THEN RST_RING_N
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1);
        mark_replica_loaded();
        stream_start(0, adc_count, 1'b0);
        ring_idle(20);
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1);
        sample_index(index, restarts);
        reg_write(NODE_PEAK, REG_WINDOW_START, 32'(index + 2 * lanes));
        reg_write(NODE_PEAK, REG_WINDOW_LENGTH, 32'h1);
        reg_write(NODE_PEAK, REG_SEARCH_CONTROL, 32'h1);
        wait_ready("search over invalid results");
        rst_ring_n = 1'b0;
        #(RING_RESET_NS);
        rst_ring_n = 1'b1;
        ring_idle(3);
        wait_irq(1'b1, 8, "ring_irq after rst_ring_n with ready set");
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h2, 32'h6, "ready after rst_ring_n");

        // ALL RESETS TOGETHER IN MID-TRAFFIC
        log_first = gain_count;
        @(negedge clk_ring);
        rst_core_n = 1'b0;
        rst_adc_n = 1'b0;
        rst_ring_n = 1'b0;
        fork
            begin
                #(ADC_RESET_NS);
                rst_adc_n = 1'b1;
            end
        join_none
        repeat (4) @(negedge clk_ring);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        if (ring_irq !== 1'b0)
            error("ring_irq high after all resets");
        repeat (3) @(negedge clk_ring);
        host_access(1'b0, NODE_CHIP, REG_ID, 32'h0, 1'b1, ack, value);
        if (ack !== 1'b1 || (value & 32'hFFFFF0FF) !== (ID_VALUE & 32'hFFFFF0FF))
            error($sformatf("first read after all resets: ack %b, ID %h", ack, value));
        expect_broadcast(log_first, 16'hFFFF, "broadcast after all resets");
        check_code_delay(gain_cycle[log_first], core_release_ns, TRANSFER_CODE_MIN, TRANSFER_CODE_MAX,
                         "broadcast after all resets");
        core_registers_at_reset("registers after all resets");
        wait_irq(1'b0, 2, "ring_irq after all resets");
        stream_pause();
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1);
        check_stream_from_start("all resets");

        // RESETS IN EACH CYCLE OF A SAMPLE TRANSFER
        reg_write(NODE_PEAK, REG_SEARCH_CONTROL, 32'h1);
        wait_irq(1'b0, 8, "search armed before the sample transfers");
        sweep_sample_transfer(RESET_ADC);
        sweep_sample_transfer(RESET_CORE);
        sweep_sample_transfer(RESET_BOTH);

        // RESETS IN EACH CYCLE OF A CONFIGURATION TRANSFER
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h0);
        time_configuration_transfer(strobe_ns);
        code_zero = 2;
        core_codes = 16'hE4E6;
        sweep_configuration_transfer(RESET_ADC, strobe_ns, code_zero, core_codes);
        sweep_configuration_transfer(RESET_CORE, strobe_ns, code_zero, core_codes);
        sweep_configuration_transfer(RESET_BOTH, strobe_ns, code_zero, core_codes);

        // BROADCAST START AT EVERY CLK_ADC PHASE
        // The releases move through a clk_adc period in steps of 1 ns. Between steps the
        // clk_core phase moves as well, because the wait is not a whole number of its periods.
        for (int step = 0; step < 80; step++) begin
            int kind;
            string what;
            kind = step % 2 == 0 ? RESET_ADC : RESET_BOTH;
            what = $sformatf("%s released %0.1f ns after a clk_adc edge", reset_name(kind), real'(step / 2) + 0.5);
            log_first = gain_count;
            @(posedge clk_adc);
            #(real'(step / 2) + 0.5);
            transfer_reset(kind, 1'b0);
            repeat (24) @(negedge clk_adc);
            expect_broadcast(log_first, 16'hFFFF, what);
            if (kind == RESET_ADC)
                check_code_delay(gain_cycle[log_first], adc_release_ns, ADC_RELEASE_CODE, ADC_RELEASE_CODE, what);
            else
                check_code_delay(gain_cycle[log_first], core_release_ns, TRANSFER_CODE_MIN, TRANSFER_CODE_MAX, what);
        end
        check_transfer_ends("resets");
    endtask

    // RUN: RESTART
    task automatic expect_aborted(input string what);
        int n;
        wait_irq(1'b1, 40, what);
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h4, 32'h7, $sformatf("%s: aborted, not armed, not ready", what));
        reg_expect(NODE_CHIP, REG_STATUS, 32'h2, 32'h3, $sformatf("%s: STATUS aborted", what));
        n = 0;
        for (int i = 0; i < 16; i++)
            burst_sent[n++] = frame_bits(1'b0, NODE_PEAK, REG_PEAK_TIME + i, 32'h0);
        for (int c = 0; c < 8; c++)
            burst_sent[n++] = frame_bits(1'b0, NODE_PEAK, REG_ARRIVAL + c, 32'h0);
        for (int i = 0; i < 8; i++)
            burst_sent[n++] = frame_bits(1'b0, NODE_PHASE, REG_PHASE + 2 * i, 32'h0);
        host_burst(n, what);
        for (int i = 0; i < n; i++)
            if (burst_ack[i] !== 1'b1 || burst_value[i][31] !== 1'b0)
                error($sformatf("%s: result register %0d of node %0d valid (%h)", what,
                                {<<{burst_sent[i][9:4]}}, {<<{burst_sent[i][3:1]}}, burst_value[i]));
    endtask

    task automatic arm(input string what);
        reg_write(NODE_PEAK, REG_SEARCH_CONTROL, 32'h1);
        wait_irq(1'b0, 8, what);
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h1, 32'h7, what);
    endtask

    // Replays raw frames 0 to 39 of the case at one word a cycle, and holds SAMPLE_INDEX,
    // FILL and samples 1 and 7 of every ring to the model. The stream must start again at
    // the first word of the replay, from the sample index given.
    localparam int CHECK_FRAMES  = 40;      // model samples 1 to 7
    localparam int CHECK_SAMPLES = 7;

    task automatic check_replay(input int index, input int restarts, input string what);
        int n;
        int entry;
        stream_start(0, 8 * CHECK_FRAMES, 1'b1);
        stream_wait_end();
        ring_idle(2);
        n = 0;
        burst_sent[n++] = frame_bits(1'b0, NODE_CAPTURE, REG_SAMPLE_INDEX, 32'h0);
        burst_sent[n++] = frame_bits(1'b0, NODE_CAPTURE, REG_FILL, 32'h0);
        for (int c = 0; c < 8; c++)
            for (int s = 1; s <= CHECK_SAMPLES; s += CHECK_SAMPLES - 1) begin
                burst_sent[n++] = frame_bits(1'b1, NODE_CORRELATOR, REG_RING_ADDRESS,
                                             {20'h0, 3'(c), 9'((index + s) % 512)});
                burst_sent[n++] = frame_bits(1'b0, NODE_CORRELATOR, REG_RING_DATA, 32'h0);
            end
        host_burst(n, what);
        for (int i = 0; i < n; i++)
            if (burst_ack[i] !== 1'b1)
                error($sformatf("%s: access %0d after the replay refused", what, i));
        if (burst_value[0] !== {16'(restarts), 16'(index + CHECK_SAMPLES)})
            error($sformatf("%s: SAMPLE_INDEX %h, expected sample %0d and restart count %0d", what, burst_value[0],
                            (index + CHECK_SAMPLES) % 65536, restarts));
        if ((burst_value[1] & 32'h00FF01FF) !== 32'(CHECK_SAMPLES))
            error($sformatf("%s: FILL %h, expected %0d samples in every channel", what, burst_value[1],
                            CHECK_SAMPLES));
        n = 3;
        for (int c = 0; c < 8; c++)
            for (int s = 1; s <= CHECK_SAMPLES; s += CHECK_SAMPLES - 1) begin
                entry = find_sample(s, c);
                if (entry < 0)
                    error($sformatf("samples.hex has no sample %0d of channel %0d", s, c));
                else if (burst_value[n] !== case_samples[entry][31:0])
                    error($sformatf("%s: ring %0d, model sample %0d reads %h, expected %h", what, c, s,
                                    burst_value[n], case_samples[entry][31:0]));
                n += 2;
            end
    endtask

    // The array is off for 60 us, so its first pass after the enable skips lags. They all lie
    // before the window and no maximum is held, so the search goes on and ends ready.
    task automatic skip_before_window();
        logic [31:0] value;
        int index;
        int restarts;
        int window_start;
        int last_lag;

        sample_index(index, restarts);
        window_start = index + 40;
        reg_write(NODE_PEAK, REG_WINDOW_START, 32'(window_start));
        reg_write(NODE_PEAK, REG_WINDOW_LENGTH, 32'd10);
        arm("armed 40 samples before the window");
        ring_idle(1000);

        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h0);
        ring_idle(600);
        wait_array_idle("array off before the window");
        reg_read(NODE_CORRELATOR, REG_PASS_LAG, value);
        last_lag = int'(value[15:0]);
        sample_index(index, restarts);
        if (index == last_lag)
            error($sformatf("no sample after the last lag %0d while the array was off", last_lag));
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1);
        sample_index(index, restarts);
        if (16'(window_start - index) == 16'd0 || 16'(window_start - index) > 16'd40)
            error($sformatf("array enabled at sample %0d, not before the window at lag %0d", index, window_start));

        ring_idle(1000);
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h1, 32'h7, "skip before the window: armed");
        expect_irq_level(1'b0, "skip before the window");
        wait_ready("skip before the window");
    endtask

    // The array is off for about six samples, and the stream is paused at sample I while the
    // search is armed. The window of 32,767 lags starts at I + 32,769, so the first pass after
    // the enable starts at lag I + 1 with d = -32,768 and skips the K lags after the last lag
    // written. None of them belongs to the window. Taken modulo 2^16, though, the lag after the
    // last one written has d = 32,768 - K, which lies in the window for any K from 2 on.
    task automatic skip_half_lap_before_window();
        logic [31:0] value;
        int index;
        int restarts;
        int last_lag;
        int passes_before;

        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h0);
        ring_idle(600);
        stream_pause();
        wait_array_idle("array off half a lap before the window");
        reg_read(NODE_CORRELATOR, REG_PASS_LAG, value);
        last_lag = int'(value[15:0]);
        reg_read(NODE_CORRELATOR, REG_ARRAY_STATUS, value);
        passes_before = int'(value[31:16]);
        sample_index(index, restarts);
        $display("half a lap before the window: last lag %0d, array enabled at sample %0d", last_lag, index);
        if (16'(index - last_lag) < 16'd2 || 16'(index - last_lag) > 16'd16)
            error($sformatf("half a lap before the window: sample %0d against the last lag %0d", index, last_lag));

        reg_write(NODE_PEAK, REG_WINDOW_START, 32'(16'(index + 32769)));
        reg_write(NODE_PEAK, REG_WINDOW_LENGTH, 32'd32767);
        arm("armed half a lap before the window");
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1);
        stream_resume(adc_count, 1'b0);

        wait_passes(passes_before + 1, 100, "first pass half a lap before the window");
        check_pass_lag(index, passes_before, "first pass half a lap before the window");
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h1, 32'hFFFFFFFF, "skip half a lap before the window: armed");
        expect_irq_level(1'b0, "skip half a lap before the window");

        wait_passes(passes_before + 4, 100, "fourth pass half a lap before the window");
        check_pass_lag(index, passes_before, "fourth pass half a lap before the window");
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h1, 32'hFFFFFFFF, "four passes after the skip: armed");
        expect_irq_level(1'b0, "four passes after the skip");

        reg_write(NODE_PEAK, REG_SEARCH_CONTROL, 32'h2);
        expect_aborted("abort half a lap before the window");
    endtask

    // Streams 48 samples at one word a cycle and checks that a pass skipped to the newest sample.
    task automatic backlog_burst(input int lag_before, input string what);
        logic [31:0] value;
        int passes_before;
        int passes;
        int pass_lag;
        int index;
        int restarts;

        reg_read(NODE_CORRELATOR, REG_ARRAY_STATUS, value);
        passes_before = int'(value[31:16]);
        if (stream_next + 8 * 4 * 48 > adc_count)
            error($sformatf("%s: the case ends before the burst", what));
        stream_resume(stream_next + 8 * 4 * 48, 1'b1);
        stream_wait_end();
        ring_idle(400);
        wait_array_idle(what);
        sample_index(index, restarts);
        reg_read(NODE_CORRELATOR, REG_PASS_LAG, value);
        pass_lag = int'(value[15:0]);
        reg_read(NODE_CORRELATOR, REG_ARRAY_STATUS, value);
        passes = int'(value[31:16]) - passes_before;
        $display("%s: %0d passes, lag %0d to %0d, newest sample %0d", what, passes, lag_before, pass_lag, index);
        if (index - pass_lag < 0 || index - pass_lag >= lanes)
            error($sformatf("%s: the newest lag %0d trails sample %0d", what, pass_lag, index));
        if (pass_lag - lag_before <= lanes * passes)
            error($sformatf("%s: no pass skipped to the newest sample", what));
    endtask

    task automatic run_restart();
        logic [31:0] value;
        int index;
        int restarts;
        int restarts_before;
        int lag_before;
        int passes_before;
        int log_first;

        watchdog_ns = 20.0e6;
        load_case("workload");
        read_lanes();

        // WORDS WHILE CAPTURE IS DISABLED
        // Four whole frames, twice the FIFO depth, go out before the enable. A word left
        // in the FIFO would come in ahead of frame 0 and shift every sample after it.
        queue_last = adc_cycle;
        for (int i = 0; i < 32; i++)
            adc_queue(1, i % 8, 16'h6A00 + 16'(i * 97), 1'b0);
        adc_drain();
        ring_idle(2);
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1);
        check_replay(0, 1, "words sent while capture was disabled");

        // CHANNEL 0 WORDS THAT BREAK THE STREAM
        // Out of order, after a part frame
        queue_last = adc_cycle;
        for (int c = 0; c < 3; c++)
            adc_queue(1, c, 16'h6A00, 1'b0);
        adc_drain();
        check_replay(CHECK_SAMPLES, 2, "channel 0 word out of order");

        // With the resync flag. The core clock stops while two frames go out, so the FIFO
        // fills with the first and loses the second; capture cannot fall behind otherwise.
        // Channel 0 of the replay then follows channel 7 in order but carries the flag.
        core_clock_on = 1'b0;
        queue_last = adc_cycle;
        for (int i = 0; i < 16; i++)
            adc_queue(1, i % 8, 16'h6A00 + 16'(i * 97), 1'b0);
        adc_drain();
        repeat (4) @(negedge clk_adc);
        core_clock_on = 1'b1;
        ring_idle(2);
        check_replay(2 * CHECK_SAMPLES, 3, "channel 0 word with the resync flag");

        // RST_ADC_N WHILE CAPTURE WAITS FOR A FRAME START
        // The word out of order counts one restart. Neither reset after it, nor the resync
        // word that follows them, counts again.
        queue_last = adc_cycle;
        adc_queue(1, 0, 16'h6A00, 1'b0);
        adc_queue(1, 1, 16'h6A00, 1'b0);
        adc_queue(1, 3, 16'h6A00, 1'b0);
        adc_drain();
        reg_expect(NODE_CAPTURE, REG_SAMPLE_INDEX, {16'd4, 16'(3 * CHECK_SAMPLES)}, 32'hFFFFFFFF,
                   "SAMPLE_INDEX after a word out of order");
        for (int k = 1; k <= 2; k++) begin
            log_first = gain_count;
            adc_reset_pulse(ADC_RESET_NS);
            expect_broadcast(log_first, 16'hFFFF, $sformatf("broadcast after rst_adc_n %0d", k));
            reg_expect(NODE_CAPTURE, REG_SAMPLE_INDEX, {16'd4, 16'(3 * CHECK_SAMPLES)}, 32'hFFFFFFFF,
                       $sformatf("SAMPLE_INDEX after rst_adc_n %0d while capture waits for a frame start", k));
        end
        check_replay(3 * CHECK_SAMPLES, 4, "rst_adc_n while capture waits for a frame start");
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h0);

        // RUNNING STREAM
        mark_replica_loaded();
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1);
        stream_start(0, adc_count, 1'b0);
        ring_idle(40);
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1);
        reg_write(NODE_PEAK, REG_WINDOW_START, 32'h00004000);
        reg_write(NODE_PEAK, REG_WINDOW_LENGTH, 32'h00000010);

        // Capture enabled again
        arm("armed before the capture restart");
        reg_write(NODE_PEAK, REG_SEARCH_CONTROL, 32'h1);
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h1, 32'h7, "armed twice");
        sample_index(index, restarts_before);
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h0);
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1);
        expect_aborted("capture enabled again");
        sample_index(index, restarts);
        if (restarts == restarts_before)
            error("capture enable did not count a restart");

        // Word out of channel order
        arm("armed before the out-of-order word");
        stream_pause();
        restarts_before = restarts;
        queue_last = adc_cycle;
        adc_queue(4, 0, 16'h0100, 1'b0);
        adc_queue(1, 1, 16'h0100, 1'b0);
        adc_queue(1, 3, 16'h0100, 1'b0);
        adc_drain();
        stream_resume(adc_count, 1'b0);
        expect_aborted("word out of channel order");
        sample_index(index, restarts);
        if (restarts == restarts_before)
            error("a word out of order did not count a restart");

        // rst_adc_n
        arm("armed before rst_adc_n");
        sample_index(index, restarts_before);
        adc_reset_pulse(ADC_RESET_NS);
        expect_aborted("rst_adc_n");
        sample_index(index, restarts);
        if (restarts != restarts_before + 1)
            error($sformatf("rst_adc_n in mid-stream counted %0d stream restarts, not one", restarts - restarts_before));

        // rst_adc_n at other words of a frame
        for (int k = 0; k < 6; k++) begin
            sample_index(index, restarts_before);
            repeat (k * 11 + 3) @(negedge clk_adc);
            adc_reset_pulse(ADC_RESET_NS);
            ring_idle(60);
            sample_index(index, restarts);
            if (restarts != restarts_before + 1)
                error($sformatf("rst_adc_n %0d clk_adc cycles into a frame counted %0d stream restarts, not one",
                                k * 11 + 3, restarts - restarts_before));
        end

        // Abort command
        arm("armed before the abort");
        reg_write(NODE_PEAK, REG_SEARCH_CONTROL, 32'h2);
        expect_aborted("abort command");

        // Skip before the window
        skip_before_window();
        skip_half_lap_before_window();

        // Enable after a long disable starts from the newest sample. The search is armed with the
        // array off, and its window runs from the last two lags of the last pass over every lag
        // that the first pass after the enable skips, so that pass must abort it although the
        // search has taken no result.
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h0);
        ring_idle(4000);
        stream_pause();
        wait_array_idle("disabled array");
        ring_idle(4);
        sample_index(index, restarts);
        reg_read(NODE_CORRELATOR, REG_PASS_LAG, value);
        lag_before = int'(value[15:0]);
        reg_read(NODE_CORRELATOR, REG_ARRAY_STATUS, value);
        passes_before = int'(value[31:16]);
        if (16'(index - lag_before) < 16'd2 || 16'(index - lag_before) > 16'd100)
            error($sformatf("after the disable, sample %0d against the last lag %0d", index, lag_before));
        reg_write(NODE_PEAK, REG_WINDOW_START, 32'(lag_before - 1));
        reg_write(NODE_PEAK, REG_WINDOW_LENGTH, 32'(16'(index - lag_before + 2)));
        arm("armed with the array off");
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1);
        stream_resume(adc_count, 1'b0);
        wait_passes(passes_before + 1, 100, "first pass after the enable");
        check_pass_lag(index, passes_before, $sformatf("first pass after an enable at sample %0d", index));
        wait_passes(passes_before + 2, 100, "second pass after the enable");
        check_pass_lag(index, passes_before, $sformatf("second pass after an enable at sample %0d", index));
        expect_aborted("array enabled again after a long disable");

        // Backlog over 16 samples skips to the newest. A burst's first pass follows the last lag,
        // and its second skips about 20 lags. The first burst skips lags before the window, with no
        // maximum held, and the search stays armed.
        stream_pause();
        wait_array_idle("before the burst");
        reg_read(NODE_CORRELATOR, REG_PASS_LAG, value);
        lag_before = int'(value[15:0]);
        reg_write(NODE_PEAK, REG_WINDOW_START, 32'(lag_before + 200));
        reg_write(NODE_PEAK, REG_WINDOW_LENGTH, 32'd16);
        arm("armed before the burst");
        backlog_burst(lag_before, "burst before the window");
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h1, 32'h7, "backlog skip before the window: armed");
        expect_irq_level(1'b0, "backlog skip before the window");

        // The second burst skips the window, which starts after the lags of its first pass
        reg_read(NODE_CORRELATOR, REG_PASS_LAG, value);
        lag_before = int'(value[15:0]);
        reg_write(NODE_PEAK, REG_WINDOW_START, 32'(lag_before + lanes + 1));
        reg_write(NODE_PEAK, REG_WINDOW_LENGTH, 32'd4);
        arm("armed before the second burst");
        backlog_burst(lag_before, "burst into the window");
        expect_aborted("backlog skip");
    endtask

    // RUN: IRQ
    localparam int      BIST_RUN_EDGES    = 10249;     // clk_core edges from the start taken to busy falling
    localparam int      BIST_REQUEST_EDGE = 55;        // clk_ring edge of node 5's request, from bit 0
    localparam int      LEVEL_EDGES       = 2;         // clk_core edges from a source to the registered level
    localparam int      EDGE_LOG          = 16384;
    localparam realtime SAME_INSTANT_NS   = 0.0005;
    localparam real     RUN_MIDDLE_NS     = 40000.0;   // node 5's request to a reset inside the run

    logic    irq_watch;
    longint  core_edges;
    longint  ring_edges;
    realtime core_edge_ns [0:EDGE_LOG - 1];
    realtime ring_edge_ns [0:EDGE_LOG - 1];
    realtime irq_change_ns [0:255];
    logic    irq_change_level [0:255];
    int      irq_changes;

    initial begin
        irq_watch = 1'b0;
        core_edges = 0;
        ring_edges = 0;
        irq_changes = 0;
    end

    always @(posedge clk_core) begin
        if (irq_watch) begin
            core_edge_ns[core_edges % EDGE_LOG] = $realtime;
            core_edges = core_edges + 1;
        end
    end

    always @(posedge clk_ring) begin
        if (irq_watch) begin
            ring_edge_ns[ring_edges % EDGE_LOG] = $realtime;
            ring_edges = ring_edges + 1;
        end
    end

    // Every change of ring_irq is logged. It must come right after a clk_ring rising edge,
    // unless rst_ring_n clears the pin.
    always @(ring_irq) begin
        if (irq_watch) begin
            if (irq_changes < 256) begin
                irq_change_ns[irq_changes] = $realtime;
                irq_change_level[irq_changes] = ring_irq;
            end
            irq_changes = irq_changes + 1;
            if (ring_irq !== 1'b0 && ring_irq !== 1'b1)
                error($sformatf("ring_irq is %b", ring_irq));
            if (rst_ring_n === 1'b1 && (ring_edges == 0 || $realtime != ring_edge_ns[(ring_edges - 1) % EDGE_LOG]))
                error($sformatf("ring_irq changed to %b away from a clk_ring edge", ring_irq));
        end
    end

    function automatic realtime edge_ns(input logic ring, input longint index);
        return ring ? ring_edge_ns[index % EDGE_LOG] : core_edge_ns[index % EDGE_LOG];
    endfunction

    // Log index of the first clk_ring or clk_core edge after time at. With tie set, an edge
    // at the same instant counts as after it.
    function automatic longint edge_after(input logic ring, input realtime at, input logic tie);
        longint index;
        longint oldest;
        realtime limit;
        limit = tie ? at - SAME_INSTANT_NS : at + SAME_INSTANT_NS;
        index = ring ? ring_edges : core_edges;
        oldest = index > EDGE_LOG ? index - EDGE_LOG : 0;
        while (index > oldest && edge_ns(ring, index - 1) > limit)
            index--;
        return index;
    endfunction

    // The clk_ring edges right after which ring_irq may show a level that changes level_edges
    // clk_core edges after a BIST start is taken. The core takes the start at the fourth or
    // fifth clk_core edge after node 5's request, and the pin follows right after the second
    // clk_ring edge that comes after the level has changed.
    task automatic start_window(input realtime request_ns, input int level_edges, output longint first,
                                output longint last);
        longint early_level;
        longint late_level;
        early_level = edge_after(1'b0, request_ns, 1'b1) + 3 + level_edges;
        late_level = edge_after(1'b0, request_ns, 1'b0) + 4 + level_edges;
        if (late_level >= core_edges) begin
            error("window asked for before its clk_core edges");
            first = 0;
            last = 0;
            return;
        end
        first = edge_after(1'b1, edge_ns(1'b0, early_level), 1'b1) + 1;
        last = edge_after(1'b1, edge_ns(1'b0, late_level), 1'b0) + 1;
        if (last >= ring_edges)
            error("window asked for before its clk_ring edges");
    endtask

    // Change number entry must take ring_irq to level right after a clk_ring edge from first
    // to last. Edges are shown counted from base, as in from.
    task automatic expect_irq_change(input int entry, input logic level, input longint first, input longint last,
                                     input longint base, input string from, input string what);
        longint seen;
        if (irq_changes <= entry) begin
            error($sformatf("%s: ring_irq did not go to %b right after clk_ring edge %0d to %0d %s", what, level,
                            first - base, last - base, from));
            return;
        end
        seen = edge_after(1'b1, irq_change_ns[entry], 1'b1);
        $display("%s: ring_irq went to %b at %0.1f ns, right after clk_ring edge %0d %s (window %0d to %0d)", what,
                 irq_change_level[entry], irq_change_ns[entry], seen - base, from, first - base, last - base);
        if (irq_change_level[entry] !== level)
            error($sformatf("%s: ring_irq went to %b at %0.1f ns, expected %b", what, irq_change_level[entry],
                            irq_change_ns[entry], level));
        else if (seen < first)
            error($sformatf("%s: ring_irq went to %b right after clk_ring edge %0d %s, before edge %0d", what, level,
                            seen - base, from, first - base));
        else if (seen > last)
            error($sformatf("%s: ring_irq went to %b right after clk_ring edge %0d %s, after edge %0d", what, level,
                            seen - base, from, last - base));
    endtask

    // No change of ring_irq beyond the first count of the log.
    task automatic expect_irq_count(input int count, input string what);
        if (irq_changes > count)
            error($sformatf("%s: ring_irq went to %b at %0.1f ns", what, irq_change_level[count],
                            irq_change_ns[count]));
    endtask

    task automatic expect_irq_level(input logic level, input string what);
        if (ring_irq !== level)
            error($sformatf("%s: ring_irq is %b, expected %b", what, ring_irq, level));
    endtask

    task automatic wait_until(input realtime at);
        if ($realtime < at)
            #(at - $realtime);
    endtask

    // Starts the engines and gives node 5's request time and clk_ring edge 0 of the frame.
    task automatic bist_start(input logic [10:0] engines, output realtime request_ns, output longint frame_edge);
        reg_write(NODE_BIST, REG_BIST_START, {21'h0, engines});
        frame_edge = edge_after(1'b1, tx_start_ns, 1'b0);
        request_ns = edge_ns(1'b1, frame_edge + BIST_REQUEST_EDGE);
    endtask

    // Waits until the late end of the window of a run's end has passed.
    task automatic wait_bist_end(input realtime request_ns);
        wait_until(request_ns + real'(5 + BIST_RUN_EDGES + LEVEL_EDGES) * core_period_ns + 4.0 * RING_PERIOD_NS);
        ring_idle(1);
    endtask

    // Busy clear, no engine failed, and the engines done.
    task automatic expect_bist_done(input logic [10:0] engines, input string what);
        reg_expect(NODE_BIST, REG_BIST_STATUS, {21'h0, engines}, {1'b1, 4'h0, 11'h7FF, 5'h0, engines}, what);
    endtask

    task automatic run_irq();
        logic [31:0] value;
        realtime request_ns;
        realtime event_ns;
        longint  frame_edge;
        longint  first;
        longint  last;
        int      entry;
        int      index;
        int      restarts;
        int      polls;

        watchdog_ns = 3.0e6;
        irq_watch = 1'b1;
        load_case("workload");
        read_lanes();

        // IDENTIFICATION AND ENABLE BITS
        reg_expect(NODE_CHIP, REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
        reg_expect(NODE_CHIP, REG_IRQ_ENABLE, 32'h1, 32'hFFFFFFFF, "IRQ_ENABLE reset value");
        for (int pattern = 0; pattern < 4; pattern++) begin
            reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'hFFFFFFFC | 32'(pattern));
            reg_expect(NODE_CHIP, REG_IRQ_ENABLE, 32'(pattern), 32'hFFFFFFFF,
                       $sformatf("IRQ_ENABLE written with bits 1:0 = %02b", pattern[1:0]));
        end
        expect_irq_count(0, "IRQ_ENABLE writes with no source set");

        // READY WITH BIT 0
        entry = irq_changes;
        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h2);
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1);
        mark_replica_loaded();
        stream_start(0, adc_count, 1'b0);
        ring_idle(20);
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1);
        sample_index(index, restarts);
        reg_write(NODE_PEAK, REG_WINDOW_START, 32'(index + 2 * lanes));
        reg_write(NODE_PEAK, REG_WINDOW_LENGTH, 32'h1);
        reg_write(NODE_PEAK, REG_SEARCH_CONTROL, 32'h1);
        polls = 0;
        do begin
            ring_idle(20);
            reg_read(NODE_PEAK, REG_SEARCH_STATUS, value);
            polls++;
        end while (value[1] !== 1'b1 && polls < 100);
        if (value[2:1] !== 2'b01)
            error($sformatf("search over invalid results: SEARCH_STATUS %h, not ready", value));
        expect_irq_count(entry, "search ready with IRQ_ENABLE bit 0 clear");
        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h1);
        wait_irq(1'b1, 8, "ready with IRQ_ENABLE bit 0 set");
        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h0);
        wait_irq(1'b0, 8, "ready with IRQ_ENABLE clear");
        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h3);
        wait_irq(1'b1, 8, "ready with both IRQ_ENABLE bits set");
        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h2);
        wait_irq(1'b0, 8, "ready with IRQ_ENABLE bit 1 alone");

        // Array, capture and stream stop, as BIST needs
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h0);
        wait_array_idle("before BIST");
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h0);
        stream_pause();

        // ABORTED WITH BIT 0
        reg_write(NODE_PEAK, REG_SEARCH_CONTROL, 32'h1);
        reg_write(NODE_PEAK, REG_SEARCH_CONTROL, 32'h2);
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h4, 32'h7, "search aborted");
        expect_irq_level(1'b0, "aborted with IRQ_ENABLE bit 1 alone");
        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h1);
        wait_irq(1'b1, 8, "aborted with IRQ_ENABLE bit 0 set");
        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h2);
        wait_irq(1'b0, 8, "aborted with IRQ_ENABLE bit 1 alone");
        ring_idle(8);
        expect_irq_count(entry + 6, "ready and aborted");

        // END OF A RUN WITH BIT 1 SET
        // The search stays aborted from here on, while bit 0 stays clear until rst_core_n, so
        // that BIST complete alone drives ring_irq.
        entry = irq_changes;
        bist_start(11'h001, request_ns, frame_edge);
        reg_expect(NODE_BIST, REG_BIST_STATUS, 32'h80000000, 32'h80000000, "BIST busy");
        wait_bist_end(request_ns);
        start_window(request_ns, BIST_RUN_EDGES + LEVEL_EDGES, first, last);
        expect_irq_change(entry, 1'b1, first, last, frame_edge, "of the BIST_START frame", "end of a run");
        expect_irq_count(entry + 1, "end of a run");
        expect_bist_done(11'h001, "BIST_STATUS after a run of ring 0");

        // Bit 1 masks the level only
        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h0);
        wait_irq(1'b0, 8, "BIST complete with IRQ_ENABLE clear");
        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h2);
        wait_irq(1'b1, 8, "BIST complete with IRQ_ENABLE bit 1 set again");

        // END OF A RUN WITH BIT 1 CLEAR
        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h0);
        wait_irq(1'b0, 8, "IRQ_ENABLE cleared before a run");
        entry = irq_changes;
        bist_start(11'h002, request_ns, frame_edge);
        wait_bist_end(request_ns);
        ring_idle(4);
        expect_irq_count(entry, "run with IRQ_ENABLE bit 1 clear");
        expect_bist_done(11'h002, "BIST_STATUS after a run of ring 1");
        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h2);
        wait_irq(1'b1, 8, "IRQ_ENABLE bit 1 set after a masked run");

        // STARTS THAT LEAVE BIST COMPLETE
        entry = irq_changes;
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1);
        reg_refused(1'b1, NODE_BIST, REG_BIST_START, 32'h004, "BIST start with capture enabled");
        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h0);
        reg_write(NODE_BIST, REG_BIST_START, 32'h0);
        reg_write(NODE_BIST, REG_BIST_START, 32'hFFFFF800);
        ring_idle(8);
        reg_expect(NODE_BIST, REG_BIST_STATUS, 32'h0, 32'h80000000, "BIST_STATUS after starts of no engine");
        expect_irq_count(entry, "refused BIST start and starts of no engine");
        expect_irq_level(1'b1, "refused BIST start and starts of no engine");

        // ACCEPTED START, THEN THE END OF ITS RUN
        entry = irq_changes;
        bist_start(11'h004, request_ns, frame_edge);
        ring_idle(1);
        start_window(request_ns, LEVEL_EDGES, first, last);
        expect_irq_change(entry, 1'b0, first, last, frame_edge, "of the BIST_START frame", "start with BIST complete");
        wait_bist_end(request_ns);
        start_window(request_ns, BIST_RUN_EDGES + LEVEL_EDGES, first, last);
        expect_irq_change(entry + 1, 1'b1, first, last, frame_edge, "of the BIST_START frame", "end of the next run");
        expect_irq_count(entry + 2, "start with BIST complete and the end of its run");
        expect_bist_done(11'h004, "BIST_STATUS after a run of ring 2");

        // RST_CORE_N WITH BIST COMPLETE
        entry = irq_changes;
        @(negedge clk_ring);
        #37.0;
        event_ns = $realtime;
        core_reset_pulse(CORE_RESET_NS);
        ring_idle(4);
        first = edge_after(1'b1, event_ns, 1'b1) + 1;
        last = edge_after(1'b1, event_ns, 1'b0) + 2;
        expect_irq_change(entry, 1'b0, first, last, edge_after(1'b1, event_ns, 1'b0) - 1, "after the assertion",
                          "rst_core_n with BIST complete");
        reg_expect(NODE_CHIP, REG_IRQ_ENABLE, 32'h1, 32'hFFFFFFFF, "IRQ_ENABLE after rst_core_n");
        reg_expect(NODE_BIST, REG_BIST_STATUS, 32'h0, 32'hFFFFFFFF, "BIST_STATUS after rst_core_n");
        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h2);
        ring_idle(8);
        expect_irq_count(entry + 1, "IRQ_ENABLE bit 1 set after rst_core_n");

        // RST_ADC_N DURING A RUN
        entry = irq_changes;
        bist_start(11'h100, request_ns, frame_edge);
        wait_until(request_ns + RUN_MIDDLE_NS);
        adc_reset_pulse(ADC_RESET_NS);
        wait_bist_end(request_ns);
        start_window(request_ns, BIST_RUN_EDGES + LEVEL_EDGES, first, last);
        expect_irq_change(entry, 1'b1, first, last, frame_edge, "of the BIST_START frame", "run across rst_adc_n");
        expect_irq_count(entry + 1, "run across rst_adc_n");
        reg_expect(NODE_CHIP, REG_IRQ_ENABLE, 32'h2, 32'hFFFFFFFF, "IRQ_ENABLE after rst_adc_n");
        expect_bist_done(11'h100, "BIST_STATUS after a replica run across rst_adc_n");

        // RST_ADC_N WITH BIST COMPLETE
        entry = irq_changes;
        adc_reset_pulse(ADC_RESET_NS);
        ring_idle(8);
        expect_irq_count(entry, "rst_adc_n with BIST complete");
        expect_irq_level(1'b1, "rst_adc_n with BIST complete");

        // RST_CORE_N DURING A RUN
        // Bit 1 is set again at once after the reset, so that a run which went on would show.
        entry = irq_changes;
        bist_start(11'h200, request_ns, frame_edge);
        ring_idle(1);
        start_window(request_ns, LEVEL_EDGES, first, last);
        expect_irq_change(entry, 1'b0, first, last, frame_edge, "of the BIST_START frame", "start before rst_core_n");
        wait_until(request_ns + RUN_MIDDLE_NS);
        core_reset_pulse(CORE_RESET_NS);
        ring_idle(4);
        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h2);
        reg_expect(NODE_BIST, REG_BIST_STATUS, 32'h0, 32'hFFFFFFFF, "BIST_STATUS after rst_core_n during a run");
        wait_bist_end(request_ns);
        ring_idle(4);
        expect_irq_count(entry + 1, "run cut by rst_core_n");
        reg_expect(NODE_BIST, REG_BIST_STATUS, 32'h0, 32'hFFFFFFFF, "BIST_STATUS when the cut run would have ended");

        // RST_RING_N DURING A RUN
        entry = irq_changes;
        bist_start(11'h400, request_ns, frame_edge);
        wait_until(request_ns + RUN_MIDDLE_NS);
        @(negedge clk_ring);
        rst_ring_n = 1'b0;
        #(RING_RESET_NS);
        rst_ring_n = 1'b1;
        wait_bist_end(request_ns);
        start_window(request_ns, BIST_RUN_EDGES + LEVEL_EDGES, first, last);
        expect_irq_change(entry, 1'b1, first, last, frame_edge, "of the BIST_START frame", "run across rst_ring_n");
        expect_irq_count(entry + 1, "run across rst_ring_n");
        reg_expect(NODE_CHIP, REG_IRQ_ENABLE, 32'h2, 32'hFFFFFFFF, "IRQ_ENABLE after rst_ring_n");
        expect_bist_done(11'h400, "BIST_STATUS after a run across rst_ring_n");

        // RST_RING_N WITH BIST COMPLETE
        entry = irq_changes;
        @(negedge clk_ring);
        #23.0;
        rst_ring_n = 1'b0;
        #1.0;
        expect_irq_level(1'b0, "1 ns into rst_ring_n");
        #(RING_RESET_NS - 1.0);
        rst_ring_n = 1'b1;
        event_ns = $realtime;
        ring_idle(8);
        first = edge_after(1'b1, event_ns, 1'b1) + 3;
        last = edge_after(1'b1, event_ns, 1'b0) + 4;
        expect_irq_change(entry + 1, 1'b1, first, last, edge_after(1'b1, event_ns, 1'b0) - 1, "after the release",
                          "rst_ring_n with BIST complete");
        expect_irq_count(entry + 2, "rst_ring_n with BIST complete");
        reg_expect(NODE_CHIP, REG_IRQ_ENABLE, 32'h2, 32'hFFFFFFFF, "IRQ_ENABLE after rst_ring_n");
    endtask

    // RUN: LAP
    // The impulse case of the peak run follows 65,000 samples of silence, so the peak of channel c
    // lies at lag 65,533 + c modulo 2^16, and channel 3 peaks at lag 0. No pass runs before the
    // enable, so the lag expected after rst_core_n is still 1 when the first pass starts at lag
    // 65,467 (d = -9).
    localparam int LAP_SILENT_SAMPLES = 65000;
    localparam int LAP_ENABLE_SAMPLE  = 65466;
    localparam int LAP_WINDOW_START   = 65476;
    localparam int LAP_WINDOW_LENGTH  = 90;     // lags 65,476 to 65,535 and 0 to 29

    task automatic run_lap();
        logic [31:0] expected [0:47];
        logic [23:0] peak_time;
        string       name [0:47];
        logic [31:0] value;
        int          index;
        int          restarts;
        int          lap_pass;

        watchdog_ns = 100.0e6;
        read_lanes();
        impulse_setup();
        stream_lead = 32 * LAP_SILENT_SAMPLES;

        // Silence at one word a cycle, array off
        stream_to_sample(0, LAP_ENABLE_SAMPLE, 1'b1);
        reg_expect(NODE_CORRELATOR, REG_ARRAY_STATUS, 32'h4, 32'hFFFF0007,
                   "before the enable: no pass since the reset");
        reg_write(NODE_PEAK, REG_WINDOW_START, LAP_WINDOW_START);
        reg_write(NODE_PEAK, REG_WINDOW_LENGTH, LAP_WINDOW_LENGTH);
        reg_write(NODE_PEAK, REG_THRESHOLD, 32'd1000);

        // Enable and arm at the nominal cadence
        // The next sample is 12.5 us away and the first pass three samples later, so the enable
        // takes T = 65,466 and the arm comes ahead of the first result.
        stream_start(stream_next, 32 * LAP_SILENT_SAMPLES + words_to_sample(IMPULSE_LAST_SAMPLE), 1'b0);
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1);
        arm("armed after the enable at sample 65,466");
        sample_index(index, restarts);
        if (index - LAP_ENABLE_SAMPLE >= lanes)
            error($sformatf("search armed at sample %0d, after the first pass could start", index));

        // First pass
        wait_passes(1, 100, "first pass after the enable at sample 65,466");
        check_pass_lag(LAP_ENABLE_SAMPLE, 0, "first pass after the enable at sample 65,466");
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h1, 32'hFFFFFFFF, "first pass ahead of the window: armed");
        expect_irq_level(1'b0, "first pass ahead of the window");

        // Pass across the lap
        lap_pass = (65536 - LAP_ENABLE_SAMPLE + lanes - 1) / lanes;
        wait_passes(lap_pass, 200, "pass across the lap");
        check_pass_lag(LAP_ENABLE_SAMPLE, 0, "pass across the lap");
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h1, 32'hFFFFFFFF, "pass across the lap: armed, none closed");
        expect_irq_level(1'b0, "pass across the lap");

        // Close after lag 29
        wait_ready("search across the lap");
        reg_read(NODE_CORRELATOR, REG_PASS_LAG, value);
        if (16'(value[15:0] - 16'd30) > 16'd32)
            error($sformatf("search across the lap: ready with PASS_LAG %0d, before lag 30", value[15:0]));
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'hFFFF0002, 32'hFFFF0006, "search across the lap: all closed");
        check_pass_lag(LAP_ENABLE_SAMPLE, 0, "search across the lap, after ready");

        // Peaks, each at f = -14 as in the replaced candidate
        for (int i = 0; i < 16; i++) begin
            peak_time = 24'(16'(65533 + i / 2) * 256 - 14);
            burst_sent[i] = frame_bits(1'b0, NODE_PEAK, REG_PEAK_TIME + i, 32'h0);
            name[i] = $sformatf("PEAK_TIME %0d", i);
            expected[i] = {8'h80, peak_time};
            burst_sent[16 + i] = frame_bits(1'b0, NODE_PEAK, REG_PEAK_LEVEL + i, 32'h0);
            name[16 + i] = $sformatf("PEAK_LEVEL %0d", i);
            expected[16 + i] = 32'h80000000 | 32'd2723;
        end
        for (int c = 0; c < 8; c++) begin
            peak_time = 24'(16'(65533 + c) * 256 - 14);
            burst_sent[32 + c] = frame_bits(1'b0, NODE_PEAK, REG_ARRIVAL + c, 32'h0);
            name[32 + c] = $sformatf("ARRIVAL %0d", c);
            expected[32 + c] = {8'h80, peak_time};
            burst_sent[40 + c] = frame_bits(1'b0, NODE_PEAK, REG_TIME_SCALE + c, 32'h0);
            name[40 + c] = $sformatf("TIME_SCALE %0d", c);
            expected[40 + c] = 32'h80000000;
        end
        host_burst(48, "results across the lap");
        for (int i = 0; i < 48; i++)
            if (burst_ack[i] !== 1'b1 || burst_value[i] !== expected[i])
                error($sformatf("search across the lap: %s reads %h, expected %h", name[i], burst_value[i],
                                expected[i]));
    endtask

    // RUN: LAP PASSED
    // The search is armed at sample 39,455 and its window, lags 41,455 to 42,783, goes by with the
    // array off. The array is enabled at sample 4,571 of the next lap, so the first pass takes lags
    // 4,572 to 4,574 with lag 1 still expected, and skips 65,536 + 4,571 lags. Counted back from the
    // pass without wrapping, the window lies 27,325 to 28,653 lags behind it, inside the 32,767 that
    // count, and the pass must abort. Taken modulo 2^16, the skip would hold only 4,571 lags, all
    // after the window, and every window would close at once with no peak.
    localparam int LAP_PASSED_ARM_SAMPLE    = 39455;
    localparam int LAP_PASSED_WINDOW_START  = 41455;
    localparam int LAP_PASSED_WINDOW_LENGTH = 1329;     // lags 41,455 to 42,783
    localparam int LAP_PASSED_ENABLE_SAMPLE = 4571;     // 70,107 samples after the reset
    localparam int LAP_PASSED_LAST_SAMPLE   = 65536 + LAP_PASSED_ENABLE_SAMPLE + 16;

    task automatic run_lap_passed();
        int index;
        int restarts;
        int restarts_at_arm;

        watchdog_ns = 110.0e6;
        read_lanes();
        impulse_setup();
        stream_lead = words_to_sample(LAP_PASSED_LAST_SAMPLE);
        reg_expect(NODE_CHIP, REG_IRQ_ENABLE, 32'h1, 32'hFFFFFFFF, "IRQ_ENABLE before the arm");

        // Arm 2,000 samples ahead of the window, array off
        stream_to_sample(0, LAP_PASSED_ARM_SAMPLE, 1'b1);
        reg_write(NODE_PEAK, REG_WINDOW_START, LAP_PASSED_WINDOW_START);
        reg_write(NODE_PEAK, REG_WINDOW_LENGTH, LAP_PASSED_WINDOW_LENGTH);
        arm("armed at sample 39,455 with the array off");
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h1, 32'hFFFFFFFF, "armed at sample 39,455: armed, none closed");
        sample_index(index, restarts_at_arm);
        if (index != LAP_PASSED_ARM_SAMPLE)
            error($sformatf("search armed at sample %0d, not %0d", index, LAP_PASSED_ARM_SAMPLE));

        // Window and lap go by at one word a cycle
        // A stream restart would abort the search as well, so the restart count must not move.
        stream_start(stream_next, words_to_sample(65536 + LAP_PASSED_ENABLE_SAMPLE), 1'b1);
        stream_wait_end();
        ring_idle(2);
        sample_index(index, restarts);
        if (index != LAP_PASSED_ENABLE_SAMPLE)
            error($sformatf("stream stopped at sample %0d of the next lap, not %0d", index, LAP_PASSED_ENABLE_SAMPLE));
        if (restarts != restarts_at_arm)
            error($sformatf("%0d stream restarts while the search was armed", 16'(restarts - restarts_at_arm)));
        reg_expect(NODE_CORRELATOR, REG_ARRAY_STATUS, 32'h4, 32'hFFFF0007,
                   "before the enable: no pass since the reset");
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h1, 32'hFFFFFFFF, "window gone by with the array off: armed");
        expect_irq_level(1'b0, "window gone by with the array off");

        // Enable at the nominal cadence
        // The next sample is 12.5 us away, so a read after the enable still shows the sample that
        // the enable took as T.
        stream_start(stream_next, words_to_sample(LAP_PASSED_LAST_SAMPLE), 1'b0);
        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1);
        sample_index(index, restarts);
        if (index != LAP_PASSED_ENABLE_SAMPLE)
            error($sformatf("array enabled by sample %0d, not at %0d", index, LAP_PASSED_ENABLE_SAMPLE));

        // First pass aborts
        wait_passes(1, 100, "first pass after the enable at sample 4,571");
        check_pass_lag(LAP_PASSED_ENABLE_SAMPLE, 0, "first pass after the enable at sample 4,571");
        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h4, 32'hFFFFFFFF,
                   "first pass a lap after the window: aborted, none closed");
        expect_aborted("first pass a lap after the window");
    endtask

    // MAIN
    // Each run has its own initial block, which keeps the simulator's code for each
    // scenario apart.
    logic started;

    initial begin
        errors = 0;
        lanes = 4;
        queue_last = 0;
        started = 1'b0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        $display("run %s", test_name);
        power_up();
        started = 1'b1;
        if (test_name != "workload" && test_name != "peak" && test_name != "ring" && test_name != "bist" &&
            test_name != "gain" && test_name != "resets" && test_name != "restart" && test_name != "irq" &&
            test_name != "lap" && test_name != "lap_passed") begin
            error($sformatf("unknown test %s", test_name));
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "workload") begin
            run_workload();
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "peak") begin
            run_peak();
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "ring") begin
            run_ring();
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "bist") begin
            run_bist();
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "gain") begin
            run_gain();
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "resets") begin
            run_resets();
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "restart") begin
            run_restart();
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "irq") begin
            run_irq();
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "lap") begin
            run_lap();
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "lap_passed") begin
            run_lap_passed();
            finish_run();
        end
    end

endmodule
