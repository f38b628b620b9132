// Four-state run from an unknown state through all three resets at their minimum lengths.
`timescale 1ns / 1ps

module reset_x_tb;

    // TIMING OF THE BOARD
    localparam real CORE_PERIOD_NS = 8.695;
    localparam real ADC_PERIOD_NS  = 40.0;
    localparam real RING_PERIOD_NS = 100.0;
    localparam real CORE_RESET_NS  = 400.0;
    localparam real ADC_RESET_NS   = 160.0;
    localparam real RING_RESET_NS  = 400.0;
    localparam real ASSERT_NS      = 53.3;      // off every clock edge
    localparam real WATCH_NS       = 20000.0;
    localparam int  FRAME_BITS     = 64;        // ring frame after the resets, as long as a whole frame and its gap

    // PINS
    logic        clk_core;
    logic        clk_adc;
    logic        clk_ring;
    logic        rst_core_n;
    logic        rst_adc_n;
    logic        rst_ring_n;
    logic        ring_sdi;
    logic        ring_sfr;
    wire  [3:0]  scan_out;
    wire         adc_gain_stb;
    wire  [2:0]  adc_gain_ch;
    wire  [1:0]  adc_gain;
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
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (4'h0),
        .scan_out     (scan_out),
        .adc_data     (16'h0000),
        .adc_chan     (3'd0),
        .adc_valid    (1'b0),
        .adc_ovr      (1'b0),
        .adc_gain_stb (adc_gain_stb),
        .adc_gain_ch  (adc_gain_ch),
        .adc_gain     (adc_gain),
        .ring_sdi     (ring_sdi),
        .ring_sfr     (ring_sfr),
        .ring_sdo     (ring_sdo),
        .ring_sfo     (ring_sfo),
        .ring_irq     (ring_irq)
    );

    // CLOCKS
    // The three clocks start at unrelated phases, since they are asynchronous on the board.
    initial begin
        clk_core = 1'b0;
        #1.3;
        forever #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
    end

    initial begin
        clk_adc = 1'b0;
        #7.1;
        forever #(ADC_PERIOD_NS / 2) clk_adc = ~clk_adc;
    end

    initial begin
        clk_ring = 1'b0;
        #23.9;
        forever #(RING_PERIOD_NS / 2) clk_ring = ~clk_ring;
    end

    // WATCH
    bit checking;
    bit ending;     // looks once more at every signal before the summary
    int errors;
    int watched;
    int gates_watched;

    function automatic void unknown(input string name, input string value);
        errors++;
        if (errors <= 30)
            $display("RESET ERROR at %0.1f ns: %s is %s", $realtime, name, value);
    endfunction

`define WATCH(signal) \
    initial watched++; \
    always @(signal or checking or ending) \
        if (checking && $isunknown(signal)) \
            unknown(`"signal`", $sformatf("%b", signal));

    // Outputs
    `WATCH(adc_gain_stb)
    `WATCH(adc_gain_ch)
    `WATCH(adc_gain)
    `WATCH(ring_sdo)
    `WATCH(ring_sfo)
    `WATCH(ring_irq)
    `WATCH(scan_out)

`ifndef NETLIST
    // Resets and far-side clears
    `WATCH(dut.u_core.core_rst_n)
    `WATCH(dut.u_core.adc_rst_n)
    `WATCH(dut.u_core.ring_rst_n)
    `WATCH(dut.u_core.core_adc_down)
    `WATCH(dut.u_core.core_ring_down)
    `WATCH(dut.u_core.adc_core_down)
    `WATCH(dut.u_core.ring_core_down)

    // ADC front end and FIFO
    `WATCH(dut.u_core.u_adc_frontend.running)
    `WATCH(dut.u_core.u_adc_frontend.broadcast)
    `WATCH(dut.u_core.u_adc_frontend.apply)
    `WATCH(dut.u_core.u_adc_frontend.cmd1_valid)
    `WATCH(dut.u_core.u_adc_frontend.cmd3_valid)
    `WATCH(dut.u_core.u_adc_frontend.gain_codes)
    `WATCH(dut.u_core.fifo_wr_en)
    `WATCH(dut.u_core.fifo_full)
    `WATCH(dut.u_core.fifo_rd_en)
    `WATCH(dut.u_core.fifo_empty)
    `WATCH(dut.u_core.u_fifo.wr_bin)
    `WATCH(dut.u_core.u_fifo.rd_bin)
    `WATCH(dut.u_core.u_fifo.wr_gray)
    `WATCH(dut.u_core.u_fifo.rd_gray)

    // Configuration handshake and capture
    `WATCH(dut.u_core.config_req)
    `WATCH(dut.u_core.config_ack)
    `WATCH(dut.u_core.u_capture.config_pending)
    `WATCH(dut.u_core.u_capture.enabled)
    `WATCH(dut.u_core.u_capture.synced)
    `WATCH(dut.u_core.u_capture.fill_count)
    `WATCH(dut.u_core.ring_wr_en)
    `WATCH(dut.u_core.sample_index)
    `WATCH(dut.u_core.sample_strobe)
    `WATCH(dut.u_core.stream_restart)

    // Register ring handshakes
    `WATCH(dut.u_core.reg1_req)
    `WATCH(dut.u_core.reg2_req)
    `WATCH(dut.u_core.reg3_req)
    `WATCH(dut.u_core.reg4_req)
    `WATCH(dut.u_core.reg5_req)
    `WATCH(dut.u_core.reg1_done)
    `WATCH(dut.u_core.reg2_done)
    `WATCH(dut.u_core.reg3_done)
    `WATCH(dut.u_core.reg4_done)
    `WATCH(dut.u_core.reg5_done)

    // Correlator, peak and phase
    `WATCH(dut.u_core.capture_enabled)
    `WATCH(dut.u_core.array_enabled)
    `WATCH(dut.u_core.array_busy)
    `WATCH(dut.u_core.replica_loaded)
    `WATCH(dut.u_core.ring_rd_en)
    `WATCH(dut.u_core.u_correlator.counting)
    `WATCH(dut.u_core.u_correlator.step)
    `WATCH(dut.u_core.result_valid)
    `WATCH(dut.u_core.peak_rd_req)
    `WATCH(dut.u_core.peak_rd_grant)
    `WATCH(dut.u_core.peak_rd_valid)
    `WATCH(dut.u_core.phase_start)
    `WATCH(dut.u_core.phase_clear)
    `WATCH(dut.u_core.phase_done)
    `WATCH(dut.u_core.result_ready)
    `WATCH(dut.u_core.result_aborted)

    // BIST and memory enables
    `WATCH(dut.u_core.bist_busy)
    `WATCH(dut.u_core.bist_clear)
    `WATCH(dut.u_core.bist_start)
    `WATCH(dut.u_core.bist_engine_busy)
    `WATCH(dut.u_core.bist_done)
    `WATCH(dut.u_core.u_ring_0.u_sram.macro_men)
    `WATCH(dut.u_core.u_ring_0.u_sram.macro_bist_men)
    `WATCH(dut.u_core.u_ring_0.u_sram.bist_en_q)
    `WATCH(dut.u_core.u_ring_7.u_sram.macro_men)
    `WATCH(dut.u_core.u_ring_7.u_sram.macro_bist_men)
    `WATCH(dut.u_core.u_ring_7.u_sram.bist_en_q)
    `WATCH(dut.u_core.u_correlator.u_replica.u_sram.macro_men)
    `WATCH(dut.u_core.u_correlator.u_replica.u_sram.macro_bist_men)
    `WATCH(dut.u_core.u_correlator.u_replica.u_sram.bist_en_q)
    `WATCH(dut.u_core.u_correlator.u_result_up.u_sram.macro_men)
    `WATCH(dut.u_core.u_correlator.u_result_up.u_sram.macro_bist_men)
    `WATCH(dut.u_core.u_correlator.u_result_up.u_sram.bist_en_q)
    `WATCH(dut.u_core.u_correlator.u_result_dn.u_sram.macro_men)
    `WATCH(dut.u_core.u_correlator.u_result_dn.u_sram.macro_bist_men)
    `WATCH(dut.u_core.u_correlator.u_result_dn.u_sram.bist_en_q)
`endif

    // SCAN OUTPUTS
    // With +scan_out_low the scan outputs must also read 0 in functional mode, where the chains' last flops
    // (register ring node counters) move with the ring frame.
    bit scan_out_low;
    int scan_out_errors;

    initial scan_out_low = $test$plusargs("scan_out_low");

    always @(scan_out or checking or ending)
        if (checking && scan_out_low && scan_out !== 4'b0000) begin
            scan_out_errors++;
            if (scan_out_errors <= 10)
                $display("RESET ERROR at %0.1f ns: scan_out is %b, not 0000 in functional mode", $realtime, scan_out);
        end

    // RING FRAME
    // One frame of zeros once the nodes can accept one, so that every node's bit counter runs.
    initial begin
        ring_sdi = 1'b0;
        ring_sfr = 1'b0;
        wait (checking);
        repeat (4) @(negedge clk_ring);
        $display("RESET FRAME ring_sfr high for %0d clk_ring cycles from %0.1f ns", FRAME_BITS, $realtime);
        ring_sfr = 1'b1;
        repeat (FRAME_BITS) @(negedge clk_ring);
        ring_sfr = 1'b0;
    end

    // RUN
    // Every register starts unknown. The resets go low together and each rises after its own
    // minimum length, and the watch starts once the last one has risen.
    initial begin
        rst_core_n = 1'b1;
        rst_adc_n = 1'b1;
        rst_ring_n = 1'b1;
        #(ASSERT_NS);
        rst_core_n = 1'b0;
        rst_adc_n = 1'b0;
        rst_ring_n = 1'b0;
        fork
            #(CORE_RESET_NS) rst_core_n = 1'b1;
            #(ADC_RESET_NS) rst_adc_n = 1'b1;
            #(RING_RESET_NS) rst_ring_n = 1'b1;
        join
        checking = 1'b1;
        #(WATCH_NS);
        ending = 1'b1;
        #1;
        $display("RESET watched %0d signals and %0d clock gates for %0.0f ns", watched, gates_watched, WATCH_NS);
        if (scan_out_low)
            $display("RESET scan_out checked for 0000 with %0d errors", scan_out_errors);
        errors += scan_out_errors;
        if (errors == 0)
            $display("RESET PASS");
        else
            $error("RESET FAIL %0d unknown values", errors);
        $finish;
    end

endmodule

// Every clock gate cell in the design, RTL or netlist, must give a known clock while the watch runs.
module reset_x_gate_watch (
    input wire GCLK
);

    initial reset_x_tb.gates_watched++;

    always @(GCLK or reset_x_tb.checking or reset_x_tb.ending)
        if (reset_x_tb.checking && $isunknown(GCLK))
            reset_x_tb.unknown($sformatf("%m.GCLK"), $sformatf("%b", GCLK));

endmodule

bind sg13g2_slgcp_1 reset_x_gate_watch u_reset_x_watch (.GCLK(GCLK));
