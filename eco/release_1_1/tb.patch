--- a/tb/abaya_bf_tb.sv
+++ b/tb/abaya_bf_tb.sv
@@ -53,7 +53,7 @@
     localparam int REG_BIST_START  = 0;
     localparam int REG_BIST_STATUS = 1;
 
-    localparam logic [31:0] ID_VALUE          = 32'hABAF0401;
+    localparam logic [31:0] ID_VALUE          = 32'hABAF0302;
     localparam logic [31:0] GAIN_CONFIG_RESET = 32'h0400FFFF;
     localparam int          BIST_MIN_CYCLES   = 2 * 10 * 512;   // March C- on both backgrounds
 
@@ -151,7 +151,7 @@
                                         REG_RESULT_ADDRESS, REG_RING_ADDRESS, REG_WINDOW_START,
                                         REG_WINDOW_LENGTH, REG_THRESHOLD, REG_REFERENCE, REG_DELAY_SCALE,
                                         REG_PHASE_PER_LAG};
-    logic [31:0] rw_mask [0:11] = '{32'hFFFFFFFF, 32'h1, 32'h0FF1FFFF, 32'h1FF, 32'h3FF, 32'hFFF, 32'hFFFF,
+    logic [31:0] rw_mask [0:11] = '{32'hFFFFFFFF, 32'h3, 32'h0FF1FFFF, 32'h1FF, 32'h3FF, 32'hFFF, 32'hFFFF,
                                     32'hFFFF, 32'h07FFFFFF, 32'h7, 32'hFFFF, 32'hFFFF};
 
     // Read-only registers, one of each kind.
@@ -976,10 +976,16 @@
             reg_write(int'(case_setup[i][43:40]), int'(case_setup[i][39:32]), case_setup[i][31:0]);
     endtask
 
+    // The cases hold the ID of revision 1, so the version field of an ID line is replaced.
     task automatic check_expect_list();
-        for (int i = 0; i < expect_count; i++)
-            reg_expect(int'(case_expect[i][75:72]), int'(case_expect[i][71:64]), case_expect[i][63:32],
-                       case_expect[i][31:0], $sformatf("%s expect.hex line %0d", case_name, i + 1));
+        logic [31:0] expected;
+        for (int i = 0; i < expect_count; i++) begin
+            expected = case_expect[i][63:32];
+            if (int'(case_expect[i][75:72]) == NODE_CHIP && int'(case_expect[i][71:64]) == REG_ID)
+                expected[7:0] = ID_VALUE[7:0];
+            reg_expect(int'(case_expect[i][75:72]), int'(case_expect[i][71:64]), expected, case_expect[i][31:0],
+                       $sformatf("%s expect.hex line %0d", case_name, i + 1));
+        end
     endtask
 
     task automatic sample_index(output int index, output int restarts);
@@ -2189,7 +2195,7 @@
 
     task automatic set_core_registers();
         reg_write(NODE_CHIP, REG_SCRATCH, 32'h13579BDF);
-        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h0);
+        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h2);
         reg_write(NODE_PEAK, REG_WINDOW_START, 32'h00000321);
         reg_write(NODE_PHASE, REG_DELAY_SCALE, 32'h00004321);
         reg_write(NODE_CAPTURE, REG_GAIN_CONFIG, 32'h0030FFFF);
@@ -2197,7 +2203,7 @@
 
     task automatic check_core_registers_kept(input string what);
         reg_expect(NODE_CHIP, REG_SCRATCH, 32'h13579BDF, 32'hFFFFFFFF, what);
-        reg_expect(NODE_CHIP, REG_IRQ_ENABLE, 32'h0, 32'hFFFFFFFF, what);
+        reg_expect(NODE_CHIP, REG_IRQ_ENABLE, 32'h2, 32'hFFFFFFFF, what);
         reg_expect(NODE_PEAK, REG_WINDOW_START, 32'h321, 32'hFFFFFFFF, what);
         reg_expect(NODE_PHASE, REG_DELAY_SCALE, 32'h4321, 32'hFFFFFFFF, what);
         reg_expect(NODE_CAPTURE, REG_GAIN_CONFIG, 32'h0030FFFF, 32'hFFFFFFFF, what);
@@ -3199,6 +3205,375 @@
         expect_aborted("backlog skip");
     endtask
 
+    // RUN: IRQ
+    localparam int      BIST_RUN_EDGES    = 10249;     // clk_core edges from the start taken to busy falling
+    localparam int      BIST_REQUEST_EDGE = 55;        // clk_ring edge of node 5's request, from bit 0
+    localparam int      LEVEL_EDGES       = 2;         // clk_core edges from a source to the registered level
+    localparam int      EDGE_LOG          = 16384;
+    localparam realtime SAME_INSTANT_NS   = 0.0005;
+    localparam real     RUN_MIDDLE_NS     = 40000.0;   // node 5's request to a reset inside the run
+
+    logic    irq_watch;
+    longint  core_edges;
+    longint  ring_edges;
+    realtime core_edge_ns [0:EDGE_LOG - 1];
+    realtime ring_edge_ns [0:EDGE_LOG - 1];
+    realtime irq_change_ns [0:255];
+    logic    irq_change_level [0:255];
+    int      irq_changes;
+
+    initial begin
+        irq_watch = 1'b0;
+        core_edges = 0;
+        ring_edges = 0;
+        irq_changes = 0;
+    end
+
+    always @(posedge clk_core) begin
+        if (irq_watch) begin
+            core_edge_ns[core_edges % EDGE_LOG] = $realtime;
+            core_edges = core_edges + 1;
+        end
+    end
+
+    always @(posedge clk_ring) begin
+        if (irq_watch) begin
+            ring_edge_ns[ring_edges % EDGE_LOG] = $realtime;
+            ring_edges = ring_edges + 1;
+        end
+    end
+
+    // Every change of ring_irq is logged. It must come right after a clk_ring rising edge,
+    // unless rst_ring_n clears the pin.
+    always @(ring_irq) begin
+        if (irq_watch) begin
+            if (irq_changes < 256) begin
+                irq_change_ns[irq_changes] = $realtime;
+                irq_change_level[irq_changes] = ring_irq;
+            end
+            irq_changes = irq_changes + 1;
+            if (ring_irq !== 1'b0 && ring_irq !== 1'b1)
+                error($sformatf("ring_irq is %b", ring_irq));
+            if (rst_ring_n === 1'b1 && (ring_edges == 0 || $realtime != ring_edge_ns[(ring_edges - 1) % EDGE_LOG]))
+                error($sformatf("ring_irq changed to %b away from a clk_ring edge", ring_irq));
+        end
+    end
+
+    function automatic realtime edge_ns(input logic ring, input longint index);
+        return ring ? ring_edge_ns[index % EDGE_LOG] : core_edge_ns[index % EDGE_LOG];
+    endfunction
+
+    // Log index of the first clk_ring or clk_core edge after time at. With tie set, an edge
+    // at the same instant counts as after it.
+    function automatic longint edge_after(input logic ring, input realtime at, input logic tie);
+        longint index;
+        longint oldest;
+        realtime limit;
+        limit = tie ? at - SAME_INSTANT_NS : at + SAME_INSTANT_NS;
+        index = ring ? ring_edges : core_edges;
+        oldest = index > EDGE_LOG ? index - EDGE_LOG : 0;
+        while (index > oldest && edge_ns(ring, index - 1) > limit)
+            index--;
+        return index;
+    endfunction
+
+    // The clk_ring edges right after which ring_irq may show a level that changes level_edges
+    // clk_core edges after a BIST start is taken. The core takes the start at the fourth or
+    // fifth clk_core edge after node 5's request, and the pin follows right after the second
+    // clk_ring edge that comes after the level has changed.
+    task automatic start_window(input realtime request_ns, input int level_edges, output longint first,
+                                output longint last);
+        longint early_level;
+        longint late_level;
+        early_level = edge_after(1'b0, request_ns, 1'b1) + 3 + level_edges;
+        late_level = edge_after(1'b0, request_ns, 1'b0) + 4 + level_edges;
+        if (late_level >= core_edges) begin
+            error("window asked for before its clk_core edges");
+            first = 0;
+            last = 0;
+            return;
+        end
+        first = edge_after(1'b1, edge_ns(1'b0, early_level), 1'b1) + 1;
+        last = edge_after(1'b1, edge_ns(1'b0, late_level), 1'b0) + 1;
+        if (last >= ring_edges)
+            error("window asked for before its clk_ring edges");
+    endtask
+
+    // Change number entry must take ring_irq to level right after a clk_ring edge from first
+    // to last. Edges are shown counted from base, as in from.
+    task automatic expect_irq_change(input int entry, input logic level, input longint first, input longint last,
+                                     input longint base, input string from, input string what);
+        longint seen;
+        if (irq_changes <= entry) begin
+            error($sformatf("%s: ring_irq did not go to %b right after clk_ring edge %0d to %0d %s", what, level,
+                            first - base, last - base, from));
+            return;
+        end
+        seen = edge_after(1'b1, irq_change_ns[entry], 1'b1);
+        $display("%s: ring_irq went to %b at %0.1f ns, right after clk_ring edge %0d %s (window %0d to %0d)", what,
+                 irq_change_level[entry], irq_change_ns[entry], seen - base, from, first - base, last - base);
+        if (irq_change_level[entry] !== level)
+            error($sformatf("%s: ring_irq went to %b at %0.1f ns, expected %b", what, irq_change_level[entry],
+                            irq_change_ns[entry], level));
+        else if (seen < first)
+            error($sformatf("%s: ring_irq went to %b right after clk_ring edge %0d %s, before edge %0d", what, level,
+                            seen - base, from, first - base));
+        else if (seen > last)
+            error($sformatf("%s: ring_irq went to %b right after clk_ring edge %0d %s, after edge %0d", what, level,
+                            seen - base, from, last - base));
+    endtask
+
+    // No change of ring_irq beyond the first count of the log.
+    task automatic expect_irq_count(input int count, input string what);
+        if (irq_changes > count)
+            error($sformatf("%s: ring_irq went to %b at %0.1f ns", what, irq_change_level[count],
+                            irq_change_ns[count]));
+    endtask
+
+    task automatic expect_irq_level(input logic level, input string what);
+        if (ring_irq !== level)
+            error($sformatf("%s: ring_irq is %b, expected %b", what, ring_irq, level));
+    endtask
+
+    task automatic wait_until(input realtime at);
+        if ($realtime < at)
+            #(at - $realtime);
+    endtask
+
+    // Starts the engines and gives node 5's request time and clk_ring edge 0 of the frame.
+    task automatic bist_start(input logic [10:0] engines, output realtime request_ns, output longint frame_edge);
+        reg_write(NODE_BIST, REG_BIST_START, {21'h0, engines});
+        frame_edge = edge_after(1'b1, tx_start_ns, 1'b0);
+        request_ns = edge_ns(1'b1, frame_edge + BIST_REQUEST_EDGE);
+    endtask
+
+    // Waits until the late end of the window of a run's end has passed.
+    task automatic wait_bist_end(input realtime request_ns);
+        wait_until(request_ns + real'(5 + BIST_RUN_EDGES + LEVEL_EDGES) * core_period_ns + 4.0 * RING_PERIOD_NS);
+        ring_idle(1);
+    endtask
+
+    // Busy clear, no engine failed, and the engines done.
+    task automatic expect_bist_done(input logic [10:0] engines, input string what);
+        reg_expect(NODE_BIST, REG_BIST_STATUS, {21'h0, engines}, {1'b1, 4'h0, 11'h7FF, 5'h0, engines}, what);
+    endtask
+
+    task automatic run_irq();
+        logic [31:0] value;
+        realtime request_ns;
+        realtime event_ns;
+        longint  frame_edge;
+        longint  first;
+        longint  last;
+        int      entry;
+        int      index;
+        int      restarts;
+        int      polls;
+
+        watchdog_ns = 3.0e6;
+        irq_watch = 1'b1;
+        load_case("workload");
+        read_lanes();
+
+        // IDENTIFICATION AND ENABLE BITS
+        reg_expect(NODE_CHIP, REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
+        reg_expect(NODE_CHIP, REG_IRQ_ENABLE, 32'h1, 32'hFFFFFFFF, "IRQ_ENABLE reset value");
+        for (int pattern = 0; pattern < 4; pattern++) begin
+            reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'hFFFFFFFC | 32'(pattern));
+            reg_expect(NODE_CHIP, REG_IRQ_ENABLE, 32'(pattern), 32'hFFFFFFFF,
+                       $sformatf("IRQ_ENABLE written with bits 1:0 = %02b", pattern[1:0]));
+        end
+        expect_irq_count(0, "IRQ_ENABLE writes with no source set");
+
+        // READY WITH BIT 0
+        entry = irq_changes;
+        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h2);
+        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1);
+        mark_replica_loaded();
+        stream_start(0, adc_count, 1'b0);
+        ring_idle(20);
+        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h1);
+        sample_index(index, restarts);
+        reg_write(NODE_PEAK, REG_WINDOW_START, 32'(index + 2 * lanes));
+        reg_write(NODE_PEAK, REG_WINDOW_LENGTH, 32'h1);
+        reg_write(NODE_PEAK, REG_SEARCH_CONTROL, 32'h1);
+        polls = 0;
+        do begin
+            ring_idle(20);
+            reg_read(NODE_PEAK, REG_SEARCH_STATUS, value);
+            polls++;
+        end while (value[1] !== 1'b1 && polls < 100);
+        if (value[2:1] !== 2'b01)
+            error($sformatf("search over invalid results: SEARCH_STATUS %h, not ready", value));
+        expect_irq_count(entry, "search ready with IRQ_ENABLE bit 0 clear");
+        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h1);
+        wait_irq(1'b1, 8, "ready with IRQ_ENABLE bit 0 set");
+        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h0);
+        wait_irq(1'b0, 8, "ready with IRQ_ENABLE clear");
+        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h3);
+        wait_irq(1'b1, 8, "ready with both IRQ_ENABLE bits set");
+        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h2);
+        wait_irq(1'b0, 8, "ready with IRQ_ENABLE bit 1 alone");
+
+        // Array, capture and stream stop, as BIST needs
+        reg_write(NODE_CORRELATOR, REG_ARRAY_CONTROL, 32'h0);
+        wait_array_idle("before BIST");
+        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h0);
+        stream_pause();
+
+        // ABORTED WITH BIT 0
+        reg_write(NODE_PEAK, REG_SEARCH_CONTROL, 32'h1);
+        reg_write(NODE_PEAK, REG_SEARCH_CONTROL, 32'h2);
+        reg_expect(NODE_PEAK, REG_SEARCH_STATUS, 32'h4, 32'h7, "search aborted");
+        expect_irq_level(1'b0, "aborted with IRQ_ENABLE bit 1 alone");
+        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h1);
+        wait_irq(1'b1, 8, "aborted with IRQ_ENABLE bit 0 set");
+        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h2);
+        wait_irq(1'b0, 8, "aborted with IRQ_ENABLE bit 1 alone");
+        ring_idle(8);
+        expect_irq_count(entry + 6, "ready and aborted");
+
+        // END OF A RUN WITH BIT 1 SET
+        // The search stays aborted from here on, while bit 0 stays clear until rst_core_n, so
+        // that BIST complete alone drives ring_irq.
+        entry = irq_changes;
+        bist_start(11'h001, request_ns, frame_edge);
+        reg_expect(NODE_BIST, REG_BIST_STATUS, 32'h80000000, 32'h80000000, "BIST busy");
+        wait_bist_end(request_ns);
+        start_window(request_ns, BIST_RUN_EDGES + LEVEL_EDGES, first, last);
+        expect_irq_change(entry, 1'b1, first, last, frame_edge, "of the BIST_START frame", "end of a run");
+        expect_irq_count(entry + 1, "end of a run");
+        expect_bist_done(11'h001, "BIST_STATUS after a run of ring 0");
+
+        // Bit 1 masks the level only
+        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h0);
+        wait_irq(1'b0, 8, "BIST complete with IRQ_ENABLE clear");
+        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h2);
+        wait_irq(1'b1, 8, "BIST complete with IRQ_ENABLE bit 1 set again");
+
+        // END OF A RUN WITH BIT 1 CLEAR
+        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h0);
+        wait_irq(1'b0, 8, "IRQ_ENABLE cleared before a run");
+        entry = irq_changes;
+        bist_start(11'h002, request_ns, frame_edge);
+        wait_bist_end(request_ns);
+        ring_idle(4);
+        expect_irq_count(entry, "run with IRQ_ENABLE bit 1 clear");
+        expect_bist_done(11'h002, "BIST_STATUS after a run of ring 1");
+        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h2);
+        wait_irq(1'b1, 8, "IRQ_ENABLE bit 1 set after a masked run");
+
+        // STARTS THAT LEAVE BIST COMPLETE
+        entry = irq_changes;
+        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h1);
+        reg_refused(1'b1, NODE_BIST, REG_BIST_START, 32'h004, "BIST start with capture enabled");
+        reg_write(NODE_CAPTURE, REG_CAPTURE_CONTROL, 32'h0);
+        reg_write(NODE_BIST, REG_BIST_START, 32'h0);
+        reg_write(NODE_BIST, REG_BIST_START, 32'hFFFFF800);
+        ring_idle(8);
+        reg_expect(NODE_BIST, REG_BIST_STATUS, 32'h0, 32'h80000000, "BIST_STATUS after starts of no engine");
+        expect_irq_count(entry, "refused BIST start and starts of no engine");
+        expect_irq_level(1'b1, "refused BIST start and starts of no engine");
+
+        // ACCEPTED START, THEN THE END OF ITS RUN
+        entry = irq_changes;
+        bist_start(11'h004, request_ns, frame_edge);
+        ring_idle(1);
+        start_window(request_ns, LEVEL_EDGES, first, last);
+        expect_irq_change(entry, 1'b0, first, last, frame_edge, "of the BIST_START frame", "start with BIST complete");
+        wait_bist_end(request_ns);
+        start_window(request_ns, BIST_RUN_EDGES + LEVEL_EDGES, first, last);
+        expect_irq_change(entry + 1, 1'b1, first, last, frame_edge, "of the BIST_START frame", "end of the next run");
+        expect_irq_count(entry + 2, "start with BIST complete and the end of its run");
+        expect_bist_done(11'h004, "BIST_STATUS after a run of ring 2");
+
+        // RST_CORE_N WITH BIST COMPLETE
+        entry = irq_changes;
+        @(negedge clk_ring);
+        #37.0;
+        event_ns = $realtime;
+        core_reset_pulse(CORE_RESET_NS);
+        ring_idle(4);
+        first = edge_after(1'b1, event_ns, 1'b1) + 1;
+        last = edge_after(1'b1, event_ns, 1'b0) + 2;
+        expect_irq_change(entry, 1'b0, first, last, edge_after(1'b1, event_ns, 1'b0) - 1, "after the assertion",
+                          "rst_core_n with BIST complete");
+        reg_expect(NODE_CHIP, REG_IRQ_ENABLE, 32'h1, 32'hFFFFFFFF, "IRQ_ENABLE after rst_core_n");
+        reg_expect(NODE_BIST, REG_BIST_STATUS, 32'h0, 32'hFFFFFFFF, "BIST_STATUS after rst_core_n");
+        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h2);
+        ring_idle(8);
+        expect_irq_count(entry + 1, "IRQ_ENABLE bit 1 set after rst_core_n");
+
+        // RST_ADC_N DURING A RUN
+        entry = irq_changes;
+        bist_start(11'h100, request_ns, frame_edge);
+        wait_until(request_ns + RUN_MIDDLE_NS);
+        adc_reset_pulse(ADC_RESET_NS);
+        wait_bist_end(request_ns);
+        start_window(request_ns, BIST_RUN_EDGES + LEVEL_EDGES, first, last);
+        expect_irq_change(entry, 1'b1, first, last, frame_edge, "of the BIST_START frame", "run across rst_adc_n");
+        expect_irq_count(entry + 1, "run across rst_adc_n");
+        reg_expect(NODE_CHIP, REG_IRQ_ENABLE, 32'h2, 32'hFFFFFFFF, "IRQ_ENABLE after rst_adc_n");
+        expect_bist_done(11'h100, "BIST_STATUS after a replica run across rst_adc_n");
+
+        // RST_ADC_N WITH BIST COMPLETE
+        entry = irq_changes;
+        adc_reset_pulse(ADC_RESET_NS);
+        ring_idle(8);
+        expect_irq_count(entry, "rst_adc_n with BIST complete");
+        expect_irq_level(1'b1, "rst_adc_n with BIST complete");
+
+        // RST_CORE_N DURING A RUN
+        // Bit 1 is set again at once after the reset, so that a run which went on would show.
+        entry = irq_changes;
+        bist_start(11'h200, request_ns, frame_edge);
+        ring_idle(1);
+        start_window(request_ns, LEVEL_EDGES, first, last);
+        expect_irq_change(entry, 1'b0, first, last, frame_edge, "of the BIST_START frame", "start before rst_core_n");
+        wait_until(request_ns + RUN_MIDDLE_NS);
+        core_reset_pulse(CORE_RESET_NS);
+        ring_idle(4);
+        reg_write(NODE_CHIP, REG_IRQ_ENABLE, 32'h2);
+        reg_expect(NODE_BIST, REG_BIST_STATUS, 32'h0, 32'hFFFFFFFF, "BIST_STATUS after rst_core_n during a run");
+        wait_bist_end(request_ns);
+        ring_idle(4);
+        expect_irq_count(entry + 1, "run cut by rst_core_n");
+        reg_expect(NODE_BIST, REG_BIST_STATUS, 32'h0, 32'hFFFFFFFF, "BIST_STATUS when the cut run would have ended");
+
+        // RST_RING_N DURING A RUN
+        entry = irq_changes;
+        bist_start(11'h400, request_ns, frame_edge);
+        wait_until(request_ns + RUN_MIDDLE_NS);
+        @(negedge clk_ring);
+        rst_ring_n = 1'b0;
+        #(RING_RESET_NS);
+        rst_ring_n = 1'b1;
+        wait_bist_end(request_ns);
+        start_window(request_ns, BIST_RUN_EDGES + LEVEL_EDGES, first, last);
+        expect_irq_change(entry, 1'b1, first, last, frame_edge, "of the BIST_START frame", "run across rst_ring_n");
+        expect_irq_count(entry + 1, "run across rst_ring_n");
+        reg_expect(NODE_CHIP, REG_IRQ_ENABLE, 32'h2, 32'hFFFFFFFF, "IRQ_ENABLE after rst_ring_n");
+        expect_bist_done(11'h400, "BIST_STATUS after a run across rst_ring_n");
+
+        // RST_RING_N WITH BIST COMPLETE
+        entry = irq_changes;
+        @(negedge clk_ring);
+        #23.0;
+        rst_ring_n = 1'b0;
+        #1.0;
+        expect_irq_level(1'b0, "1 ns into rst_ring_n");
+        #(RING_RESET_NS - 1.0);
+        rst_ring_n = 1'b1;
+        event_ns = $realtime;
+        ring_idle(8);
+        first = edge_after(1'b1, event_ns, 1'b1) + 3;
+        last = edge_after(1'b1, event_ns, 1'b0) + 4;
+        expect_irq_change(entry + 1, 1'b1, first, last, edge_after(1'b1, event_ns, 1'b0) - 1, "after the release",
+                          "rst_ring_n with BIST complete");
+        expect_irq_count(entry + 2, "rst_ring_n with BIST complete");
+        reg_expect(NODE_CHIP, REG_IRQ_ENABLE, 32'h2, 32'hFFFFFFFF, "IRQ_ENABLE after rst_ring_n");
+    endtask
+
     // MAIN
     // Each run has its own initial block, which keeps the simulator's code for each
     // scenario apart.
@@ -3215,7 +3590,7 @@
         power_up();
         started = 1'b1;
         if (test_name != "workload" && test_name != "peak" && test_name != "ring" && test_name != "bist" &&
-            test_name != "gain" && test_name != "resets" && test_name != "restart") begin
+            test_name != "gain" && test_name != "resets" && test_name != "restart" && test_name != "irq") begin
             error($sformatf("unknown test %s", test_name));
             finish_run();
         end
@@ -3276,5 +3651,13 @@
             finish_run();
         end
     end
+
+    initial begin
+        wait (started);
+        if (test_name == "irq") begin
+            run_irq();
+            finish_run();
+        end
+    end
 
 endmodule
