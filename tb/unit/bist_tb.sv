`timescale 1ns / 1ps

module bist_tb;

    localparam RING_ENGINES = 8;
    localparam OPERATIONS = 10240;
    localparam BUSY_CYCLES = 10247;

    // CLOCK AND RESET
    reg clk = 1'b0;
    reg rst_n = 1'b1;
    reg check_on = 1'b0;

    always #4.3475 clk = ~clk;

    // Assert the reset with an edge, because the gated engine clocks do not run before it.
    initial #1 rst_n = 1'b0;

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

    // CONTROL UNIT
    reg         reg_req = 1'b0;
    reg         reg_write = 1'b0;
    reg  [5:0]  reg_addr = 6'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_done;
    wire        reg_ok;
    wire [31:0] reg_rdata;
    reg         capture_enabled = 1'b0;
    reg         array_enabled = 1'b0;
    reg         array_busy = 1'b0;
    wire [10:0] engine_start;
    wire [10:0] engine_busy;
    wire [10:0] engine_done;
    wire [10:0] engine_fail;
    wire        bist_busy;
    wire        bist_clear;

    bist_control u_control (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_done        (reg_done),
        .reg_ok          (reg_ok),
        .reg_rdata       (reg_rdata),
        .capture_enabled (capture_enabled),
        .array_enabled   (array_enabled),
        .array_busy      (array_busy),
        .engine_start    (engine_start),
        .engine_busy     (engine_busy),
        .engine_done     (engine_done),
        .engine_fail     (engine_fail),
        .bist_busy       (bist_busy),
        .bist_clear      (bist_clear)
    );

    // MARCH C- REFERENCE
    // Each operation is {write, checkerboard, invert} with its address.
    reg [2:0] sequence_kind [0:OPERATIONS-1];
    reg [8:0] sequence_addr [0:OPERATIONS-1];
    integer   sequence_length = 0;

    task add_operation(input write, input checkerboard, input invert, input [8:0] addr);
        begin
            sequence_kind[sequence_length] = {write, checkerboard, invert};
            sequence_addr[sequence_length] = addr;
            sequence_length = sequence_length + 1;
        end
    endtask

    function [63:0] pattern(input checkerboard, input invert, input [8:0] addr);
        begin
            pattern = 64'd0;
            if (checkerboard) begin
                pattern = addr[0] ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h5555_5555_5555_5555;
            end
            if (invert) begin
                pattern = ~pattern;
            end
        end
    endfunction

    integer background;
    integer a;

    initial begin
        for (background = 0; background < 2; background = background + 1) begin
            // up w0
            for (a = 0; a < 512; a = a + 1) begin
                add_operation(1'b1, background[0], 1'b0, a[8:0]);
            end

            // up r0 w1
            for (a = 0; a < 512; a = a + 1) begin
                add_operation(1'b0, background[0], 1'b0, a[8:0]);
                add_operation(1'b1, background[0], 1'b1, a[8:0]);
            end

            // up r1 w0
            for (a = 0; a < 512; a = a + 1) begin
                add_operation(1'b0, background[0], 1'b1, a[8:0]);
                add_operation(1'b1, background[0], 1'b0, a[8:0]);
            end

            // down r0 w1
            for (a = 511; a >= 0; a = a - 1) begin
                add_operation(1'b0, background[0], 1'b0, a[8:0]);
                add_operation(1'b1, background[0], 1'b1, a[8:0]);
            end

            // down r1 w0
            for (a = 511; a >= 0; a = a - 1) begin
                add_operation(1'b0, background[0], 1'b1, a[8:0]);
                add_operation(1'b1, background[0], 1'b0, a[8:0]);
            end

            // up r0
            for (a = 0; a < 512; a = a + 1) begin
                add_operation(1'b0, background[0], 1'b0, a[8:0]);
            end
        end
    end

    // FUNCTIONAL PORT STIMULUS
    // The functional side reads at random so that the wrapper guard has something to hold off.
    reg        func_men = 1'b0;
    reg  [8:0] func_addr = 9'd0;
    reg [31:0] draw;

    always @(negedge clk) begin
        draw = $urandom;
        func_men <= draw[0];
        func_addr <= draw[9:1];
    end

    // SAMPLE RING ENGINES
    genvar k;
    generate
        for (k = 0; k < RING_ENGINES; k = k + 1) begin : g_ring
            wire        sel;
            wire        men;
            wire        wen;
            wire        ren;
            wire [8:0]  addr;
            wire [31:0] din;
            wire [31:0] dout;
            integer     index;

            bist_engine #(
                .DATA_WIDTH (32)
            ) u_engine (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (1'b0),
                .start     (engine_start[k]),
                .busy      (engine_busy[k]),
                .done      (engine_done[k]),
                .fail      (engine_fail[k]),
                .bist_sel  (sel),
                .bist_men  (men),
                .bist_wen  (wen),
                .bist_ren  (ren),
                .bist_addr (addr),
                .bist_din  (din),
                .bist_dout (dout)
            );

            sram_512x32 u_sram (
                .clk       (clk),
                .scan_en   (1'b0),
                .test_mode (1'b0),
                .men       (func_men),
                .wen       (1'b0),
                .ren       (1'b1),
                .addr      (func_addr),
                .din       (32'd0),
                .dout      (dout),
                .bist_sel  (sel),
                .bist_men  (men),
                .bist_wen  (wen),
                .bist_ren  (ren),
                .bist_addr (addr),
                .bist_din  (din)
            );

            wire        pin_en = u_sram.u_macro.A_BIST_EN;
            wire        pin_men = u_sram.u_macro.A_MEN;
            wire        pin_bist_men = u_sram.u_macro.A_BIST_MEN;
            wire        pin_wen = u_sram.u_macro.A_BIST_WEN;
            wire        pin_ren = u_sram.u_macro.A_BIST_REN;
            wire [8:0]  pin_addr = u_sram.u_macro.A_BIST_ADDR;
            wire [31:0] pin_din = u_sram.u_macro.A_BIST_DIN;
            wire        guard = u_sram.guard;

            guard_assert: assert property (@(posedge clk) disable iff (!check_on)
                $changed(pin_en) |-> !pin_men && !pin_bist_men && $past(!pin_men && !pin_bist_men))
                else begin
                    failed = failed + 1;
                    $error("ring %0d: enable high next to an A_BIST_EN change", k);
                end

            swallow_assert: assert property (@(posedge clk) disable iff (!check_on)
                guard |-> !men)
                else begin
                    failed = failed + 1;
                    $error("ring %0d: access issued inside the wrapper guard", k);
                end

            raise_assert: assert property (@(posedge clk) disable iff (!check_on || !rst_n)
                men |-> sel && $past(sel) && $past(sel, 2) && $past(sel, 3))
                else begin
                    failed = failed + 1;
                    $error("ring %0d: access within three cycles of raising bist_sel", k);
                end

            drop_assert: assert property (@(posedge clk) disable iff (!check_on || !rst_n)
                $fell(sel) |-> !men && $past(!men) && $past(!men, 2))
                else begin
                    failed = failed + 1;
                    $error("ring %0d: access within three cycles of dropping bist_sel", k);
                end

            always @(posedge clk) begin
                if (engine_start[k]) begin
                    index = 0;
                end else if (pin_en && pin_bist_men) begin
                    if (index >= OPERATIONS ||
                        pin_wen !== sequence_kind[index][2] ||
                        pin_ren !== !sequence_kind[index][2] ||
                        pin_addr !== sequence_addr[index] ||
                        (sequence_kind[index][2] && pin_din !==
                            pattern(sequence_kind[index][1], sequence_kind[index][0], sequence_addr[index]) >> 32)) begin
                        failed = failed + 1;
                        $error("ring %0d: operation %0d differs from March C-", k, index);
                    end
                    index = index + 1;
                end
            end
        end
    endgenerate

    // REPLICA ENGINE
    wire        replica_sel;
    wire        replica_men;
    wire        replica_wen;
    wire        replica_ren;
    wire [8:0]  replica_addr;
    wire [15:0] replica_din;
    wire [15:0] replica_dout;
    integer     replica_index;

    bist_engine #(
        .DATA_WIDTH (16)
    ) u_replica_engine (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .start     (engine_start[8]),
        .busy      (engine_busy[8]),
        .done      (engine_done[8]),
        .fail      (engine_fail[8]),
        .bist_sel  (replica_sel),
        .bist_men  (replica_men),
        .bist_wen  (replica_wen),
        .bist_ren  (replica_ren),
        .bist_addr (replica_addr),
        .bist_din  (replica_din),
        .bist_dout (replica_dout)
    );

    sram_512x16 u_replica_sram (
        .clk       (clk),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .men       (func_men),
        .wen       (1'b0),
        .ren       (1'b1),
        .addr      (func_addr),
        .din       (16'd0),
        .dout      (replica_dout),
        .bist_sel  (replica_sel),
        .bist_men  (replica_men),
        .bist_wen  (replica_wen),
        .bist_ren  (replica_ren),
        .bist_addr (replica_addr),
        .bist_din  (replica_din)
    );

    replica_guard_assert: assert property (@(posedge clk) disable iff (!check_on)
        $changed(u_replica_sram.u_macro.A_BIST_EN) |->
            !u_replica_sram.u_macro.A_MEN && !u_replica_sram.u_macro.A_BIST_MEN &&
            $past(!u_replica_sram.u_macro.A_MEN && !u_replica_sram.u_macro.A_BIST_MEN))
        else begin
            failed = failed + 1;
            $error("replica: enable high next to an A_BIST_EN change");
        end

    always @(posedge clk) begin
        if (engine_start[8]) begin
            replica_index = 0;
        end else if (u_replica_sram.u_macro.A_BIST_EN && u_replica_sram.u_macro.A_BIST_MEN) begin
            if (replica_index >= OPERATIONS ||
                u_replica_sram.u_macro.A_BIST_WEN !== sequence_kind[replica_index][2] ||
                u_replica_sram.u_macro.A_BIST_ADDR !== sequence_addr[replica_index] ||
                (sequence_kind[replica_index][2] && u_replica_sram.u_macro.A_BIST_DIN !==
                    pattern(sequence_kind[replica_index][1], sequence_kind[replica_index][0],
                            sequence_addr[replica_index]) >> 48)) begin
                failed = failed + 1;
                $error("replica: operation %0d differs from March C-", replica_index);
            end
            replica_index = replica_index + 1;
        end
    end

    // RESULT ENGINES
    wire        up_sel;
    wire        up_men;
    wire        up_wen;
    wire        up_ren;
    wire [8:0]  up_addr;
    wire [63:0] up_din;
    wire [63:0] up_dout;
    wire        dn_sel;
    wire        dn_men;
    wire        dn_wen;
    wire        dn_ren;
    wire [8:0]  dn_addr;
    wire [63:0] dn_din;
    wire [63:0] dn_dout;
    integer     up_index;

    bist_engine #(
        .DATA_WIDTH (64)
    ) u_up_engine (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .start     (engine_start[9]),
        .busy      (engine_busy[9]),
        .done      (engine_done[9]),
        .fail      (engine_fail[9]),
        .bist_sel  (up_sel),
        .bist_men  (up_men),
        .bist_wen  (up_wen),
        .bist_ren  (up_ren),
        .bist_addr (up_addr),
        .bist_din  (up_din),
        .bist_dout (up_dout)
    );

    sram_512x64 u_up_sram (
        .clk       (clk),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .men       (1'b0),
        .wen       (1'b0),
        .ren       (1'b0),
        .addr      (9'd0),
        .din       (64'd0),
        .dout      (up_dout),
        .bist_sel  (up_sel),
        .bist_men  (up_men),
        .bist_wen  (up_wen),
        .bist_ren  (up_ren),
        .bist_addr (up_addr),
        .bist_din  (up_din)
    );

    bist_engine #(
        .DATA_WIDTH (64)
    ) u_dn_engine (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .start     (engine_start[10]),
        .busy      (engine_busy[10]),
        .done      (engine_done[10]),
        .fail      (engine_fail[10]),
        .bist_sel  (dn_sel),
        .bist_men  (dn_men),
        .bist_wen  (dn_wen),
        .bist_ren  (dn_ren),
        .bist_addr (dn_addr),
        .bist_din  (dn_din),
        .bist_dout (dn_dout)
    );

    sram_512x64 u_dn_sram (
        .clk       (clk),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .men       (func_men),
        .wen       (1'b0),
        .ren       (1'b1),
        .addr      (func_addr),
        .din       (64'd0),
        .dout      (dn_dout),
        .bist_sel  (dn_sel),
        .bist_men  (dn_men),
        .bist_wen  (dn_wen),
        .bist_ren  (dn_ren),
        .bist_addr (dn_addr),
        .bist_din  (dn_din)
    );

    up_guard_assert: assert property (@(posedge clk) disable iff (!check_on)
        $changed(u_up_sram.u_macro.A_BIST_EN) |->
            !u_up_sram.u_macro.A_MEN && !u_up_sram.u_macro.A_BIST_MEN &&
            $past(!u_up_sram.u_macro.A_MEN && !u_up_sram.u_macro.A_BIST_MEN))
        else begin
            failed = failed + 1;
            $error("result up: enable high next to an A_BIST_EN change");
        end

    dn_guard_assert: assert property (@(posedge clk) disable iff (!check_on)
        $changed(u_dn_sram.u_macro.A_BIST_EN) |->
            !u_dn_sram.u_macro.A_MEN && !u_dn_sram.u_macro.A_BIST_MEN &&
            $past(!u_dn_sram.u_macro.A_MEN && !u_dn_sram.u_macro.A_BIST_MEN))
        else begin
            failed = failed + 1;
            $error("result down: enable high next to an A_BIST_EN change");
        end

    always @(posedge clk) begin
        if (engine_start[9]) begin
            up_index = 0;
        end else if (u_up_sram.u_macro.A_BIST_EN && u_up_sram.u_macro.A_BIST_MEN) begin
            if (up_index >= OPERATIONS ||
                u_up_sram.u_macro.A_BIST_WEN !== sequence_kind[up_index][2] ||
                u_up_sram.u_macro.A_BIST_ADDR !== sequence_addr[up_index] ||
                (sequence_kind[up_index][2] && u_up_sram.u_macro.A_BIST_DIN !==
                    pattern(sequence_kind[up_index][1], sequence_kind[up_index][0], sequence_addr[up_index]))) begin
                failed = failed + 1;
                $error("result up: operation %0d differs from March C-", up_index);
            end
            up_index = up_index + 1;
        end
    end

    // START, BUSY AND CLEAR MONITORS
    integer start_pulses = 0;
    integer clear_pulses = 0;
    integer busy_cycles = 0;
    reg     start_seen = 1'b0;

    always @(posedge clk) begin
        if (engine_start != 11'd0) begin
            start_pulses = start_pulses + 1;
        end
        if (bist_clear) begin
            clear_pulses = clear_pulses + 1;
        end
        if (engine_busy[0]) begin
            busy_cycles = busy_cycles + 1;
        end
        if (check_on && engine_start != 11'd0 && !bist_busy) begin
            failed = failed + 1;
            $error("bist_busy low in a start cycle");
        end
    end

    // REGISTER ACCESS
    reg        access_ok;
    reg [31:0] access_data;

    task access(input write, input [5:0] addr, input [31:0] wdata);
        integer wait_cycles;
        begin
            @(negedge clk);
            reg_req = 1'b1;
            reg_write = write;
            reg_addr = addr;
            reg_wdata = wdata;
            @(negedge clk);
            reg_req = 1'b0;
            wait_cycles = 1;
            while (!reg_done && wait_cycles < 8) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            check(reg_done === 1'b1, "reg_done within 8 cycles");
            access_ok = reg_ok;
            access_data = reg_rdata;
            if (write || !reg_ok) begin
                check(reg_rdata === 32'd0, "read data zero on writes and refusals");
            end
            @(negedge clk);
            check(reg_done === 1'b0, "reg_done lasts one cycle");
        end
    endtask

    task read_status;
        begin
            access(1'b0, 6'd1, 32'd0);
            check(access_ok === 1'b1, "BIST_STATUS read accepted");
        end
    endtask

    task start_refused(input [8*64-1:0] name);
        integer pulses;
        begin
            pulses = start_pulses;
            access(1'b1, 6'd0, 32'h7FF);
            check(access_ok === 1'b0, name);
            repeat (4) @(negedge clk);
            check(start_pulses == pulses, name);
        end
    endtask

    task run_bist(input [10:0] mask);
        integer clears;
        integer cycles;
        begin
            clears = clear_pulses;
            busy_cycles = 0;
            access(1'b1, 6'd0, {21'd0, mask});
            check(access_ok === 1'b1, "BIST_START accepted");
            cycles = 0;
            while (bist_busy && cycles < 20000) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            repeat (4) @(negedge clk);
            check(clear_pulses == clears + 1, "one bist_clear per run");
            check(engine_busy == 11'd0 && !bist_busy, "engines idle after the run");
        end
    endtask

    // MEMORY CONTENT
    task check_checkerboard;
        integer good;
        integer word;
        begin
            good = 1;
            for (word = 0; word < 512; word = word + 1) begin
                if (g_ring[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] !==
                    (pattern(1'b1, 1'b0, word[8:0]) >> 32)) good = 0;
                if (u_replica_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] !==
                    (pattern(1'b1, 1'b0, word[8:0]) >> 48)) good = 0;
                if (u_up_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] !==
                    pattern(1'b1, 1'b0, word[8:0])) good = 0;
            end
            check(good == 1, "memories hold the checkerboard after a run");
        end
    endtask

    // WATCHDOG
    initial begin
        repeat (120000) @(posedge clk);
        check(1'b0, "test finished within 120000 cycles");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // TEST SEQUENCE
    integer ring;
    integer pulses_before;

    initial begin
        repeat (3) @(negedge clk);
        check(engine_busy === 11'd0 && engine_done === 11'd0 && engine_fail === 11'd0,
              "engine status known in reset");
        check(engine_start === 11'd0 && bist_busy === 1'b0 && bist_clear === 1'b0,
              "control outputs known in reset");
        check(reg_done === 1'b0 && reg_ok === 1'b0 && reg_rdata === 32'd0, "register answer known in reset");
        check(g_ring[0].sel === 1'b0 && g_ring[0].men === 1'b0 && !$isunknown(g_ring[0].addr) &&
              !$isunknown(g_ring[0].din) && !$isunknown(up_din), "BIST port known in reset");
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        check_on = 1'b1;

        // Register map and refusals
        read_status;
        check(access_data === 32'd0, "BIST_STATUS is 0 after reset");
        access(1'b0, 6'd0, 32'd0);
        check(access_ok === 1'b0, "BIST_START read refused");
        access(1'b1, 6'd1, 32'hFFFF_FFFF);
        check(access_ok === 1'b0, "BIST_STATUS write refused");
        access(1'b0, 6'd2, 32'd0);
        check(access_ok === 1'b0, "unmapped read refused");
        access(1'b1, 6'd63, 32'd1);
        check(access_ok === 1'b0, "unmapped write refused");
        capture_enabled = 1'b1;
        start_refused("start refused while capture is enabled");
        capture_enabled = 1'b0;
        array_enabled = 1'b1;
        start_refused("start refused while the array is enabled");
        array_enabled = 1'b0;
        array_busy = 1'b1;
        start_refused("start refused while the array is busy");
        array_busy = 1'b0;

        // An empty mask starts nothing
        pulses_before = clear_pulses;
        access(1'b1, 6'd0, 32'd0);
        check(access_ok === 1'b1, "empty mask accepted");
        repeat (4) @(negedge clk);
        check(!bist_busy && clear_pulses == pulses_before, "empty mask starts nothing");

        // Clean run of every engine
        fork
            run_bist(11'h7FF);
            begin
                repeat (40) @(negedge clk);
                read_status;
                check(access_data === 32'h8000_0000, "status while running");
                start_refused("start refused while BIST is busy");
            end
        join
        check(busy_cycles == BUSY_CYCLES, "engine busy for 10247 cycles");
        for (ring = 0; ring < RING_ENGINES; ring = ring + 1) begin
            case (ring)
                0: check(g_ring[0].index == OPERATIONS, "ring 0 operation count");
                1: check(g_ring[1].index == OPERATIONS, "ring 1 operation count");
                2: check(g_ring[2].index == OPERATIONS, "ring 2 operation count");
                3: check(g_ring[3].index == OPERATIONS, "ring 3 operation count");
                4: check(g_ring[4].index == OPERATIONS, "ring 4 operation count");
                5: check(g_ring[5].index == OPERATIONS, "ring 5 operation count");
                6: check(g_ring[6].index == OPERATIONS, "ring 6 operation count");
                default: check(g_ring[7].index == OPERATIONS, "ring 7 operation count");
            endcase
        end
        check(replica_index == OPERATIONS && up_index == OPERATIONS, "replica and result operation count");
        read_status;
        check(access_data === 32'h0000_07FF, "clean run: all done, none failed");
        check_checkerboard;

        // Stuck data bits on three memories
        force g_ring[3].dout[5] = 1'b0;
        force replica_dout[0] = 1'b1;
        force dn_dout[63] = 1'b1;
        run_bist(11'h7FF);
        release g_ring[3].dout[5];
        release replica_dout[0];
        release dn_dout[63];
        read_status;
        check(access_data === 32'h0508_07FF, "stuck bits fail rings 3, replica and result down");

        // A partial run leaves the other engines' results alone
        fork
            run_bist(11'h008);
            begin
                repeat (20) @(negedge clk);
                read_status;
                check(access_data === 32'h8500_07F7, "ring 3 done and fail cleared by its start");
            end
        join
        read_status;
        check(access_data === 32'h0500_07FF, "partial run: ring 3 passes, others unchanged");

        // Cell upset in the checkerboard pass of result up
        fork
            run_bist(11'h200);
            begin
                wait (up_index == 5120 + 600);
                u_up_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[100] =
                    u_up_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[100] ^ 64'h80;
            end
        join
        read_status;
        check(access_data === 32'h0700_07FF, "checkerboard pass catches a cell upset");

        // Reset in the middle of a run
        access(1'b1, 6'd0, 32'h7FF);
        check(access_ok === 1'b1, "start before reset accepted");
        repeat (3000) @(negedge clk);
        check(bist_busy === 1'b1, "busy before reset");
        pulses_before = clear_pulses;
        rst_n = 1'b0;
        #1;
        check(engine_busy === 11'd0 && engine_done === 11'd0 && engine_fail === 11'd0 && !bist_busy,
              "reset stops every engine");
        check(g_ring[5].sel === 1'b0 && g_ring[5].men === 1'b0 && up_men === 1'b0, "reset drops the BIST port");
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        check(clear_pulses == pulses_before, "no bist_clear from a reset");
        run_bist(11'h7FF);
        read_status;
        check(access_data === 32'h0000_07FF, "clean run after reset");
        check_checkerboard;

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
