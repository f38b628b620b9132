// Correlator array with its channel muxes, delay line, replica and result memories and node 2 registers.
module correlator #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [5:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_done,
    output wire         reg_ok,
    output wire [31:0]  reg_rdata,
    input  wire [15:0]  sample_index,
    // verilator lint_off UNUSEDSIGNAL
    input  wire         sample_strobe,  // the schedule follows sample_index alone
    // verilator lint_on UNUSEDSIGNAL
    input  wire [7:0]   fill_full,
    // verilator lint_off UNUSEDSIGNAL
    input  wire         stream_restart, // validity comes from fill_full
    // verilator lint_on UNUSEDSIGNAL
    output reg  [7:0]   ring_rd_en,
    output wire [71:0]  ring_rd_addr,
    input  wire [255:0] ring_rd_data,
    output reg          result_valid,
    output reg  [2:0]   result_channel,
    output reg  [15:0]  result_lag,
    output wire         result_ok,
    output wire [63:0]  result_up,
    output wire [63:0]  result_dn,
    input  wire         peak_rd_req,
    input  wire         peak_rd_sweep,
    input  wire [8:0]   peak_rd_addr,
    output wire         peak_rd_grant,
    output reg          peak_rd_valid,
    output wire [63:0]  peak_rd_data,
    input  wire         replica_bist_sel,
    input  wire         replica_bist_men,
    input  wire         replica_bist_wen,
    input  wire         replica_bist_ren,
    input  wire [8:0]   replica_bist_addr,
    input  wire [15:0]  replica_bist_din,
    output wire [15:0]  replica_bist_dout,
    input  wire         result_up_bist_sel,
    input  wire         result_up_bist_men,
    input  wire         result_up_bist_wen,
    input  wire         result_up_bist_ren,
    input  wire [8:0]   result_up_bist_addr,
    input  wire [63:0]  result_up_bist_din,
    output wire [63:0]  result_up_bist_dout,
    input  wire         result_dn_bist_sel,
    input  wire         result_dn_bist_men,
    input  wire         result_dn_bist_wen,
    input  wire         result_dn_bist_ren,
    input  wire [8:0]   result_dn_bist_addr,
    input  wire [63:0]  result_dn_bist_din,
    output wire [63:0]  result_dn_bist_dout,
    output reg          array_enabled,
    output reg          array_busy,
    output reg          replica_loaded,
    input  wire         bist_busy,
    input  wire         bist_clear
);

    localparam [15:0] LANE_COUNT = LANES[15:0];
    localparam [15:0] LAG_SPAN = LANE_COUNT - 16'd1;
    localparam [2:0]  LAST_LANE = LAG_SPAN[2:0];
    localparam [8:0]  LAST_TAP = 9'd479;
    localparam [8:0]  PRELOAD_START = 9'd481 - LANE_COUNT[8:0];

    localparam [5:0] ARRAY_CONTROL = 6'd0;
    localparam [5:0] REPLICA_ADDRESS = 6'd1;
    localparam [5:0] REPLICA_DATA = 6'd2;
    localparam [5:0] ARRAY_STATUS = 6'd3;
    localparam [5:0] PASS_CYCLES = 6'd4;
    localparam [5:0] PASS_LAG = 6'd5;
    localparam [5:0] RESULT_ADDRESS = 6'd6;
    localparam [5:0] RESULT_I = 6'd7;
    localparam [5:0] RESULT_Q = 6'd8;
    localparam [5:0] RING_ADDRESS = 6'd9;
    localparam [5:0] RING_DATA = 6'd10;

    // REGISTER DECODE
    reg  [8:0]  replica_address;
    reg  [9:0]  result_address;        // sweep in bit 9
    reg  [11:0] ring_address;          // channel in 11:9

    wire array_active = array_enabled | array_busy;
    wire read_only = (reg_addr == ARRAY_STATUS) | (reg_addr == PASS_LAG) | (reg_addr == RESULT_I)
                   | (reg_addr == RESULT_Q) | (reg_addr == RING_DATA);
    wire enable_refused = (reg_addr == ARRAY_CONTROL) & reg_write & reg_wdata[0]
                        & (~replica_loaded | bist_busy);
    wire replica_refused = (reg_addr == REPLICA_DATA) & (array_active | bist_busy);
    wire ring_refused = (reg_addr == RING_DATA) & array_active;
    wire refused = (reg_addr > RING_DATA) | (reg_write & read_only) | enable_refused
                 | replica_refused | ring_refused;

    wire start_replica = reg_req & ~refused & (reg_addr == REPLICA_DATA);
    wire start_ring = reg_req & ~refused & (reg_addr == RING_DATA);
    wire start_result = reg_req & ~reg_write & (reg_addr == RESULT_I);
    wire immediate = reg_req & ~start_replica & ~start_ring & ~start_result;
    wire write_strobe = immediate & reg_write & ~refused;

    // PASS SCHEDULING
    // A pass with a backlog waiting at its end chains on: it starts in slot 8 of the pass before,
    // whose last LANES - 1 cycles then preload its channel 0, and its slot 1 follows slot 8 with
    // no gap. The results of the earlier pass drain while it runs.
    reg  [15:0] newest_lag;            // T, newest lag of the last pass
    reg  [15:0] pass_lag;              // t of the running or last pass
    reg  [15:0] completed_lag;         // t of the last completed pass, for PASS_LAG
    reg  [7:0]  full_at_start;
    reg  [7:0]  result_full;           // full_at_start of the pass whose results drain
    reg         counting;
    reg         chained;
    reg  [3:0]  slot;
    reg  [8:0]  slot_cycle;
    wire        pass_done;

    wire [15:0] backlog = sample_index - newest_lag;
    wire        backlog_ready = array_enabled & (backlog >= LANE_COUNT);
    wire        start_idle = backlog_ready & ~array_busy;
    wire        start_chained = backlog_ready & counting & (slot == 4'd8) & (slot_cycle == PRELOAD_START - 9'd1);
    wire        pass_start = start_idle | start_chained;
    wire [15:0] next_lag = (backlog > 16'd16) ? sample_index : newest_lag + LANE_COUNT;
    wire        array_start = write_strobe & (reg_addr == ARRAY_CONTROL) & reg_wdata[0] & ~array_enabled;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            array_enabled <= 1'b0;
            array_busy <= 1'b0;
        end else begin
            if (write_strobe & (reg_addr == ARRAY_CONTROL)) begin
                array_enabled <= reg_wdata[0];
            end
            if (pass_start) begin
                array_busy <= 1'b1;
            end
            if (pass_done & ~counting) begin
                array_busy <= 1'b0;
            end
        end
    end

    // NEWEST LAG
    wire newest_lag_clk;

    clock_gate u_newest_lag_gate (
        .clk         (clk),
        .enable      (array_start | pass_start),
        .test_enable (scan_en),
        .gated_clk   (newest_lag_clk)
    );

    always @(posedge newest_lag_clk or negedge rst_n) begin
        if (!rst_n) begin
            newest_lag <= 16'd0;
        end else if (pass_start) begin
            newest_lag <= next_lag;
        end else begin
            newest_lag <= sample_index;
        end
    end

    // PASS START AND END
    wire pass_start_clk;
    wire pass_done_clk;

    clock_gate u_pass_start_gate (
        .clk         (clk),
        .enable      (pass_start),
        .test_enable (scan_en),
        .gated_clk   (pass_start_clk)
    );

    always @(posedge pass_start_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_lag <= 16'd0;
            full_at_start <= 8'd0;
        end else begin
            pass_lag <= next_lag;
            full_at_start <= fill_full;
        end
    end

    clock_gate u_pass_done_gate (
        .clk         (clk),
        .enable      (pass_done),
        .test_enable (scan_en),
        .gated_clk   (pass_done_clk)
    );

    always @(posedge pass_done_clk or negedge rst_n) begin
        if (!rst_n) begin
            completed_lag <= 16'd0;
        end else begin
            completed_lag <= result_lag;
        end
    end

    // SLOT COUNTER
    // The counter runs four cycles ahead of the lanes, where the replica read for that tap is issued.
    // Slot 0 holds only the preload of channel 0, and slot s reads the taps for channel s - 1.
    // A chained pass has no slot 0.
    wire slot_end = slot_cycle == LAST_TAP;
    wire slot_clk;

    clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (pass_start | (counting & slot_end)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            counting <= 1'b0;
            chained <= 1'b0;
            slot <= 4'd0;
        end else if (start_idle) begin
            counting <= 1'b1;
            slot <= 4'd0;
        end else if (start_chained) begin
            chained <= 1'b1;
        end else if (chained) begin
            chained <= 1'b0;
            slot <= 4'd1;
        end else begin
            counting <= slot != 4'd8;
            slot <= slot + 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_cycle <= 9'd0;
        end else if (start_idle) begin
            slot_cycle <= PRELOAD_START;
        end else if (counting) begin
            if (slot_end) begin
                slot_cycle <= 9'd0;
            end else begin
                slot_cycle <= slot_cycle + 9'd1;
            end
        end
    end

    wire       in_slot = counting & (slot != 4'd0);
    wire       preload_slot = counting & ((slot != 4'd8) | chained);
    wire       preload = preload_slot & (slot_cycle >= PRELOAD_START);
    wire       preload_begin = preload_slot & (slot_cycle == PRELOAD_START);
    wire [2:0] main_channel = slot[2:0] - 3'd1;
    wire [2:0] preload_channel = slot[2:0];

    // RING READS
    // Even rings share one address counter and odd rings the other, because only neighbouring channels overlap.
    reg  [8:0] ring_addr_even;
    reg  [8:0] ring_addr_odd;
    reg  [2:0] read_channel;
    reg  [2:0] read_channel_late;
    reg  [2:0] main_select;
    reg  [2:0] preload_select;

    wire [7:0] main_read = in_slot ? (8'd1 << main_channel) : 8'd0;
    wire [7:0] preload_read = preload ? (8'd1 << preload_channel) : 8'd0;
    wire [7:0] host_read = start_ring ? (8'd1 << ring_address[11:9]) : 8'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_rd_en <= 8'd0;
            ring_addr_even <= 9'd0;
            ring_addr_odd <= 9'd0;
            read_channel <= 3'd0;
            read_channel_late <= 3'd0;
            main_select <= 3'd0;
            preload_select <= 3'd0;
        end else begin
            ring_rd_en <= main_read | preload_read | host_read;
            if (start_ring) begin
                ring_addr_even <= ring_address[8:0];
                ring_addr_odd <= ring_address[8:0];
                read_channel <= ring_address[11:9];
            end else if (counting) begin
                ring_addr_even <= (preload_begin & ~slot[0]) ? pass_lag[8:0] : ring_addr_even - 9'd1;
                ring_addr_odd <= (preload_begin & slot[0]) ? pass_lag[8:0] : ring_addr_odd - 9'd1;
                read_channel <= main_channel;
            end
            read_channel_late <= read_channel;
            main_select <= read_channel_late;
            preload_select <= read_channel_late + 3'd1;
        end
    end

    assign ring_rd_addr = {4{ring_addr_odd, ring_addr_even}};

    // CHANNEL MUXES AND DELAY LINE
    // Stage s of the line feeds lane LANES - 1 - s, so lane j sees the sample of lag t - j.
    reg  [31:0]               main_word;
    reg  [23:0]               preload_word;
    reg  [24*(LANES-1)-1:0]   delay_line;    // stages 1 to LANES - 1
    reg  [24*(LANES-2)-1:0]   shadow_line;   // shadow stages 1 to LANES - 2
    wire                      slot_load;

    wire [24*LANES-1:0]     stages = {delay_line, main_word[23:0]};
    wire [24*(LANES-1)-1:0] shadow = {shadow_line, preload_word};

    always @(posedge clk) begin
        main_word <= ring_rd_data[32*main_select +: 32];
        preload_word <= ring_rd_data[32*preload_select +: 24];
        shadow_line <= shadow[24*(LANES-2)-1:0];
        if (slot_load) begin
            delay_line <= shadow;
        end else begin
            delay_line <= stages[24*(LANES-1)-1:0];
        end
    end

    // REPLICA AND TAP BROADCAST
    reg  [2:0]  step;                  // host access sequence, 0 when idle
    reg         step_replica;
    reg  [15:0] tap_broadcast;
    wire [15:0] replica_dout;

    wire host_replica = step_replica & ((step == 3'd1) | (step == 3'd2));

    // The replica memory sees the ring's write data only in its write steps, and 0 otherwise.
    wire replica_write = host_replica & reg_write;
    wire [15:0] replica_din = replica_write ? ((step == 3'd2) ? reg_wdata[31:16] : reg_wdata[15:0]) : 16'd0;

    correlator_replica u_replica (
        .clk       (clk),
        .test_mode (test_mode),
        .read_en   (in_slot | (host_replica & ~reg_write)),
        .write_en  (replica_write),
        .addr      (array_busy ? slot_cycle : replica_address),
        .din       (replica_din),
        .dout      (replica_dout),
        .bist_sel  (replica_bist_sel),
        .bist_men  (replica_bist_men),
        .bist_wen  (replica_bist_wen),
        .bist_ren  (replica_bist_ren),
        .bist_addr (replica_bist_addr),
        .bist_din  (replica_bist_din)
    );

    assign replica_bist_dout = replica_dout;

    always @(posedge clk) begin
        tap_broadcast <= replica_dout;
    end

    // SLOT MARKS
    // Marks leave the counter with the replica read and are delayed to the stage that uses them.
    reg  [3:0] first_mark;
    reg  [5:0] last_mark;
    reg  [3:0] pass_first_mark;
    reg  [4:0] pass_last_mark;        // bit 4 follows the last broadcast

    wire first_tap = in_slot & (slot_cycle == 9'd0);
    wire last_tap = in_slot & slot_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_mark <= 4'd0;
            last_mark <= 6'd0;
            pass_first_mark <= 4'd0;
            pass_last_mark <= 5'd0;
        end else begin
            first_mark <= {first_mark[2:0], first_tap};
            last_mark <= {last_mark[4:0], last_tap};
            pass_first_mark <= {pass_first_mark[2:0], first_tap & (slot == 4'd1)};
            pass_last_mark <= {pass_last_mark[3:0], last_tap & (slot == 4'd8)};
        end
    end

    assign slot_load = first_mark[2];

    // LANES
    wire [52*LANES-1:0] lane_up;       // Q in 51:26, I in 25:0 per lane
    wire [52*LANES-1:0] lane_dn;

    genvar j;
    generate
        for (j = 0; j < LANES; j = j + 1) begin : lane
            correlator_lane u_lane (
                .clk      (clk),
                .rst_n    (rst_n),
                .scan_en  (scan_en),
                .enable   (array_busy),
                .sample   (stages[24*(LANES-1-j) +: 24]),
                .tap_in   (tap_broadcast),
                .first    (first_mark[3]),
                .acc_up_i (lane_up[52*j +: 26]),
                .acc_up_q (lane_up[52*j+26 +: 26]),
                .acc_dn_i (lane_dn[52*j +: 26]),
                .acc_dn_q (lane_dn[52*j+26 +: 26])
            );
        end
    endgenerate

    // HOLDING BANK
    // The bank shifts toward lane LANES - 1 on every cycle but the load, so results leave in ascending
    // lag order and the bank has emptied long before the next load.
    reg  [52*LANES-1:0] bank_up;
    reg  [52*LANES-1:0] bank_dn;
    wire                bank_load = last_mark[5];
    wire                bank_clk;

    // The clock runs while the bank loads or still holds a nonzero entry. A shift of an empty bank
    // leaves it unchanged, so this is exactly when a bank register changes. The bank has no reset, so
    // the clock also runs during reset and shifts the bank empty, which leaves the gate known after it.
    clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (bank_load | (|bank_up) | (|bank_dn) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    always @(posedge bank_clk) begin
        if (bank_load) begin
            bank_up <= lane_up;
            bank_dn <= lane_dn;
        end else begin
            bank_up <= bank_up << 52;
            bank_dn <= bank_dn << 52;
        end
    end

    wire [51:0] head_up = bank_up[52*(LANES-1) +: 52];
    wire [51:0] head_dn = bank_dn[52*(LANES-1) +: 52];

    assign result_up = {{6{head_up[51]}}, head_up[51:26], {6{head_up[25]}}, head_up[25:0]};
    assign result_dn = {{6{head_dn[51]}}, head_dn[51:26], {6{head_dn[25]}}, head_dn[25:0]};
    assign result_ok = result_full[result_channel];

    // RESULT WRITES
    // Each pass's results take their lags and fill flags at channel 0's load, since a chained pass
    // has replaced pass_lag and full_at_start by the time the pass before writes channel 7. A
    // channel's writes leave result_lag LANES above its first lag, which the next channel shares.
    reg  [2:0] writes_left;

    wire       result_write_clk;

    assign pass_done = result_valid & (writes_left == 3'd0) & (result_channel == 3'd7);

    clock_gate u_result_write_gate (
        .clk         (clk),
        .enable      (bank_load | result_valid),
        .test_enable (scan_en),
        .gated_clk   (result_write_clk)
    );

    wire result_full_clk;

    clock_gate u_result_full_gate (
        .clk         (clk),
        .enable      (bank_load & (result_channel == 3'd0)),
        .test_enable (scan_en),
        .gated_clk   (result_full_clk)
    );

    always @(posedge result_full_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_full <= 8'd0;
        end else begin
            result_full <= full_at_start;
        end
    end

    always @(posedge result_write_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_channel <= 3'd0;
            result_lag <= 16'd0;
            writes_left <= 3'd0;
        end else if (bank_load) begin
            result_valid <= 1'b1;
            result_lag <= (result_channel == 3'd0) ? pass_lag - LAG_SPAN : result_lag - LANE_COUNT;
            writes_left <= LAST_LANE;
        end else begin
            result_valid <= writes_left != 3'd0;
            result_lag <= result_lag + 16'd1;
            writes_left <= writes_left - 3'd1;
            if (writes_left == 3'd0) begin
                result_channel <= result_channel + 3'd1;
            end
        end
    end

    // RESULT READ PORT
    // Writes win. A host read of RESULT_I goes before the peak unit to keep the register answer within 8 cycles.
    reg         result_pending;
    reg         read_valid;
    reg         read_host;
    reg         read_sweep;
    reg         host_answer;
    reg         read_sweep_late;
    wire [63:0] up_dout;
    wire [63:0] dn_dout;

    wire       host_want = start_result | result_pending;
    wire       host_grant = host_want & ~result_valid;
    wire       sweep = host_grant ? result_address[9] : peak_rd_sweep;
    wire       read_any = host_grant | peak_rd_grant;
    wire [8:0] result_sram_addr = result_valid ? {result_channel, result_lag[5:0]}
                                : host_want ? result_address[8:0] : peak_rd_addr;

    assign peak_rd_grant = peak_rd_req & ~result_valid & ~host_want;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_pending <= 1'b0;
            read_valid <= 1'b0;
            read_host <= 1'b0;
            read_sweep <= 1'b0;
            host_answer <= 1'b0;
            read_sweep_late <= 1'b0;
            peak_rd_valid <= 1'b0;
        end else begin
            result_pending <= host_want & result_valid;
            read_valid <= read_any;
            read_host <= host_grant;
            read_sweep <= sweep;
            host_answer <= read_valid & read_host;
            read_sweep_late <= read_sweep;
            peak_rd_valid <= read_valid & ~read_host;
        end
    end

    correlator_result u_result_up (
        .clk       (clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .read_en   (read_any & ~sweep),
        .write_en  (result_valid),
        .addr      (result_sram_addr),
        .din       (result_up),
        .dout      (up_dout),
        .bist_sel  (result_up_bist_sel),
        .bist_men  (result_up_bist_men),
        .bist_wen  (result_up_bist_wen),
        .bist_ren  (result_up_bist_ren),
        .bist_addr (result_up_bist_addr),
        .bist_din  (result_up_bist_din)
    );

    correlator_result u_result_dn (
        .clk       (clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .read_en   (read_any & sweep),
        .write_en  (result_valid),
        .addr      (result_sram_addr),
        .din       (result_dn),
        .dout      (dn_dout),
        .bist_sel  (result_dn_bist_sel),
        .bist_men  (result_dn_bist_men),
        .bist_wen  (result_dn_bist_wen),
        .bist_ren  (result_dn_bist_ren),
        .bist_addr (result_dn_bist_addr),
        .bist_din  (result_dn_bist_din)
    );

    assign result_up_bist_dout = up_dout;
    assign result_dn_bist_dout = dn_dout;

    wire [63:0] read_data = read_sweep_late ? dn_dout : up_dout;

    assign peak_rd_data = read_data;

    // PASS MEASUREMENT
    reg  [15:0] pass_timer;
    reg         pass_timing;
    reg  [15:0] pass_cycles_last;
    reg  [15:0] pass_cycles_longest;
    reg  [15:0] passes;

    // A pass's length is taken in the cycle after its last broadcast, before a chained pass's
    // first broadcast restarts the timer.
    wire pass_cycles_clear = write_strobe & (reg_addr == PASS_CYCLES);
    wire pass_measured = pass_last_mark[4];
    wire pass_longer = pass_timer > pass_cycles_longest;
    wire pass_cycles_last_clk;
    wire pass_cycles_longest_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_timer <= 16'd0;
            pass_timing <= 1'b0;
        end else begin
            pass_timing <= (pass_timing | pass_first_mark[3]) & ~pass_last_mark[3];
            if (pass_first_mark[3]) begin
                pass_timer <= 16'd1;
            end else if (pass_timing) begin
                pass_timer <= pass_timer + 16'd1;
            end
        end
    end

    always @(posedge pass_done_clk or negedge rst_n) begin
        if (!rst_n) begin
            passes <= 16'd0;
        end else begin
            passes <= passes + 16'd1;
        end
    end

    clock_gate u_pass_cycles_last_gate (
        .clk         (clk),
        .enable      (pass_cycles_clear | pass_measured),
        .test_enable (scan_en),
        .gated_clk   (pass_cycles_last_clk)
    );

    always @(posedge pass_cycles_last_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_cycles_last <= 16'd0;
        end else if (pass_cycles_clear) begin
            pass_cycles_last <= 16'd0;
        end else begin
            pass_cycles_last <= pass_timer;
        end
    end

    clock_gate u_pass_cycles_longest_gate (
        .clk         (clk),
        .enable      (pass_cycles_clear | (pass_measured & pass_longer)),
        .test_enable (scan_en),
        .gated_clk   (pass_cycles_longest_clk)
    );

    always @(posedge pass_cycles_longest_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_cycles_longest <= 16'd0;
        end else if (pass_cycles_clear) begin
            pass_cycles_longest <= 16'd0;
        end else begin
            pass_cycles_longest <= pass_timer;
        end
    end

    // HOST ACCESS SEQUENCE
    // Replica data takes steps 1 and 2 on the memory and reads return at steps 3 and 4.
    // A ring read is issued at step 1 and its word sits in main_word at step 4.
    wire finish = (step == 3'd4) | (step_replica & reg_write & (step == 3'd2));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 3'd0;
            step_replica <= 1'b0;
        end else if (start_replica | start_ring) begin
            step <= 3'd1;
            step_replica <= start_replica;
        end else if (finish) begin
            step <= 3'd0;
        end else if (step != 3'd0) begin
            step <= step + 3'd1;
        end
    end

    // CONTROL REGISTERS
    reg [31:0] result_q;

    wire replica_address_write = write_strobe & (reg_addr == REPLICA_ADDRESS);
    wire replica_address_clk;
    wire result_address_clk;
    wire ring_address_clk;
    wire result_q_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replica_loaded <= 1'b0;
        end else if (bist_clear) begin
            replica_loaded <= 1'b0;
        end else if (host_replica & reg_write & (step == 3'd1) & (replica_address == 9'd478)) begin
            replica_loaded <= 1'b1;
        end
    end

    clock_gate u_replica_address_gate (
        .clk         (clk),
        .enable      (replica_address_write | host_replica),
        .test_enable (scan_en),
        .gated_clk   (replica_address_clk)
    );

    always @(posedge replica_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            replica_address <= 9'd0;
        end else if (replica_address_write) begin
            replica_address <= reg_wdata[8:0];
        end else begin
            replica_address <= replica_address + 9'd1;
        end
    end

    clock_gate u_result_address_gate (
        .clk         (clk),
        .enable      (write_strobe & (reg_addr == RESULT_ADDRESS)),
        .test_enable (scan_en),
        .gated_clk   (result_address_clk)
    );

    always @(posedge result_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_address <= 10'd0;
        end else begin
            result_address <= reg_wdata[9:0];
        end
    end

    clock_gate u_ring_address_gate (
        .clk         (clk),
        .enable      (write_strobe & (reg_addr == RING_ADDRESS)),
        .test_enable (scan_en),
        .gated_clk   (ring_address_clk)
    );

    always @(posedge ring_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_address <= 12'd0;
        end else begin
            ring_address <= reg_wdata[11:0];
        end
    end

    clock_gate u_result_q_gate (
        .clk         (clk),
        .enable      (host_answer),
        .test_enable (scan_en),
        .gated_clk   (result_q_clk)
    );

    always @(posedge result_q_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_q <= 32'd0;
        end else begin
            result_q <= read_data[63:32];
        end
    end

    // REGISTER ANSWER
    reg [31:0] read_value;
    reg        done;
    reg        accepted;
    reg [31:0] answer;

    wire replica_answer = step_replica & (step == 3'd3);
    wire answer_clk;

    always @* begin
        case (reg_addr)
            ARRAY_CONTROL:   read_value = {31'd0, array_enabled};
            REPLICA_ADDRESS: read_value = {23'd0, replica_address};
            ARRAY_STATUS:    read_value = {passes, 13'd0, replica_loaded, array_busy, array_enabled};
            PASS_CYCLES:     read_value = {pass_cycles_longest, pass_cycles_last};
            PASS_LAG:        read_value = {16'd0, completed_lag};
            RESULT_ADDRESS:  read_value = {22'd0, result_address};
            RESULT_Q:        read_value = result_q;
            RING_ADDRESS:    read_value = {20'd0, ring_address};
            default:         read_value = 32'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            accepted <= 1'b0;
        end else begin
            done <= immediate | finish;
            accepted <= (immediate & ~refused) | finish;
        end
    end

    clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (immediate | replica_answer | finish),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
    );

    always @(posedge answer_clk or negedge rst_n) begin
        if (!rst_n) begin
            answer <= 32'd0;
        end else if (immediate) begin
            answer <= (reg_write | refused) ? 32'd0 : read_value;
        end else if (replica_answer) begin
            answer <= {16'd0, replica_dout};
        end else begin
            answer <= reg_write ? 32'd0 : step_replica ? {replica_dout, answer[15:0]} : main_word;
        end
    end

    assign reg_done = done | host_answer;
    assign reg_ok = accepted | host_answer;
    assign reg_rdata = host_answer ? read_data[31:0] : answer;

endmodule
