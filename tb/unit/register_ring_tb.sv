`timescale 1ns / 1ps

module register_ring_tb #(
    parameter LANES = 3
);

    localparam FRAME_BITS = 59;
    localparam [31:0] ID_VALUE = 32'hABAF_0001 | (LANES << 8);

    // CLOCKS AND RESET PINS
    reg clk_core = 1'b0;
    reg clk_adc = 1'b0;
    reg clk_ring = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_adc_n = 1'b0;
    reg rst_ring_n = 1'b0;
    reg test_mode = 1'b0;

    always #4.3475 clk_core = ~clk_core;
    always #20 clk_adc = ~clk_adc;
    always #50 clk_ring = ~clk_ring;

    // SCOREBOARD
    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $error("check failed: %0s", name);
            end
        end
    endtask

    // DESIGN
    wire core_rst_n;
    wire adc_rst_n;
    wire ring_rst_n;
    wire core_adc_down;
    wire core_ring_down;
    wire adc_core_down;
    wire ring_core_down;

    reset_control u_reset_control (
        .clk_core       (clk_core),
        .clk_adc        (clk_adc),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_adc_n      (rst_adc_n),
        .rst_ring_n     (rst_ring_n),
        .test_mode      (test_mode),
        .core_rst_n     (core_rst_n),
        .adc_rst_n      (adc_rst_n),
        .ring_rst_n     (ring_rst_n),
        .core_adc_down  (core_adc_down),
        .core_ring_down (core_ring_down),
        .adc_core_down  (adc_core_down),
        .ring_core_down (ring_core_down)
    );

    reg        ring_sdi = 1'b0;
    reg        ring_sfr = 1'b0;
    wire       ring_sdo;
    wire       ring_sfo;
    wire       ring_irq;
    reg        result_ready = 1'b0;
    reg        result_aborted = 1'b0;
    reg        replica_loaded = 1'b0;
    reg        capture_enabled = 1'b0;
    reg        array_enabled = 1'b0;
    reg        array_busy = 1'b0;
    reg        bist_busy = 1'b0;
    wire       unit_req [1:5];
    wire       unit_write [1:5];
    wire [5:0] unit_addr [1:5];
    wire [31:0] unit_wdata [1:5];
    reg        unit_done [1:5];
    reg        unit_ok [1:5];
    reg [31:0] unit_rdata [1:5];

    register_ring #(
        .LANES (LANES)
    ) u_register_ring (
        .clk_ring        (clk_ring),
        .ring_rst_n      (ring_rst_n),
        .ring_core_down  (ring_core_down),
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .core_ring_down  (core_ring_down),
        .scan_en         (1'b0),
        .ring_sdi        (ring_sdi),
        .ring_sfr        (ring_sfr),
        .ring_sdo        (ring_sdo),
        .ring_sfo        (ring_sfo),
        .ring_irq        (ring_irq),
        .reg1_req        (unit_req[1]),
        .reg1_write      (unit_write[1]),
        .reg1_addr       (unit_addr[1]),
        .reg1_wdata      (unit_wdata[1]),
        .reg1_done       (unit_done[1]),
        .reg1_ok         (unit_ok[1]),
        .reg1_rdata      (unit_rdata[1]),
        .reg2_req        (unit_req[2]),
        .reg2_write      (unit_write[2]),
        .reg2_addr       (unit_addr[2]),
        .reg2_wdata      (unit_wdata[2]),
        .reg2_done       (unit_done[2]),
        .reg2_ok         (unit_ok[2]),
        .reg2_rdata      (unit_rdata[2]),
        .reg3_req        (unit_req[3]),
        .reg3_write      (unit_write[3]),
        .reg3_addr       (unit_addr[3]),
        .reg3_wdata      (unit_wdata[3]),
        .reg3_done       (unit_done[3]),
        .reg3_ok         (unit_ok[3]),
        .reg3_rdata      (unit_rdata[3]),
        .reg4_req        (unit_req[4]),
        .reg4_write      (unit_write[4]),
        .reg4_addr       (unit_addr[4]),
        .reg4_wdata      (unit_wdata[4]),
        .reg4_done       (unit_done[4]),
        .reg4_ok         (unit_ok[4]),
        .reg4_rdata      (unit_rdata[4]),
        .reg5_req        (unit_req[5]),
        .reg5_write      (unit_write[5]),
        .reg5_addr       (unit_addr[5]),
        .reg5_wdata      (unit_wdata[5]),
        .reg5_done       (unit_done[5]),
        .reg5_ok         (unit_ok[5]),
        .reg5_rdata      (unit_rdata[5]),
        .result_ready    (result_ready),
        .result_aborted  (result_aborted),
        .replica_loaded  (replica_loaded),
        .capture_enabled (capture_enabled),
        .array_enabled   (array_enabled),
        .array_busy      (array_busy),
        .bist_busy       (bist_busy)
    );

    // UNIT MODELS
    // Each unit keeps 64 words, refuses address 63 and answers after its own delay.
    // The bus is held stable only for answers inside the 8-cycle contract.
    // Writes land when the answer leaves, so a write is either whole or absent.
    reg [31:0] unit_memory [1:5][0:63];
    integer    unit_delay [1:5];
    integer    bus_errors = 0;

    genvar u;

    generate
        for (u = 1; u <= 5; u = u + 1) begin : g_unit
            integer    count;
            reg        busy;
            reg        in_contract;
            reg        held_write;
            reg [5:0]  held_addr;
            reg [31:0] held_wdata;

            initial begin
                busy = 1'b0;
                unit_done[u] = 1'b0;
                unit_ok[u] = 1'b0;
                unit_rdata[u] = 32'd0;
            end

            always @(posedge clk_core or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    busy <= 1'b0;
                    unit_done[u] <= 1'b0;
                    unit_ok[u] <= 1'b0;
                    unit_rdata[u] <= 32'd0;
                end else begin
                    unit_done[u] <= 1'b0;
                    unit_ok[u] <= 1'b0;
                    unit_rdata[u] <= 32'd0;
                    if (unit_req[u]) begin
                        if (busy) begin
                            bus_errors = bus_errors + 1;
                            $error("unit %0d: request while busy", u);
                        end
                        busy <= 1'b1;
                        in_contract <= (unit_delay[u] <= 8);
                        held_write <= unit_write[u];
                        held_addr <= unit_addr[u];
                        held_wdata <= unit_wdata[u];
                        count <= unit_delay[u] - 1;
                    end else if (busy) begin
                        if (in_contract && (unit_write[u] !== held_write || unit_addr[u] !== held_addr ||
                            (held_write && unit_wdata[u] !== held_wdata))) begin
                            bus_errors = bus_errors + 1;
                            $error("unit %0d: bus changed during an access", u);
                        end
                        if (count == 0) begin
                            busy <= 1'b0;
                            unit_done[u] <= 1'b1;
                            unit_ok[u] <= (held_addr != 6'd63);
                            if (held_addr != 6'd63 && held_write) begin
                                unit_memory[u][held_addr] <= held_wdata;
                            end
                            if (held_addr != 6'd63 && !held_write) begin
                                unit_rdata[u] <= unit_memory[u][held_addr];
                            end
                        end else begin
                            count <= count - 1;
                        end
                    end
                end
            end
        end
    endgenerate

    // FRAME MONITOR
    reg [127:0] monitor_bits;
    integer     monitor_length = 0;
    reg [127:0] frame_bits [$];
    integer     frame_length [$];

    integer     stray_bits = 0;

    always @(posedge clk_ring) begin
        #1;
        if (ring_sfo !== 1'b1 && ring_sdo !== 1'b0) begin
            stray_bits = stray_bits + 1;
        end
        if (ring_sfo === 1'b1) begin
            monitor_bits[monitor_length] = ring_sdo;
            monitor_length = monitor_length + 1;
        end else if (monitor_length != 0) begin
            frame_bits.push_back(monitor_bits);
            frame_length.push_back(monitor_length);
            monitor_length = 0;
        end
    end

    // HOST
    function [58:0] make_frame(input write, input [2:0] node, input [5:0] register, input [31:0] data);
        integer i;
        begin
            make_frame = 59'd0;
            make_frame[0] = write;
            for (i = 0; i < 3; i = i + 1) begin
                make_frame[1 + i] = node[2 - i];
            end
            for (i = 0; i < 6; i = i + 1) begin
                make_frame[4 + i] = register[5 - i];
            end
            for (i = 0; i < 32; i = i + 1) begin
                make_frame[18 + i] = data[31 - i];
            end
        end
    endfunction

    function [31:0] frame_data(input [127:0] bits);
        integer i;
        begin
            for (i = 0; i < 32; i = i + 1) begin
                frame_data[31 - i] = bits[18 + i];
            end
        end
    endfunction

    // Bits change at the falling edge, so edge k samples bit k. Data is high between frames
    // to show that nothing outside a frame is passed on.
    task drive_bits(input [127:0] bits, input integer length, input integer gap);
        integer i;
        begin
            for (i = 0; i < length; i = i + 1) begin
                @(negedge clk_ring);
                ring_sfr = 1'b1;
                ring_sdi = bits[i];
            end
            for (i = 0; i < gap; i = i + 1) begin
                @(negedge clk_ring);
                ring_sfr = 1'b0;
                ring_sdi = 1'b1;
            end
        end
    endtask

    task send(input write, input [2:0] node, input [5:0] register, input [31:0] data);
        begin
            drive_bits({69'd0, make_frame(write, node, register, data)}, FRAME_BITS, 1);
        end
    endtask

    reg [127:0] out_bits;
    integer     out_length;
    reg         out_ack;
    reg [31:0]  out_data;
    reg [58:0]  sent_frame;

    task collect;
        integer wait_cycles;
        begin
            wait_cycles = 0;
            while (frame_bits.size() == 0 && wait_cycles < 200) begin
                @(posedge clk_ring);
                wait_cycles = wait_cycles + 1;
            end
            if (frame_bits.size() == 0) begin
                out_bits = 128'd0;
                out_length = 0;
            end else begin
                out_bits = frame_bits.pop_front();
                out_length = frame_length.pop_front();
            end
            out_ack = out_bits[58];
            out_data = frame_data(out_bits);
        end
    endtask

    task access(input write, input [2:0] node, input [5:0] register, input [31:0] data);
        begin
            sent_frame = make_frame(write, node, register, data);
            send(write, node, register, data);
            collect;
        end
    endtask

    // The command, the gaps and the acknowledge slot come back as sent.
    function frame_intact(input [127:0] bits, input [58:0] sent);
        begin
            frame_intact = (bits[17:0] === sent[17:0]) && (bits[57:50] === sent[57:50]);
        end
    endfunction

    task expect_read(input [2:0] node, input [5:0] register, input [31:0] value, input [8*64-1:0] name);
        begin
            access(1'b0, node, register, 32'h5A5A_A5A5);
            check(out_length == FRAME_BITS && frame_intact(out_bits, sent_frame) && out_ack === 1'b1 &&
                  out_data === value, name);
        end
    endtask

    task expect_write(input [2:0] node, input [5:0] register, input [31:0] value, input [8*64-1:0] name);
        begin
            access(1'b1, node, register, value);
            check(out_length == FRAME_BITS && out_bits[58:0] === (sent_frame | (59'd1 << 58)), name);
        end
    endtask

    // A refused frame comes back exactly as it was sent.
    task expect_refused(input write, input [2:0] node, input [5:0] register, input [31:0] data,
                        input [8*64-1:0] name);
        begin
            access(write, node, register, data);
            check(out_length == FRAME_BITS && out_bits[58:0] === sent_frame, name);
        end
    endtask

    task ring_cycles(input integer count);
        begin
            repeat (count) @(negedge clk_ring);
        end
    endtask

    // WATCHDOG
    initial begin
        #5ms;
        $error("watchdog expired");
        $finish;
    end

    // TESTS
    integer     i;
    integer     n;
    reg [31:0]  value;
    reg [31:0]  old_value;
    reg [127:0] long_bits;
    integer     whole_reads;
    integer     untouched_reads;

    initial begin
        for (n = 1; n <= 5; n = n + 1) begin
            unit_delay[n] = n + 3;
            for (i = 0; i < 64; i = i + 1) begin
                unit_memory[n][i] = {n[7:0], 8'h00, 10'd0, i[5:0]};
            end
        end

        // Power-on reset of all three domains
        ring_cycles(2);
        check(ring_sdo === 1'b0 && ring_sfo === 1'b0 && ring_irq === 1'b0, "ring outputs low in reset");
        check(unit_req[1] === 1'b0 && unit_req[5] === 1'b0, "no request in reset");
        ring_cycles(4);
        #3;
        rst_core_n = 1'b1;
        rst_adc_n = 1'b1;
        rst_ring_n = 1'b1;
        #1;
        check(core_rst_n === 1'b0 && adc_rst_n === 1'b0 && ring_rst_n === 1'b0, "resets held at release");
        check(core_adc_down === 1'b1 && core_ring_down === 1'b1 && adc_core_down === 1'b1 &&
              ring_core_down === 1'b1, "far sides down at release");
        fork
            begin
                @(posedge clk_core);
                #1;
                check(core_rst_n === 1'b0, "core reset held after one edge");
                @(posedge clk_core);
                #1;
                check(core_rst_n === 1'b1, "core reset released at the second edge");
                @(posedge clk_core);
                #1;
                check(core_adc_down === 1'b1 && core_ring_down === 1'b1, "core sees far sides down one edge on");
                @(posedge clk_core);
                #1;
                check(core_adc_down === 1'b0 && core_ring_down === 1'b0, "core sees far sides up two edges on");
            end
            begin
                @(posedge clk_adc);
                #1;
                check(adc_rst_n === 1'b0, "ADC reset held after one edge");
                @(posedge clk_adc);
                #1;
                check(adc_rst_n === 1'b1, "ADC reset released at the second edge");
                @(posedge clk_adc);
                @(posedge clk_adc);
                #1;
                check(adc_core_down === 1'b0, "ADC side sees the core up");
            end
            begin
                @(posedge clk_ring);
                #1;
                check(ring_rst_n === 1'b0, "ring reset held after one edge");
                @(posedge clk_ring);
                #1;
                check(ring_rst_n === 1'b1, "ring reset released at the second edge");
                @(posedge clk_ring);
                #1;
                check(ring_core_down === 1'b1, "ring sees the core down one edge on");
                @(posedge clk_ring);
                #1;
                check(ring_core_down === 1'b0, "ring sees the core up two edges on");
            end
        join
        ring_cycles(2);

        // Chip registers
        expect_read(3'd0, 6'd0, ID_VALUE, "ID");
        expect_read(3'd0, 6'd1, 32'd0, "SCRATCH reset value");
        expect_read(3'd0, 6'd3, 32'd1, "IRQ_ENABLE reset value");
        expect_write(3'd0, 6'd1, 32'hDEAD_BEEF, "SCRATCH write");
        expect_read(3'd0, 6'd1, 32'hDEAD_BEEF, "SCRATCH read back");
        expect_write(3'd0, 6'd1, 32'h0123_4567, "SCRATCH second write");
        expect_read(3'd0, 6'd1, 32'h0123_4567, "SCRATCH second read back");
        expect_refused(1'b1, 3'd0, 6'd0, 32'h1111_1111, "ID write refused");
        expect_read(3'd0, 6'd0, ID_VALUE, "ID unchanged");
        expect_refused(1'b1, 3'd0, 6'd2, 32'h7F, "STATUS write refused");
        expect_refused(1'b0, 3'd0, 6'd4, 32'h2222_2222, "unmapped read refused");
        expect_refused(1'b1, 3'd0, 6'd63, 32'h3333_3333, "unmapped write refused");

        // Status bits, one at a time
        expect_read(3'd0, 6'd2, 32'd0, "STATUS idle");
        result_ready = 1'b1;
        expect_read(3'd0, 6'd2, 32'h01, "STATUS ready");
        result_ready = 1'b0;
        result_aborted = 1'b1;
        expect_read(3'd0, 6'd2, 32'h02, "STATUS aborted");
        result_aborted = 1'b0;
        replica_loaded = 1'b1;
        expect_read(3'd0, 6'd2, 32'h04, "STATUS replica loaded");
        replica_loaded = 1'b0;
        capture_enabled = 1'b1;
        expect_read(3'd0, 6'd2, 32'h08, "STATUS capture enabled");
        capture_enabled = 1'b0;
        array_enabled = 1'b1;
        expect_read(3'd0, 6'd2, 32'h10, "STATUS array enabled");
        array_enabled = 1'b0;
        array_busy = 1'b1;
        expect_read(3'd0, 6'd2, 32'h20, "STATUS array busy");
        array_busy = 1'b0;
        bist_busy = 1'b1;
        expect_read(3'd0, 6'd2, 32'h40, "STATUS BIST busy");
        bist_busy = 1'b0;

        // Unit nodes
        for (n = 1; n <= 5; n = n + 1) begin
            expect_read(n[2:0], 6'd7, {n[7:0], 24'd7}, "unit reset contents");
            expect_write(n[2:0], 6'd7, 32'hC0DE_0000 | n, "unit write");
            expect_read(n[2:0], 6'd7, 32'hC0DE_0000 | n, "unit read back");
            expect_refused(1'b0, n[2:0], 6'd63, 32'h4444_4444, "unit refuses a read");
            expect_refused(1'b1, n[2:0], 6'd63, 32'h5555_5555, "unit refuses a write");
        end
        expect_refused(1'b0, 3'd6, 6'd0, 32'h6666_6666, "node 6 does not exist");
        expect_refused(1'b1, 3'd7, 6'd1, 32'h7777_7777, "node 7 does not exist");
        check(unit_memory[1][63] === {8'd1, 8'h00, 16'd63}, "refused write changes nothing");

        // Back-to-back frames, one bit apart, to one node and across nodes
        send(1'b1, 3'd2, 6'd10, 32'hA000_0001);
        send(1'b0, 3'd2, 6'd10, 32'd0);
        send(1'b1, 3'd0, 6'd1, 32'hB000_0002);
        send(1'b0, 3'd0, 6'd1, 32'd0);
        send(1'b1, 3'd5, 6'd11, 32'hC000_0003);
        send(1'b0, 3'd5, 6'd11, 32'd0);
        collect;
        check(out_length == FRAME_BITS && out_ack === 1'b1, "back-to-back write node 2");
        collect;
        check(out_ack === 1'b1 && out_data === 32'hA000_0001, "back-to-back read node 2");
        collect;
        check(out_ack === 1'b1, "back-to-back write node 0");
        collect;
        check(out_ack === 1'b1 && out_data === 32'hB000_0002, "back-to-back read node 0");
        collect;
        check(out_ack === 1'b1, "back-to-back write node 5");
        collect;
        check(out_ack === 1'b1 && out_data === 32'hC000_0003, "back-to-back read node 5");

        // Interrupt level
        result_ready = 1'b1;
        ring_cycles(4);
        check(ring_irq === 1'b1, "ring_irq follows ready");
        result_ready = 1'b0;
        ring_cycles(4);
        check(ring_irq === 1'b0, "ring_irq drops with ready");
        result_aborted = 1'b1;
        ring_cycles(4);
        check(ring_irq === 1'b1, "ring_irq follows aborted");
        expect_write(3'd0, 6'd3, 32'hFFFF_FFFE, "IRQ_ENABLE cleared");
        ring_cycles(4);
        check(ring_irq === 1'b0, "ring_irq masked");
        expect_read(3'd0, 6'd3, 32'd0, "IRQ_ENABLE read back");
        expect_write(3'd0, 6'd3, 32'hFFFF_FFFF, "IRQ_ENABLE set");
        expect_read(3'd0, 6'd3, 32'd1, "IRQ_ENABLE holds bit 0 only");
        ring_cycles(4);
        check(ring_irq === 1'b1, "ring_irq unmasked");
        result_aborted = 1'b0;

        // Core reset: accesses refused with the frame unchanged, registers back to reset values
        expect_write(3'd0, 6'd3, 32'd1, "IRQ_ENABLE on");
        expect_write(3'd0, 6'd1, 32'h0BAD_F00D, "SCRATCH before core reset");
        rst_core_n = 1'b0;
        #1;
        check(core_rst_n === 1'b0 && ring_core_down === 1'b0 && adc_core_down === 1'b0,
              "core reset asserted at once and seen later on the far sides");
        ring_cycles(4);
        check(unit_req[3] === 1'b0 && ring_core_down === 1'b1 && adc_core_down === 1'b1, "core in reset");
        expect_refused(1'b0, 3'd0, 6'd1, 32'h8888_8888, "read refused in core reset");
        expect_refused(1'b1, 3'd3, 6'd2, 32'h9999_9999, "write refused in core reset");
        check(unit_memory[3][2] === {8'd3, 8'h00, 16'd2}, "nothing written in core reset");
        @(negedge clk_ring);
        rst_core_n = 1'b1;
        expect_read(3'd0, 6'd1, 32'd0, "first access after core reset");
        expect_read(3'd0, 6'd3, 32'd1, "IRQ_ENABLE after core reset");

        // Core reset of minimum length in the middle of a write handshake
        fork
            send(1'b1, 3'd4, 6'd20, 32'hFACE_0004);
            begin
                ring_cycles(4 + 51);
                rst_core_n = 1'b0;
                #400;
                rst_core_n = 1'b1;
            end
        join
        collect;
        check(out_length == FRAME_BITS && out_ack === 1'b0, "write cut by core reset not acknowledged");
        value = unit_memory[4][20];
        check(value === 32'hFACE_0004 || value === {8'd4, 8'h00, 16'd20}, "write cut by core reset is whole or absent");
        expect_write(3'd4, 6'd20, 32'hFACE_0005, "write after core reset");
        expect_read(3'd4, 6'd20, 32'hFACE_0005, "read after core reset");

        // Ring reset during a write handshake: whole or absent, and ring_irq returns
        expect_write(3'd0, 6'd1, 32'h1234_5678, "SCRATCH before ring reset");
        result_ready = 1'b1;
        old_value = unit_memory[5][30];
        fork
            drive_bits({69'd0, make_frame(1'b1, 3'd5, 6'd30, 32'h5EED_0005)}, 52, 0);
            begin
                ring_cycles(6 + 51);
                rst_ring_n = 1'b0;
            end
        join
        ring_sfr = 1'b0;
        ring_sdi = 1'b0;
        ring_cycles(4);
        check(ring_irq === 1'b0 && ring_sfo === 1'b0, "ring reset clears ring_irq and the frame");
        rst_ring_n = 1'b1;
        frame_bits.delete();
        frame_length.delete();
        ring_cycles(4);
        check(ring_irq === 1'b1, "ring_irq shows ready again after ring reset");
        result_ready = 1'b0;
        value = unit_memory[5][30];
        check(value === 32'h5EED_0005 || value === old_value, "write cut by ring reset is whole or absent");
        expect_read(3'd0, 6'd1, 32'h1234_5678, "SCRATCH kept through ring reset");

        // A frame begun one bit before the nodes act is dropped, and the next one works
        rst_ring_n = 1'b0;
        ring_cycles(4);
        rst_ring_n = 1'b1;
        ring_cycles(1);
        fork
            drive_bits({69'd0, make_frame(1'b1, 3'd0, 6'd1, 32'hBADB_AD00)}, FRAME_BITS, 1);
            begin
                ring_cycles(FRAME_BITS + 8);
                check(frame_bits.size() == 0 && monitor_length == 0, "frame begun before release dropped");
            end
        join
        expect_read(3'd0, 6'd1, 32'h1234_5678, "dropped frame wrote nothing");

        // The earliest frame that is accepted
        rst_ring_n = 1'b0;
        ring_cycles(4);
        rst_ring_n = 1'b1;
        ring_cycles(2);
        expect_write(3'd0, 6'd1, 32'hEA51_E570, "earliest frame accepted");
        expect_read(3'd0, 6'd1, 32'hEA51_E570, "earliest frame wrote");

        // A read answered after bit 17 passes its data unchanged with the acknowledge clear
        unit_delay[3] = 80;
        expect_refused(1'b0, 3'd3, 6'd5, 32'h1357_9BDF, "late read not acknowledged");
        unit_delay[3] = 6;
        expect_read(3'd3, 6'd5, {8'd3, 8'h00, 16'd5}, "read after a late one");

        // Answers swept across bit 18: a read is either whole and acknowledged or untouched
        whole_reads = 0;
        untouched_reads = 0;
        for (i = 40; i <= 90; i = i + 1) begin
            unit_delay[3] = i;
            access(1'b0, 3'd3, 6'd6, 32'h0F0F_0F0F);
            if (out_ack === 1'b1 && out_data === {8'd3, 8'h00, 16'd6} && frame_intact(out_bits, sent_frame)) begin
                whole_reads = whole_reads + 1;
            end else if (out_bits[58:0] === sent_frame) begin
                untouched_reads = untouched_reads + 1;
            end
        end
        check(whole_reads + untouched_reads == 51 && whole_reads != 0 && untouched_reads != 0,
              "reads around the data field deadline");
        unit_delay[3] = 6;

        // A new access while the last handshake has not returned to zero is refused
        unit_delay[1] = 200;
        drive_bits({69'd0, make_frame(1'b0, 3'd1, 6'd9, 32'd0)}, 12, 1);
        sent_frame = make_frame(1'b0, 3'd1, 6'd9, 32'h2468_ACE0);
        send(1'b0, 3'd1, 6'd9, 32'h2468_ACE0);
        collect;
        check(out_length == 12, "cut frame passed on");
        collect;
        check(out_length == FRAME_BITS && out_bits[58:0] === sent_frame, "access refused while busy");
        unit_delay[1] = 4;
        ring_cycles(20);
        expect_read(3'd1, 6'd9, {8'd1, 8'h00, 16'd9}, "access after the busy one");

        // The first answer swept across the second frame's request: the second read is refused
        // until the acknowledge has returned to zero, and served whole after that
        whole_reads = 0;
        untouched_reads = 0;
        for (i = 60; i <= 120; i = i + 2) begin
            unit_delay[1] = i;
            fork
                begin
                    drive_bits({69'd0, make_frame(1'b0, 3'd1, 6'd9, 32'd0)}, 12, 1);
                    sent_frame = make_frame(1'b0, 3'd1, 6'd10, 32'h0C0C_0C0C);
                    send(1'b0, 3'd1, 6'd10, 32'h0C0C_0C0C);
                end
                begin
                    @(negedge unit_req[1]);
                    unit_delay[1] = 8;
                end
            join
            collect;
            collect;
            if (out_ack === 1'b1 && out_data === {8'd1, 8'h00, 16'd10} && frame_intact(out_bits, sent_frame)) begin
                whole_reads = whole_reads + 1;
            end else if (out_bits[58:0] === sent_frame) begin
                untouched_reads = untouched_reads + 1;
            end
            ring_cycles(30);
        end
        check(whole_reads + untouched_reads == 31 && whole_reads != 0 && untouched_reads != 0,
              "reads meeting a returning handshake");
        unit_delay[1] = 4;

        // A frame longer than 59 bits passes whole and leaves the node ready for the next.
        // From bit 64 it carries a second read command, which must not be decoded.
        long_bits = {5'd0, make_frame(1'b0, 3'd0, 6'd0, 32'hFEDC_BA98), 5'b11111,
                     make_frame(1'b0, 3'd0, 6'd0, 32'd0)};
        drive_bits(long_bits, 120, 1);
        collect;
        check(out_length == 120 && out_bits[58] === 1'b1 && frame_data(out_bits) === ID_VALUE &&
              out_bits[119:59] === long_bits[119:59], "long frame");
        expect_read(3'd0, 6'd0, ID_VALUE, "ID after long frame");

        // Test mode: the pins drive the resets directly
        test_mode = 1'b1;
        rst_core_n = 1'b0;
        rst_adc_n = 1'b0;
        rst_ring_n = 1'b0;
        ring_cycles(4);
        #3;
        rst_core_n = 1'b1;
        rst_adc_n = 1'b1;
        rst_ring_n = 1'b1;
        #1;
        check(core_rst_n === 1'b1 && adc_rst_n === 1'b1 && ring_rst_n === 1'b1, "test mode bypasses the synchronizers");
        ring_cycles(4);
        test_mode = 1'b0;
        expect_read(3'd0, 6'd1, 32'd0, "SCRATCH after test mode reset");

        ring_cycles(10);
        check(bus_errors == 0, "register bus rules held");
        check(frame_bits.size() == 0, "no stray frames");
        check(stray_bits == 0, "ring_sdo low outside frames");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
