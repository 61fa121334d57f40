Inner traffic class for decapsulated packets.

When the descriptor's decap flag and the pipe's inner class enable are both
set, the slice map is read at {slice, inner_tclass} instead of
{slice, tclass}, and the enqueue command's tclass field carries the class
used. inner_tclass is descriptor bits 165:163. The enable is bit 8 of the
configuration word at 0x0A00, reads back there, defaults to 0 and is cleared
by the configuration sweep like the default slice.

Files: rtl/qm_desc_in.sv, rtl/qm_loc_match.sv (inner_tclass carried D1 to
D3), rtl/qm_slice_map.sv (class select at D3), rtl/qm_pipe_config.sv
(enable bit), rtl/qm_pipe.sv (connections), tb/qm_tb_pkg.sv (the bench's
classification and configuration word), tb/qm_tb.sv (the inner class phases
combinations, change and reset, run at the end of ring_traffic and alone as
+test=inner_class +phase=NAME), doc/interface.rst (sections 6.1, 7.1 and 9),
doc/specification.rst (section 11.1).

diff --git a/doc/interface.rst b/doc/interface.rst
index f219777..a96728d 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -289,7 +289,9 @@ matches every key. A length above 48 is taken as 48. Should two ways hold the
 same prefix, the lowest way wins; the ring's writer never places one twice.
 With no hit, the default slice is used and ``miss`` is set.
 
-The slice map is read at {``slice``, ``tclass``}. Its entry gives the queue
+The slice map is read at {``slice``, class}. The class is ``inner_tclass``
+when the descriptor's ``decap`` flag and the pipe's inner class enable (7.1)
+are both set, and ``tclass`` otherwise. Its entry gives the queue
 select (3 bits) and the weight (8 bits) of the queue {``slice``, queue select}.
 Every class that maps to one queue must be given the same weight; the queue
 takes the weight of its latest enqueue.
@@ -387,7 +389,8 @@ Address            Name                        Contents
                                                [15:0] prefix[47:32]. Word 2 (writes):
                                                [5:0] length, [13:6] flex_algo,
                                                [18:14] slice, [31] valid
-0x0A00             Configuration               [4:0] default slice
+0x0A00             Configuration               [4:0] default slice, [8] inner
+                                               class enable
 0x0A01             Status (read only)          [7:0] dropped lengths (saturating,
                                                cleared by the core reset)
 =================  ==========================  =========================================
@@ -475,4 +478,8 @@ or sweep                                       writes nothing. An access that to
                                                before the reset or sweep began (its write made
                                                or its read taken) completes without ``error``
 Ring reset during a ring access                The access is dropped with the ring's registers
+Write of the inner class enable during a       A descriptor accepted before the cycle in which
+lookup                                         ``desc_ready`` is low for the write is mapped
+                                               with the old value; one accepted after with the
+                                               new one
 =============================================  ===================================================
diff --git a/doc/specification.rst b/doc/specification.rst
index 720d4b7..a01527b 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -1541,7 +1541,10 @@ short_reset        Reset pulses shorter than one period on each reset pin, and s
 zero_weight        A backlogged weight-0 queue, alone and beside others, not dequeued
                    and its slice not reported able
 ring_traffic       Reads and writes to each node during traffic, undecoded addresses,
-                   response order, accesses during a sweep
+                   response order, accesses during a sweep. Then the inner class:
+                   decap flag and enable in all four combinations, the enable written
+                   in mid-traffic, and a ring reset that clears it (phases
+                   combinations, change, reset; each alone as ``+test=inner_class``)
 late_charge        Slow length returns that drive deficits negative, refills, charges of
                    four pipes reaching the top in one cycle, and the pipe charge limit.
                    Then, from a power-up, ``grant_share`` (also selectable alone)
diff --git a/rtl/qm_desc_in.sv b/rtl/qm_desc_in.sv
index cdd9f0c..f8c2e71 100644
--- a/rtl/qm_desc_in.sv
+++ b/rtl/qm_desc_in.sv
@@ -16,6 +16,7 @@ module qm_desc_in (
     output logic [47:0]  d1_key,
     output logic [31:0]  d1_handle,
     output logic [2:0]   d1_tclass,
+    output logic [2:0]   d1_inner_tclass,
     output logic         d1_decap
 );
 
@@ -51,10 +52,11 @@ module qm_desc_in (
 
     // Only the fields that classification uses are kept
     always_ff @(posedge desc_clk) begin
-        d1_key    <= desc_data[127:80];
-        d1_handle <= desc_data[159:128];
-        d1_tclass <= desc_data[162:160];
-        d1_decap  <= desc_data[166];
+        d1_key          <= desc_data[127:80];
+        d1_handle       <= desc_data[159:128];
+        d1_tclass       <= desc_data[162:160];
+        d1_inner_tclass <= desc_data[165:163];
+        d1_decap        <= desc_data[166];
     end
 
 endmodule
diff --git a/rtl/qm_loc_match.sv b/rtl/qm_loc_match.sv
index 93765c6..a60a232 100644
--- a/rtl/qm_loc_match.sv
+++ b/rtl/qm_loc_match.sv
@@ -15,6 +15,7 @@ module qm_loc_match #(
     input  logic [47:0]                          d1_key,
     input  logic [31:0]                          d1_handle,
     input  logic [2:0]                           d1_tclass,
+    input  logic [2:0]                           d1_inner_tclass,
     input  logic                                 d1_decap,
 
     // Configuration
@@ -40,6 +41,7 @@ module qm_loc_match #(
     output logic                                 d3_short,
     output logic [31:0]                          d3_handle,
     output logic [2:0]                           d3_tclass,
+    output logic [2:0]                           d3_inner_tclass,
     output logic                                 d3_decap
 );
 
@@ -106,6 +108,7 @@ module qm_loc_match #(
     logic [SHORT_ENTRIES-1:0] d2_short_match;
     logic [31:0]              d2_handle;
     logic [2:0]               d2_tclass;
+    logic [2:0]               d2_inner_tclass;
     logic                     d2_decap;
     logic                     d2_clk;
 
@@ -124,11 +127,12 @@ module qm_loc_match #(
     );
 
     always_ff @(posedge d2_clk) begin
-        d2_key         <= d1_key;
-        d2_short_match <= short_match;
-        d2_handle      <= d1_handle;
-        d2_tclass      <= d1_tclass;
-        d2_decap       <= d1_decap;
+        d2_key          <= d1_key;
+        d2_short_match  <= short_match;
+        d2_handle       <= d1_handle;
+        d2_tclass       <= d1_tclass;
+        d2_inner_tclass <= d1_inner_tclass;
+        d2_decap        <= d1_decap;
     end
 
     // ========================================================================
@@ -226,15 +230,16 @@ module qm_loc_match #(
     );
 
     always_ff @(posedge d3_clk) begin
-        d3_way_found   <= way_found;
-        d3_way_slice   <= way_slice;
-        d3_way_flex    <= way_flex;
-        d3_short_found <= short_found;
-        d3_short_slice <= short_pick_slice;
-        d3_short_flex  <= short_pick_flex;
-        d3_handle      <= d2_handle;
-        d3_tclass      <= d2_tclass;
-        d3_decap       <= d2_decap;
+        d3_way_found    <= way_found;
+        d3_way_slice    <= way_slice;
+        d3_way_flex     <= way_flex;
+        d3_short_found  <= short_found;
+        d3_short_slice  <= short_pick_slice;
+        d3_short_flex   <= short_pick_flex;
+        d3_handle       <= d2_handle;
+        d3_tclass       <= d2_tclass;
+        d3_inner_tclass <= d2_inner_tclass;
+        d3_decap        <= d2_decap;
     end
 
     // ========================================================================
diff --git a/rtl/qm_pipe.sv b/rtl/qm_pipe.sv
index 2551017..2dc97bf 100644
--- a/rtl/qm_pipe.sv
+++ b/rtl/qm_pipe.sv
@@ -118,21 +118,23 @@ module qm_pipe #(
     logic [47:0] d1_key;
     logic [31:0] d1_handle;
     logic [2:0]  d1_tclass;
+    logic [2:0]  d1_inner_tclass;
     logic        d1_decap;
 
     qm_desc_in u_desc_in (
-        .clk        (clk),
-        .rst_n      (core_reset_n),
-        .scan_en    (scan_en),
-        .desc_valid (desc_valid),
-        .desc_data  (desc_data),
-        .desc_ready (desc_ready),
-        .hold       (sweeping | sched_busy | enq_hold | slot_claim),
-        .d1_valid   (d1_valid),
-        .d1_key     (d1_key),
-        .d1_handle  (d1_handle),
-        .d1_tclass  (d1_tclass),
-        .d1_decap   (d1_decap)
+        .clk             (clk),
+        .rst_n           (core_reset_n),
+        .scan_en         (scan_en),
+        .desc_valid      (desc_valid),
+        .desc_data       (desc_data),
+        .desc_ready      (desc_ready),
+        .hold            (sweeping | sched_busy | enq_hold | slot_claim),
+        .d1_valid        (d1_valid),
+        .d1_key          (d1_key),
+        .d1_handle       (d1_handle),
+        .d1_tclass       (d1_tclass),
+        .d1_inner_tclass (d1_inner_tclass),
+        .d1_decap        (d1_decap)
     );
 
     // ------------------------------------------------------------------------
@@ -141,6 +143,7 @@ module qm_pipe #(
 
     logic [SHORT_ENTRIES*SHORT_WIDTH-1:0] short_table;
     logic [4:0]                           default_slice;
+    logic                                 inner_class_enable;
     logic [3:0]                           locator_enable;
     logic                                 locator_write;
     logic [7:0]                           locator_set;
@@ -157,38 +160,41 @@ module qm_pipe #(
     logic                                 d3_short;
     logic [31:0]                          d3_handle;
     logic [2:0]                           d3_tclass;
+    logic [2:0]                           d3_inner_tclass;
     logic                                 d3_decap;
 
     qm_loc_match #(
         .SHORT_ENTRIES (SHORT_ENTRIES)
     ) u_loc_match (
-        .clk            (clk),
-        .rst_n          (core_reset_n),
-        .scan_en        (scan_en),
-        .d1_valid       (d1_valid),
-        .d1_key         (d1_key),
-        .d1_handle      (d1_handle),
-        .d1_tclass      (d1_tclass),
-        .d1_decap       (d1_decap),
-        .short_table    (short_table),
-        .default_slice  (default_slice),
-        .config_enable  (locator_enable),
-        .config_write   (locator_write),
-        .config_set     (locator_set),
-        .config_entry   (locator_entry),
-        .way_enable     (way_enable),
-        .way_write      (way_write),
-        .way_address    (way_address),
-        .way_write_data (way_write_data),
-        .way_read_data  (way_read_data),
-        .d3_valid       (d3_valid),
-        .d3_slice       (d3_slice),
-        .d3_flex_algo   (d3_flex_algo),
-        .d3_miss        (d3_miss),
-        .d3_short       (d3_short),
-        .d3_handle      (d3_handle),
-        .d3_tclass      (d3_tclass),
-        .d3_decap       (d3_decap)
+        .clk             (clk),
+        .rst_n           (core_reset_n),
+        .scan_en         (scan_en),
+        .d1_valid        (d1_valid),
+        .d1_key          (d1_key),
+        .d1_handle       (d1_handle),
+        .d1_tclass       (d1_tclass),
+        .d1_inner_tclass (d1_inner_tclass),
+        .d1_decap        (d1_decap),
+        .short_table     (short_table),
+        .default_slice   (default_slice),
+        .config_enable   (locator_enable),
+        .config_write    (locator_write),
+        .config_set      (locator_set),
+        .config_entry    (locator_entry),
+        .way_enable      (way_enable),
+        .way_write       (way_write),
+        .way_address     (way_address),
+        .way_write_data  (way_write_data),
+        .way_read_data   (way_read_data),
+        .d3_valid        (d3_valid),
+        .d3_slice        (d3_slice),
+        .d3_flex_algo    (d3_flex_algo),
+        .d3_miss         (d3_miss),
+        .d3_short        (d3_short),
+        .d3_handle       (d3_handle),
+        .d3_tclass       (d3_tclass),
+        .d3_inner_tclass (d3_inner_tclass),
+        .d3_decap        (d3_decap)
     );
 
     qm_sram_256x64 u_way0 (
@@ -247,31 +253,33 @@ module qm_pipe #(
     logic [58:0] d6_command;
 
     qm_slice_map u_map_stage (
-        .clk            (clk),
-        .rst_n          (core_reset_n),
-        .scan_en        (scan_en),
-        .d3_valid       (d3_valid),
-        .d3_slice       (d3_slice),
-        .d3_flex_algo   (d3_flex_algo),
-        .d3_miss        (d3_miss),
-        .d3_short       (d3_short),
-        .d3_handle      (d3_handle),
-        .d3_tclass      (d3_tclass),
-        .d3_decap       (d3_decap),
-        .config_enable  (config_map_enable),
-        .config_write   (config_map_write),
-        .config_row     (config_map_row),
-        .config_word    (config_map_word),
-        .map_enable     (map_enable),
-        .map_write      (map_write),
-        .map_address    (map_address),
-        .map_write_data (map_write_data),
-        .map_read_data  (map_read_data),
-        .map_valid      (map_valid),
-        .map_queue      (map_queue),
-        .map_weight     (map_weight),
-        .d6_valid       (d6_valid),
-        .d6_command     (d6_command)
+        .clk                (clk),
+        .rst_n              (core_reset_n),
+        .scan_en            (scan_en),
+        .d3_valid           (d3_valid),
+        .d3_slice           (d3_slice),
+        .d3_flex_algo       (d3_flex_algo),
+        .d3_miss            (d3_miss),
+        .d3_short           (d3_short),
+        .d3_handle          (d3_handle),
+        .d3_tclass          (d3_tclass),
+        .d3_inner_tclass    (d3_inner_tclass),
+        .d3_decap           (d3_decap),
+        .inner_class_enable (inner_class_enable),
+        .config_enable      (config_map_enable),
+        .config_write       (config_map_write),
+        .config_row         (config_map_row),
+        .config_word        (config_map_word),
+        .map_enable         (map_enable),
+        .map_write          (map_write),
+        .map_address        (map_address),
+        .map_write_data     (map_write_data),
+        .map_read_data      (map_read_data),
+        .map_valid          (map_valid),
+        .map_queue          (map_queue),
+        .map_weight         (map_weight),
+        .d6_valid           (d6_valid),
+        .d6_command         (d6_command)
     );
 
     qm_sram_256x32 u_slice_map (
@@ -378,6 +386,7 @@ module qm_pipe #(
         .sweeping           (sweeping),
         .short_table        (short_table),
         .default_slice      (default_slice),
+        .inner_class_enable (inner_class_enable),
         .locator_enable     (locator_enable),
         .locator_write      (locator_write),
         .locator_set        (locator_set),
diff --git a/rtl/qm_pipe_config.sv b/rtl/qm_pipe_config.sv
index f6e61e2..9e47ba6 100644
--- a/rtl/qm_pipe_config.sv
+++ b/rtl/qm_pipe_config.sv
@@ -32,6 +32,7 @@ module qm_pipe_config #(
     // Tables in flops
     output logic [SHORT_ENTRIES*SHORT_WIDTH-1:0] short_table,
     output logic [4:0]                           default_slice,
+    output logic                                 inner_class_enable,
 
     // Locator SRAM port
     output logic [3:0]                           locator_enable,
@@ -297,10 +298,13 @@ module qm_pipe_config #(
     // clears it like the tables, so descriptors accepted before the ring
     // reset still see the old value.
     always_ff @(posedge clk) begin
-        if (sweep_write)
-            default_slice <= '0;
-        else if ((access_step == STEP_MAP) & access_write & is_config & access_allowed)
-            default_slice <= access_data[4:0];
+        if (sweep_write) begin
+            default_slice      <= '0;
+            inner_class_enable <= 1'b0;
+        end else if ((access_step == STEP_MAP) & access_write & is_config & access_allowed) begin
+            default_slice      <= access_data[4:0];
+            inner_class_enable <= access_data[8];
+        end
     end
 
     // ========================================================================
@@ -355,7 +359,7 @@ module qm_pipe_config #(
         else if (is_short)
             register_read = short_word_read;
         else if (is_config)
-            register_read = {27'd0, default_slice};
+            register_read = {23'd0, inner_class_enable, 3'd0, default_slice};
         else
             register_read = {24'd0, stale_count};
     end
diff --git a/rtl/qm_slice_map.sv b/rtl/qm_slice_map.sv
index 6a3e122..354d082 100644
--- a/rtl/qm_slice_map.sv
+++ b/rtl/qm_slice_map.sv
@@ -15,9 +15,11 @@ module qm_slice_map (
     input  logic        d3_short,
     input  logic [31:0] d3_handle,
     input  logic [2:0]  d3_tclass,
+    input  logic [2:0]  d3_inner_tclass,
     input  logic        d3_decap,
 
     // Configuration port
+    input  logic        inner_class_enable,
     input  logic        config_enable,
     input  logic        config_write,
     input  logic [7:0]  config_row,
@@ -44,10 +46,15 @@ module qm_slice_map (
     // D3: slice map address
     // ========================================================================
 
+    logic [2:0]  d3_class;
+
+    // Inner class of a decapsulated packet
+    assign d3_class = (d3_decap & inner_class_enable) ? d3_inner_tclass : d3_tclass;
+
     // The configuration side only takes the port in a cycle without a lookup
     assign map_enable     = d3_valid | config_enable;
     assign map_write      = config_enable & config_write;
-    assign map_address    = config_enable ? config_row : {d3_slice, d3_tclass};
+    assign map_address    = config_enable ? config_row : {d3_slice, d3_class};
     assign map_write_data = config_word;
 
     logic        d4_valid;
@@ -73,7 +80,7 @@ module qm_slice_map (
         d4_miss      <= d3_miss;
         d4_short     <= d3_short;
         d4_handle    <= d3_handle;
-        d4_tclass    <= d3_tclass;
+        d4_tclass    <= d3_class;
         d4_decap     <= d3_decap;
     end
 
diff --git a/tb/qm_tb.sv b/tb/qm_tb.sv
index 1c43065..91f6df0 100644
--- a/tb/qm_tb.sv
+++ b/tb/qm_tb.sv
@@ -132,6 +132,9 @@ module qm_tb;
     // Ring
     bit          ring_backpressure;
 
+    // Descriptors whose two classes differ, by decap flag and inner class enable
+    int          inner_seen [PIPES][2][2];
+
     // Measurements
     longint      dequeues_all;
     int          desc_to_enq_max;
@@ -240,6 +243,8 @@ module qm_tb;
         logic [58:0] new_fields;
         logic [7:0]  old_weight;
         logic [7:0]  new_weight;
+        if (desc_data[p][165:163] != desc_data[p][162:160])
+            inner_seen[p][desc_data[p][166]][tables[p].config_word[8]]++;
         old_fields = tables[p].classify(desc_data[p], old_weight);
         if (pending[p] != null) begin
             new_fields = pending[p].classify(desc_data[p], new_weight);
@@ -976,6 +981,7 @@ module qm_tb;
             "refill_grant": test_refill_grant();
             "refill_load":  test_refill_load();
             "grant_share":  test_grant_share();
+            "inner_class":  test_inner_class();
             default:        fail($sformatf("unknown test %s", test_name));
         endcase
         finish_run();
@@ -2979,6 +2985,158 @@ module qm_tb;
         drain(5000, "ring traffic");
         check_dropped("ring traffic");
         print_latency();
+
+        inner_class("all");
+    endtask
+
+    // ========================================================================
+    // inner_class: the slice map read at the inner class of decapsulated packets
+    // ========================================================================
+
+    function automatic void clear_inner_seen();
+        for (int p = 0; p < PIPES; p++)
+            for (int decap = 0; decap < 2; decap++)
+                for (int enable = 0; enable < 2; enable++)
+                    inner_seen[p][decap][enable] = 0;
+    endfunction
+
+    function automatic void write_inner_enable(int p, bit enable);
+        ring_write(p + 1, ADDR_CONFIG, {23'd0, enable, 3'd0, tables[p].config_word[4:0]});
+    endfunction
+
+    // Random traffic with the enable clear and then set. The two classes of a
+    // descriptor go to queues of their own, so the enqueue check tells which
+    // class the slice map was read at.
+    task automatic inner_combinations();
+        clear_inner_seen();
+        for (int enable = 0; enable < 2; enable++) begin
+            for (int p = 0; p < PIPES; p++)
+                write_inner_enable(p, enable[0]);
+            ring_wait_idle(20000);
+            for (int p = 0; p < PIPES; p++)
+                ring_check(p + 1, ADDR_CONFIG, ERROR_CLEAR);
+            ring_wait_idle(20000);
+            start_traffic(50, 400);
+            settle(2000, "inner class combinations", 1);
+        end
+        for (int p = 0; p < PIPES; p++)
+            for (int decap = 0; decap < 2; decap++)
+                for (int enable = 0; enable < 2; enable++)
+                    if (inner_seen[p][decap][enable] < 20)
+                        fail($sformatf("inner class: pipe %0d took %0d descriptors with decap %0d and enable %0d",
+                                       p, inner_seen[p][decap][enable], decap, enable));
+        stall_limit = 0;
+        drain(5000, "inner class combinations");
+    endtask
+
+    // The enable written in mid-traffic: a descriptor accepted before the
+    // cycle in which desc_ready is low for the write sees the old value, and
+    // one accepted after sees the new one
+    task automatic inner_change();
+        int          p;
+        int          switches;
+        logic [31:0] data;
+
+        for (int index = 0; index < PIPES; index++)
+            write_inner_enable(index, 1'b0);
+        ring_wait_idle(20000);
+        start_traffic(60, 200);
+        switches = 0;
+        for (int write = 0; write < 8; write++) begin
+            p    = write % PIPES;
+            data = {23'd0, write < PIPES, 3'd0, tables[p].config_word[4:0]};
+            $display("cycle %0d: pipe %0d configuration write %08h", cycle, p, data);
+            pending[p] = tables[p].copy();
+            void'(pending[p].write(ADDR_CONFIG, data));
+            bm[p].start_table_write();
+            ring.push(p + 1, ADDR_CONFIG, 1'b1, data, ERROR_CLEAR, 0, '0);
+            ring_wait_idle(1000);
+            wait_cycles(60);
+            if (bm[p].switched)
+                switches++;
+            commit_configuration();
+        end
+        $display("enable writes seen to take effect between two lookups: %0d of 8", switches);
+        if (switches < 4)
+            fail($sformatf("inner class: only %0d enable writes were seen to change a lookup in flight", switches));
+        stall_limit = 0;
+        drain(5000, "inner class change");
+    endtask
+
+    // A ring reset in mid-traffic clears the enable with the other tables, so
+    // decapsulated packets are then mapped by their outer class
+    task automatic inner_reset();
+        longint      lows_at_start [PIPES];
+        logic [47:0] key;
+
+        for (int p = 0; p < PIPES; p++)
+            write_inner_enable(p, 1'b1);
+        ring_wait_idle(20000);
+        start_traffic(40, 300);
+
+        for (int p = 0; p < PIPES; p++)
+            lows_at_start[p] = ready_lows[p];
+        clear_configuration();
+        @(posedge ring_clk);
+        #(3.3);
+        ring_rst_n = 1'b0;
+        repeat (6) @(posedge ring_clk);
+        #(1.7);
+        ring_rst_n = 1'b1;
+        await_sweep(lows_at_start, 3000, "inner class reset");
+        wait_cycles(20);
+        commit_configuration();
+        ring_wait_idle(500);
+        check_reset_ports("inner class reset");
+        stall_limit = 0;
+        drain(5000, "inner class reset");
+        clear_flows();
+
+        // Every key now misses to the default slice 0, whose classes are mapped
+        for (int p = 0; p < PIPES; p++) begin
+            ring_check(p + 1, ADDR_CONFIG, ERROR_CLEAR);
+            for (int tclass = 0; tclass < 8; tclass++)
+                write_slice_map(p, 0, tclass, tclass, 1);
+        end
+        ring_wait_idle(20000);
+        clear_inner_seen();
+        for (int index = 0; index < 48; index++)
+            for (int p = 0; p < PIPES; p++) begin
+                key = random_key();
+                script[p].push_back(make_descriptor(key, {$urandom(), $urandom(), 16'($urandom())},
+                                                    make_handle(p, 64, serial[p]), 3'(index), 3'(index + 3),
+                                                    1'b1, '0));
+                serial[p]++;
+            end
+        drain(3000, "inner class after the reset");
+        for (int p = 0; p < PIPES; p++)
+            if (inner_seen[p][1][0] != 48)
+                fail($sformatf("inner class: pipe %0d took %0d of 48 decapsulated descriptors with the enable clear",
+                               p, inner_seen[p][1][0]));
+    endtask
+
+    // Each phase can be run alone with +phase=combinations, change or reset
+    task automatic inner_class(string phase);
+        for (int p = 0; p < PIPES; p++)
+            if (flow_key[p].size() == 0)
+                setup_slices(p, 1, 4, 2, 1, 4);
+        ring_wait_idle(20000);
+        if (phase == "all" || phase == "combinations")
+            inner_combinations();
+        if (phase == "all" || phase == "change")
+            inner_change();
+        if (phase == "all" || phase == "reset")
+            inner_reset();
+        check_dropped("inner class");
+    endtask
+
+    task automatic test_inner_class();
+        string phase;
+        if (!$value$plusargs("phase=%s", phase))
+            phase = "all";
+        power_up();
+        inner_class(phase);
+        print_latency();
     endtask
 
     // ========================================================================
diff --git a/tb/qm_tb_pkg.sv b/tb/qm_tb_pkg.sv
index f6736d9..fe2f5f3 100644
--- a/tb/qm_tb_pkg.sv
+++ b/tb/qm_tb_pkg.sv
@@ -206,8 +206,9 @@ package qm_tb_pkg;
                 end
                 return 0;
             end
+            // Default slice and the inner class enable
             if (address == ADDR_CONFIG) begin
-                config_word = data;
+                config_word = data & 32'h0000_011F;
                 return 1;
             end
             return 0;
@@ -242,7 +243,7 @@ package qm_tb_pkg;
             int          best_length;
 
             key         = descriptor[127:80];
-            tclass      = descriptor[162:160];
+            tclass      = (descriptor[166] && config_word[8]) ? descriptor[165:163] : descriptor[162:160];
             hit         = 1'b0;
             short_hit   = 1'b0;
             slice       = config_word[4:0];
