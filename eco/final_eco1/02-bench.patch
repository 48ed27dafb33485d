Final revision, first functional ECO: the reference model and testbench for a full window after a distance raise or a promotion (specification, Window with a distance).

diff -ru a/tb/l1pf_model.sv b/tb/l1pf_model.sv
--- a/tb/l1pf_model.sv
+++ b/tb/l1pf_model.sv
@@ -39,6 +39,8 @@
     int        pc_index;
     bit [1:0]  choices;          // windows that hold it: the model's and the alternative
     int        choice_level [2];
+    bit        racing;           // L2 request that an L1 lookup of its line may have overtaken
+    longint    made;
   } cand_t;
 
   typedef struct {
@@ -113,6 +115,9 @@
     int        engine;
     int        pc_bank;
     int        pc_index;
+    longint    made;
+    bit        doubtful;         // the DUT may hold the line below instead
+    bit [41:0] doubt;
   } filter_entry_t;
 
   typedef struct {
@@ -183,6 +188,13 @@
     int        alternative_distance [2][128][3];
     int        carried_issued [2][128][3];
     int        carried_hits [2][128][3];
+    bit        widened [3];              // this slot raised or promoted the engine
+    bit        alternative_widened [3];
+    bit        bank_widened [2][3];      // each slot's own, from its evaluation to its training
+    bit        bank_alternative_widened [2][3];
+    longint    open_from [6];            // cycles in which the generator may be busy or free
+    longint    open_until [6];
+    cand_t     racing [$];
 
     // TABLES
     alloc_entry_t  alloc [2][128];
@@ -254,7 +266,12 @@
         lost[g] = 0;
         last_emit[g] = -10;
         last_multi[g] = 0;
+        open_from[g] = -10;
+        open_until[g] = -10;
       end
+      widened = '{0, 0, 0};
+      alternative_widened = '{0, 0, 0};
+      racing.delete();
       port_turn = '{0, 0, 0};
       epoch_overrun = 0;
       ambiguous = 0;
@@ -568,6 +585,12 @@
     endfunction
 
     // Returns 1 when the candidate is issued.
+    // The L1 head of a filter bank goes ahead of the L2 head, so an L2 candidate can wait while
+    // L1 candidates made after it are looked up. A whole window's nearest L2 lines are the L1 far
+    // ends of the next triggers, so an L1 candidate that upgrades a recent L2 entry may have come
+    // first, and its L2 request then is a duplicate. Such an L2 request is left open.
+    localparam int L2Lag = 16;
+
     function bit filter_candidate(cand_t cand);
       bit [41:0] line = cand.line;
       filter_entry_t entry = filter[line[1:0]][line[8:2]];
@@ -582,15 +605,63 @@
       end
       if (cand.channel == 1 && hit && entry.l2_only) begin
         filter[line[1:0]][line[8:2]].l2_only = 0;
+        if (now - entry.made <= L2Lag) begin
+          cand_t open = cand;
+          open.channel = 2;
+          open.engine = entry.engine;
+          open.optional = 1;
+          open.racing = 1;
+          open.made = entry.made;
+          racing.push_back(open);
+          duplicates_unsure++;
+          if (trace)
+            $display("TRACE model %0d racing %h l2 %0d/%0d e%0d l1 %0d/%0d e%0d", now, line,
+                     entry.pc_bank, entry.pc_index, entry.engine, cand.pc_bank, cand.pc_index,
+                     cand.engine);
+        end
         return 1;
       end
       filter[line[1:0]][line[8:2]] = '{valid: 1, tag: line[41:9], l2_only: cand.channel == 2,
                                         engine: cand.engine, pc_bank: cand.pc_bank,
-                                        pc_index: cand.pc_index};
+                                        pc_index: cand.pc_index, made: now, doubtful: 0,
+                                        doubt: 0};
+
+      // An L1 candidate that replaces a recent L2 entry of another line may have been looked up
+      // first, and then the DUT holds the L2 line.
+      if (cand.channel == 1 && entry.valid && entry.l2_only && now - entry.made <= L2Lag) begin
+        filter[line[1:0]][line[8:2]].doubtful = 1;
+        filter[line[1:0]][line[8:2]].doubt = {entry.tag, line[8:0]};
+      end
       add_issued(cand.pc_bank, cand.pc_index, cand.engine);
       return 1;
     endfunction
 
+    // Either line of a doubtful entry may be held, so a candidate for either is open.
+    function bit doubtful(cand_t cand);
+      filter_entry_t entry = filter[cand.line[1:0]][cand.line[8:2]];
+      return entry.doubtful && (cand.line == entry.doubt || (entry.valid && cand.line[41:9] == entry.tag));
+    endfunction
+
+    // An open candidate that the DUT sent. An L2 request whose line an L1 candidate made soon
+    // after it has taken in the model went to the filter first in the DUT, and the entry ends
+    // at L1 either way.
+    function bit accept_open(cand_t cand);
+      filter_entry_t entry = filter[cand.line[1:0]][cand.line[8:2]];
+      if (cand.channel == 2 && entry.valid && entry.tag == cand.line[41:9] && !entry.l2_only
+          && entry.made >= cand.made && entry.made - cand.made <= L2Lag)
+        return 1;
+
+      // The DUT held the doubted line, so the line that the model holds was issued again.
+      if (entry.doubtful && entry.valid && entry.tag == cand.line[41:9]) begin
+        filter[cand.line[1:0]][cand.line[8:2]].doubtful = 0;
+        if (cand.channel == 1)
+          filter[cand.line[1:0]][cand.line[8:2]].l2_only = 0;
+        add_issued(cand.pc_bank, cand.pc_index, cand.engine);
+        return 1;
+      end
+      return filter_candidate(cand);
+    endfunction
+
     // EPOCH EVALUATION
     function automatic engine_state_t next_state(engine_state_t state, int issued, int hits,
                                                  int elapsed, bit many);
@@ -615,6 +686,11 @@
       return a.kind == b.kind && a.level == b.level && a.remaining == b.remaining;
     endfunction
 
+    function automatic bit promoted(engine_state_t earlier, engine_state_t later);
+      return earlier.kind == StateAggressive && later.kind == StateAggressive
+             && later.level > earlier.level;
+    endfunction
+
     function automatic int recent(ref longint times [$]);
       int count = 0;
       foreach (times[i])
@@ -700,10 +776,18 @@
         carried_hits[bank][index][e] = late_hits;
         if (unsure[bank][index][e])
           ambiguous++;
+
+        // A raise past the stored distance or a promotion between aggressive levels gives the
+        // slot's own triggers their whole window.
+        widened[e] = distances[3] > present || promoted(state, options[3]);
+        alternative_widened[e] = distances[choice] > present || promoted(state, options[choice]);
         if (trace)
           $display("TRACE model %0d evaluate %0d/%0d engine %0d elapsed %0d many %0d I %0d C %0d E %0d late %0d %0d state %0d.%0d distance %0d",
                    now, bank, index, e, elapsed, many, issued, hits, excess_read, late_issued,
                    late_hits, options[3].kind, options[3].level, distances[3]);
+        if (trace && (widened[e] || alternative_widened[e]))
+          $display("TRACE model %0d widened %0d/%0d engine %0d model %0d alternative %0d", now,
+                   bank, index, e, widened[e], unsure[bank][index][e] && alternative_widened[e]);
         state = options[3];
         if (state.kind != StateAggressive)
           alloc[bank][index].dead[e] = 0;
@@ -756,7 +840,8 @@
     // The lines come nearest first, each with its reach: its offset for stream and stride, its
     // distance from the trigger line for spatial. A window at distance d takes the lines that
     // reach beyond d. An open state or distance adds the window that the DUT may use instead,
-    // and then every candidate is open.
+    // and then every candidate is open. A trigger of a slot that widened its engine takes the
+    // whole window, and so may the alternative's.
     function void window(int engine, int bank, int index, bit full, bit [41:0] lines [$],
                          int reach [$], int generator, ref cand_t out [$]);
       cand_t l1 [$];
@@ -765,7 +850,10 @@
       int levels [2];
       int distances [2];
       bit used [2];
+      bit whole [2];
+      int steps [2];
       bit open;
+      bit either;
       levels[0] = level_field(bank, index, engine);
       distances[0] = applied_distance(engine, distance[bank][index][engine]);
       used[0] = 1;
@@ -773,10 +861,14 @@
                   ? 1 + alternative[bank][index][engine].level : 0;
       distances[1] = applied_distance(engine, alternative_distance[bank][index][engine]);
       used[1] = unsure[bank][index][engine];
+      whole[0] = full || widened[engine];
+      whole[1] = full || alternative_widened[engine];
       open = used[1];
+      steps = '{0, 0};
       for (int choice = 0; choice < 2; choice++) begin
         bit [41:0] picked [$];
         int level = levels[choice];
+        int sent [2] = '{0, 0};
         if (!used[choice])
           continue;
         foreach (lines[i])
@@ -786,8 +878,10 @@
           cand_t cand;
           int channel = k <= degree ? 1 : 2;
           bit known = 0;
-          if (!full && k != degree && k != degree + level)
+          if (!whole[choice] && k != degree && k != degree + level)
             continue;
+          sent[channel - 1]++;
+          steps[choice] = sent[0] > sent[1] ? sent[0] : sent[1];
           foreach (l1[i])
             if (channel == 1 && l1[i].line == picked[k - 1]) begin
               l1[i].choices[choice] = 1;
@@ -828,25 +922,62 @@
       end
 
       // Lines of the other windows alone take no generator step, so they leave its busy time
-      // as the model's own window sets it.
-      if (load_generator(generator, l1, l2) || l1.size() + l2.size() == 0)
+      // as the model's own window sets it. Where the two windows take different times, the
+      // generator may be busy or free for the triggers that follow.
+      either = 0;
+      if (load_generator(generator, l1, l2, either) || l1.size() + l2.size() == 0) begin
+        foreach (extra[i])
+          offer(extra[i], out);
+        if (used[1] && steps[0] != steps[1]) begin
+          longint earliest = now + (steps[0] < steps[1] ? steps[0] : steps[1]) - 1;
+          longint latest = now + (steps[0] > steps[1] ? steps[0] : steps[1]) + 1;
+          if (open_until[generator] < now || earliest < open_from[generator])
+            open_from[generator] = earliest;
+          if (latest > open_until[generator])
+            open_until[generator] = latest;
+        end
+      end else if (either) begin
+        foreach (l1[i]) begin
+          l1[i].optional = 1;
+          offer(l1[i], out);
+        end
+        foreach (l2[i]) begin
+          l2[i].optional = 1;
+          offer(l2[i], out);
+        end
         foreach (extra[i])
           offer(extra[i], out);
+      end
     endfunction
 
     // A trigger at a generator with candidates left is dropped. One that arrives just as a
     // window's last step leaves may go either way, so its lines are allowed, not required.
-    function bit load_generator(int generator, cand_t l1 [$], cand_t l2 [$]);
+    // Within an open span the trigger may find the generator either way: one that the model
+    // drops is offered as open, and one that it loads is loaded with open lines.
+    function bit load_generator(int generator, cand_t l1 [$], cand_t l2 [$], ref bit either);
       int steps = l1.size() > l2.size() ? l1.size() : l2.size();
       bit loose;
       bit spatial = generator == 2 || generator == 3;
+      bit open_span = now >= open_from[generator] && now <= open_until[generator];
       if (steps == 0 && !spatial)
         return 0;
-      loose = (last_emit[generator] == now - 1 && last_multi[generator]) || loose_window;
+      loose = (last_emit[generator] == now - 1 && last_multi[generator]) || loose_window
+              || open_span;
+      if (open_span && now + steps + 1 > open_until[generator])
+        open_until[generator] = now + steps + 1;
+      if (trace)
+        $display("TRACE model %0d generator %0d steps %0d left %0d lost %0d loose %0d open %0d to %0d",
+                 now, generator, steps, steps_left(generator), lost[generator], loose,
+                 open_from[generator], open_until[generator]);
 
       // Busy only because the generator lost its write port: the port order is free.
       if (steps_left(generator) > 0) begin
         if (steps_left(generator) > lost[generator]) begin
+          if (open_span) begin
+            busy_unsure++;
+            either = 1;
+            return 0;
+          end
           busy_drops++;
           return 0;
         end
@@ -854,8 +985,16 @@
       end else begin
         lost[generator] = 0;
       end
+      // A loose load of several steps may be missing in the DUT, and port turns may stretch it,
+      // so the triggers that follow within twice its length may find the generator either way.
       if (loose)
         busy_unsure++;
+      if (loose && steps > 1) begin
+        if (!open_span || open_from[generator] > now)
+          open_from[generator] = now;
+        if (now + 2 * steps + 1 > open_until[generator])
+          open_until[generator] = now + 2 * steps + 1;
+      end
 
       // A spatial trigger that the distance leaves without a line loads nothing.
       if (steps == 0)
@@ -892,12 +1031,17 @@
 
     // An optional candidate enters the filter only when the DUT issues it.
     function void offer(cand_t cand, ref cand_t out [$]);
+      cand.made = now;
       if (cand.choices[0])
         generated.push_back(cand);
+      if (doubtful(cand)) begin
+        cand.optional = 1;
+        duplicates_unsure++;
+      end
       if (!cand.optional) begin
         if (filter_candidate(cand))
           out.push_back(cand);
-      end else if (is_duplicate(cand)) begin
+      end else if (is_duplicate(cand) && !doubtful(cand)) begin
         duplicates_unsure++;
       end else begin
         out.push_back(cand);
@@ -1119,6 +1263,9 @@
       bit [15:0] tag = fold[23:8];
       bit gives;
 
+      widened = '{0, 0, 0};
+      alternative_widened = '{0, 0, 0};
+
       // With six entries buffered, a slot whose entry was written back in this epoch at
       // distance 0 and whose PC has no entry gives its accuracy access to the oldest entry.
       // A new PC then trains unidentified, which the model gets by replacing the entry anyway.
@@ -1153,6 +1300,8 @@
       end
       written[bank][index] = 1;
       age[bank][index] = 0;
+      bank_widened[bank] = widened;
+      bank_alternative_widened[bank] = alternative_widened;
     endfunction
 
     function void slot(int bank, bit [23:0] fold, load_t slot_loads [$], int channels [$],
@@ -1162,6 +1311,9 @@
       bit fired [3];
       bit [47:0] addresses [$];
 
+      widened = bank_widened[bank];
+      alternative_widened = bank_alternative_widened[bank];
+
       foreach (slot_loads[l])
         addresses.push_back(slot_loads[l].vaddr);
       fired = '{0, 0, 0};
@@ -1332,6 +1484,9 @@
         pattern[pattern_written[i].bank][pattern_written[i].index] = pattern_written[i].bitmap;
       pattern_written.delete();
       idle_write_backs();
+      foreach (racing[i])
+        out.push_back(racing[i]);
+      racing.delete();
     endfunction
 
   endclass
diff -ru a/tb/l1pf_tb.sv b/tb/l1pf_tb.sv
--- a/tb/l1pf_tb.sv
+++ b/tb/l1pf_tb.sv
@@ -271,8 +271,9 @@
       expect_l2.delete(line);
     end
     if (cand.optional && cand.engine == engine) begin
-      model.resolve(cand, level);
-      if (!model.filter_candidate(cand))
+      if (!cand.racing)
+        model.resolve(cand, level);
+      if (!model.accept_open(cand))
         fail($sformatf("pf_l%0d line %h issued again while the filter holds it", channel, line));
       return;
     end
@@ -431,6 +432,11 @@
     // An L1 request after an L2 one is an upgrade, and an L2 request close behind an L1 one
     // may have been looked up first. Either way the entry ends at L1.
     if (entry.valid && entry.line == line) begin
+      // An L2 request can leave well after an L1 request of its line, and a credit between them
+      // may have cleared the L1 entry, so the L2 lookup inserted the line again.
+      if (channel == 2 && !entry.l2_only && credit_cycle.exists(line)
+          && credit_cycle[line] >= entry.cycle - CreditLead)
+        entry.unsure = 1;
       if (channel == 1 || !entry.l2_only)
         entry.l2_only = 0;
       entry.cycle = cycle;
@@ -1047,92 +1053,460 @@
     lookahead_stride();
     odd_stride_lead();
 
-    raise_gaps(1);
-    raise_gaps(4);
+    widen_cases();
     distance_write_in_window();
   endtask
 
-  // RAISE GAPS LINE BY LINE
-  // A stride PC at degree 3 walks one epoch at distance 2, held there by DMAX, and the first slot
-  // of the next epoch raises it to 3. Every line near both far ends is then checked against the
-  // windows of the triggers of both epochs: offsets d + 1 to d + c to L1 and the m + 1 beyond to
-  // L2, of which an established trigger sends only the far end of each. At level 4 the raise
-  // alone moves both far ends. Below level 4 a raise comes with a promotion, because both need
-  // the confirmations at or above PB, so at level 1 the L2 far end moves out by two lines.
-  task automatic raise_gaps(int level);
-    bit [35:0] pc = make_pc(level % 2, 100 + level, 16'hDA00 + level);
-    bit [47:0] base = 48'h000B_0000_0000 + 48'(level) * 48'h0100_0000;
-    int degree = 3;
+  // WIDENED WINDOWS
+  // A stride or stream PC walks epochs at a DMAX that holds its distance, until it stands at
+  // the level and distance of the case. The epoch walked last is then evaluated by the first slot
+  // of the check epoch, whose trigger emits its whole window when that evaluation raised the
+  // stored distance or promoted the engine to a higher aggressive level. The bench keeps the
+  // applied distance and level of every step of the walk and works out from them, trigger by
+  // trigger, which lines each channel must carry and which candidates the filter drops.
+  typedef struct {
+    string name;
+    int    engine;
+    bit [35:0] pc;
+    bit [47:0] base;
+    int    degree;
+    int    level;            // level field before the evaluation, 0 for unidentified
+    int    held;             // distance before, held there by DMAX
+    int    dmax;             // DMAX from the evaluating slot on
+    int    kind;             // loads of the evaluated epoch
+    int    field_after;
+    int    distance_after;
+    bit    flag;             // the case's own reading of the rule
+    bit    busy;             // another PC loads the generator in the cycle before the slot
+    int    follow;           // cycles from the slot to the next trigger, 0 for a plain group
+  } widen_t;
+
+  int  walk_applied [int];
+  int  walk_degree [int];
+  int  walk_field [int];
+  bit  walk_whole [int];
+  bit  walk_dropped [int];
+
+  // A stream tracker triggers from the third line of its page on, and a stride entry from the
+  // fourth load of its PC. Each gives its first trigger the whole window.
+  function automatic bit walk_triggers(int engine, bit [47:0] base, int step);
+    bit [47:0] address = walk_address(engine, base, step);
+    return engine == EngineStream ? address[11:6] >= 2 : step >= 3;
+  endfunction
+
+  function automatic bit walk_first_window(int engine, bit [47:0] base, int step);
+    bit [47:0] address = walk_address(engine, base, step);
+    return engine == EngineStream ? address[11:6] == 2 : step == 3;
+  endfunction
+
+  // Records the state that the steps from..to-1 trained with. The first slot of the epoch widens
+  // when its evaluation raised the stored distance or moved the level within the aggressive
+  // levels.
+  function automatic void walk_record(bit [35:0] pc, int engine, int from, int to, int stored_before,
+                                      int field_before);
+    int stored = model.state_distance(pc, engine);
+    int field = model.state_kind(pc, engine) == StateAggressive ? 1 + model.state_level(pc, engine) : 0;
+    int applied = model.distance_enable[engine] ? (stored > model.dmax ? model.dmax : stored) : 0;
+    for (int j = from; j < to; j++) begin
+      walk_applied[j] = applied;
+      walk_degree[j] = model.degree;
+      walk_field[j] = field;
+      walk_whole[j] = j == from && (stored > stored_before || (field_before > 0 && field > field_before));
+      walk_dropped[j] = 0;
+    end
+  endfunction
+
+  // The filter as the windows of steps 0..to-1 leave it, nearest line first. Returns the
+  // duplicates of the triggers from count_from on.
+  function automatic int walk_windows(int engine, bit [47:0] base, int to, int count_from,
+                                      ref bit on_l1 [bit [41:0]], ref bit on_l2 [bit [41:0]]);
+    bit held_l1 [bit [41:0]];
+    bit held_l2 [bit [41:0]];
+    int duplicates = 0;
+    on_l1.delete();
+    on_l2.delete();
+    for (int j = 0; j < to; j++) begin
+      int d = walk_applied[j];
+      int degree = walk_degree[j];
+      int field = walk_field[j];
+      bit whole = walk_whole[j] || walk_first_window(engine, base, j);
+      if (!walk_triggers(engine, base, j) || walk_dropped[j])
+        continue;
+      for (int k = d + 1; k <= d + degree + field; k++) begin
+        bit [47:0] address = walk_address(engine, base, j + k);
+        bit [41:0] line = line_of(address);
+        if (!whole && k != d + degree && k != d + degree + field)
+          continue;
+        if (engine == EngineStream && address[47:12] != walk_address(engine, base, j) >> 12)
+          continue;
+        if (k <= d + degree) begin
+          if (held_l1.exists(line)) begin
+            duplicates += j >= count_from;
+          end else begin
+            held_l1[line] = 1;
+            held_l2.delete(line);
+            on_l1[line] = 1;
+          end
+        end else if (held_l1.exists(line) || held_l2.exists(line)) begin
+          duplicates += j >= count_from;
+        end else begin
+          held_l2[line] = 1;
+          on_l2[line] = 1;
+        end
+      end
+    end
+    return duplicates;
+  endfunction
+
+  // One epoch of the walk, as walk_epoch, with the state of its steps recorded.
+  task automatic widen_epoch(widen_t c, inout int step, input int kind, input int lines = 0);
+    int from = step;
+    int stored = model.state_distance(c.pc, c.engine);
+    int field = model.state_kind(c.pc, c.engine) == StateAggressive ? 1 + model.state_level(c.pc, c.engine) : 0;
+    int cycles = c.degree > 5 ? 12 : 6;
+    quiet_boundary();
+    walk_groups(c.engine, c.pc, c.base, step, kind,
+                lines > 0 ? lines : (c.engine == EngineStream ? 64 : 14), cycles);
+    drain(20);
+    walk_record(c.pc, c.engine, from, step, stored, field);
+  endtask
+
+  task automatic widen_case(widen_t c);
+    bit [35:0] pc_blocker = make_pc(c.pc[0], (c.pc[7:1] + 1) % 128, 16'hDC00 + c.degree);
+    bit [47:0] base_blocker = c.base + 48'h0080_0040;
+    int cycles = c.degree > 5 ? 12 : 6;
     int step = 0;
-    int first = 0;
     int raised;
-    int passed;
-    string name = $sformatf("raise at level %0d", level);
+    int stored;
+    int field;
+    int duplicates;
+    int steps;
+    longint busy_before;
+    longint busy_after;
+    longint duplicates_before;
+    longint duplicates_after;
+    bit on_l1 [bit [41:0]];
+    bit on_l2 [bit [41:0]];
+    int wrong = 0;
+
+    drain(40);
+    clear_expectations();
+    strict = 1;
+    walk_applied.delete();
+    walk_degree.delete();
+    walk_field.delete();
+    walk_whole.delete();
+    walk_dropped.delete();
+    set_ctrl(3'(1 << c.engine));
+    set_degree(c.degree < 3 ? 3 : c.degree);
+    set_threshold(192, 13);
+    set_epoch(c.engine == EngineStream ? 128 : 64);
+    set_distance(3'b111, c.held);
+
+    // to the level and distance of the case
+    for (int epoch = 0; epoch < 9 && c.level > 0; epoch++) begin
+      if (model.state_kind(c.pc, c.engine) == StateAggressive
+          && model.state_level(c.pc, c.engine) == c.level - 1
+          && model.state_distance(c.pc, c.engine) == c.held)
+        break;
+      widen_epoch(c, step, KindAllLate);
+    end
+
+    // the epoch that the slot evaluates
+    if (c.kind == KindCold)
+      set_threshold(192, 0);
+    // At degree 1 the PC is first trained at degree 3, where its prefetches come in time.
+    set_degree(c.degree);
+    if (c.level == 0 || c.kind != KindAllLate || c.engine == EngineStream || c.degree < 3)
+      widen_epoch(c, step, c.kind, c.engine == EngineStream ? 40 : 0);
+    expect_level({c.name, ", the evaluated epoch"}, c.pc, c.engine, c.level);
+    expect_distance({c.name, ", the evaluated epoch"}, c.pc, c.engine, c.held);
+
+    // the slot and the rest of its epoch
+    // The first epoch of a new PC ends with its last windows not yet loaded, so PB 128 promotes it.
+    set_distance(3'b111, c.dmax);
+    if (c.level == 0)
+      set_threshold(128, 13);
+    stored = model.state_distance(c.pc, c.engine);
+    field = c.level;
+    read_counter(RegBusyDrops, busy_before);
+    read_counter(RegDuplicates, duplicates_before);
+    quiet_boundary();
+    if (c.busy) begin
+      for (int k = 0; k < 3; k++)
+        push_group(make_load(pc_blocker, base_blocker + 48'(k) * 256, KindRaw), no_load(), 4);
+      push(make_load(pc_blocker, base_blocker + 3 * 256, KindRaw), no_load());
+    end
+    raised = step;
+    push_trained(make_load(c.pc, walk_address(c.engine, c.base, step++), KindAllLate));
+    push_idle(c.follow > 0 ? c.follow - 2 : cycles);
+    walk_groups(c.engine, c.pc, c.base, step, KindAllLate,
+                c.engine == EngineStream ? 20 : (c.busy ? 10 : 13), cycles);
+    drain(20);
+    set_threshold(192, 13);
+    walk_record(c.pc, c.engine, raised, step, stored, field);
+    expect_level({c.name, ", the evaluating slot"}, c.pc, c.engine, c.field_after);
+    expect_distance({c.name, ", the evaluating slot"}, c.pc, c.engine, c.distance_after);
+    if (walk_whole[raised] != c.flag)
+      fail($sformatf("%s: the model's state gives flag %0d, the case needs %0d", c.name,
+                     walk_whole[raised], c.flag));
+    close_phase(c.name);
+
+    // the windows that the rule gives, line by line
+    walk_dropped[raised] = c.busy;
+    steps = walk_whole[raised] ? (c.degree > walk_field[raised] ? c.degree : walk_field[raised]) : 1;
+    if (c.follow > 0 && !c.busy && steps > c.follow)
+      walk_dropped[raised + 1] = 1;
+    duplicates = walk_windows(c.engine, c.base, step, raised, on_l1, on_l2);
+    for (int n = 1; n < step + 24; n++) begin
+      bit [41:0] line = line_of(walk_address(c.engine, c.base, n));
+      if (ever_l1.exists(line) != on_l1.exists(line) || ever_l2.exists(line) != on_l2.exists(line)) begin
+        if (wrong < 6)
+          fail($sformatf("%s: line %0d steps from the slot on pf_l1 %0d and pf_l2 %0d, the windows give %0d and %0d",
+                         c.name, n - raised, ever_l1.exists(line), ever_l2.exists(line),
+                         on_l1.exists(line), on_l2.exists(line)));
+        wrong++;
+      end
+    end
+    read_counter(RegBusyDrops, busy_after);
+    read_counter(RegDuplicates, duplicates_after);
+    if (busy_after - busy_before != int'(walk_dropped[raised]) + int'(walk_dropped[raised + 1]))
+      fail($sformatf("%s: BUSY_DROPS advanced by %0d, the windows give %0d", c.name,
+                     busy_after - busy_before, int'(walk_dropped[raised]) + int'(walk_dropped[raised + 1])));
+    if (duplicates_after - duplicates_before != duplicates)
+      fail($sformatf("%s: DUPLICATES advanced by %0d, the windows give %0d", c.name,
+                     duplicates_after - duplicates_before, duplicates));
+    $display("%s: whole window %0d, %0d duplicates, %0d busy drops", c.name,
+             walk_whole[raised] && !c.busy, duplicates, busy_after - busy_before);
+    check_drop_counters(c.name);
+  endtask
+
+  task automatic widen_cases();
+    widen_t c;
+
+    // raise at level 4, and raise with a promotion at level 1
+    c = '{name: "raise at level 4", engine: EngineStride, pc: make_pc(0, 104, 16'hDA04),
+          base: 48'h000B_0400_0000, degree: 3, level: 5, held: 2, dmax: 3, kind: KindAllLate,
+          field_after: 5, distance_after: 3, flag: 1, busy: 0, follow: 0};
+    widen_case(c);
+    c = '{name: "raise with a promotion at level 1", engine: EngineStride, pc: make_pc(1, 101, 16'hDA01),
+          base: 48'h000B_0100_0000, degree: 3, level: 2, held: 2, dmax: 3, kind: KindAllLate,
+          field_after: 3, distance_after: 3, flag: 1, busy: 0, follow: 0};
+    widen_case(c);
+
+    // a promotion alone, DMAX holding the distance
+    c = '{name: "promotion at DMAX", engine: EngineStride, pc: make_pc(0, 105, 16'hDA05),
+          base: 48'h000B_0500_0000, degree: 3, level: 3, held: 2, dmax: 2, kind: KindAllLate,
+          field_after: 4, distance_after: 2, flag: 1, busy: 0, follow: 0};
+    widen_case(c);
+
+    // degree 1 and degree 10
+    c = '{name: "raise at degree 1", engine: EngineStride, pc: make_pc(1, 106, 16'hDA06),
+          base: 48'h000B_0600_0000, degree: 1, level: 5, held: 2, dmax: 3, kind: KindAllLate,
+          field_after: 5, distance_after: 3, flag: 1, busy: 0, follow: 0};
+    widen_case(c);
+    c = '{name: "raise to 7 at degree 10", engine: EngineStride, pc: make_pc(0, 107, 16'hDA07),
+          base: 48'h000B_0700_0000, degree: 10, level: 5, held: 6, dmax: 7, kind: KindAllLate,
+          field_after: 5, distance_after: 7, flag: 1, busy: 0, follow: 0};
+    widen_case(c);
+
+    // No flag: saturation at DMAX and at 7, a lower, and unidentified to aggressive 0. The next
+    // trigger follows within the time a whole window would take.
+    c = '{name: "saturation at DMAX", engine: EngineStride, pc: make_pc(1, 108, 16'hDA08),
+          base: 48'h000B_0800_0000, degree: 3, level: 5, held: 2, dmax: 2, kind: KindAllLate,
+          field_after: 5, distance_after: 2, flag: 0, busy: 0, follow: 4};
+    widen_case(c);
+    c = '{name: "saturation at 7", engine: EngineStride, pc: make_pc(0, 109, 16'hDA09),
+          base: 48'h000B_0900_0000, degree: 3, level: 5, held: 7, dmax: 7, kind: KindAllLate,
+          field_after: 5, distance_after: 7, flag: 0, busy: 0, follow: 4};
+    widen_case(c);
+    c = '{name: "lower at level 4", engine: EngineStride, pc: make_pc(1, 110, 16'hDA0A),
+          base: 48'h000B_0A00_0000, degree: 3, level: 5, held: 3, dmax: 3, kind: KindCold,
+          field_after: 5, distance_after: 2, flag: 0, busy: 0, follow: 4};
+    widen_case(c);
+    c = '{name: "unidentified to aggressive 0", engine: EngineStride, pc: make_pc(0, 111, 16'hDA0B),
+          base: 48'h000B_0B00_0000, degree: 3, level: 0, held: 0, dmax: 0, kind: KindAllLate,
+          field_after: 1, distance_after: 0, flag: 0, busy: 0, follow: 2};
+    widen_case(c);
+
+    // busy generator: the flagged trigger is dropped, and the next one is not flagged
+    c = '{name: "raise at a busy generator", engine: EngineStride, pc: make_pc(0, 114, 16'hDA0E),
+          base: 48'h000B_0E00_0000, degree: 3, level: 5, held: 2, dmax: 3, kind: KindAllLate,
+          field_after: 5, distance_after: 3, flag: 1, busy: 1, follow: 0};
+    widen_case(c);
+
+    // the whole window's own busy time drops the trigger that follows
+    c = '{name: "raise with the next trigger in the window", engine: EngineStride,
+          pc: make_pc(1, 115, 16'hDA0F), base: 48'h000B_0F00_0000, degree: 3, level: 5, held: 2,
+          dmax: 3, kind: KindAllLate, field_after: 5, distance_after: 3, flag: 1, busy: 0, follow: 4};
+    widen_case(c);
+    widen_full_queue();
+    set_distance(3'b111, 7);
+    set_threshold(192, 13);
+    set_epoch(256);
+    set_degree(3);
+  endtask
+
+  // FLAGGED WINDOW INTO A FULL L1 QUEUE
+  // Two new stride PCs of bank 1 emit their whole windows of ten lines behind a held pf_l1, and
+  // then the raising slot of a bank 0 PC at degree 10 adds its ten. Of the thirty candidates the
+  // eleven oldest behind the three held ones are dropped. After the stall the three held lines
+  // leave first, then the newest sixteen that the filter does not drop as duplicates.
+  task automatic widen_full_queue();
+    widen_t c = '{name: "flagged window into a full L1 queue", engine: EngineStride,
+                  pc: make_pc(0, 116, 16'hDA10), base: 48'h000B_1000_0000, degree: 10, level: 5,
+                  held: 2, dmax: 3, kind: KindAllLate, field_after: 5, distance_after: 3, flag: 1,
+                  busy: 0, follow: 0};
+    bit [35:0] filler [2];
+    bit [47:0] filler_base [2];
+    bit [41:0] survivors [$];
+    bit [41:0] expected [$];
+    longint    drops_before;
+    longint    drops_after;
+    int        made;
+    int        start;
+    int        step = 0;
+    int        first_wrong = -1;
 
+    filler[0] = make_pc(1, 117, 16'hDA11);
+    filler[1] = make_pc(1, 118, 16'hDA12);
+    filler_base[0] = 48'h000B_1100_0080;
+    filler_base[1] = 48'h000B_1200_00C0;
     drain(40);
     clear_expectations();
     strict = 1;
+    walk_applied.delete();
+    walk_degree.delete();
+    walk_field.delete();
+    walk_whole.delete();
+    walk_dropped.delete();
     set_ctrl(3'b010);
-    set_degree(degree);
+    set_degree(c.degree);
     set_threshold(192, 13);
     set_epoch(64);
-    set_distance(3'b111, 2);
-    for (int epoch = 0; epoch < 8; epoch++) begin
-      if (model.state_kind(pc, EngineStride) == StateAggressive
-          && model.state_level(pc, EngineStride) == level
-          && model.state_distance(pc, EngineStride) == 2)
+    set_distance(3'b111, c.held);
+    for (int epoch = 0; epoch < 9; epoch++) begin
+      if (model.state_kind(c.pc, c.engine) == StateAggressive && model.state_level(c.pc, c.engine) == 4
+          && model.state_distance(c.pc, c.engine) == c.held)
         break;
-      first = step;
-      walk_epoch(EngineStride, pc, base, step, KindAllLate, 6);
+      widen_epoch(c, step, KindAllLate);
     end
-    expect_level({name, ", the epoch before"}, pc, EngineStride, level + 1);
-    expect_distance({name, ", the epoch before"}, pc, EngineStride, 2);
-    if (step - first < 14)
-      fail($sformatf("%s: the epoch before holds %0d triggers, too few for the check", name,
-                     step - first));
+    expect_level({c.name, ", the evaluated epoch"}, c.pc, c.engine, 5);
+    set_distance(3'b111, c.dmax);
+    quiet_boundary();
+    for (int k = 0; k < 3; k++)
+      for (int f = 0; f < 2; f++)
+        push_group(no_load(), make_load(filler[f], filler_base[f] + 48'(k) * 256, KindRaw), 4);
+    drain(20);
+    close_phase({c.name, " setup"});
 
-    raised = step;
+    strict = 0;
+    model.generated.delete();
+    start = l1_order.size();
+    read_counter(RegQueueDropsL1, drops_before);
+    ready_force_low = 1;
+    core_cycles(2);
+    for (int f = 0; f < 2; f++) begin
+      push(no_load(), make_load(filler[f], filler_base[f] + 3 * 256, KindRaw));
+      push_idle(13);
+    end
+    push(make_load(c.pc, walk_address(c.engine, c.base, step++), KindAllLate), no_load());
+    push_idle(14);
+    drain(10);
+    made = candidates_made(1);
+    read_counter(RegQueueDropsL1, drops_after);
+    expect_distance(c.name, c.pc, c.engine, c.distance_after);
+    if (made != 3 * c.degree)
+      fail($sformatf("%s: the model made %0d L1 candidates, the case needs %0d", c.name, made,
+                     3 * c.degree));
+    if (drops_after - drops_before != made - StallCapacity)
+      fail($sformatf("%s: QUEUE_DROPS_L1 advanced by %0d for %0d candidates", c.name,
+                     drops_after - drops_before, made));
+
+    // The filter drops the window's lines that pf_l1 carried before.
+    model.stall_survivors(1, survivors);
+    foreach (survivors[i])
+      if (!ever_l1.exists(survivors[i]))
+        expected.push_back(survivors[i]);
+    ready_force_low = 0;
+    drain(60);
+    for (int i = 0; i < expected.size() || start + i < l1_order.size(); i++)
+      if (first_wrong < 0 && (i >= expected.size() || start + i >= l1_order.size()
+                              || l1_order[start + i] != expected[i]))
+        first_wrong = i;
+    if (first_wrong >= 0)
+      fail($sformatf("%s: pf_l1 carried %0d requests after the stall, expected %0d, first difference at request %0d",
+                     c.name, l1_order.size() - start, expected.size(), first_wrong));
+    $display("%s: %0d L1 candidates, %0d dropped from the queue, %0d requests after the stall",
+             c.name, made, drops_after - drops_before, l1_order.size() - start);
+    counter_expect(RegIssuedL1, accepted_l1, {c.name, " ISSUED_L1"});
+    clear_expectations();
+    strict = 1;
+  endtask
+
+  // SPATIAL RAISE
+  // A spatial trigger emits its whole list whether or not its slot widened the engine, so a raise
+  // from 2 to 3 at level 4 and degree 4 moves only the start of the walk, as in the final
+  // revision: of the region's learned lines 1 to 22, lines 4 to 7 go to pf_l1 and 8 to 12 to
+  // pf_l2.
+  task automatic spatial_raise();
+    bit [35:0] pc = make_pc(0, 113, 16'hD913);
+    bit [47:0] base = 48'h0006_5C00_0000;
+    bit [47:0] region;
+    int step = 0;
+    string name = "spatial raise";
+
+    drain(40);
+    clear_expectations();
+    strict = 1;
+    set_ctrl(3'b100);
+    set_degree(4);
+    set_threshold(192, 13);
+    set_epoch(64);
+    set_distance(3'b111, 2);
+    walk_groups(EngineSpatial, pc, base, step, KindAllLate, 17, 6);
+    for (int epoch = 0; epoch < 8; epoch++)
+      if (model.state_kind(pc, EngineSpatial) != StateAggressive || model.state_level(pc, EngineSpatial) != 4
+          || model.state_distance(pc, EngineSpatial) != 2)
+        walk_epoch(EngineSpatial, pc, base, step, KindAllLate, 6);
+    expect_level({name, ", the epoch before"}, pc, EngineSpatial, 5);
+    expect_distance({name, ", the epoch before"}, pc, EngineSpatial, 2);
     set_distance(3'b111, 3);
-    walk_epoch(EngineStride, pc, base, step, KindAllLate, 6);
-    expect_level({name, ", the raising epoch"}, pc, EngineStride, level < 4 ? level + 2 : 5);
-    expect_distance({name, ", the raising epoch"}, pc, EngineStride, 3);
+    region = walk_address(EngineSpatial, base, step);
+    walk_epoch(EngineSpatial, pc, base, step, KindAllLate, 6);
+    expect_distance({name, ", the raising slot"}, pc, EngineSpatial, 3);
     close_phase(name);
-
-    // every line near the far ends
-    for (int n = raised - 2; n <= raised + 12; n++) begin
-      bit [41:0] line = line_of(walk_address(EngineStride, base, n));
-      bit want_l1 = 0;
-      bit want_l2 = 0;
-      for (int j = first; j < step; j++) begin
-        int distance = j < raised ? 2 : 3;
-        int promoted = j < raised ? level : (level < 4 ? level + 1 : 4);
-        want_l1 |= j + distance + degree == n;
-        want_l2 |= j + distance + degree + promoted + 1 == n;
-      end
-      if (ever_l1.exists(line) != want_l1 || ever_l2.exists(line) != want_l2)
-        fail($sformatf("%s: line %0d steps from the raising trigger on pf_l1 %0d and pf_l2 %0d, its windows give %0d and %0d",
-                       name, n - raised, ever_l1.exists(line), ever_l2.exists(line), want_l1,
-                       want_l2));
-    end
-
-    // the line that the L1 far end passes over
-    passed = raised + 2 + degree;
-    if (ever_l1.exists(line_of(walk_address(EngineStride, base, passed)))
-        || !ever_l2.exists(line_of(walk_address(EngineStride, base, passed))))
-      fail($sformatf("%s: offset d + c + 1 of the trigger before is not on pf_l2 alone", name));
-
-    // the lines that the L2 far end passes over
-    for (int n = raised + 2 + degree + level + 1; n < raised + 3 + degree + (level < 4 ? level + 1 : 4) + 1;
-         n++) begin
-      bit [41:0] line = line_of(walk_address(EngineStride, base, n));
-      if (ever_l2.exists(line) || !ever_l1.exists(line))
-        fail($sformatf("%s: line %0d steps from the raising trigger, passed over by the L2 far end, is not on pf_l1 alone",
-                       name, n - raised));
-      else
-        $display("%s: the L2 far end passes over line %0d, which the trigger %0d steps after the raising one requests into L1",
-                 name, n - raised, n - 3 - degree - raised);
+    for (int line = 1; line < 64; line++) begin
+      bit want_l1 = line >= 4 && line <= 7;
+      bit want_l2 = line >= 8 && line <= 12;
+      if (ever_l1.exists(line_of(region + 48'(line) * 64)) != want_l1
+          || ever_l2.exists(line_of(region + 48'(line) * 64)) != want_l2)
+        fail($sformatf("%s: line %0d of the region on pf_l1 %0d and pf_l2 %0d, the list gives %0d and %0d",
+                       name, line, ever_l1.exists(line_of(region + 48'(line) * 64)),
+                       ever_l2.exists(line_of(region + 48'(line) * 64)), want_l1, want_l2));
     end
     check_drop_counters(name);
+    set_distance(3'b111, 7);
+    set_epoch(256);
+  endtask
+
+  // STREAM RAISE
+  // The epoch boundary falls in the middle of a page, so that the first slot of the next epoch
+  // has a stream trigger.
+  task automatic stream_raise();
+    widen_t c;
+    c = '{name: "stream raise at level 4", engine: EngineStream, pc: make_pc(1, 119, 16'hDA13),
+          base: 48'h000B_2000_0000, degree: 3, level: 5, held: 2, dmax: 3, kind: KindAllLate,
+          field_after: 5, distance_after: 3, flag: 1, busy: 0, follow: 0};
+    widen_case(c);
+    c = '{name: "stream saturation at DMAX", engine: EngineStream, pc: make_pc(0, 120, 16'hDA14),
+          base: 48'h000B_3000_0000, degree: 3, level: 5, held: 2, dmax: 2, kind: KindAllLate,
+          field_after: 5, distance_after: 2, flag: 0, busy: 0, follow: 0};
+    widen_case(c);
+    set_distance(3'b111, 7);
+    set_threshold(192, 13);
+    set_epoch(256);
+    set_degree(3);
   endtask
 
   // DISTANCE WRITE IN THE MIDDLE OF A WINDOW
@@ -1803,8 +2177,12 @@
     longint duplicates;
 
     // a second PC one step behind: its candidates are duplicates or upgrades
+    // Distance control is off. A raise of the follower gives its trigger a whole window, whose L2
+    // lines then meet the leader's L1 far ends in one filter bank within a few cycles, and the
+    // order of those lookups decides which PC owns the line.
     set_ctrl(3'b010);
     set_epoch(64);
+    set_distance(3'b000, 7);
     clear_counters();
     // The follower trails by four cycles, so the filter sees the leader's candidate first.
     // The leader's first loads take no credit, because the credit of its fifth load meets the
@@ -1818,6 +2196,7 @@
     if (model.duplicates == 0)
       fail("duplicates: the model saw no duplicate, so the case is not exercised");
     check_drop_counters("duplicates");
+    set_distance(3'b111, 7);
 
     // two credits to one filter bank every cycle for 64 cycles
     set_threshold(192, 0);
@@ -2745,9 +3124,13 @@
     clear_counters();
     start = model.epochs_total;
 
+    // In the first turn of an epoch five spacer loads follow each PC load, so that the whole
+    // window of each promoting slot ends before the next PC's slot. Back to back, each window
+    // would drop the triggers of the next PCs at the busy generator, and the buffers then lose
+    // too many counts for the model, which does not follow those losses.
     for (int j = 0; j < boundaries * 256 + 128; j++) begin
       int position = queued_epoch_loads;
-      if (position >= 253 || position < 3) begin
+      if (position >= 253 || position < 3 || (position < 3 + 16 * 6 && (position - 3) % 6 != 0)) begin
         scatter = scatter * 32'd1103515245 + 32'd12345;
         push(make_load(pc_spacer, 48'h0000_EF00_0000 + 48'(scatter[27:10]) * 64, KindRaw),
              no_load());
@@ -3883,6 +4266,9 @@
     set_threshold(192, 13);
     set_epoch(512);
 
+    // Distance control is off, so that no slot raises a distance in the measured epochs.
+    set_distance(3'b000, 7);
+
     // Strides found and first windows sent before the measured epochs. Eight loads confirm four
     // of seven lines, which leaves every PC unidentified at the first boundary.
     quiet_boundary();
@@ -3892,8 +4278,33 @@
           push(make_load(pcs[b][p], bases[b][p] + 48'(steps[b][p]++) * 256, KindDemand), no_load());
           push_idle(3);
         end
+
+    // The promotions to level 4 come at one load a cycle. The measured epochs bring one L2
+    // candidate a cycle, which the L2 queue takes exactly, and there the whole windows of the
+    // promoting slots would leave a backlog that it never drains.
+    for (int j = 0; j < 5 * 512 + 64; j++) begin
+      int b = j % 2;
+      int p = (j / 2 + 12 * b) % 24;
+      bench_load_t lane;
+      if (strides[b][p]) begin
+        lane = make_load(pcs[b][p], bases[b][p] + 48'(steps[b][p]++) * 256, KindDemand);
+      end else begin
+        scatter = scatter * 32'd1103515245 + 32'd12345;
+        lane = make_load(pcs[b][p], bases[b][p] + 48'(scatter[27:10]) * 64, KindRaw);
+      end
+      if (b == 0)
+        push(lane, no_load());
+      else
+        push(no_load(), lane);
+    end
     quiet_boundary();
     drain(2);
+    close_phase("sustained 48 PCs, promotions");
+    for (int b = 0; b < 2; b++)
+      for (int p = b; p < 24; p += 2)
+        if (model.state_kind(pcs[b][p], EngineStride) != StateAggressive
+            || model.state_level(pcs[b][p], EngineStride) != 4)
+          fail($sformatf("sustained 48 PCs: PC %0d/%0d is not at level 4 after the promotions", b, p));
     clear_counters();
     start = model.epochs_total;
 
@@ -3937,24 +4348,15 @@
     if (drops - previous > 2 * (24 + 8))
       fail($sformatf("sustained 48 PCs: %0d buffer drop cycles after the last boundary", drops - previous));
 
-    // promotion at every boundary
+    // level 4 throughout
     for (int b = 0; b < 2; b++)
-      for (int p = b; p < 24; p += 2) begin
-        longint first_seen [6] = '{-1, -1, -1, -1, -1, -1};
-        bit [41:0] low = line_of(bases[b][p]);
-        bit [41:0] high = line_of(bases[b][p]) + 42'(4 * steps[b][p] + 40);
-        foreach (l2_first_level[line])
-          if (line >= low && line <= high
-              && (first_seen[l2_first_level[line]] < 0
-                  || l2_first_epoch[line] < first_seen[l2_first_level[line]]))
-            first_seen[l2_first_level[line]] = l2_first_epoch[line];
-        for (int level = 1; level <= 5; level++)
-          if (first_seen[level] != start + level)
-            fail($sformatf("sustained 48 PCs: PC %0d/%0d sent its first pf_l2 request at level field %0d in epoch %0d, expected %0d",
-                           b, p, level, first_seen[level] < 0 ? -1 : first_seen[level] - start, level));
-      end
+      for (int p = b; p < 24; p += 2)
+        if (model.state_kind(pcs[b][p], EngineStride) != StateAggressive
+            || model.state_level(pcs[b][p], EngineStride) != 4)
+          fail($sformatf("sustained 48 PCs: PC %0d/%0d left level 4", b, p));
     $display("sustained 48 PCs: %0d buffer drop cycles, %0d and %0d requests, %0d confirmed, %0d open evaluations",
              drops, accepted_l1, accepted_l2, model.confirmed, model.ambiguous);
+    set_distance(3'b111, 7);
   endtask
 
   // PORT LOG
@@ -5888,8 +6290,7 @@
     distance_ladder("stream distance at degree 10", EngineStream, 10, make_pc(1, 125, 16'hD825),
                     48'h0006_3000_0000, step);
     check_drop_counters("stream distance");
-    set_epoch(256);
-    set_degree(3);
+    stream_raise();
   endtask
 
   task automatic lookahead_spatial();
@@ -5905,6 +6306,7 @@
     check_drop_counters("spatial distance");
     empty_skip(pc_wide, base_wide, step);
     spatial_share();
+    spatial_raise();
     set_epoch(256);
     set_degree(3);
   endtask
