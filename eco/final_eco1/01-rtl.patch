Final revision, first functional ECO: a full window after a distance raise or a promotion (specification, Window with a distance).

diff -ru a/rtl/l1pf_pkg.sv b/rtl/l1pf_pkg.sv
--- a/rtl/l1pf_pkg.sv
+++ b/rtl/l1pf_pkg.sv
@@ -80,6 +80,7 @@
     logic [2:0]         distance_stream;        // applied lookahead distance
     logic [2:0]         distance_stride;
     logic [2:0]         distance_spatial;
+    logic [2:0]         widened;                // per engine: this slot raised its distance or promoted it
   } alloc_t;
 
   // GENERATOR TRIGGERS (S3)
diff -ru a/rtl/l1pf_spatial.sv b/rtl/l1pf_spatial.sv
--- a/rtl/l1pf_spatial.sv
+++ b/rtl/l1pf_spatial.sv
@@ -409,7 +409,7 @@
 
     logic unused_alloc;
     assign unused_alloc = ^{alloc.index, alloc.enable[1:0], alloc.level_stream, alloc.level_stride, alloc.distance_stream,
-                            alloc.distance_stride};
+                            alloc.distance_stride, alloc.widened};
   end
 
   assign allocate_bitmap = line_bit[1] | ({64{s3_merge & enabled[0]}} & line_bit[0]);
diff -ru a/rtl/l1pf_stream.sv b/rtl/l1pf_stream.sv
--- a/rtl/l1pf_stream.sv
+++ b/rtl/l1pf_stream.sv
@@ -312,13 +312,13 @@
     end
 
     assign fire = s3_write[ch] & ~same & ~restart & new_confidence[ch][1];
-    assign trigger_s3[ch] = '{valid: fire, full_window: new_confidence[ch] == 2'd2, line: s3_line[ch],
+    assign trigger_s3[ch] = '{valid: fire, full_window: (new_confidence[ch] == 2'd2) | alloc.widened[ENG_STREAM], line: s3_line[ch],
                               descending: new_descending[ch], level: alloc.level_stream, distance: alloc.distance_stream,
                               pc_bank: s3_bank[ch], pc_index: s3_index[ch]};
 
     logic unused_alloc;
     assign unused_alloc = ^{alloc.index, alloc.enable[2:1], alloc.level_stride, alloc.level_spatial, alloc.distance_stride,
-                            alloc.distance_spatial};
+                            alloc.distance_spatial, alloc.widened[2:1]};
   end
 
   assign s3_write[1] = s3_valid[1] & enabled[1];
diff -ru a/rtl/l1pf_stride_bank.sv b/rtl/l1pf_stride_bank.sv
--- a/rtl/l1pf_stride_bank.sv
+++ b/rtl/l1pf_stride_bank.sv
@@ -234,11 +234,11 @@
     prev_wdata <= wdata_s3;
   end
 
-  assign trigger_s3 = '{valid: write_s3 & trigger_pending_s3, full_window: full_window_s3, base: base_s3, stride: wdata_s3[55:36], level: alloc_s3.level_stride, distance: alloc_s3.distance_stride, pc_bank: BANK[0], pc_index: index_s3};
+  assign trigger_s3 = '{valid: write_s3 & trigger_pending_s3, full_window: full_window_s3 | alloc_s3.widened[ENG_STRIDE], base: base_s3, stride: wdata_s3[55:36], level: alloc_s3.level_stride, distance: alloc_s3.distance_stride, pc_bank: BANK[0], pc_index: index_s3};
   assign fired_s3 = trigger_s3.valid;
 
   logic unused_inputs;
 
-  assign unused_inputs = ^{event_s1.first_channel, event_s1.status0, event_s1.status1, stored_entry[63:59], event_s1.addr0[VA_W-1:STRIDE_W], event_s1.addr1[VA_W-1:STRIDE_W], alloc_s3.valid, alloc_s3.index, alloc_s3.enable[0], alloc_s3.enable[2], alloc_s3.level_stream, alloc_s3.level_spatial, alloc_s3.distance_stream, alloc_s3.distance_spatial};
+  assign unused_inputs = ^{event_s1.first_channel, event_s1.status0, event_s1.status1, stored_entry[63:59], event_s1.addr0[VA_W-1:STRIDE_W], event_s1.addr1[VA_W-1:STRIDE_W], alloc_s3.valid, alloc_s3.index, alloc_s3.enable[0], alloc_s3.enable[2], alloc_s3.level_stream, alloc_s3.level_spatial, alloc_s3.distance_stream, alloc_s3.distance_spatial, alloc_s3.widened[0], alloc_s3.widened[2]};
 
 endmodule
diff -ru a/rtl/l1pf_train_bank.sv b/rtl/l1pf_train_bank.sv
--- a/rtl/l1pf_train_bank.sv
+++ b/rtl/l1pf_train_bank.sv
@@ -966,6 +966,22 @@
 
   assign acc_wdata_s3 = {distance_next[2], counts_s3[2], distance_next[1], counts_s3[1], distance_next[0], counts_s3[0]};
 
+  // WINDOW WIDENING
+  // A raise or a promotion moves the far ends of the window out past lines that no trigger
+  // requests, so the slot's own triggers emit their whole window. A distance at DMAX or a
+  // level at 4 does not move, and gives no flag.
+  logic [ENGINES-1:0] widened;
+
+  always_comb begin
+    for (int g = 0; g < ENGINES; g++) begin
+      logic promoted;
+      logic raised;
+      promoted = (state_s3[g] >= STATE_AGGRESSIVE0) & (state_s3[g] < STATE_AGGRESSIVE4) & ~no_issue_s3[g] & promote_s3[g];
+      raised = cfg.distance_enable[g] & ~lower[g] & raise_s3[g] & (raised_s3[g] > distance_s3[g]);
+      widened[g] = evaluate_s3 & acc_own_s3 & ~reset_states_s3 & (promoted | raised);
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // S3 ALLOCATION RESULT
   // ---------------------------------------------------------------------------
@@ -985,7 +1001,8 @@
   assign unused_inputs = ^{cfg.degree, cfg.epoch_length, event_s1.pair, event_s1.first_channel, event_s1.addr0, event_s1.addr1, event_s1.status0, event_s1.status1, acc_rdata[63], age_read[0]};
 
   assign alloc_s3 = '{valid: slot_valid_s3, index: index_s3, enable: trains, level_stream: level[0], level_stride: level[1], level_spatial: level[2],
-                      distance_stream: distance_applied[0], distance_stride: distance_applied[1], distance_spatial: distance_applied[2]};
+                      distance_stream: distance_applied[0], distance_stride: distance_applied[1], distance_spatial: distance_applied[2],
+                      widened: widened};
 
   // ---------------------------------------------------------------------------
   // WRITE OF THE CYCLE BEFORE
