
diff --git a/tb/l1pf_model.sv b/tb/l1pf_model.sv
index 2be12e1..55b1586 100644
--- a/tb/l1pf_model.sv
+++ b/tb/l1pf_model.sv
@@ -934,6 +934,21 @@ package l1pf_model_pkg;
       if (load_generator(generator, l1, l2, either) || l1.size() + l2.size() == 0) begin
         foreach (extra[i])
           offer(extra[i], out);
+
+        // The stream generator stays busy one cycle after a whole window that the page
+        // boundary cut, which the model leaves open (DR-51).
+        if (engine == EngineStream && whole[0] && steps[0] > 0) begin
+          int in_page = 0;
+          foreach (reach[i])
+            if (reach[i] > distances[0])
+              in_page++;
+          if (in_page < degree + levels[0]) begin
+            if (open_until[generator] < now || now + steps[0] - 1 < open_from[generator])
+              open_from[generator] = now + steps[0] - 1;
+            if (now + steps[0] + 2 > open_until[generator])
+              open_until[generator] = now + steps[0] + 2;
+          end
+        end
         if (used[1] && steps[0] != steps[1]) begin
           longint earliest = now + (steps[0] < steps[1] ? steps[0] : steps[1]) - 1;
           longint latest = now + (steps[0] > steps[1] ? steps[0] : steps[1]) + 1;
@@ -965,8 +980,14 @@ package l1pf_model_pkg;
       bit loose;
       bit spatial = generator == 2 || generator == 3;
       bit open_span = now >= open_from[generator] && now <= open_until[generator];
-      if (steps == 0 && !spatial)
+
+      // A trigger with no line inside its page loads nothing, but the DUT may count it as a
+      // busy drop where the generator may still be busy.
+      if (steps == 0 && !spatial) begin
+        if (open_span || steps_left(generator) > 0)
+          busy_unsure++;
         return 0;
+      end
       loose = (last_emit[generator] == now - 1 && last_multi[generator]) || loose_window
               || open_span;
       if (open_span && now + steps + 1 > open_until[generator])
diff --git a/tb/l1pf_tb.sv b/tb/l1pf_tb.sv
index 8d87d38..8e8e359 100644
--- a/tb/l1pf_tb.sv
+++ b/tb/l1pf_tb.sv
@@ -1055,6 +1055,8 @@ module l1pf_tb;
 
     widen_cases();
     distance_write_in_window();
+    dmax_write_far_ends();
+    flagged_window_shared_port();
   endtask
 
   // WIDENED WINDOWS
@@ -1565,6 +1567,345 @@ module l1pf_tb;
     set_degree(3);
   endtask
 
+  // FULL WINDOW REVIEW CASES
+  // Each case first walks its PC to aggressive level 4 at the distance given, with DMAX holding
+  // it there, in epochs of late hits.
+  task automatic review_start(int engine, bit [35:0] pc, bit [47:0] base, int degree, int held,
+                              inout int step);
+    drain(40);
+    clear_expectations();
+    clear_counters();
+    strict = 1;
+    set_ctrl(3'(1 << engine));
+    set_degree(degree);
+    set_threshold(192, 13);
+    set_epoch(engine == EngineStream ? 128 : 64);
+    set_distance(3'b111, held);
+    for (int epoch = 0; epoch < 10; epoch++) begin
+      if (model.state_kind(pc, engine) == StateAggressive && model.state_level(pc, engine) == 4
+          && model.state_distance(pc, engine) == held)
+        break;
+      walk_epoch(engine, pc, base, step, KindAllLate, degree > 5 ? 12 : 6);
+    end
+    expect_level("review walk", pc, engine, 5);
+    expect_distance("review walk", pc, engine, held);
+  endtask
+
+  task automatic review_finish(string name);
+    close_phase(name);
+    check_drop_counters(name);
+    set_distance(3'b111, 7);
+    set_threshold(192, 13);
+    set_epoch(256);
+    set_degree(3);
+  endtask
+
+  // DR-47: DMAX RAISED OVER A STORED DISTANCE
+  // The stored distance is 3 and DMAX drops to 2 and back to 3 within one epoch, so no slot
+  // evaluates between the writes. The far ends move out by one line at the next trigger, and
+  // no trigger is flagged. At c = 3 and m = 4 the trigger after the write passes over L1 offset
+  // 5 of the last trigger at distance 2, which stays L2-only, and L2 offset 10, which stays
+  // unrequested.
+  task automatic dmax_write_far_ends();
+    bit [35:0] pc = make_pc(1, 100, 16'hDD01);
+    bit [47:0] base = 48'h000D_0100_0000;
+    string name = "DMAX raised over a stored distance";
+    int step = 0;
+    int last;
+    review_start(EngineStride, pc, base, 3, 3, step);
+    set_epoch(256);
+    quiet_boundary();
+    walk_groups(EngineStride, pc, base, step, KindAllLate, 3, 6);
+    drain(20);
+    set_distance(3'b111, 2);
+    walk_groups(EngineStride, pc, base, step, KindAllLate, 6, 6);
+    drain(20);
+    last = step - 1;
+    set_distance(3'b111, 3);
+    walk_groups(EngineStride, pc, base, step, KindAllLate, 6, 6);
+    drain(20);
+    expect_distance(name, pc, EngineStride, 3);
+    if (ever_l1.exists(line_of(walk_address(EngineStride, base, last + 6))))
+      fail($sformatf("%s: L1 offset 6 of the last trigger at distance 2 appeared on pf_l1", name));
+    if (!ever_l2.exists(line_of(walk_address(EngineStride, base, last + 6))))
+      fail($sformatf("%s: L1 offset 6 of the last trigger at distance 2 never appeared on pf_l2", name));
+    if (ever_l2.exists(line_of(walk_address(EngineStride, base, last + 11))))
+      fail($sformatf("%s: offset 11 of the last trigger at distance 2 appeared on pf_l2", name));
+    review_finish(name);
+  endtask
+
+  // DR-48: FLAGGED WINDOW BESIDE THE OTHER BANK'S STRIDE GENERATOR
+  // A bank 0 PC at c = 10 and level 4 raises its distance from 2 to 3, while a new bank 1 PC
+  // loads every cycle with a steady stride, so its generator holds a candidate for the shared L1
+  // write port in nearly every cycle. The window then takes about twice its ten cycles, and the
+  // triggers of both PCs that arrive meanwhile are dropped. The lines of the other PC sit in
+  // another filter bank, so that the window's L2 lookups do not wait behind its L1 lookups.
+  task automatic flagged_window_shared_port();
+    bit [35:0] pc = make_pc(0, 105, 16'hDD06);
+    bit [35:0] pc_other = make_pc(1, 106, 16'hDD07);
+    bit [47:0] base = 48'h000D_0600_0000;
+    bit [47:0] base_other = 48'h000D_0700_0040;
+    string name = "flagged window beside a trigger every cycle";
+    int step = 0;
+    int window_start;
+    longint busy_before;
+    longint busy_after;
+    longint model_before;
+    review_start(EngineStride, pc, base, 10, 2, step);
+    set_distance(3'b111, 3);
+    set_epoch(256);
+    quiet_boundary();
+    for (int k = 0; k < 4; k++)
+      push_group(no_load(), make_load(pc_other, base_other + 48'(k) * 256, KindRaw), 12);
+    drain(20);
+    read_counter(RegBusyDrops, busy_before);
+    model_before = model.busy_drops;
+    window_start = step;
+    for (int k = 0; k < 32; k++) begin
+      bench_load_t own = no_load();
+      if (k % 4 == 0 && k < 16)
+        own = make_load(pc, walk_address(EngineStride, base, step++), KindAllLate);
+      push(own, make_load(pc_other, base_other + 48'(k + 4) * 256, KindRaw));
+    end
+    push_idle(20);
+    drain(20);
+    read_counter(RegBusyDrops, busy_after);
+    expect_distance(name, pc, EngineStride, 3);
+    for (int k = 4; k <= 13; k++)
+      if (!ever_l1.exists(line_of(walk_address(EngineStride, base, window_start + k))))
+        fail($sformatf("%s: L1 offset %0d of the window never appeared on pf_l1", name, k));
+    $display("%s: BUSY_DROPS advanced by %0d, model %0d to %0d", name, busy_after - busy_before,
+             model.busy_drops - model_before, model.busy_drops + model.busy_unsure - model_before);
+    if (busy_after - busy_before <= 9)
+      fail($sformatf("%s: BUSY_DROPS advanced by %0d, the shared port gives more than 9", name,
+                     busy_after - busy_before));
+    review_finish(name);
+  endtask
+
+  // DR-49: FLAGGED WINDOW OF DUPLICATES
+  // A raise from 0 to 1 at level 4 and c = 4 gives the window offsets 2 to 5 into L1 and 6 to 10
+  // into L2. Its first two cycles hold lines that earlier far ends requested, so the filter drops
+  // them, and the first request leaves with the upgrade of offset 4 in cycle 9. L2 offset 8 is a
+  // duplicate too. The model checks that no request of the window carries first.
+  task automatic flagged_window_duplicates();
+    bit [35:0] pc = make_pc(0, 101, 16'hDD02);
+    bit [47:0] base = 48'h000D_0200_0000;
+    string name = "flagged window of duplicates";
+    int step = 0;
+    int latency;
+    longint duplicates_before;
+    longint duplicates_after;
+    review_start(EngineStride, pc, base, 4, 0, step);
+    set_distance(3'b111, 1);
+    quiet_boundary();
+    drain(20);
+    read_counter(RegDuplicates, duplicates_before);
+    first_request_cycle = -1;
+    push(make_load(pc, walk_address(EngineStride, base, step++), KindAllLate), no_load());
+    drain(30);
+    latency = int'(first_request_cycle - 1 - last_drive_cycle);
+    read_counter(RegDuplicates, duplicates_after);
+    expect_distance(name, pc, EngineStride, 1);
+    $display("%s: first request in cycle %0d, %0d duplicates", name, latency,
+             duplicates_after - duplicates_before);
+    if (first_request_cycle < 0 || latency != 9)
+      fail($sformatf("%s: first request in cycle %0d, the window gives 9", name, latency));
+    if (duplicates_after - duplicates_before != 5)
+      fail($sformatf("%s: DUPLICATES advanced by %0d, the window gives 5", name,
+                     duplicates_after - duplicates_before));
+    walk_groups(EngineStride, pc, base, step, KindAllLate, 4, 6);
+    drain(20);
+    review_finish(name);
+  endtask
+
+  // DR-46: STREAM RAISE ON A TRACKER'S LAST LINE
+  // The PC trains a tracker in page B up to line 10 and then one in page A up to line 62. The
+  // raising slot loads line 63 of page A, which fires no trigger, and the next load goes to
+  // line 11 of page B. That trigger emits its far ends only, so with c = 3 and m = 4 line 16 of
+  // page B stays L2-only and line 21 is not requested into L2.
+  task automatic stream_last_line_raise();
+    bit [35:0] pc = make_pc(1, 102, 16'hDD03);
+    bit [47:0] base = 48'h000D_0300_0000;
+    bit [47:0] page_b;
+    bit [47:0] page_a;
+    string name = "stream raise on a tracker's last line";
+    int step = 0;
+    int line;
+    review_start(EngineStream, pc, base, 3, 2, step);
+    page_b = walk_address(EngineStream, base, step);
+    page_a = page_b + 48'h1000;
+    quiet_boundary();
+    line = 0;
+    walk_groups(EngineStream, pc, page_b, line, KindAllLate, 11, 6);
+    line = 0;
+    walk_groups(EngineStream, pc, page_a, line, KindAllLate, 63, 6);
+    drain(20);
+    set_distance(3'b111, 3);
+    quiet_boundary();
+    push_trained(make_load(pc, page_a + 63 * 64, KindAllLate));
+    line = 11;
+    walk_groups(EngineStream, pc, page_b, line, KindAllLate, 10, 6);
+    drain(20);
+    expect_distance(name, pc, EngineStream, 3);
+    if (ever_l1.exists(line_of(page_b + 16 * 64)))
+      fail($sformatf("%s: line 16 of page B appeared on pf_l1", name));
+    if (ever_l2.exists(line_of(page_b + 21 * 64)))
+      fail($sformatf("%s: line 21 of page B appeared on pf_l2", name));
+    review_finish(name);
+  endtask
+
+  // DR-51: FLAGGED STREAM WINDOW CUT AT THE PAGE BOUNDARY
+  // At c = 4 the raising slot loads line 58 of its page, so its window at distance 3 holds lines
+  // 62 and 63. The generator stays busy one cycle after line 63, so the load of line 59, two
+  // cycles later, is dropped and counted in BUSY_DROPS, and the load of line 60 is not. The
+  // model frees the generator after line 63, so only this check holds the extra cycle.
+  task automatic stream_cut_window();
+    bit [35:0] pc = make_pc(0, 103, 16'hDD04);
+    bit [47:0] base = 48'h000D_0400_0000;
+    bit [47:0] page;
+    string name = "flagged stream window cut at the page boundary";
+    int step = 0;
+    int line = 0;
+    longint busy_before;
+    longint busy_after;
+    review_start(EngineStream, pc, base, 4, 2, step);
+    page = walk_address(EngineStream, base, step);
+    quiet_boundary();
+    walk_groups(EngineStream, pc, page, line, KindAllLate, 58, 6);
+    drain(20);
+    set_distance(3'b111, 3);
+    read_counter(RegBusyDrops, busy_before);
+    quiet_boundary();
+    push(make_load(pc, page + 58 * 64, KindAllLate), no_load());
+    push_idle(1);
+    push(make_load(pc, page + 59 * 64, KindAllLate), no_load());
+    push(make_load(pc, page + 60 * 64, KindAllLate), no_load());
+    push_idle(12);
+    line = 61;
+    walk_groups(EngineStream, pc, page, line, KindAllLate, 3, 6);
+    drain(20);
+    read_counter(RegBusyDrops, busy_after);
+    expect_distance(name, pc, EngineStream, 3);
+    if (busy_after != busy_before + 1)
+      fail($sformatf("%s: BUSY_DROPS advanced by %0d, the cut window gives 1", name,
+                     busy_after - busy_before));
+    review_finish(name);
+  endtask
+
+  // DR-50: RETURN FROM BLOCKED WITH A RAISE AND NO TRIGGER
+  // A new stream PC walks page P with cold loads, so the first slot of the next epoch blocks it
+  // for one epoch. The far end of the walk's last load is held in the L1 queue until after that
+  // slot, so it is the one issue of the blocked epoch, which then confirms it and the line before
+  // it in flight on channel 1. The slot that returns the engine to unidentified also raises its
+  // distance from 0 to 1, and it loads line 0 of a new page, which fires nothing. The next load,
+  // line k + 1 of page P on channel 0, is not flagged, so line k + 4 stays unrequested.
+  task automatic blocked_return_raise();
+    bit [35:0] pc = make_pc(0, 107, 16'hDD08);
+    bit [47:0] page = 48'h000D_0800_0000;
+    bit [47:0] other = 48'h000D_0900_0000;
+    string name = "return from blocked with a raise and no trigger";
+    int line = 0;
+    int last = 20;
+    drain(40);
+    clear_expectations();
+    clear_counters();
+    strict = 1;
+    set_ctrl(3'b001);
+    set_degree(3);
+    set_threshold(192, 13);
+    set_epoch(128);
+    set_distance(3'b111, 7);
+    set_dead(150, 1);
+
+    // the cold epoch
+    quiet_boundary();
+    walk_groups(EngineStream, pc, page, line, KindCold, last, 6);
+    drain(20);
+    push_noise(loads_ahead_to_boundary() - 3);
+    push_idle(2);
+    ready_force_low = 1;
+    push(make_load(pc, page + 48'(last) * 64, KindCold), no_load());
+    push_idle(2);
+    push(noise_load(), noise_load());
+
+    // the blocking slot and the blocked epoch on channel 1
+    push(no_load(), make_load(pc, page + 48'(last + 1) * 64, KindAllLate));
+    drain(12);
+    ready_force_low = 0;
+    push_idle(8);
+    push(no_load(), make_load(pc, page + 48'(last + 2) * 64, KindAllLate));
+    push_idle(2);
+    push(no_load(), make_load(pc, page + 48'(last + 3) * 64, KindAllLate));
+    push_idle(10);
+    drain(20);
+    if (model.state_kind(pc, EngineStream) != StateBlocked)
+      fail($sformatf("%s: the model did not block the engine", name));
+
+    // the returning slot and the next trigger
+    quiet_boundary();
+    push(make_load(pc, other, KindRaw), no_load());
+    push_idle(2);
+    push(make_load(pc, page + 48'(last + 1) * 64, KindRaw), no_load());
+    push_idle(12);
+    drain(20);
+    expect_level(name, pc, EngineStream, 0);
+    expect_distance(name, pc, EngineStream, 1);
+    if (ever_l1.exists(line_of(page + 48'(last + 4) * 64)))
+      fail($sformatf("%s: line %0d of page P appeared on pf_l1", name, last + 4));
+    if (!ever_l1.exists(line_of(page + 48'(last + 5) * 64)))
+      fail($sformatf("%s: line %0d of page P never appeared on pf_l1", name, last + 5));
+    set_dead(150, 8);
+    review_finish(name);
+  endtask
+
+  // DR-52: LOWER AFTER AN EPOCH WITH NO ISSUE
+  // The PC trains page B up to line 10 and page A up to line 58, so that lines 59 to 63 of page
+  // A were requested into L1. The next epoch loads only those five lines, whose windows lie past
+  // the page, so it counts confirmations and in-flight hits and no issue. With DMAX raised to 3
+  // its evaluation lowers the distance in the slot of line 11 of page B, which emits far ends
+  // only. The load of line 12 follows two cycles later and finds its generator free.
+  task automatic no_issue_lower();
+    bit [35:0] pc = make_pc(1, 104, 16'hDD05);
+    bit [47:0] base = 48'h000D_0500_0000;
+    bit [47:0] page_b;
+    bit [47:0] page_a;
+    string name = "lower after an epoch with no issue";
+    int step = 0;
+    int line;
+    int stored;
+    longint busy_before;
+    longint busy_after;
+    review_start(EngineStream, pc, base, 3, 2, step);
+    page_b = walk_address(EngineStream, base, step);
+    page_a = page_b + 48'h1000;
+    quiet_boundary();
+    line = 0;
+    walk_groups(EngineStream, pc, page_b, line, KindAllLate, 11, 6);
+    line = 0;
+    walk_groups(EngineStream, pc, page_a, line, KindAllLate, 59, 6);
+    drain(20);
+    quiet_boundary();
+    line = 59;
+    walk_groups(EngineStream, pc, page_a, line, KindAllLate, 5, 6);
+    drain(20);
+    stored = model.state_distance(pc, EngineStream);
+    set_distance(3'b111, 3);
+    read_counter(RegBusyDrops, busy_before);
+    quiet_boundary();
+    push(make_load(pc, page_b + 11 * 64, KindAllLate), no_load());
+    push_idle(1);
+    push(make_load(pc, page_b + 12 * 64, KindAllLate), no_load());
+    push_idle(12);
+    drain(20);
+    read_counter(RegBusyDrops, busy_after);
+    $display("%s: distance %0d to %0d", name, stored, model.state_distance(pc, EngineStream));
+    expect_distance(name, pc, EngineStream, stored > 0 ? stored - 1 : 0);
+    if (busy_after != busy_before)
+      fail($sformatf("%s: BUSY_DROPS advanced by %0d, far ends only give 0", name,
+                     busy_after - busy_before));
+    review_finish(name);
+  endtask
+
   // LATENCY
   task automatic run_latency();
     bit [35:0] pc [2];
@@ -6141,6 +6482,10 @@ module l1pf_tb;
                     48'h0006_3000_0000, step);
     check_drop_counters("stream distance");
     stream_raise();
+    stream_last_line_raise();
+    stream_cut_window();
+    no_issue_lower();
+    blocked_return_raise();
   endtask
 
   task automatic lookahead_spatial();
@@ -6546,7 +6891,7 @@ module l1pf_tb;
     strict = 1;
     case (test_name)
       "workload": run_workload();
-      "latency":  run_latency();
+      "latency":  begin run_latency(); flagged_window_duplicates(); end
       "stride":   run_stride();
       "pair":     begin run_pair(); conflict_three(); end
       "spatial":  begin run_spatial(); pattern_readback(); end
