Final revision: lookahead distance control in the RTL (specification, Final revision).

diff -ru a/rtl/l1pf.sv b/rtl/l1pf.sv
--- a/rtl/l1pf.sv
+++ b/rtl/l1pf.sv
@@ -129,6 +129,8 @@
 
   increment_t       issued [2];
   increment_t       confirmed [4];
+  logic [3:0]       confirmed_hit;
+  logic [3:0]       confirmed_inflight;
   alloc_t           alloc_s3 [2];
   logic [1:0]       buffer_drop;
   stride_trigger_t  stride_trigger [2];
@@ -144,21 +146,23 @@
     l1pf_train_bank #(
       .BANK (b)
     ) u_train_bank (
-      .clk          (core_clk),
-      .rst_n        (core_reset_n),
-      .test_enable  (scan_en),
-      .cfg          (cfg),
-      .init_active  (init_active),
-      .init_index   (init_index),
-      .event_s1     (event_bank[b]),
-      .epoch_number (epoch_number),
-      .epoch_end    (epoch_end),
-      .age_advance  (age_advance),
-      .issued       (issued),
-      .confirmed    (confirmed),
-      .fired_s3     ({spatial_fired[b], stride_fired[b], stream_fired[b]}),
-      .alloc_s3     (alloc_s3[b]),
-      .buffer_drop  (buffer_drop[b])
+      .clk                (core_clk),
+      .rst_n              (core_reset_n),
+      .test_enable        (scan_en),
+      .cfg                (cfg),
+      .init_active        (init_active),
+      .init_index         (init_index),
+      .event_s1           (event_bank[b]),
+      .epoch_number       (epoch_number),
+      .epoch_end          (epoch_end),
+      .age_advance        (age_advance),
+      .issued             (issued),
+      .confirmed          (confirmed),
+      .confirmed_hit      (confirmed_hit),
+      .confirmed_inflight (confirmed_inflight),
+      .fired_s3           ({spatial_fired[b], stride_fired[b], stream_fired[b]}),
+      .alloc_s3           (alloc_s3[b]),
+      .buffer_drop        (buffer_drop[b])
     );
 
     l1pf_stride_bank #(
@@ -262,26 +266,28 @@
   logic [1:0] credit_drop;
 
   l1pf_filter u_filter (
-    .clk            (core_clk),
-    .rst_n          (core_reset_n),
-    .test_enable    (scan_en),
-    .init_active    (init_active),
-    .init_index     (init_index),
-    .credit         (credit),
-    .l1_head        (l1_head),
-    .l2_head        (l2_head),
-    .pop_l1         (pop_l1),
-    .pop_l2         (pop_l2),
-    .pf_l1_valid    (pf_l1_valid),
-    .pf_l1_req      (pf_l1_req),
-    .pf_l1_ready    (pf_l1_ready),
-    .pf_l2_valid    (pf_l2_valid),
-    .pf_l2_req      (pf_l2_req),
-    .pf_l2_ready    (pf_l2_ready),
-    .issued         (issued),
-    .confirmed      (confirmed),
-    .duplicate_drop (duplicate_drop),
-    .credit_drop    (credit_drop)
+    .clk                (core_clk),
+    .rst_n              (core_reset_n),
+    .test_enable        (scan_en),
+    .init_active        (init_active),
+    .init_index         (init_index),
+    .credit             (credit),
+    .l1_head            (l1_head),
+    .l2_head            (l2_head),
+    .pop_l1             (pop_l1),
+    .pop_l2             (pop_l2),
+    .pf_l1_valid        (pf_l1_valid),
+    .pf_l1_req          (pf_l1_req),
+    .pf_l1_ready        (pf_l1_ready),
+    .pf_l2_valid        (pf_l2_valid),
+    .pf_l2_req          (pf_l2_req),
+    .pf_l2_ready        (pf_l2_ready),
+    .issued             (issued),
+    .confirmed          (confirmed),
+    .confirmed_hit      (confirmed_hit),
+    .confirmed_inflight (confirmed_inflight),
+    .duplicate_drop     (duplicate_drop),
+    .credit_drop        (credit_drop)
   );
 
   // ---------------------------------------------------------------------------
diff -ru a/rtl/l1pf_addr_gen.sv b/rtl/l1pf_addr_gen.sv
--- a/rtl/l1pf_addr_gen.sv
+++ b/rtl/l1pf_addr_gen.sv
@@ -31,7 +31,7 @@
   logic       unused_cfg;
 
   assign unused_cfg = ^{cfg.engine_enable, cfg.promote_threshold, cfg.block_threshold, cfg.epoch_length,
-                        cfg.dead_threshold, cfg.blocked_epochs};
+                        cfg.dead_threshold, cfg.blocked_epochs, cfg.raise_threshold, cfg.distance_enable, cfg.distance_max};
 
   // STRIDE ARITHMETIC
   // Radix-4 digits of the multiple are kept decoded, one select bit for each
@@ -155,6 +155,7 @@
     logic [6:0]            l2_position;
     logic [MULTIPLE_W-1:0] l1_start;
     logic [MULTIPLE_W-1:0] l2_start;
+    logic [6:0]            origin;
     logic [6:0]            l1_start_position;
     logic [6:0]            l2_start_position;
     logic                  l1_inside;
@@ -178,13 +179,15 @@
     assign load = trigger.valid & ~busy;
     assign dropped[G] = trigger.valid & busy;
 
-    // first positions at load
+    // First positions at load. The multiples count the window offset alone,
+    // and the distance moves only the positions. It is applied to the trigger
+    // line first, off the path of the level.
     assign l1_start = trigger.full_window ? MULTIPLE_W'(1) : cfg.degree;
     assign l2_start = trigger.full_window ? cfg.degree + 1'b1 : cfg.degree + trigger.level;
-    assign l1_start_position = trigger.descending ? {1'b0, trigger.line[5:0]} - 7'(l1_start)
-                                                  : {1'b0, trigger.line[5:0]} + 7'(l1_start);
-    assign l2_start_position = trigger.descending ? {1'b0, trigger.line[5:0]} - 7'(l2_start)
-                                                  : {1'b0, trigger.line[5:0]} + 7'(l2_start);
+    assign origin = trigger.descending ? {1'b0, trigger.line[5:0]} - 7'(trigger.distance)
+                                       : {1'b0, trigger.line[5:0]} + 7'(trigger.distance);
+    assign l1_start_position = trigger.descending ? origin - 7'(l1_start) : origin + 7'(l1_start);
+    assign l2_start_position = trigger.descending ? origin - 7'(l2_start) : origin + 7'(l2_start);
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
@@ -313,6 +316,57 @@
 
     assign stride3 = {{2{trigger.stride[STRIDE_W-1]}}, trigger.stride} + {trigger.stride[STRIDE_W-1], trigger.stride, 1'b0};
 
+    // The distance times the stride is added to the base at load, so S4
+    // multiplies by the window offset alone, at most 15, as without a
+    // distance. The low sum carries at most one into the upper base bits
+    // or borrows one from them.
+    logic [LOW_W-1:0]   lead_addend;
+    logic [LOW_W-1:0]   lead_stride;
+    logic [LOW_W-1:0]   lead_partial [3];
+    logic [LOW_W-1:0]   lead_first_sum;
+    logic [LOW_W-1:0]   lead_first_carry;
+    logic [LOW_W-1:0]   lead_save_sum;
+    logic [LOW_W-1:0]   lead_save_carry;
+    logic [LOW_W-1:0]   lead_low;
+    logic [UPPER_W-1:0] base_upper;
+    logic [UPPER_W-1:0] lead_upper;
+    logic [UPPER_W-1:0] lead_upper_up;
+    logic [UPPER_W-1:0] lead_upper_down;
+
+    assign lead_addend = {2'b00, trigger.base[SPLIT-1:0]};
+    assign lead_stride = {{(LOW_W-STRIDE_W){trigger.stride[STRIDE_W-1]}}, trigger.stride};
+
+    for (genvar i = 0; i < 3; i++) begin : g_lead_partial
+      assign lead_partial[i] = {LOW_W{trigger.distance[i]}} & (lead_stride << i);
+    end
+
+    assign lead_first_sum = lead_addend ^ lead_partial[0] ^ lead_partial[1];
+    assign lead_first_carry = ((lead_addend & lead_partial[0]) | (lead_addend & lead_partial[1]) | (lead_partial[0] & lead_partial[1])) << 1;
+    assign lead_save_sum = lead_first_sum ^ lead_first_carry ^ lead_partial[2];
+    assign lead_save_carry = ((lead_first_sum & lead_first_carry) | (lead_first_sum & lead_partial[2]) | (lead_first_carry & lead_partial[2])) << 1;
+    assign lead_low = prefix_sum(lead_save_sum, lead_save_carry, 1'b0);
+    assign base_upper = trigger.base[VA_W-1:SPLIT];
+
+    always_comb begin
+      case (lead_low[LOW_W-1:SPLIT])
+        2'b01: begin
+          lead_upper = base_upper + 1'b1;
+          lead_upper_up = base_upper + UPPER_W'(2);
+          lead_upper_down = base_upper;
+        end
+        2'b11: begin
+          lead_upper = base_upper - 1'b1;
+          lead_upper_up = base_upper;
+          lead_upper_down = base_upper - UPPER_W'(2);
+        end
+        default: begin
+          lead_upper = base_upper;
+          lead_upper_up = base_upper + 1'b1;
+          lead_upper_down = base_upper - 1'b1;
+        end
+      endcase
+    end
+
     logic trigger_clk;
     logic step_clk;
 
@@ -331,10 +385,10 @@
     );
 
     always_ff @(posedge trigger_clk) begin
-      base_low <= trigger.base[SPLIT-1:0];
-      upper <= trigger.base[VA_W-1:SPLIT];
-      upper_up <= trigger.base[VA_W-1:SPLIT] + 1'b1;
-      upper_down <= trigger.base[VA_W-1:SPLIT] - 1'b1;
+      base_low <= lead_low[SPLIT-1:0];
+      upper <= lead_upper;
+      upper_up <= lead_upper_up;
+      upper_down <= lead_upper_down;
       l1_stride <= trigger.stride;
       l1_stride3 <= stride3;
       l2_stride <= trigger.stride;
@@ -398,9 +452,16 @@
     assign below = 63'(reversed >> (7'd64 - {1'b0, trigger.offset}));
     assign above = 63'(trigger.pattern >> ({1'b0, trigger.offset} + 7'd1));
 
+    // Marked lines within the distance of the trigger line are skipped. A
+    // skip that leaves no line loads nothing, and the generator stays free.
+    // Whether one is left comes with the trigger, because a reduction of the
+    // walk order here would follow the shift.
     for (genvar d = 0; d < ORDER_W / 2; d++) begin : g_order
-      assign order_load[2*d] = below[d];
-      assign order_load[2*d+1] = above[d];
+      logic kept;
+
+      assign kept = 6'(d) >= 6'(trigger.distance);
+      assign order_load[2*d] = below[d] & kept;
+      assign order_load[2*d+1] = above[d] & kept;
     end
 
     // The lowest set bit is found with a prefix OR of doubling spans and a
@@ -461,7 +522,7 @@
       if (!rst_n) begin
         active <= 1'b0;
       end else begin
-        active <= load | busy;
+        active <= (load & trigger.beyond) | busy;
       end
     end
 
diff -ru a/rtl/l1pf_cfg_regs.sv b/rtl/l1pf_cfg_regs.sv
--- a/rtl/l1pf_cfg_regs.sv
+++ b/rtl/l1pf_cfg_regs.sv
@@ -37,6 +37,8 @@
   localparam logic [9:0] WORD_THRESHOLD = 10'h003;
   localparam logic [9:0] WORD_EPOCH     = 10'h004;
   localparam logic [9:0] WORD_DEAD      = 10'h005;
+  localparam logic [9:0] WORD_LOOKAHEAD = 10'h006;
+  localparam logic [9:0] WORD_DISTANCE  = 10'h007;
   localparam logic [9:0] WORD_STATUS    = 10'h008;
   localparam logic [9:0] WORD_CLEAR     = 10'h01F;
 
@@ -170,6 +172,9 @@
       cfg.epoch_length <= 11'd256;
       cfg.dead_threshold <= 8'd150;
       cfg.blocked_epochs <= 4'd8;
+      cfg.raise_threshold <= 8'd128;
+      cfg.distance_enable <= 3'b111;
+      cfg.distance_max <= 3'd7;
     end else if (state == DECODE && word_write && !init_active) begin
       case (word)
         WORD_CTRL: begin
@@ -189,6 +194,13 @@
           cfg.dead_threshold <= word_data[7:0];
           cfg.blocked_epochs <= blocked_write;
         end
+        WORD_LOOKAHEAD: begin
+          cfg.raise_threshold <= word_data[7:0];
+        end
+        WORD_DISTANCE: begin
+          cfg.distance_enable <= word_data[2:0];
+          cfg.distance_max <= word_data[6:4];
+        end
         default: begin
         end
       endcase
@@ -225,6 +237,12 @@
         WORD_DEAD: begin
           register_value <= {20'd0, cfg.blocked_epochs, cfg.dead_threshold};
         end
+        WORD_LOOKAHEAD: begin
+          register_value <= {24'd0, cfg.raise_threshold};
+        end
+        WORD_DISTANCE: begin
+          register_value <= {25'd0, cfg.distance_max, 1'b0, cfg.distance_enable};
+        end
         WORD_STATUS: begin
           register_value <= {27'd0, epoch_number, init_active};
         end
diff -ru a/rtl/l1pf_epoch.sv b/rtl/l1pf_epoch.sv
--- a/rtl/l1pf_epoch.sv
+++ b/rtl/l1pf_epoch.sv
@@ -49,6 +49,7 @@
 
   logic unused_cfg;
 
-  assign unused_cfg = ^{cfg.engine_enable, cfg.degree, cfg.promote_threshold, cfg.block_threshold, cfg.dead_threshold, cfg.blocked_epochs};
+  assign unused_cfg = ^{cfg.engine_enable, cfg.degree, cfg.promote_threshold, cfg.block_threshold, cfg.dead_threshold, cfg.blocked_epochs,
+                        cfg.raise_threshold, cfg.distance_enable, cfg.distance_max};
 
 endmodule
diff -ru a/rtl/l1pf_filter.sv b/rtl/l1pf_filter.sv
--- a/rtl/l1pf_filter.sv
+++ b/rtl/l1pf_filter.sv
@@ -20,6 +20,8 @@
   input  logic               pf_l2_ready,
   output increment_t         issued [2],
   output increment_t         confirmed [4],
+  output logic [3:0]         confirmed_hit,      // the credited load hit a prefetch, in flight or not
+  output logic [3:0]         confirmed_inflight, // the credited load hit an in-flight prefetch
   output logic [1:0]         duplicate_drop,
   output logic [1:0]         credit_drop        // credits dropped, 0 to 2
 );
@@ -43,6 +45,7 @@
     logic [INDEX_W-1:0] index;
     logic               to_l1;
     logic               to_l2;
+    logic               inflight;
   } credit_entry_t;
 
   // CREDIT INTAKE
@@ -52,7 +55,7 @@
   for (genvar ch = 0; ch < 2; ch++) begin : g_credit_in
     assign credit_arrive[ch] = {BANKS{credit[ch].valid}} & (BANKS'(1) << credit[ch].line[1:0]);
     assign credit_in[ch] = '{tag: credit[ch].line[LINE_W-1:9], index: credit[ch].line[8:2],
-                             to_l1: credit[ch].to_l1, to_l2: credit[ch].to_l2};
+                             to_l1: credit[ch].to_l1, to_l2: credit[ch].to_l2, inflight: credit[ch].inflight};
   end
 
   // LOOKUP ARBITRATION (S5)
@@ -79,6 +82,8 @@
   logic [BANKS-1:0] bank_insert;
   logic [BANKS-1:0] confirm;
   filter_entry_t    confirm_entry [BANKS];
+  logic [BANKS-1:0] confirm_hit;
+  logic [BANKS-1:0] confirm_inflight;
   logic [1:0]       credit_lost [BANKS];
 
   // Per-channel S6 candidates, driven below.
@@ -180,6 +185,7 @@
     logic [FTAG_W-1:0]  s6_tag;
     logic               s6_to_l1;
     logic               s6_to_l2;
+    logic               s6_inflight;
     logic               s6_bypass;
 
     always_ff @(posedge clk) begin
@@ -208,6 +214,7 @@
       s6_tag <= read_tag;
       s6_to_l1 <= queue[0].to_l1;
       s6_to_l2 <= queue[0].to_l2;
+      s6_inflight <= queue[0].inflight;
       s6_bypass <= s6_look & (s6_index == read_index);
     end
 
@@ -270,6 +277,8 @@
     assign bank_insert[b] = bank_win[b] & ~upgrade;
     assign confirm[b] = credit_hit;
     assign confirm_entry[b] = stored;
+    assign confirm_hit[b] = s6_to_l1;
+    assign confirm_inflight[b] = s6_inflight;
 
     assign inserted = '{pc_index: s6_candidate[s6_channel].pc_index, pc_bank: s6_candidate[s6_channel].pc_bank,
                         engine: s6_candidate[s6_channel].engine, level: s6_channel, valid: 1'b1, tag: s6_tag};
@@ -438,6 +447,8 @@
       confirmed[b].pc_index <= confirm_entry[b].pc_index;
       confirmed[b].engine <= confirm_entry[b].engine;
     end
+    confirmed_hit <= confirm_hit;
+    confirmed_inflight <= confirm_inflight;
     if (!rst_n) begin
       for (int ch = 0; ch < 2; ch++) begin
         issued[ch].valid <= 1'b0;
diff -ru a/rtl/l1pf_obs_stage.sv b/rtl/l1pf_obs_stage.sv
--- a/rtl/l1pf_obs_stage.sv
+++ b/rtl/l1pf_obs_stage.sv
@@ -162,6 +162,7 @@
       credit[ch].line = vaddr_s0[ch][VA_W-1:6];
       credit[ch].to_l1 = status_s0[ch][ST_PF_HIT] | status_s0[ch][ST_INFLIGHT];
       credit[ch].to_l2 = status_s0[ch][ST_MISS];
+      credit[ch].inflight = status_s0[ch][ST_INFLIGHT];
       credit[ch].valid = trainable[ch] & (credit[ch].to_l1 | credit[ch].to_l2);
     end
   end
diff -ru a/rtl/l1pf_pkg.sv b/rtl/l1pf_pkg.sv
--- a/rtl/l1pf_pkg.sv
+++ b/rtl/l1pf_pkg.sv
@@ -40,6 +40,9 @@
     logic [10:0] epoch_length;                  // loads an epoch, 64 to 1024
     logic [7:0]  dead_threshold;
     logic [3:0]  blocked_epochs;                // N, 1 to 8
+    logic [7:0]  raise_threshold;               // RT in 1/256
+    logic [2:0]  distance_enable;               // bit 0 stream, 1 stride, 2 spatial
+    logic [2:0]  distance_max;                  // DMAX
   } cfg_t;
 
   // ONE OBSERVED LOAD AFTER THE INPUT REGISTER (S1)
@@ -74,6 +77,9 @@
     logic [2:0]         level_stream;           // request level field: 0 unidentified, 1 + m aggressive m
     logic [2:0]         level_stride;
     logic [2:0]         level_spatial;
+    logic [2:0]         distance_stream;        // applied lookahead distance
+    logic [2:0]         distance_stride;
+    logic [2:0]         distance_spatial;
   } alloc_t;
 
   // GENERATOR TRIGGERS (S3)
@@ -83,6 +89,7 @@
     logic [VA_W-1:0]    base;                   // trigger address
     logic [STRIDE_W-1:0] stride;                // signed, bytes
     logic [2:0]         level;
+    logic [2:0]         distance;
     logic               pc_bank;
     logic [INDEX_W-1:0] pc_index;
   } stride_trigger_t;
@@ -93,6 +100,7 @@
     logic [LINE_W-1:0]  line;                   // trigger line
     logic               descending;
     logic [2:0]         level;
+    logic [2:0]         distance;
     logic               pc_bank;
     logic [INDEX_W-1:0] pc_index;
   } stream_trigger_t;
@@ -102,7 +110,9 @@
     logic [PAGE_W-1:0]  page;
     logic [5:0]         offset;                 // trigger line within the region
     logic [63:0]        pattern;
+    logic               beyond;                 // a marked line lies beyond the distance
     logic [2:0]         level;
+    logic [2:0]         distance;
     logic               pc_bank;
     logic [INDEX_W-1:0] pc_index;
   } spatial_trigger_t;
@@ -132,6 +142,7 @@
     logic [LINE_W-1:0] line;
     logic              to_l1;                   // pf_hit or inflight_hit: credit an L1 entry
     logic              to_l2;                   // demand miss: credit an L2 entry
+    logic              inflight;                // inflight_hit: also an in-flight increment
   } credit_t;
 
 endpackage
diff -ru a/rtl/l1pf_spatial.sv b/rtl/l1pf_spatial.sv
--- a/rtl/l1pf_spatial.sv
+++ b/rtl/l1pf_spatial.sv
@@ -371,6 +371,10 @@
     alloc_t      alloc;
     logic [63:0] pattern;
     logic [63:0] remaining;
+    logic [6:0]  near_top;
+    logic [5:0]  near_bottom;
+    logic [62:0] from_top;
+    logic [63:0] far;
 
     assign alloc = alloc_s3[s3_bank[ch]];
     assign enabled[ch] = alloc.valid & alloc.enable[ENG_SPATIAL];
@@ -392,11 +396,20 @@
 
     assign remaining = pattern & ~((ch == 1) ? allocate_bitmap : line_bit[ch]);
     assign fire[ch] = s3_write[ch] & s3_allocate[ch] & (remaining != 64'd0);
+
+    // lines further from the trigger line than the distance
+    assign near_top = {1'b0, s3_line[ch][5:0]} + 7'(alloc.distance_spatial);
+    assign near_bottom = (s3_line[ch][5:0] > 6'(alloc.distance_spatial)) ? s3_line[ch][5:0] - 6'(alloc.distance_spatial) : 6'd0;
+    assign from_top = 63'({64{1'b1}} << near_top);
+    assign far = {from_top, 1'b0} | ~({64{1'b1}} << near_bottom);
+
     assign trigger[ch] = '{valid: fire[ch], page: s3_line[ch][LINE_W-1:6], offset: s3_line[ch][5:0], pattern: remaining,
-                           level: alloc.level_spatial, pc_bank: s3_bank[ch], pc_index: s3_index[ch]};
+                           beyond: |(remaining & far), level: alloc.level_spatial, distance: alloc.distance_spatial,
+                           pc_bank: s3_bank[ch], pc_index: s3_index[ch]};
 
     logic unused_alloc;
-    assign unused_alloc = ^{alloc.index, alloc.enable[1:0], alloc.level_stream, alloc.level_stride};
+    assign unused_alloc = ^{alloc.index, alloc.enable[1:0], alloc.level_stream, alloc.level_stride, alloc.distance_stream,
+                            alloc.distance_stride};
   end
 
   assign allocate_bitmap = line_bit[1] | ({64{s3_merge & enabled[0]}} & line_bit[0]);
diff -ru a/rtl/l1pf_stream.sv b/rtl/l1pf_stream.sv
--- a/rtl/l1pf_stream.sv
+++ b/rtl/l1pf_stream.sv
@@ -313,11 +313,12 @@
 
     assign fire = s3_write[ch] & ~same & ~restart & new_confidence[ch][1];
     assign trigger_s3[ch] = '{valid: fire, full_window: new_confidence[ch] == 2'd2, line: s3_line[ch],
-                              descending: new_descending[ch], level: alloc.level_stream,
+                              descending: new_descending[ch], level: alloc.level_stream, distance: alloc.distance_stream,
                               pc_bank: s3_bank[ch], pc_index: s3_index[ch]};
 
     logic unused_alloc;
-    assign unused_alloc = ^{alloc.index, alloc.enable[2:1], alloc.level_stride, alloc.level_spatial};
+    assign unused_alloc = ^{alloc.index, alloc.enable[2:1], alloc.level_stride, alloc.level_spatial, alloc.distance_stride,
+                            alloc.distance_spatial};
   end
 
   assign s3_write[1] = s3_valid[1] & enabled[1];
diff -ru a/rtl/l1pf_stride_bank.sv b/rtl/l1pf_stride_bank.sv
--- a/rtl/l1pf_stride_bank.sv
+++ b/rtl/l1pf_stride_bank.sv
@@ -234,11 +234,11 @@
     prev_wdata <= wdata_s3;
   end
 
-  assign trigger_s3 = '{valid: write_s3 & trigger_pending_s3, full_window: full_window_s3, base: base_s3, stride: wdata_s3[55:36], level: alloc_s3.level_stride, pc_bank: BANK[0], pc_index: index_s3};
+  assign trigger_s3 = '{valid: write_s3 & trigger_pending_s3, full_window: full_window_s3, base: base_s3, stride: wdata_s3[55:36], level: alloc_s3.level_stride, distance: alloc_s3.distance_stride, pc_bank: BANK[0], pc_index: index_s3};
   assign fired_s3 = trigger_s3.valid;
 
   logic unused_inputs;
 
-  assign unused_inputs = ^{event_s1.first_channel, event_s1.status0, event_s1.status1, stored_entry[63:59], event_s1.addr0[VA_W-1:STRIDE_W], event_s1.addr1[VA_W-1:STRIDE_W], alloc_s3.valid, alloc_s3.index, alloc_s3.enable[0], alloc_s3.enable[2], alloc_s3.level_stream, alloc_s3.level_spatial};
+  assign unused_inputs = ^{event_s1.first_channel, event_s1.status0, event_s1.status1, stored_entry[63:59], event_s1.addr0[VA_W-1:STRIDE_W], event_s1.addr1[VA_W-1:STRIDE_W], alloc_s3.valid, alloc_s3.index, alloc_s3.enable[0], alloc_s3.enable[2], alloc_s3.level_stream, alloc_s3.level_spatial, alloc_s3.distance_stream, alloc_s3.distance_spatial};
 
 endmodule
diff -ru a/rtl/l1pf_train_bank.sv b/rtl/l1pf_train_bank.sv
--- a/rtl/l1pf_train_bank.sv
+++ b/rtl/l1pf_train_bank.sv
@@ -16,6 +16,8 @@
   input  logic       age_advance,
   input  increment_t issued [2],
   input  increment_t confirmed [4],
+  input  logic [3:0] confirmed_hit,
+  input  logic [3:0] confirmed_inflight,
   input  logic [2:0] fired_s3,
   output alloc_t     alloc_s3,
   output logic       buffer_drop
@@ -26,6 +28,99 @@
   localparam int ENTRIES = 8;
   localparam int COUNT_W = 6;
   localparam int DRAIN_LEVEL = 6;
+  localparam int EXCESS_W = 6;
+  localparam int FIELD_W = 21;                  // issued, confirmed, in-flight excess and distance of one engine
+
+  // Tests count * 256 >= threshold * base, or > when strict, from the sign of
+  // the difference. The base is recoded in radix 4 against the threshold's
+  // triple, the three rows are subtracted in carry-save form, and a prefix
+  // network gives the carry into the sign bit. A plain compare of a product
+  // becomes a ripple chain in synthesis behind the macro read.
+  function automatic logic scaled_reaches(
+    input logic [COUNT_W-1:0] count,
+    input logic [COUNT_W-1:0] base,
+    input logic [7:0]         threshold,
+    input logic [9:0]         threshold3,
+    input logic               strict
+  );
+    logic [15:0] minuend;
+    logic [15:0] row [3];
+    logic [15:0] first_sum;
+    logic [14:0] first_majority;
+    logic [15:0] first_carry;
+    logic [15:0] save_sum;
+    logic [14:0] save_majority;
+    logic [15:0] save_carry;
+    logic [15:0] g;
+    logic [15:0] p;
+    logic [15:0] g_next;
+    logic [15:0] p_next;
+    minuend = {2'b00, count, 8'd0};
+    for (int d = 0; d < 3; d++) begin
+      logic [9:0] multiple;
+      case (base[2*d +: 2])
+        2'd1:    multiple = {2'b00, threshold};
+        2'd2:    multiple = {1'b0, threshold, 1'b0};
+        2'd3:    multiple = threshold3;
+        default: multiple = '0;
+      endcase
+      row[d] = ~(16'(multiple) << (2 * d));
+    end
+
+    // Each inverted row needs a one, and two of them enter the free carry bits.
+    first_sum = minuend ^ row[0] ^ row[1];
+    first_majority = (minuend[14:0] & row[0][14:0]) | (minuend[14:0] & row[1][14:0]) | (row[0][14:0] & row[1][14:0]);
+    first_carry = {first_majority, 1'b1};
+    save_sum = first_sum ^ first_carry ^ row[2];
+    save_majority = (first_sum[14:0] & first_carry[14:0]) | (first_sum[14:0] & row[2][14:0]) | (first_carry[14:0] & row[2][14:0]);
+    save_carry = {save_majority, 1'b1};
+
+    g = save_sum & save_carry;
+    p = save_sum ^ save_carry;
+    g[0] = g[0] | (p[0] & ~strict);
+    for (int span = 1; span < 16; span = span * 2) begin
+      g_next = g;
+      p_next = p;
+      for (int i = span; i < 16; i++) begin
+        g_next[i] = g[i] | (p[i] & g[i-span]);
+        p_next[i] = p[i] & p[i-span];
+      end
+      g = g_next;
+      p = p_next;
+    end
+    return ~(save_sum[15] ^ save_carry[15] ^ g[14]);
+  endfunction
+
+  // A count that was not zero stays at least 1 after the shift.
+  function automatic logic [COUNT_W-1:0] scale(input logic [7:0] sum, input logic [1:0] shift);
+    logic [7:0] shifted;
+    shifted = sum >> shift;
+    return COUNT_W'(shifted) | COUNT_W'((sum != 8'd0) & (shifted == 8'd0));
+  endfunction
+
+  // Excess steps for an in-flight and a timely hit, the ratio of the
+  // threshold's eighths in its smallest whole steps.
+  function automatic logic [5:0] excess_steps(input logic [2:0] eighths);
+    case (eighths)
+      3'd0:    return {3'd1, 3'd0};
+      3'd1:    return {3'd7, 3'd1};
+      3'd2:    return {3'd3, 3'd1};
+      3'd3:    return {3'd5, 3'd3};
+      3'd4:    return {3'd1, 3'd1};
+      3'd5:    return {3'd3, 3'd5};
+      3'd6:    return {3'd1, 3'd3};
+      default: return {3'd1, 3'd7};
+    endcase
+  endfunction
+
+  function automatic logic [EXCESS_W-1:0] saturate_excess(input logic signed [10:0] sum);
+    if (sum > 11'sd31) begin
+      return 6'sd31;
+    end else if (sum < -11'sd32) begin
+      return -6'sd32;
+    end
+    return sum[EXCESS_W-1:0];
+  endfunction
 
   // ---------------------------------------------------------------------------
   // INCREMENT INPUT REGISTER
@@ -34,6 +129,10 @@
   logic [INCREMENTS-1:0] inc_valid;
   logic [6:0]            inc_index [INCREMENTS];
   logic [1:0]            inc_engine [INCREMENTS];
+  logic [3:0]            inc_confirmed_hit;
+  logic [3:0]            inc_confirmed_inflight;
+  logic [INCREMENTS-1:0] inc_hit;               // issued increments never carry one
+  logic [INCREMENTS-1:0] inc_inflight;
   increment_t            inc_in [INCREMENTS];
 
   always_comb begin
@@ -59,8 +158,13 @@
       inc_index[k] <= inc_in[k].pc_index;
       inc_engine[k] <= inc_in[k].engine;
     end
+    inc_confirmed_hit <= confirmed_hit;
+    inc_confirmed_inflight <= confirmed_inflight;
   end
 
+  assign inc_hit = {inc_confirmed_hit, 2'b00};
+  assign inc_inflight = {inc_confirmed_inflight, 2'b00};
+
   // ---------------------------------------------------------------------------
   // COALESCING BUFFER STATE
   // ---------------------------------------------------------------------------
@@ -69,9 +173,12 @@
   logic [6:0]         buffer_index [ENTRIES];
   logic [COUNT_W-1:0] buffer_issued [ENTRIES][ENGINES];
   logic [COUNT_W-1:0] buffer_confirmed [ENTRIES][ENGINES];
+  logic [COUNT_W-1:0] buffer_inflight [ENTRIES][ENGINES];
+  logic [COUNT_W-1:0] buffer_hit [ENTRIES][ENGINES];
   logic [ENTRIES-1:0] older_than [ENTRIES];     // older_than[i][j]: entry i was written before entry j
   logic [ENTRIES-1:0] claim_s2;                 // entry merged by the slot now in S2
   logic [127:0]       current;                  // entry written back in this epoch
+  logic [127:0]       distant;                  // entry last written back with a distance above 0
 
   // ---------------------------------------------------------------------------
   // S1 ACCURACY READ SELECTION
@@ -119,9 +226,11 @@
 
   // A slot whose own PC has a buffered entry merges it instead of serving the oldest one.
   // Only a slot whose entry is already current in this epoch serves the oldest one,
-  // because such a slot has nothing to evaluate.
+  // because such a slot has nothing to evaluate. An entry with a distance keeps its
+  // read, because its triggers need that distance.
   assign own_hit = event_s1.valid & (|own_match);
-  assign drain_forced = event_s1.valid & ~own_hit & (available_count >= 4'(DRAIN_LEVEL)) & current[event_s1.index] & ~epoch_end;
+  assign drain_forced = event_s1.valid & ~own_hit & (available_count >= 4'(DRAIN_LEVEL)) & current[event_s1.index] & ~distant[event_s1.index]
+                      & ~epoch_end;
   assign drain_idle = ~event_s1.valid & ~init_active & (|available);
   assign drain = drain_forced | drain_idle;
 
@@ -148,6 +257,7 @@
   logic       alloc_near_prev_s2;               // index matches the write of the cycle before
   logic       acc_near_s3_s2;
   logic       acc_near_prev_s2;
+  logic [INCREMENTS-1:0] inc_near_s2;           // increment for the index read in S1
 
   // S2 and S3 state referenced before it is assigned
   logic       slot_valid_s3;
@@ -186,6 +296,9 @@
     alloc_near_prev_s2 <= alloc_write_s3 & (event_s1.index == index_s3);
     acc_near_s3_s2 <= acc_valid_s2 & (acc_index_s1 == acc_index_s2);
     acc_near_prev_s2 <= acc_write_s3 & (acc_index_s1 == acc_index_s3);
+    for (int k = 0; k < INCREMENTS; k++) begin
+      inc_near_s2[k] <= inc_in[k].pc_index == acc_index_s1;
+    end
   end
 
   // ---------------------------------------------------------------------------
@@ -195,7 +308,7 @@
   logic [63:0] alloc_rdata;
   logic [63:0] alloc_wdata_s3;
   logic [63:0] acc_rdata;
-  logic [47:0] acc_wdata_s3;
+  logic [62:0] acc_wdata_s3;
 
   l1pf_sram_128x64 u_alloc_table (
     .clk   (clk),
@@ -215,7 +328,7 @@
     .rdata (acc_rdata),
     .wen   (init_active | acc_write_s3),
     .waddr (init_active ? init_index : acc_index_s3),
-    .wdata (init_active ? 64'd0 : {16'd0, acc_wdata_s3}),
+    .wdata (init_active ? 64'd0 : {1'b0, acc_wdata_s3}),
     .wmask ({64{1'b1}})
   );
 
@@ -278,6 +391,30 @@
   end
 
   // ---------------------------------------------------------------------------
+  // ENTRIES HOLDING A DISTANCE
+  // ---------------------------------------------------------------------------
+
+  logic [2:0] distance_next [ENGINES];
+  logic       distant_clock;
+
+  l1pf_clock_gate u_distant_gate (
+    .clk         (clk),
+    .enable      (init_active | acc_write_s3),
+    .test_enable (test_enable),
+    .gated_clk   (distant_clock)
+  );
+
+  always_ff @(posedge distant_clock) begin
+    for (int i = 0; i < 128; i++) begin
+      if (init_active && (init_index == 7'(i))) begin
+        distant[i] <= 1'b0;
+      end else if (acc_write_s3 && (acc_index_s3 == 7'(i))) begin
+        distant[i] <= (distance_next[0] != 3'd0) | (distance_next[1] != 3'd0) | (distance_next[2] != 3'd0);
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // INCREMENT ROUTING
   // ---------------------------------------------------------------------------
 
@@ -300,7 +437,7 @@
 
   always_comb begin
     for (int k = 0; k < INCREMENTS; k++) begin
-      to_slot[k] = inc_valid[k] & acc_valid_s2 & (inc_index[k] == acc_index_s2);
+      to_slot[k] = inc_valid[k] & acc_valid_s2 & inc_near_s2[k];
       for (int e = 0; e < ENTRIES; e++) begin
         to_entry[k][e] = inc_valid[k] & ~to_slot[k] & available[e] & (inc_index[k] == buffer_index[e]);
       end
@@ -406,27 +543,43 @@
       for (int g = 0; g < ENGINES; g++) begin
         logic [2:0]         add_issued;
         logic [2:0]         add_confirmed;
+        logic [2:0]         add_inflight;
+        logic [2:0]         add_hit;
         logic [COUNT_W-1:0] base_issued;
         logic [COUNT_W-1:0] base_confirmed;
+        logic [COUNT_W-1:0] base_inflight;
+        logic [COUNT_W-1:0] base_hit;
         logic [COUNT_W:0]   sum_issued;
         logic [COUNT_W:0]   sum_confirmed;
+        logic [COUNT_W:0]   sum_inflight;
+        logic [COUNT_W:0]   sum_hit;
         add_issued = '0;
         add_confirmed = '0;
+        add_inflight = '0;
+        add_hit = '0;
         for (int k = 0; k < INCREMENTS; k++) begin
           if ((to_entry[k][e] || target[k][e]) && (inc_engine[k] == 2'(g))) begin
             if (k < 2) begin
               add_issued = add_issued + 3'd1;
             end else begin
               add_confirmed = add_confirmed + 3'd1;
+              add_inflight = add_inflight + 3'(inc_inflight[k]);
+              add_hit = add_hit + 3'(inc_hit[k]);
             end
           end
         end
         base_issued = written[e] ? '0 : buffer_issued[e][g];
         base_confirmed = written[e] ? '0 : buffer_confirmed[e][g];
+        base_inflight = written[e] ? '0 : buffer_inflight[e][g];
+        base_hit = written[e] ? '0 : buffer_hit[e][g];
         sum_issued = {1'b0, base_issued} + (COUNT_W+1)'(add_issued);
         sum_confirmed = {1'b0, base_confirmed} + (COUNT_W+1)'(add_confirmed);
+        sum_inflight = {1'b0, base_inflight} + (COUNT_W+1)'(add_inflight);
+        sum_hit = {1'b0, base_hit} + (COUNT_W+1)'(add_hit);
         buffer_issued[e][g] <= sum_issued[COUNT_W] ? '1 : sum_issued[COUNT_W-1:0];
         buffer_confirmed[e][g] <= sum_confirmed[COUNT_W] ? '1 : sum_confirmed[COUNT_W-1:0];
+        buffer_inflight[e][g] <= sum_inflight[COUNT_W] ? '1 : sum_inflight[COUNT_W-1:0];
+        buffer_hit[e][g] <= sum_hit[COUNT_W] ? '1 : sum_hit[COUNT_W-1:0];
       end
       for (int j = 0; j < ENTRIES; j++) begin
         if (written[e] && written[j]) begin
@@ -446,32 +599,48 @@
 
   logic [COUNT_W:0] merge_issued [ENGINES];
   logic [COUNT_W:0] merge_confirmed [ENGINES];
+  logic [COUNT_W:0] merge_inflight [ENGINES];
+  logic [COUNT_W:0] merge_hit [ENGINES];
 
   always_comb begin
     for (int g = 0; g < ENGINES; g++) begin
       logic [COUNT_W-1:0] entry_issued;
       logic [COUNT_W-1:0] entry_confirmed;
+      logic [COUNT_W-1:0] entry_inflight;
+      logic [COUNT_W-1:0] entry_hit;
       logic [2:0]         fresh_issued;
       logic [2:0]         fresh_confirmed;
+      logic [2:0]         fresh_inflight;
+      logic [2:0]         fresh_hit;
       entry_issued = '0;
       entry_confirmed = '0;
+      entry_inflight = '0;
+      entry_hit = '0;
       for (int e = 0; e < ENTRIES; e++) begin
         entry_issued = entry_issued | (buffer_issued[e][g] & {COUNT_W{claim_s2[e]}});
         entry_confirmed = entry_confirmed | (buffer_confirmed[e][g] & {COUNT_W{claim_s2[e]}});
+        entry_inflight = entry_inflight | (buffer_inflight[e][g] & {COUNT_W{claim_s2[e]}});
+        entry_hit = entry_hit | (buffer_hit[e][g] & {COUNT_W{claim_s2[e]}});
       end
       fresh_issued = '0;
       fresh_confirmed = '0;
+      fresh_inflight = '0;
+      fresh_hit = '0;
       for (int k = 0; k < INCREMENTS; k++) begin
         if (to_slot[k] && (inc_engine[k] == 2'(g))) begin
           if (k < 2) begin
             fresh_issued = fresh_issued + 3'd1;
           end else begin
             fresh_confirmed = fresh_confirmed + 3'd1;
+            fresh_inflight = fresh_inflight + 3'(inc_inflight[k]);
+            fresh_hit = fresh_hit + 3'(inc_hit[k]);
           end
         end
       end
       merge_issued[g] = {1'b0, entry_issued} + (COUNT_W+1)'(fresh_issued);
       merge_confirmed[g] = {1'b0, entry_confirmed} + (COUNT_W+1)'(fresh_confirmed);
+      merge_inflight[g] = {1'b0, entry_inflight} + (COUNT_W+1)'(fresh_inflight);
+      merge_hit[g] = {1'b0, entry_hit} + (COUNT_W+1)'(fresh_hit);
     end
   end
 
@@ -480,9 +649,9 @@
   // ---------------------------------------------------------------------------
 
   logic [63:0] alloc_prev;
-  logic [47:0] acc_prev;
+  logic [62:0] acc_prev;
   logic [63:0] alloc_read;
-  logic [47:0] acc_read;
+  logic [62:0] acc_read;
   logic        alloc_from_s3;
   logic [1:0]  age_read;
 
@@ -501,7 +670,7 @@
     end else if (acc_near_prev_s2) begin
       acc_read = acc_prev;
     end else begin
-      acc_read = acc_rdata[47:0];
+      acc_read = acc_rdata[62:0];
     end
     if (alloc_from_s3 && age_clear_s3) begin
       age_read = age_now_s3;
@@ -536,63 +705,111 @@
   // S2 THRESHOLD COMPARES AND COUNTER UPDATE
   // ---------------------------------------------------------------------------
 
-  logic [ENGINES-1:0] promote;
-  logic [ENGINES-1:0] block;
-  logic [ENGINES-1:0] no_issue;
-  logic [47:0]        acc_next;
+  logic [9:0]           promote_triple;
+  logic [9:0]           block_triple;
+  logic [ENGINES-1:0]   promote;
+  logic [ENGINES-1:0]   block;
+  logic [ENGINES-1:0]   raise;
+  logic [ENGINES-1:0]   no_issue;
+  logic [3*COUNT_W-1:0] counts_next [ENGINES];    // in-flight excess, confirmed and issued
+  logic [2:0]           distance_read [ENGINES];
+  logic [2:0]           distance_clamped [ENGINES];
+  logic [2:0]           distance_lowered [ENGINES];
+  logic [2:0]           distance_raised [ENGINES];
+
+  assign promote_triple = 10'(cfg.promote_threshold) + {1'b0, cfg.promote_threshold, 1'b0};
+  assign block_triple = 10'(cfg.block_threshold) + {1'b0, cfg.block_threshold, 1'b0};
+
+  logic [5:0]           steps;
+
+  assign steps = excess_steps(cfg.raise_threshold[7:5]);
 
   always_comb begin
     for (int g = 0; g < ENGINES; g++) begin
-      logic [7:0]  read_issued;
-      logic [7:0]  read_confirmed;
-      logic [15:0] confirmed_scaled;
-      logic [8:0]  sum_issued;
-      logic [7:0]  halved_issued;
-      logic [7:0]  kept_confirmed;
-      logic [8:0]  sum_confirmed;
-      logic [7:0]  next_issued;
-      logic [7:0]  next_confirmed;
-      read_issued = acc_read[16*g +: 8];
-      read_confirmed = acc_read[16*g+8 +: 8];
-      confirmed_scaled = {read_confirmed, 8'd0};
-      promote[g] = confirmed_scaled >= (16'(cfg.promote_threshold) * 16'(read_issued));
-      block[g] = confirmed_scaled < (16'(cfg.block_threshold) * 16'(read_issued));
-      no_issue[g] = read_issued == 8'd0;
-
-      // Both counters of the engine are halved when the issued count would pass 255.
-      sum_issued = {1'b0, read_issued} + 9'(merge_issued[g]);
-      halved_issued = {1'b0, read_issued[7:1]} + 8'(merge_issued[g]);
-      kept_confirmed = sum_issued[8] ? {1'b0, read_confirmed[7:1]} : read_confirmed;
-      sum_confirmed = {1'b0, kept_confirmed} + 9'(merge_confirmed[g]);
-      next_issued = sum_issued[8] ? halved_issued : sum_issued[7:0];
-      next_confirmed = sum_confirmed[8] ? 8'hff : sum_confirmed[7:0];
+      logic [COUNT_W-1:0] read_issued;
+      logic [COUNT_W-1:0] read_confirmed;
+      logic [EXCESS_W-1:0] read_excess;
+      logic [7:0]         sum_issued;
+      logic [7:0]         sum_confirmed;
+      logic [COUNT_W:0]   merge_timely;
+      logic signed [10:0] step_up;
+      logic signed [10:0] step_down;
+      logic signed [10:0] delta;
+      logic [1:0]         shift;
+      logic [1:0]         merge_shift;
+      read_issued = acc_read[FIELD_W*g +: COUNT_W];
+      read_confirmed = acc_read[FIELD_W*g+COUNT_W +: COUNT_W];
+      read_excess = acc_read[FIELD_W*g+2*COUNT_W +: EXCESS_W];
+
+      promote[g] = scaled_reaches(read_confirmed, read_issued, cfg.promote_threshold, promote_triple, 1'b0);
+      block[g] = ~scaled_reaches(read_confirmed, read_issued, cfg.block_threshold, block_triple, 1'b0);
+      raise[g] = ~read_excess[EXCESS_W-1] & (read_excess != '0);
+      no_issue[g] = read_issued == 6'd0;
+
+      // The increments are added first. The issued and confirmed sums are
+      // shifted together when either passes 63, or passes 127.
+      sum_issued = 8'(read_issued) + 8'(merge_issued[g]);
+      sum_confirmed = 8'(read_confirmed) + 8'(merge_confirmed[g]);
+      if (sum_issued[7] || sum_confirmed[7]) begin
+        shift = 2'd2;
+      end else if (sum_issued[6] || sum_confirmed[6]) begin
+        shift = 2'd1;
+      end else begin
+        shift = 2'd0;
+      end
+      merge_shift = {1'b0, merge_issued[g][6] | merge_confirmed[g][6]};
+
+      // excess of the merged in-flight and timely hits
+      merge_timely = merge_hit[g] - merge_inflight[g];
+      step_up = 11'(merge_inflight[g]) * 11'(steps[5:3]);
+      step_down = 11'(merge_timely) * 11'(steps[2:0]);
+      delta = step_up - step_down;
 
       // Cleared counters start the new epoch with this slot's merged increments.
       if (clear_counters) begin
-        acc_next[16*g +: 8] = 8'(merge_issued[g]);
-        acc_next[16*g+8 +: 8] = 8'(merge_confirmed[g]);
+        counts_next[g] = {saturate_excess(delta), scale(8'(merge_confirmed[g]), merge_shift),
+                          scale(8'(merge_issued[g]), merge_shift)};
       end else begin
-        acc_next[16*g +: 8] = next_issued;
-        acc_next[16*g+8 +: 8] = next_confirmed;
+        counts_next[g] = {saturate_excess({{5{read_excess[EXCESS_W-1]}}, read_excess} + delta), scale(sum_confirmed, shift),
+                          scale(sum_issued, shift)};
       end
     end
   end
 
+  // DISTANCE CANDIDATES
+  // Both steps of the distance rule are formed here, off the compares, so
+  // that S3 only selects.
+  always_comb begin
+    for (int g = 0; g < ENGINES; g++) begin
+      distance_read[g] = acc_read[FIELD_W*g+3*COUNT_W +: 3];
+      distance_clamped[g] = (distance_read[g] > cfg.distance_max) ? cfg.distance_max : distance_read[g];
+      distance_lowered[g] = (distance_clamped[g] == 3'd0) ? 3'd0 : distance_clamped[g] - 3'd1;
+      distance_raised[g] = (distance_read[g] >= cfg.distance_max) ? cfg.distance_max : distance_read[g] + 3'd1;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // S2 TO S3 REGISTERS
   // ---------------------------------------------------------------------------
 
-  logic [15:0]        tag_s3;
-  logic               evaluate_s3;
-  logic               reset_states_s3;
-  logic               many_s3;
-  logic [3:0]         elapsed_s3;
-  logic [3:0]         state_s3 [ENGINES];
-  logic [7:0]         dead_s3 [ENGINES];
-  logic [ENGINES-1:0] promote_s3;
-  logic [ENGINES-1:0] block_s3;
-  logic [ENGINES-1:0] no_issue_s3;
-  logic               s3_clock;
+  logic [15:0]          tag_s3;
+  logic                 evaluate_s3;
+  logic                 reset_states_s3;
+  logic                 acc_own_s3;
+  logic                 many_s3;
+  logic [3:0]           elapsed_s3;
+  logic [3:0]           state_s3 [ENGINES];
+  logic [7:0]           dead_s3 [ENGINES];
+  logic [ENGINES-1:0]   promote_s3;
+  logic [ENGINES-1:0]   block_s3;
+  logic [ENGINES-1:0]   raise_s3;
+  logic [ENGINES-1:0]   no_issue_s3;
+  logic [3*COUNT_W-1:0] counts_s3 [ENGINES];
+  logic [2:0]           distance_s3 [ENGINES];
+  logic [2:0]           clamped_s3 [ENGINES];
+  logic [2:0]           lowered_s3 [ENGINES];
+  logic [2:0]           raised_s3 [ENGINES];
+  logic                 s3_clock;
 
   l1pf_clock_gate u_s3_gate (
     .clk         (clk),
@@ -617,19 +834,25 @@
     index_s3 <= index_s2;
     tag_s3 <= tag_s2;
     acc_index_s3 <= acc_index_s2;
-    acc_wdata_s3 <= acc_next;
     evaluate_s3 <= evaluate;
     reset_states_s3 <= ~tag_hit;
+    acc_own_s3 <= acc_own_s2;
     many_s3 <= many;
     elapsed_s3 <= elapsed;
     epoch_write_s3 <= clear_counters ? epoch_number : alloc_read[19:16];
     age_clear_s3 <= ~(tag_hit & due & ~acc_own_s2);
     promote_s3 <= promote;
     block_s3 <= block;
+    raise_s3 <= raise;
     no_issue_s3 <= no_issue;
     for (int g = 0; g < ENGINES; g++) begin
       state_s3[g] <= alloc_read[20 + 12*g +: 4];
       dead_s3[g] <= alloc_read[24 + 12*g +: 8];
+      counts_s3[g] <= counts_next[g];
+      distance_s3[g] <= distance_read[g];
+      clamped_s3[g] <= distance_clamped[g];
+      lowered_s3[g] <= distance_lowered[g];
+      raised_s3[g] <= distance_raised[g];
     end
   end
 
@@ -696,6 +919,54 @@
   assign alloc_wdata_s3 = {7'd0, 1'b1, dead_next[2], state_next[2], dead_next[1], state_next[1], dead_next[0], state_next[0], epoch_write_s3, tag_s3};
 
   // ---------------------------------------------------------------------------
+  // S3 LOOKAHEAD DISTANCE
+  // ---------------------------------------------------------------------------
+
+  logic [ENGINES-1:0] lower;
+  logic [2:0]         distance_applied [ENGINES];
+
+  // An engine that issued nothing lowers as well.
+  assign lower = no_issue_s3 | ~promote_s3;
+
+  // A replaced entry starts at distance 0. An evaluation lowers before it
+  // raises.
+  always_comb begin
+    for (int g = 0; g < ENGINES; g++) begin
+      if (reset_states_s3 && acc_own_s3) begin
+        distance_next[g] = 3'd0;
+      end else if (!evaluate_s3) begin
+        distance_next[g] = distance_s3[g];
+      end else if (!cfg.distance_enable[g]) begin
+        distance_next[g] = 3'd0;
+      end else if (lower[g]) begin
+        distance_next[g] = lowered_s3[g];
+      end else if (raise_s3[g]) begin
+        distance_next[g] = raised_s3[g];
+      end else begin
+        distance_next[g] = distance_s3[g];
+      end
+    end
+  end
+
+  // A slot that gave its accuracy read to the buffer has no distance of its
+  // own PC.
+  always_comb begin
+    for (int g = 0; g < ENGINES; g++) begin
+      if (!acc_own_s3 || !cfg.distance_enable[g] || reset_states_s3) begin
+        distance_applied[g] = 3'd0;
+      end else if (evaluate_s3 && lower[g]) begin
+        distance_applied[g] = lowered_s3[g];
+      end else if (evaluate_s3 && raise_s3[g]) begin
+        distance_applied[g] = raised_s3[g];
+      end else begin
+        distance_applied[g] = clamped_s3[g];
+      end
+    end
+  end
+
+  assign acc_wdata_s3 = {distance_next[2], counts_s3[2], distance_next[1], counts_s3[1], distance_next[0], counts_s3[0]};
+
+  // ---------------------------------------------------------------------------
   // S3 ALLOCATION RESULT
   // ---------------------------------------------------------------------------
 
@@ -711,9 +982,10 @@
 
   logic unused_inputs;
 
-  assign unused_inputs = ^{cfg.degree, cfg.epoch_length, event_s1.pair, event_s1.first_channel, event_s1.addr0, event_s1.addr1, event_s1.status0, event_s1.status1, acc_rdata[63:48], age_read[0]};
+  assign unused_inputs = ^{cfg.degree, cfg.epoch_length, event_s1.pair, event_s1.first_channel, event_s1.addr0, event_s1.addr1, event_s1.status0, event_s1.status1, acc_rdata[63], age_read[0]};
 
-  assign alloc_s3 = '{valid: slot_valid_s3, index: index_s3, enable: trains, level_stream: level[0], level_stride: level[1], level_spatial: level[2]};
+  assign alloc_s3 = '{valid: slot_valid_s3, index: index_s3, enable: trains, level_stream: level[0], level_stride: level[1], level_spatial: level[2],
+                      distance_stream: distance_applied[0], distance_stride: distance_applied[1], distance_spatial: distance_applied[2]};
 
   // ---------------------------------------------------------------------------
   // WRITE OF THE CYCLE BEFORE
