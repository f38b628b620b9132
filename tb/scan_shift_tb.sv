// Scan shift of a pseudo-random pattern through every chain of a netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int  CHAINS    = 4;
    localparam real PERIOD_NS = 40.0;
    localparam int  EXTRA     = 64;     // bits shifted beyond two chain lengths

    // PINS
    logic        clk;
    logic        rst_n;
    logic        test_mode;
    logic        scan_en;
    logic [3:0]  scan_in;
    wire  [3:0]  scan_out;
    wire         adc_gain_stb;
    wire  [2:0]  adc_gain_ch;
    wire  [1:0]  adc_gain;
    wire         ring_sdo;
    wire         ring_sfo;
    wire         ring_irq;

    // All three clock pads take one shift clock, as on the tester.
    abaya_bf dut (
        .clk_core     (clk),
        .clk_adc      (clk),
        .clk_ring     (clk),
        .rst_core_n   (rst_n),
        .rst_adc_n    (rst_n),
        .rst_ring_n   (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .adc_data     (16'h0000),
        .adc_chan     (3'd0),
        .adc_valid    (1'b0),
        .adc_ovr      (1'b0),
        .adc_gain_stb (adc_gain_stb),
        .adc_gain_ch  (adc_gain_ch),
        .adc_gain     (adc_gain),
        .ring_sdi     (1'b0),
        .ring_sfr     (1'b0),
        .ring_sdo     (ring_sdo),
        .ring_sfo     (ring_sfo),
        .ring_irq     (ring_irq)
    );

    initial clk = 1'b0;
    always #(PERIOD_NS / 2) clk = ~clk;

    // PATTERN
    // Each chain gets its own stream from a 16-bit LFSR, so a chain that is one flop short or long, or
    // that carries another chain's bits, disagrees within a few bits. +pattern=alternating shifts 0101
    // into every chain instead, which toggles every flop in every cycle, the worst case of a tester.
    int    length [CHAINS];
    int    cycles;
    logic  pattern [CHAINS][$];
    string pattern_kind;

    // ACTIVITY DUMP
    // +vcd=FILE dumps the nets of the netlist over the last +vcd_cycles shift cycles, once every flop
    // carries the pattern. The dump starts and ends on a falling clock edge, so that it spans whole cycles.
    string   vcd_file;
    int      vcd_cycles;
    bit      vcd_wanted;
    realtime vcd_start;

    function automatic logic [15:0] lfsr_step(input logic [15:0] state);
        return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    endfunction

    // RUN
    int errors;
    int checked [CHAINS];

    initial begin
        logic [15:0] state [CHAINS];

        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1)
                $fatal(1, "SCAN ERROR no +chain_length_%0d given", chain);
            cycles = 2 * length[chain] + EXTRA > cycles ? 2 * length[chain] + EXTRA : cycles;
            state[chain] = 16'hACE1 + 16'(chain * 4099);
        end

        if (!$value$plusargs("pattern=%s", pattern_kind))
            pattern_kind = "random";
        if (pattern_kind != "random" && pattern_kind != "alternating")
            $fatal(1, "SCAN ERROR unknown +pattern=%s", pattern_kind);
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int bit_index = 0; bit_index < cycles; bit_index++) begin
                pattern[chain].push_back(pattern_kind == "alternating" ? logic'(bit_index % 2) : state[chain][0]);
                state[chain] = lfsr_step(state[chain]);
            end
        end

        vcd_wanted = $value$plusargs("vcd=%s", vcd_file);
        if (!$value$plusargs("vcd_cycles=%d", vcd_cycles))
            vcd_cycles = 200;
        for (int chain = 0; chain < CHAINS; chain++)
            if (vcd_wanted && (vcd_cycles < 1 || cycles - vcd_cycles < length[chain]))
                $fatal(1, "SCAN ERROR +vcd_cycles=%0d does not fit behind the fill of chain %0d", vcd_cycles, chain);

        // A reset pulse in test mode clears every flop, since the reset pins reach the flops directly.
        test_mode = 1'b1;
        scan_en = 1'b1;
        scan_in = 4'h0;
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // SHIFT
        // Bit n is driven before rising edge n + 1 and is expected at scan_out after rising edge
        // n + length, sampled at the falling edge that follows.
        errors = 0;
        for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
            if (vcd_wanted && edge_index == cycles - vcd_cycles + 1) begin
                $dumpfile(vcd_file);
                $dumpvars(1, dut);
                vcd_start = $realtime;
            end
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = pattern[chain][edge_index - 1];
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edge_index < length[chain])
                    continue;
                checked[chain]++;
                if (scan_out[chain] !== pattern[chain][edge_index - length[chain]]) begin
                    errors++;
                    if (errors <= 20)
                        $display("SCAN ERROR chain %0d after %0d edges: scan_out %b, expected %b",
                                 chain, edge_index, scan_out[chain], pattern[chain][edge_index - length[chain]]);
                end
            end
        end

        // The last values are written again at the end, so that the dump's last time closes the window.
        if (vcd_wanted) begin
            $dumpall;
            $dumpflush;
            $display("SCAN VCD %s pattern %s cycles %0d from %0.3f ns to %0.3f ns", vcd_file, pattern_kind,
                     vcd_cycles, vcd_start, $realtime);
        end

        for (int chain = 0; chain < CHAINS; chain++)
            $display("SCAN CHAIN %0d length %0d checked %0d bits", chain, length[chain], checked[chain]);
        if (errors == 0)
            $display("SCAN PASS");
        else
            $error("SCAN FAIL %0d mismatches", errors);
        $finish;
    end

endmodule
