Final revision: the raise rule's signed in-flight excess in the reference model, and the share cases of the final bench (specification, Counts).

diff -ru a/tb/l1pf_model.sv b/tb/l1pf_model.sv
--- a/tb/l1pf_model.sv
+++ b/tb/l1pf_model.sv
@@ -82,6 +82,13 @@
   } increment_t;
 
   typedef struct {
+    int inflight;
+    int demand;
+    int up;
+    int down;
+  } excess_step_t;
+
+  typedef struct {
     bit        valid;
     bit [35:0] page;
     int        last;
@@ -156,6 +163,7 @@
     longint    confirmed_halvings;       // halvings started by a confirmed count ahead of issued
     longint    halvings;
     longint    inflight_confirmed;
+    longint    demand_confirmed;
     longint    reads_kept;               // slots that kept their read only for their distance
     longint    epochs_total;
     longint    busy_drops;
@@ -175,23 +183,18 @@
     int        alternative_distance [2][128][3];
     int        carried_issued [2][128][3];
     int        carried_hits [2][128][3];
-    int        carried_inflight [2][128][3];
-    int        carried_demand [2][128][3];
 
     // TABLES
     alloc_entry_t  alloc [2][128];
     int            age [2][128];
     int            issued_count [2][128][3];
     int            confirmed_count [2][128][3];
-    int            inflight_count [2][128][3];
-    int            demand_count [2][128][3];
+    int            excess [2][128][3];
     int            distance [2][128][3];
     int            raises [2][128][3];
     bit            written [2][128];     // entry written back in the current epoch
     longint        issued_time [2][128][3][$];
     longint        confirmed_time [2][128][3][$];
-    longint        inflight_time [2][128][3][$];
-    longint        demand_time [2][128][3][$];
     increment_t    held [2][$];          // increments on their way or in the coalescing buffer
     bit            slot_seen [2];
     stride_entry_t stride [2][128];
@@ -276,19 +279,14 @@
           for (int e = 0; e < 3; e++) begin
             issued_count[b][i][e] = 0;
             confirmed_count[b][i][e] = 0;
-            inflight_count[b][i][e] = 0;
-            demand_count[b][i][e] = 0;
+            excess[b][i][e] = 0;
             distance[b][i][e] = 0;
             raises[b][i][e] = 0;
             issued_time[b][i][e].delete();
             confirmed_time[b][i][e].delete();
-            inflight_time[b][i][e].delete();
-            demand_time[b][i][e].delete();
             unsure[b][i][e] = 0;
             carried_issued[b][i][e] = 0;
             carried_hits[b][i][e] = 0;
-            carried_inflight[b][i][e] = 0;
-            carried_demand[b][i][e] = 0;
           end
         end
       end
@@ -363,6 +361,11 @@
       return raises[fold[0]][fold[7:1]][engine];
     endfunction
 
+    function int state_excess(bit [35:0] pc, int engine);
+      bit [23:0] fold = pc_fold(pc);
+      return excess[fold[0]][fold[7:1]][engine];
+    endfunction
+
     // REGISTER WRITES OF THE FINAL REVISION
     function void write_lookahead(int value);
       rt = value & 8'hFF;
@@ -378,9 +381,10 @@
     // from the filter compare, a confirmed one from the credit lookup. A confirmed increment
     // made by a load with pf_hit or inflight_hit also counts as a demand hit, and one with
     // inflight_hit as in flight. Each write-back of an accuracy entry adds what it merges in 8
-    // bits. It shifts the issued and confirmed counts of an engine right by one, or by two past
-    // 127, and its in-flight and demand-hit counts by the least amount that leaves both at 7
-    // or less. A count that was not zero stays at 1 or more.
+    // bits and shifts the issued and confirmed counts of an engine right by one, or by two past
+    // 127. A count that was not zero stays at 1 or more. The same write-back moves the excess E
+    // by u x f - w x (h - f) over its merged in-flight and demand hits, with the steps of the
+    // RT in force, and saturates it at -32 and 31.
     localparam int IssuedDelay = 7;
     localparam int CreditDelay = 4;
     localparam int WriteBack = 3;
@@ -395,6 +399,8 @@
                              demand: demand, arrival: now + CreditDelay});
       if (inflight)
         inflight_confirmed++;
+      if (demand)
+        demand_confirmed++;
       confirmed++;
     endfunction
 
@@ -402,6 +408,22 @@
       return count != 0 && (count >> shift) == 0 ? 1 : count >> shift;
     endfunction
 
+    // Steps of an in-flight and a timely hit for RT[7:5]
+    function automatic int step_up(int threshold);
+      int up [8] = '{1, 7, 3, 5, 1, 3, 1, 1};
+      return up[(threshold >> 5) & 7];
+    endfunction
+
+    function automatic int step_down(int threshold);
+      int down [8] = '{0, 1, 1, 3, 1, 5, 3, 7};
+      return down[(threshold >> 5) & 7];
+    endfunction
+
+    function automatic int excess_add(int value, excess_step_t step);
+      int sum = value + step.up * step.inflight - step.down * (step.demand - step.inflight);
+      return sum > 31 ? 31 : (sum < -32 ? -32 : sum);
+    endfunction
+
     // One write-back of every increment for the index that has arrived by its S3 cycle. A
     // buffer entry holds 6-bit saturating counts.
     function void write_back(int bank, int index);
@@ -426,10 +448,10 @@
       for (int e = 0; e < 3; e++) begin
         int sum_issued = issued_count[bank][index][e] + (issued[e] > 63 ? 63 : issued[e]);
         int sum_hits = confirmed_count[bank][index][e] + (hits[e] > 63 ? 63 : hits[e]);
-        int sum_inflight = inflight_count[bank][index][e] + (inflight[e] > 63 ? 63 : inflight[e]);
-        int sum_demand = demand_count[bank][index][e] + (demand[e] > 63 ? 63 : demand[e]);
+        excess_step_t step = '{inflight: inflight[e] > 63 ? 63 : inflight[e],
+                               demand: demand[e] > 63 ? 63 : demand[e], up: step_up(rt),
+                               down: step_down(rt)};
         int shift = 0;
-        int share_shift = 0;
         if (issued[e] + hits[e] == 0)
           continue;
         if (sum_issued > 127 || sum_hits > 127)
@@ -441,20 +463,14 @@
           if (sum_hits > 63 && sum_issued <= 63)
             confirmed_halvings++;
         end
-        while ((sum_inflight >> share_shift) > 7 || (sum_demand >> share_shift) > 7)
-          share_shift++;
         issued_count[bank][index][e] = shifted(sum_issued, shift);
         confirmed_count[bank][index][e] = shifted(sum_hits, shift);
-        inflight_count[bank][index][e] = shifted(sum_inflight, share_shift);
-        demand_count[bank][index][e] = shifted(sum_demand, share_shift);
+        if (step.demand > 0)
+          excess[bank][index][e] = excess_add(excess[bank][index][e], step);
         repeat (issued[e])
           issued_time[bank][index][e].push_back(now);
         repeat (hits[e])
           confirmed_time[bank][index][e].push_back(now);
-        repeat (inflight[e])
-          inflight_time[bank][index][e].push_back(now);
-        repeat (demand[e])
-          demand_time[bank][index][e].push_back(now);
       end
     endfunction
 
@@ -608,15 +624,15 @@
     endfunction
 
     // Lowering takes precedence over raising, and neither depends on the engine's state. A lower
-    // starts from the applied distance. The in-flight share is taken over the demand hits.
+    // starts from the applied distance.
     function automatic int next_distance(int engine, int present, int issued, int hits,
-                                         int inflight, int demand);
+                                         int excess_read);
       int applied = present > dmax ? dmax : present;
       if (!distance_enable[engine])
         return 0;
       if (issued == 0 || hits * 256 < pb * issued)
         return applied > 0 ? applied - 1 : 0;
-      if (inflight * 256 > rt * demand)
+      if (excess_read > 0)
         return present + 1 > dmax ? dmax : present + 1;
       return present;
     endfunction
@@ -629,7 +645,8 @@
 
     // Increments of the last few cycles may land in the DUT after this slot has read its
     // counters, so they are carried into the new epoch. If counting them would have given
-    // another state or distance, both stay open until the DUT shows them.
+    // another state or distance, both stay open until the DUT shows them. E depends on the
+    // order of its write-backs and cannot be taken apart, so every option reads it whole.
     function void evaluate(int bank, int index);
       int  elapsed;
       bit  many;
@@ -643,51 +660,36 @@
         int distances [4];
         int late_issued = recent(issued_time[bank][index][e]);
         int late_hits = recent(confirmed_time[bank][index][e]);
-        int late_inflight = recent(inflight_time[bank][index][e]);
-        int late_demand = recent(demand_time[bank][index][e]);
         int issued = issued_count[bank][index][e];
         int hits = confirmed_count[bank][index][e];
-        int inflight = inflight_count[bank][index][e];
-        int demand = demand_count[bank][index][e];
+        int excess_read = excess[bank][index][e];
         int old_issued = carried_issued[bank][index][e];
         int old_hits = carried_hits[bank][index][e];
-        int old_inflight = carried_inflight[bank][index][e];
-        int old_demand = carried_demand[bank][index][e];
         int present = distance[bank][index][e];
         int choice = 3;
         if (late_issued > issued)
           late_issued = issued;
         if (late_hits > hits)
           late_hits = hits;
-        if (late_inflight > inflight)
-          late_inflight = inflight;
-        if (late_demand > demand)
-          late_demand = demand;
         if (old_issued > issued - late_issued)
           old_issued = issued - late_issued;
         if (old_hits > hits - late_hits)
           old_hits = hits - late_hits;
-        if (old_inflight > inflight - late_inflight)
-          old_inflight = inflight - late_inflight;
-        if (old_demand > demand - late_demand)
-          old_demand = demand - late_demand;
 
         // The last option is the model's own. Increments carried from the last evaluation may
         // have counted there instead.
         options[0] = next_state(state, issued, hits, elapsed, many);
-        distances[0] = next_distance(e, present, issued, hits, inflight, demand);
+        distances[0] = next_distance(e, present, issued, hits, excess_read);
         options[1] = next_state(state, issued - late_issued - old_issued,
                                 hits - late_hits - old_hits, elapsed, many);
         distances[1] = next_distance(e, present, issued - late_issued - old_issued,
-                                     hits - late_hits - old_hits,
-                                     inflight - late_inflight - old_inflight,
-                                     demand - late_demand - old_demand);
+                                     hits - late_hits - old_hits, excess_read);
         options[2] = next_state(state, issued - old_issued, hits - old_hits, elapsed, many);
         distances[2] = next_distance(e, present, issued - old_issued, hits - old_hits,
-                                     inflight - old_inflight, demand - old_demand);
+                                     excess_read);
         options[3] = next_state(state, issued - late_issued, hits - late_hits, elapsed, many);
         distances[3] = next_distance(e, present, issued - late_issued, hits - late_hits,
-                                     inflight - late_inflight, demand - late_demand);
+                                     excess_read);
         for (int o = 0; o < 3; o++)
           if (choice == 3 && (!same_state(options[o], options[3]) || distances[o] != distances[3]))
             choice = o;
@@ -696,15 +698,12 @@
         alternative_distance[bank][index][e] = distances[choice];
         carried_issued[bank][index][e] = late_issued;
         carried_hits[bank][index][e] = late_hits;
-        carried_inflight[bank][index][e] = late_inflight;
-        carried_demand[bank][index][e] = late_demand;
         if (unsure[bank][index][e])
           ambiguous++;
         if (trace)
-          $display("TRACE model %0d evaluate %0d/%0d engine %0d elapsed %0d many %0d I %0d C %0d F %0d H %0d late %0d %0d %0d %0d state %0d.%0d distance %0d",
-                   now, bank, index, e, elapsed, many, issued, hits, inflight, demand, late_issued,
-                   late_hits, late_inflight, late_demand, options[3].kind, options[3].level,
-                   distances[3]);
+          $display("TRACE model %0d evaluate %0d/%0d engine %0d elapsed %0d many %0d I %0d C %0d E %0d late %0d %0d state %0d.%0d distance %0d",
+                   now, bank, index, e, elapsed, many, issued, hits, excess_read, late_issued,
+                   late_hits, options[3].kind, options[3].level, distances[3]);
         state = options[3];
         if (state.kind != StateAggressive)
           alloc[bank][index].dead[e] = 0;
@@ -714,20 +713,13 @@
         distance[bank][index][e] = distances[3];
         issued_count[bank][index][e] = late_issued;
         confirmed_count[bank][index][e] = late_hits;
-        inflight_count[bank][index][e] = late_inflight;
-        demand_count[bank][index][e] = late_demand;
         issued_time[bank][index][e].delete();
         confirmed_time[bank][index][e].delete();
-        inflight_time[bank][index][e].delete();
-        demand_time[bank][index][e].delete();
+        excess[bank][index][e] = 0;
         repeat (late_issued)
           issued_time[bank][index][e].push_back(now);
         repeat (late_hits)
           confirmed_time[bank][index][e].push_back(now);
-        repeat (late_inflight)
-          inflight_time[bank][index][e].push_back(now);
-        repeat (late_demand)
-          demand_time[bank][index][e].push_back(now);
       end
       alloc[bank][index].epoch = epoch_number;
     endfunction
@@ -1145,19 +1137,14 @@
           alloc[bank][index].dead[e] = 0;
           issued_count[bank][index][e] = 0;
           confirmed_count[bank][index][e] = 0;
-          inflight_count[bank][index][e] = 0;
-          demand_count[bank][index][e] = 0;
+          excess[bank][index][e] = 0;
           distance[bank][index][e] = 0;
           raises[bank][index][e] = 0;
           issued_time[bank][index][e].delete();
           confirmed_time[bank][index][e].delete();
-          inflight_time[bank][index][e].delete();
-          demand_time[bank][index][e].delete();
           unsure[bank][index][e] = 0;
           carried_issued[bank][index][e] = 0;
           carried_hits[bank][index][e] = 0;
-          carried_inflight[bank][index][e] = 0;
-          carried_demand[bank][index][e] = 0;
         end
         write_back(bank, index);
       end else if (!gives) begin
diff -ru a/tb/l1pf_tb.sv b/tb/l1pf_tb.sv
--- a/tb/l1pf_tb.sv
+++ b/tb/l1pf_tb.sv
@@ -1716,6 +1716,7 @@
 
     confirmed_ceiling();
     count_halving();
+    excess_steps();
   endtask
 
   // CONFIRMED COUNT AT ITS CEILING
@@ -1917,6 +1918,8 @@
 
     strict = 1;
     lookahead_share();
+    share_over_epochs("in-flight share in turn", 0);
+    share_over_epochs("in-flight share at random", 1);
   endtask
 
   // RESETS
@@ -5964,8 +5967,9 @@
 
   // DR-35: IN-FLIGHT SHARE OF A SPATIAL ENGINE
   // At c = 3 and level 2 with every L1 line hit in flight and every L2 line used by a demand
-  // miss, a spatial engine reads 3 in-flight hits of 3 demand hits, a share of 1. One PC
-  // evaluated at RT = 128 and a second one evaluated at RT = 255 both raise the distance.
+  // miss, a spatial engine reads 3 in-flight hits of 3 demand hits, a share of 1. One PC whose
+  // hits are written back at RT = 128 and a second one whose hits are written back at RT = 255
+  // both raise the distance.
   task automatic spatial_share();
     bit [35:0] pcs [2];
     bit [47:0] bases [2];
@@ -5987,8 +5991,11 @@
     for (int epoch = 0; epoch < 6 && (model.state_kind(pcs[1], EngineSpatial) != StateAggressive
                                       || model.state_level(pcs[1], EngineSpatial) != 2); epoch++) begin
       quiet_boundary();
-      for (int p = 0; p < 2; p++)
+      for (int p = 0; p < 2; p++) begin
+        drain(20);
+        set_lookahead(p == 0 ? 128 : 255);
         walk_groups(EngineSpatial, pcs[p], bases[p], steps[p], KindLate, 1, 6);
+      end
       drain(20);
     end
     expect_level({name, " promoted"}, pcs[0], EngineSpatial, 3);
@@ -5996,6 +6003,7 @@
 
     // The epoch just ended ran at level 2, and each PC's next slot evaluates it.
     set_distance(3'b111, 7);
+    set_lookahead(128);
     quiet_boundary();
     walk_groups(EngineSpatial, pcs[0], bases[0], steps[0], KindLate, 1, 6);
     drain(20);
@@ -6010,10 +6018,11 @@
   endtask
 
   // DR-24: IN-FLIGHT SHARE PER ENGINE
-  // A stride PC with every hit in flight sees more than 60 in-flight hits in one epoch, so its
-  // counts are halved, and it must still raise its distance at RT = 128. An epoch with one late
-  // hit in three leaves the distance, and RT = 32 then raises it. The 3-bit counts read such an
-  // epoch as F = 1 and H = 4, which RT = 64 would not raise.
+  // A stride PC with every hit in flight sees more than 60 in-flight hits in one epoch, which
+  // halves its issued and confirmed counts and takes E to 31, and it must raise its distance at
+  // RT = 128. An epoch with one late hit in three takes E to -32 and leaves the distance. The
+  // next such epoch runs at RT = 32, whose steps of 7 and 1 take E to 31, so it raises. RT acts
+  // on the write-backs, so it is set before the epoch that it weighs.
   task automatic lookahead_share();
     bit [35:0] pc = make_pc(1, 118, 16'hE118);
     bit [47:0] base = 48'h0006_6000_0000;
@@ -6055,7 +6064,7 @@
         far_end_check($sformatf("%s after epoch %0d", name, epoch), EngineStride, base, step,
                       reach[epoch - 1]);
       end
-      if (epoch == 2)
+      if (epoch == 1)
         set_lookahead(32);
     end
     set_lookahead(128);
@@ -6092,9 +6101,9 @@
   // Two stride PCs of bank 0 each issue about a hundred lines in one epoch with no credit. In
   // the next epoch each issues one line, and a PC of bank 1 then credits 92 of its lines, one
   // every four cycles, so each credit is written through alone. Owner A takes 61 in-flight hits
-  // and then 31 timely ones, which read F = 1 and H = 4 and must not raise. Owner B takes them
-  // in the other order, which reads F = 3 and H = 4 and must raise. The halvings keep each
-  // issued count at 1, so both owners are promoted.
+  // and then 31 timely ones at RT = 128. E stops at 31 and ends at 0, which must not raise.
+  // Owner B takes them in the other order, which leaves E = 30 and must raise. The halvings keep
+  // each issued count at 1, so both owners are promoted.
   task automatic count_halving();
     bit [35:0] owner [2];
     bit [47:0] base [2];
@@ -6155,8 +6164,8 @@
   // bank 0 trains in every other cycle, so the bank writes nothing through, while the owner
   // issues a window of three and a PC of bank 1 credits 40 of its lines in flight. The owner's
   // next slot merges the entry: 65 issued and 40 confirmed shift to 32 and 20, below PB, and the
-  // 40 in-flight and demand hits to 5 each. Halving the stored counts before the add would read
-  // 34 and 40 and promote.
+  // 40 in-flight hits take E to 31. Halving the stored counts before the add would read 34 and
+  // 40 and promote.
   task automatic merged_entry();
     bit [35:0] owner = make_pc(0, 113, 16'hE113);
     bit [35:0] pc_busy = make_pc(0, 112, 16'hE112);
@@ -6212,6 +6221,241 @@
     close_phase(name);
     check_drop_counters(name);
   endtask
+
+  // IN-FLIGHT SHARE OVER SIX EPOCHS
+  // One stride PC loads the next line every 17 cycles. From its seventh load on, a load whose
+  // line went out on pf_l1 is a demand hit, in flight, in flight and timely in turn, or in flight
+  // with probability 0.7 from a fixed seed. An EPOCH write of 64 after every 64 loads lets one
+  // replayed load of another PC end the epoch, so each epoch holds about 40 in-flight and 20
+  // timely hits, and each of the six evaluations raises the distance at RT = 128. PB and DB are
+  // 0, so the accuracy neither lowers nor blocks. Four loads on fresh lines then build a new
+  // stride, and the whole window of the fourth starts at offset d + 1 = 7. The line that each
+  // raise passes over went to L2 only, and its load is a demand miss.
+  //
+  // With the mended RTL the seed gave 42/58, 44/63, 46/63, 44/62, 43/63 and 42/63 in-flight of
+  // all demand hits in the six epochs, and the turns 39/58 and then 41 to 43 of 62 or 63.
+  task automatic share_over_epochs(string name, bit random_mix);
+    bit [35:0] pc = fresh_pc(0);
+    bit [35:0] pc_other = fresh_pc(1);
+    bit [47:0] base = random_mix ? 48'h0007_5000_0000 : 48'h0007_4000_0000;
+    bit [47:0] fresh = base + 48'h0080_0000;
+    bit [31:0] seed = 32'h0000_2519;
+    int step = 0;
+    int first = 0;
+    longint inflight;
+    longint demand;
+
+    drain(40);
+    clear_counters();
+    set_ctrl(3'b010);
+    set_degree(3);
+    set_threshold(0, 0);
+    set_lookahead(128);
+    set_distance(3'b010, 7);
+    quiet_boundary();
+    drain(0);
+    set_epoch(1024);
+    for (int epoch = 0; epoch < 6; epoch++) begin
+      inflight = model.inflight_confirmed;
+      demand = model.demand_confirmed;
+      for (int k = 0; k < 64; k++) begin
+        int kind = KindCold;
+        if (step >= 6) begin
+          bit in_flight = step % 3 != 2;
+          if (random_mix) begin
+            seed = seed * 32'd1103515245 + 32'd12345;
+            in_flight = seed[30:16] % 10 < 7;
+          end
+          kind = in_flight ? KindLate : KindTimely;
+        end
+        push(make_load(pc, base + 48'(step++) * 64, kind), no_load());
+        push_idle(16);
+      end
+      drain(20);
+      inflight = model.inflight_confirmed - inflight;
+      demand = model.demand_confirmed - demand;
+      $display("%s: epoch %0d holds %0d in-flight hits of %0d demand hits", name, epoch, inflight,
+               demand);
+      if (inflight * 2 <= demand)
+        fail($sformatf("%s: epoch %0d holds %0d in-flight hits of %0d, so the case is not exercised",
+                       name, epoch, inflight, demand));
+
+      set_epoch(64);
+      push(make_load(pc_other, fresh - 48'h1000, KindRaw, 6'b010000), no_load());
+      drain(4);
+      set_epoch(1024);
+    end
+
+    for (int k = 0; k < 4; k++) begin
+      push(make_load(pc, fresh + 48'(k) * 64, KindCold), no_load());
+      push_idle(16);
+    end
+    drain(30);
+    expect_distance(name, pc, EngineStride, 6);
+    for (int offset = 1; offset <= 22 && first == 0; offset++)
+      if (ever_l1.exists(line_of(fresh + 48'(3 + offset) * 64)))
+        first = offset;
+    if (first != 7)
+      fail($sformatf("%s: the window of the fourth load on fresh lines starts at offset %0d, expected 7 at distance 6",
+                     name, first));
+    close_phase(name);
+    check_drop_counters(name);
+    set_threshold(192, 13);
+    set_distance(3'b111, 7);
+    set_epoch(256);
+  endtask
+
+  // EXCESS STEPS
+  // Owners of bank 0 walk a stride with no credit, and after one more load each, a PC of bank 1
+  // credits their lines, one every four cycles, so each credit is written through alone. For
+  // each r two owners take a share just above r/8 and one exactly at it, with RT at the top of
+  // that eighth, where only the first may raise. Two owners at RT = 191 take their credits while
+  // a PC of bank 0 trains in every cycle, so that each gets one merged buffer entry. Then four
+  // owners at RT = 128 pass E through -32 or 31 before they end within a step of 0. Every
+  // owner's next slot evaluates, with PB at 0, and raises exactly where E ended above 0.
+  typedef struct {
+    int threshold;
+    int inflight_first;
+    int timely;
+    int inflight_last;
+    bit merged;
+    int excess;
+  } excess_plan_t;
+
+  task automatic excess_steps();
+    excess_plan_t plan [$];
+
+    plan = '{'{31, 1, 8, 0, 0, 1}, '{31, 0, 6, 0, 0, 0},
+             '{63, 1, 6, 0, 0, 1}, '{63, 1, 7, 0, 0, 0},
+             '{95, 1, 2, 0, 0, 1}, '{95, 1, 3, 0, 0, 0},
+             '{127, 2, 3, 0, 0, 1}, '{127, 3, 5, 0, 0, 0},
+             '{159, 3, 2, 0, 0, 1}, '{159, 2, 2, 0, 0, 0},
+             '{191, 2, 1, 0, 0, 1}, '{191, 5, 3, 0, 0, 0},
+             '{223, 4, 1, 0, 0, 1}, '{223, 3, 1, 0, 0, 0},
+             '{255, 8, 1, 0, 0, 1}, '{255, 7, 1, 0, 0, 0},
+             '{191, 10, 5, 0, 1, 5}, '{191, 5, 3, 0, 1, 0}};
+    excess_owners("excess steps", plan);
+    plan = '{'{128, 0, 40, 32, 0, 0}, '{128, 0, 40, 33, 0, 1},
+             '{128, 40, 31, 0, 0, 0}, '{128, 40, 30, 0, 0, 1}};
+    excess_owners("excess saturation", plan);
+    set_threshold(192, 13);
+    set_lookahead(128);
+    set_ctrl(3'b010);
+    set_epoch(256);
+  endtask
+
+  function automatic int owner_credits(excess_plan_t entry);
+    return entry.inflight_first + entry.timely + entry.inflight_last;
+  endfunction
+
+  function automatic bench_load_t owner_credit(excess_plan_t entry, bit [35:0] pc, bit [47:0] base,
+                                               int credit);
+    bit late = credit < entry.inflight_first || credit >= entry.inflight_first + entry.timely;
+    return make_load(pc, walk_address(EngineStride, base, 5 + credit), KindRaw,
+                     late ? 6'b000100 : 6'b000010);
+  endfunction
+
+  task automatic excess_owners(string name, excess_plan_t plan [$]);
+    bit [35:0] owner [$];
+    bit [47:0] base [$];
+    int steps [$];
+    int next_index [4] = '{0, 0, 0, 0};
+    bit [35:0] pc_credit = fresh_pc(1);
+    bit [35:0] pc_busy = fresh_pc(0);
+    bit [31:0] scatter = 32'h2517_0E55;
+    int merged [$];
+    int made [$];
+    int threshold = -1;
+
+    drain(40);
+    clear_counters();
+    set_ctrl(3'b010);
+    set_degree(3);
+    set_threshold(0, 0);
+    set_epoch(1024);
+    set_distance(3'b111, 7);
+
+    // Each owner's lines take a filter bank and an index range of their own.
+    quiet_boundary();
+    foreach (plan[o]) begin
+      int bank = o % 4;
+      owner.push_back(fresh_pc(0));
+      base.push_back(48'h0007_8000_0000 + 48'(o) * 48'h10_0000 + 48'(bank) * 64
+                     + 48'(next_index[bank]) * 256);
+      steps.push_back(0);
+      made.push_back(0);
+      next_index[bank] += owner_credits(plan[o]) + 15;
+      for (int k = 0; k < owner_credits(plan[o]) + 3; k++)
+        push_group(make_load(owner[o], walk_address(EngineStride, base[o], steps[o]++), KindCold),
+                   no_load(), 4);
+    end
+    quiet_boundary();
+    foreach (owner[o])
+      push_group(make_load(owner[o], walk_address(EngineStride, base[o], steps[o]++), KindCold),
+                 no_load(), 8);
+    drain(20);
+
+    // The crediting PC trains no engine, and each RT is set with nothing in flight.
+    set_ctrl(3'b000);
+    foreach (plan[o]) begin
+      if (plan[o].merged) begin
+        merged.push_back(o);
+        continue;
+      end
+      if (plan[o].threshold != threshold) begin
+        drain(20);
+        threshold = plan[o].threshold;
+        set_lookahead(threshold);
+      end
+      for (int j = 0; j < owner_credits(plan[o]); j++) begin
+        push(no_load(), owner_credit(plan[o], pc_credit, base[o], j));
+        push_idle(3);
+      end
+    end
+    drain(20);
+
+    // Merged entries: bank 0 has a slot in every cycle, so nothing is written through until the
+    // busy PC stops. The credits of the owners take turns.
+    if (merged.size() > 0) begin
+      int total = 0;
+      foreach (merged[m])
+        total += owner_credits(plan[merged[m]]);
+      set_lookahead(plan[merged[0]].threshold);
+      for (int cycle_index = 0; cycle_index < total + 16; cycle_index++) begin
+        bench_load_t credit = no_load();
+        foreach (merged[m]) begin
+          int o = merged[(cycle_index + m) % merged.size()];
+          if (!credit.load.valid && made[o] < owner_credits(plan[o]))
+            credit = owner_credit(plan[o], pc_credit, base[o], made[o]++);
+        end
+        scatter = scatter * 32'd1103515245 + 32'd12345;
+        push(make_load(pc_busy, 48'h0007_F000_0000 + 48'(scatter[27:10]) * 64, KindRaw), credit);
+      end
+      drain(20);
+    end
+
+    foreach (plan[o])
+      if (model.state_excess(owner[o], EngineStride) != plan[o].excess)
+        fail($sformatf("%s: owner %0d ends its epoch with model E = %0d, the case needs %0d", name, o,
+                       model.state_excess(owner[o], EngineStride), plan[o].excess));
+
+    set_ctrl(3'b010);
+    set_lookahead(128);
+    quiet_boundary();
+    foreach (owner[o])
+      push_group(make_load(owner[o], walk_address(EngineStride, base[o], steps[o]++), KindCold),
+                 no_load(), 8);
+    drain(30);
+    foreach (plan[o]) begin
+      string owner_name = $sformatf("%s, owner %0d at RT %0d", name, o, plan[o].threshold);
+      int distance = plan[o].excess > 0 ? 1 : 0;
+      expect_distance(owner_name, owner[o], EngineStride, distance);
+      far_end_check(owner_name, EngineStride, base[o], steps[o],
+                    distance + 3 + model.state_level(owner[o], EngineStride) + 1);
+    end
+    close_phase(name);
+    check_drop_counters(name);
+  endtask
 
   // DR-30: DISTANCE UNDER A FULL BUFFER
   // Eight owners of bank 0 issue their windows. Then a stride PC of bank 0 at distance 7 and
