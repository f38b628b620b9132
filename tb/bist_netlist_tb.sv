// Every BIST engine of a netlist started and read back over the register ring, with one SRAM data bit stuck on request.
`timescale 1ns / 1ps

module bist_netlist_tb;

    // REGISTER MAP
    localparam int NODE_CHIP       = 0;
    localparam int NODE_BIST       = 5;
    localparam int REG_ID          = 0;
    localparam int REG_IRQ_ENABLE  = 3;
    localparam int REG_BIST_START  = 0;
    localparam int REG_BIST_STATUS = 1;

    // ENGINES
    localparam int          ENGINES        = 11;
    localparam logic [10:0] ALL_ENGINES    = 11'h7FF;
    localparam int          MARCH_READS    = 2 * 5 * 512;   // March C- on both backgrounds
    localparam int          MARCH_WRITES   = 2 * 5 * 512;

    string engine_name [ENGINES] = '{"u_ring_0", "u_ring_1", "u_ring_2", "u_ring_3", "u_ring_4", "u_ring_5",
                                     "u_ring_6", "u_ring_7", "u_replica", "u_result_up", "u_result_dn"};

    // One data output bit of the macro is forced for the whole run. Each background reads every
    // bit both as 0 and as 1, so either value must be caught.
    localparam int   STUCK_BIT [ENGINES]   = '{3, 12, 21, 30, 5, 14, 23, 31, 9, 40, 63};
    localparam logic STUCK_VALUE [ENGINES] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};

    // TIMING OF THE BOARD
    localparam real CORE_PERIOD_NS = 8.695;
    localparam real ADC_PERIOD_NS  = 40.0;
    localparam real RING_PERIOD_NS = 100.0;
    localparam real CORE_RESET_NS  = 400.0;
    localparam real ADC_RESET_NS   = 160.0;
    localparam real RING_RESET_NS  = 400.0;
    localparam int  FRAME_BITS     = 59;
    localparam int  POLL_GAP_BITS  = 20;
    localparam int  POLLS          = 60;
    localparam real WATCHDOG_NS    = 1.0e6;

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
    initial begin
        clk_core = 1'b0;
        #1.3;
        forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
    end

    initial begin
        clk_adc = 1'b0;
        #5.7;
        forever #(ADC_PERIOD_NS / 2.0) clk_adc = ~clk_adc;
    end

    initial begin
        clk_ring = 1'b0;
        #13.1;
        forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
    end

    // ERRORS
    int errors;

    function automatic void error(input string message);
        errors++;
        if (errors <= 30)
            $display("BIST ERROR at %0.0f ns: %s", $realtime, message);
    endfunction

    initial begin
        #(WATCHDOG_NS);
        $fatal(1, "BIST ERROR watchdog: the run is still going at %0.0f ns", $realtime);
    end

    // STUCK BIT
    int stuck;      // engine whose macro has the stuck bit, or -1

    initial begin
        string text;
        stuck = -1;
        if (!$value$plusargs("stuck=%s", text))
            $fatal(1, "BIST ERROR no +stuck given (an engine number or none)");
        if (text != "none") begin
            stuck = text.atoi();
            if (stuck < 0 || stuck >= ENGINES || text != $sformatf("%0d", stuck))
                $fatal(1, "BIST ERROR +stuck=%s names no engine", text);
        end
        case (stuck)
            0:  force dut.\u_core.u_ring_0.u_sram.u_macro .A_DOUT[STUCK_BIT[0]] = STUCK_VALUE[0];
            1:  force dut.\u_core.u_ring_1.u_sram.u_macro .A_DOUT[STUCK_BIT[1]] = STUCK_VALUE[1];
            2:  force dut.\u_core.u_ring_2.u_sram.u_macro .A_DOUT[STUCK_BIT[2]] = STUCK_VALUE[2];
            3:  force dut.\u_core.u_ring_3.u_sram.u_macro .A_DOUT[STUCK_BIT[3]] = STUCK_VALUE[3];
            4:  force dut.\u_core.u_ring_4.u_sram.u_macro .A_DOUT[STUCK_BIT[4]] = STUCK_VALUE[4];
            5:  force dut.\u_core.u_ring_5.u_sram.u_macro .A_DOUT[STUCK_BIT[5]] = STUCK_VALUE[5];
            6:  force dut.\u_core.u_ring_6.u_sram.u_macro .A_DOUT[STUCK_BIT[6]] = STUCK_VALUE[6];
            7:  force dut.\u_core.u_ring_7.u_sram.u_macro .A_DOUT[STUCK_BIT[7]] = STUCK_VALUE[7];
            8:  force dut.\u_core.u_correlator.u_replica.u_sram.u_macro .A_DOUT[STUCK_BIT[8]] = STUCK_VALUE[8];
            9:  force dut.\u_core.u_correlator.u_result_up.u_sram.u_macro .A_DOUT[STUCK_BIT[9]] = STUCK_VALUE[9];
            10: force dut.\u_core.u_correlator.u_result_dn.u_sram.u_macro .A_DOUT[STUCK_BIT[10]] = STUCK_VALUE[10];
            default: ;
        endcase
        if (stuck < 0)
            $display("BIST CASE none: no bit stuck");
        else
            $display("BIST CASE %0d: %s A_DOUT[%0d] stuck at %b", stuck, engine_name[stuck], STUCK_BIT[stuck],
                     STUCK_VALUE[stuck]);
    end

    // BIST PORTS
    // Each macro's counter reports here by its own path.
    int   port_reports;
    int   port_cycles [ENGINES];
    int   port_reads [ENGINES];
    int   port_writes [ENGINES];
    int   port_unknown [ENGINES];
    event report_ports;
    bit   watching;     // set once the resets have ended

    function automatic bit contains(input string text, input string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic void port_result(input string path, input int cycles, input int reads, input int writes,
                                        input int unknown);
        for (int engine = 0; engine < ENGINES; engine++) begin
            if (contains(path, {".", engine_name[engine], ".u_sram.u_macro"})) begin
                port_reports++;
                port_cycles[engine] = cycles;
                port_reads[engine] = reads;
                port_writes[engine] = writes;
                port_unknown[engine] = unknown;
                return;
            end
        end
        error($sformatf("BIST port counter at %s belongs to no engine", path));
    endfunction

    // PIN DELAY
    // The run is meant to be zero delay, so ring_sdo must change in the time step of the clk_ring edge.
    realtime ring_rise;
    realtime sdo_delay;

    initial begin
        ring_rise = 0.0;
        sdo_delay = 0.0;
    end

    always @(posedge clk_ring)
        ring_rise = $realtime;

    always @(ring_sdo)
        if (watching && $realtime - ring_rise > sdo_delay)
            sdo_delay = $realtime - ring_rise;

    // RING
    // Frames go out at the falling edge of clk_ring and come back on ring_sfo, which is sampled at
    // the falling edge too.
    int          rx_count;
    logic [63:0] rx_bits;
    int          rx_bit_count;
    logic [63:0] rx_frame;
    int          rx_length;

    initial begin
        rx_count = 0;
        rx_bits = 64'h0;
        rx_bit_count = 0;
        ring_sdi = 1'b0;
        ring_sfr = 1'b0;
    end

    always @(negedge clk_ring) begin
        if (ring_sfo === 1'b1) begin
            if (rx_bit_count < 64)
                rx_bits[rx_bit_count] <= ring_sdo;
            rx_bit_count <= rx_bit_count + 1;
        end else if (rx_bit_count != 0) begin
            rx_frame <= rx_bits;
            rx_length <= rx_bit_count;
            rx_count <= rx_count + 1;
            rx_bits <= 64'h0;
            rx_bit_count <= 0;
        end
    end

    task automatic ring_idle(input int bits);
        repeat (bits) @(negedge clk_ring);
    endtask

    task automatic ring_access(input logic write, input int node, input int register, input logic [31:0] data,
                               output logic ack, output logic [31:0] value);
        logic [58:0] sent;
        int          index;
        int          waited;
        string       what;

        what = $sformatf("%s node %0d register %0d", write ? "write" : "read", node, register);
        sent = '0;
        sent[0] = write;
        for (int i = 0; i < 3; i++)
            sent[1 + i] = node[2 - i];
        for (int i = 0; i < 6; i++)
            sent[4 + i] = register[5 - i];
        for (int i = 0; i < 32; i++)
            sent[18 + i] = data[31 - i];

        // Send
        index = rx_count;
        for (int i = 0; i < FRAME_BITS; i++) begin
            @(negedge clk_ring);
            ring_sfr = 1'b1;
            ring_sdi = sent[i];
        end
        @(negedge clk_ring);
        ring_sfr = 1'b0;
        ring_sdi = 1'b0;

        // Return
        waited = 0;
        while (rx_count <= index && waited < 40) begin
            @(negedge clk_ring);
            waited++;
        end
        ack = 1'b0;
        value = 32'hx;
        if (rx_count <= index) begin
            error($sformatf("%s: no frame came back", what));
            return;
        end
        for (int i = 0; i < 32; i++)
            value[31 - i] = rx_frame[18 + i];
        ack = rx_frame[58];
        if (rx_length != FRAME_BITS)
            error($sformatf("%s: the frame came back with %0d bits", what, rx_length));
        if (rx_frame[9:0] !== sent[9:0] || rx_frame[17:10] !== 8'h0 || rx_frame[57:50] !== 8'h0)
            error($sformatf("%s: command or gap bits came back as %b", what, rx_frame[58:0]));
        if (ack !== 1'b1)
            error($sformatf("%s: refused (acknowledge %b)", what, ack));
        if (write && value !== data)
            error($sformatf("%s: the data field came back as %h", what, value));
    endtask

    // RUN
    initial begin
        logic        ack;
        logic [31:0] value;
        logic [10:0] expected_failed;
        realtime     started;
        int          polls;

        errors = 0;
        port_reports = 0;

        // Every reset falls just after time 0 and is held for its minimum length.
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
        watching = 1'b1;
        ring_idle(4);

        // Ring up and BIST idle
        ring_access(1'b0, NODE_CHIP, REG_ID, 32'h0, ack, value);
        if (value !== 32'hABAF0302)
            error($sformatf("ID reads %h, expected abaf0302 (revision 2)", value));

        // Only the BIST-complete source drives ring_irq
        ring_access(1'b1, NODE_CHIP, REG_IRQ_ENABLE, 32'h2, ack, value);
        ring_access(1'b0, NODE_CHIP, REG_IRQ_ENABLE, 32'h0, ack, value);
        if (value !== 32'h2)
            error($sformatf("IRQ_ENABLE reads %h, expected 00000002", value));
        if (ring_irq !== 1'b0)
            error($sformatf("ring_irq is %b before any BIST run", ring_irq));
        ring_access(1'b0, NODE_BIST, REG_BIST_STATUS, 32'h0, ack, value);
        if (value !== 32'h0)
            error($sformatf("BIST_STATUS reads %h before the start, expected 00000000", value));

        // Start every engine
        started = $realtime;
        ring_access(1'b1, NODE_BIST, REG_BIST_START, {21'h0, ALL_ENGINES}, ack, value);
        ring_access(1'b0, NODE_BIST, REG_BIST_STATUS, 32'h0, ack, value);
        if (value[31] !== 1'b1)
            error($sformatf("BIST_STATUS reads %h after the start, expected busy", value));
        if (ring_irq !== 1'b0)
            error($sformatf("ring_irq is %b while BIST is busy", ring_irq));

        // Poll until busy clears
        polls = 1;
        while (value[31] !== 1'b0 && polls < POLLS) begin
            ring_idle(POLL_GAP_BITS);
            ring_access(1'b0, NODE_BIST, REG_BIST_STATUS, 32'h0, ack, value);
            polls++;
        end
        $display("BIST STATUS %h after %0d polls, %0.1f us from the start", value, polls,
                 ($realtime - started) / 1000.0);
        if (value[31] !== 1'b0)
            error($sformatf("BIST still busy after %0d polls", polls));

        // The read that saw busy clear came back more than three clk_ring edges after the core took it.
        $display("BIST IRQ ring_irq %b after the run", ring_irq);
        if (ring_irq !== 1'b1)
            error($sformatf("ring_irq is %b after the run with IRQ_ENABLE bit 1 set", ring_irq));

        // Engines
        expected_failed = stuck < 0 ? 11'h0 : 11'h1 << stuck;
        -> report_ports;
        #1;
        if (port_reports != ENGINES)
            error($sformatf("%0d BIST port counters reported, expected %0d", port_reports, ENGINES));
        for (int engine = 0; engine < ENGINES; engine++) begin
            $display("BIST ENGINE %0d %s done %b failed %b enabled %0d cycles reads %0d writes %0d unknown %0d",
                     engine, engine_name[engine], value[engine], value[16 + engine], port_cycles[engine],
                     port_reads[engine], port_writes[engine], port_unknown[engine]);
            if (value[engine] !== 1'b1)
                error($sformatf("engine %0d (%s) not done", engine, engine_name[engine]));
            if (value[16 + engine] !== expected_failed[engine])
                error($sformatf("engine %0d (%s) failed %b, expected %b", engine, engine_name[engine],
                                value[16 + engine], expected_failed[engine]));
            if (port_reads[engine] != MARCH_READS || port_writes[engine] != MARCH_WRITES || port_unknown[engine] != 0)
                error($sformatf("engine %0d (%s) made %0d reads, %0d writes and %0d unknown accesses", engine,
                                engine_name[engine], port_reads[engine], port_writes[engine], port_unknown[engine]));
        end
        if (value[30:27] !== 4'h0 || value[15:11] !== 5'h0)
            error($sformatf("BIST_STATUS %h has bits set outside its fields", value));

`ifdef FUNCTIONAL
        $display("BIST DELAY ring_sdo %0.3f ns after clk_ring at most, functional models", sdo_delay);
`else
        $display("BIST DELAY ring_sdo %0.3f ns after clk_ring at most, timed models", sdo_delay);
`endif
        if (errors == 0)
            $display("BIST PASS");
        else
            $error("BIST FAIL %0d errors", errors);
        $finish;
    end

endmodule

// Counts a macro's cycles with the BIST port selected and the accesses made on it, sampled at the falling
// clock edge, where the engine's outputs have settled.
module bist_port_count (
    input wire clk,
    input wire enable,
    input wire men,
    input wire wen,
    input wire ren
);

    int cycles;
    int reads;
    int writes;
    int unknown;

    initial begin
        cycles = 0;
        reads = 0;
        writes = 0;
        unknown = 0;
    end

    always @(negedge clk) begin
        if (bist_netlist_tb.watching) begin
            if (enable === 1'b1) begin
                cycles++;
                if (men === 1'b1 && wen === 1'b1)
                    writes++;
                else if (men === 1'b1 && ren === 1'b1)
                    reads++;
                else if ($isunknown({men, wen, ren}))
                    unknown++;
            end else if (enable !== 1'b0) begin
                unknown++;
            end
        end
    end

    always @(bist_netlist_tb.report_ports)
        bist_netlist_tb.port_result($sformatf("%m"), cycles, reads, writes, unknown);

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist bist_port_count u_bist_port_count (
    .clk(A_BIST_CLK), .enable(A_BIST_EN), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN));
bind RM_IHPSG13_1P_512x16_c2_bm_bist bist_port_count u_bist_port_count (
    .clk(A_BIST_CLK), .enable(A_BIST_EN), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN));
bind RM_IHPSG13_1P_512x64_c2_bm_bist bist_port_count u_bist_port_count (
    .clk(A_BIST_CLK), .enable(A_BIST_EN), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN));
