package l1pf_model_pkg;

  // STATUS BITS AND ENCODINGS
  localparam int StatusMiss = 0;
  localparam int StatusPfHit = 1;
  localparam int StatusInflightHit = 2;
  localparam int StatusStore = 3;
  localparam int StatusReplay = 4;
  localparam int StatusUncacheable = 5;

  localparam int EngineStream = 0;
  localparam int EngineStride = 1;
  localparam int EngineSpatial = 2;

  localparam int StateUnidentified = 0;
  localparam int StateAggressive = 1;
  localparam int StateBlocked = 2;

  // STALLED CHANNEL
  localparam int QueueEntries = 16;
  localparam int HeldAheadOfQueue = 3;     // output register, skid register, filter S6
  localparam int StallCapacity = HeldAheadOfQueue + QueueEntries;

  typedef struct {
    bit        valid;
    bit [47:0] vaddr;
    bit [35:0] pc;
    bit [5:0]  status;
  } load_t;

  typedef struct {
    bit [41:0] line;
    int        channel;          // 1 or 2
    int        engine;
    int        level;            // request level field
    bit        first;
    bit        optional;         // generator timing leaves it open
    int        pc_bank;
    int        pc_index;
  } cand_t;

  typedef struct {
    int    generator;
    bit    has_l1;
    bit    has_l2;
    cand_t l1;
    cand_t l2;
    bit    last_of_many;
  } step_t;

  typedef struct {
    int kind;
    int level;
    int remaining;
  } engine_state_t;

  typedef struct {
    bit            valid;
    bit [15:0]     tag;
    int            epoch;
    engine_state_t state [3];
    int            dead [3];
  } alloc_entry_t;

  typedef struct {
    bit        valid;
    bit [15:0] tag;
    bit [19:0] last;
    bit [19:0] stride;
    int        confidence;
  } stride_entry_t;

  typedef struct {
    bit        valid;
    bit [35:0] page;
    int        last;
    bit        descending;
    int        confidence;
    int        pc_bank;
    int        pc_index;
  } tracker_t;

  typedef struct {
    bit        valid;
    bit [35:0] page;
    bit [63:0] bitmap;
    int        pc_bank;
    int        pc_index;
  } region_t;

  typedef struct {
    bit        valid;
    bit [32:0] tag;
    bit        l2_only;
    int        engine;
    int        pc_bank;
    int        pc_index;
  } filter_entry_t;

  typedef struct {
    longint    cycle;
    int        bank;
    int        index;
    bit [63:0] bitmap;
    bit        kept;
    bit        rival;            // met another pattern of its cycle at the last free place
  } pattern_arrival_t;

  function automatic bit [23:0] pc_fold(bit [35:0] pc);
    return pc[23:0] ^ {12'b0, pc[35:24]};
  endfunction

  // Builds a PC whose hash lands on the given bank, index and tag.
  function automatic bit [35:0] make_pc(int bank, int index, int tag);
    bit [23:0] fold;
    fold = {tag[15:0], index[6:0], bank[0]};
    return {12'h000, fold};
  endfunction

  class l1pf_reference;

    // CONFIGURATION
    int        degree;
    int        pb;
    int        db;
    int        epoch_length;
    int        dead_threshold;
    int        blocked_epochs;
    bit [2:0]  engine_enable;
    int        trackers;

    // EPOCH AND COUNTERS
    int        epoch_loads;
    int        epoch_number;
    longint    loads;
    longint    all_loads;
    longint    conflict_drops;
    longint    confirmed;
    longint    duplicates;
    longint    credits_sent;
    longint    pattern_writes;
    longint    saturated_confirms;       // confirmed increments held at 255 with issued below it
    longint    epochs_total;
    longint    busy_drops;
    longint    busy_unsure;
    longint    now;
    step_t     pending [$];          // steps of all six generators, oldest first
    longint    last_emit [6];
    bit        last_multi [6];
    int        port_turn [3];
    int        lost [6];                 // cycles a generator waited on its write port
    longint    duplicates_unsure;
    bit        epoch_overrun;
    bit [23:0] last_winner [2];
    int        ambiguous;
    bit        unsure [2][128][3];      // level left open by an ambiguous evaluation
    engine_state_t alternative [2][128][3];
    int        carried_issued [2][128][3];
    int        carried_hits [2][128][3];

    // TABLES
    alloc_entry_t  alloc [2][128];
    int            age [2][128];
    int            issued_count [2][128][3];
    int            confirmed_count [2][128][3];
    longint        issued_time [2][128][3][$];
    longint        confirmed_time [2][128][3][$];
    stride_entry_t stride [2][128];
    tracker_t      tracker [];
    int            tracker_victim;
    region_t       region [16];
    int            region_victim;
    bit [63:0]     pattern [2][128];
    filter_entry_t filter [4][128];
    cand_t         generated [$];
    bit            stream_shadow [2];
    int            region_target [2];    // entry that each load of the cycle hits or allocates
    bit            region_dropped [2];
    int            tracker_target [2];
    bit            loose_window;     // every candidate ahead of the filter
    int            late_window = 10;
    bit            trace;

    // CREDIT AND PATTERN WRITE QUEUES
    // Off unless a case turns them on. Each queue holds two, serves one a cycle and drops an
    // arrival that finds it full. Of two arrivals of one cycle the older load's goes first, and
    // a case that depends on that order must accept the other one.
    bit               queue_limits;
    int               credit_waiting [4];
    int               pattern_waiting [2];
    longint           credit_drops;
    longint           pattern_drops;
    pattern_arrival_t pattern_log [$];
    pattern_arrival_t pattern_written [$];   // writes of this cycle, which its own reads do not see

    function new(int stream_trackers = 24);
      trackers = stream_trackers;
      tracker = new[trackers];
      reset();
    endfunction

    function void reset();
      degree = 3;
      pb = 192;
      db = 13;
      epoch_length = 256;
      dead_threshold = 150;
      blocked_epochs = 8;
      engine_enable = 3'b111;
      epoch_loads = 0;
      epoch_number = 0;
      epochs_total = 0;
      busy_drops = 0;
      busy_unsure = 0;
      now = 0;
      pending.delete();
      duplicates_unsure = 0;
      for (int g = 0; g < 6; g++) begin
        lost[g] = 0;
        last_emit[g] = -10;
        last_multi[g] = 0;
      end
      port_turn = '{0, 0, 0};
      epoch_overrun = 0;
      ambiguous = 0;
      loads = 0;
      all_loads = 0;
      conflict_drops = 0;
      confirmed = 0;
      duplicates = 0;
      credits_sent = 0;
      pattern_writes = 0;
      last_winner[0] = '0;
      last_winner[1] = '0;
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 128; i++) begin
          alloc[b][i] = '{default: 0};
          age[b][i] = 0;
          stride[b][i] = '{default: 0};
          pattern[b][i] = '0;
          for (int e = 0; e < 3; e++) begin
            issued_count[b][i][e] = 0;
            confirmed_count[b][i][e] = 0;
            issued_time[b][i][e].delete();
            confirmed_time[b][i][e].delete();
            unsure[b][i][e] = 0;
            carried_issued[b][i][e] = 0;
            carried_hits[b][i][e] = 0;
          end
        end
      end
      for (int t = 0; t < trackers; t++)
        tracker[t] = '{default: 0};
      tracker_victim = 0;
      for (int r = 0; r < 16; r++)
        region[r] = '{default: 0};
      region_victim = 0;
      for (int f = 0; f < 4; f++)
        for (int i = 0; i < 128; i++)
          filter[f][i] = '{default: 0};
      credit_waiting = '{0, 0, 0, 0};
      pattern_waiting = '{0, 0};
      credit_drops = 0;
      pattern_drops = 0;
      pattern_log.delete();
      pattern_written.delete();
    endfunction

    function void clear_counters();
      credit_drops = 0;
      pattern_drops = 0;
      loads = 0;
      conflict_drops = 0;
      confirmed = 0;
      duplicates = 0;
      credits_sent = 0;
      busy_drops = 0;
      busy_unsure = 0;
      duplicates_unsure = 0;
    endfunction

    // REGISTER WRITES WITH CLAMPS
    function void write_degree(int value);
      degree = value < 1 ? 1 : (value > 10 ? 10 : value);
    endfunction

    function void write_epoch(int value);
      value = value & 11'h7FF;
      epoch_length = value < 64 ? 64 : (value > 1024 ? 1024 : value);
      epoch_overrun = epoch_loads >= epoch_length;
    endfunction

    function void write_dead(int threshold, int blocked);
      dead_threshold = threshold;
      blocked_epochs = blocked < 1 ? 1 : (blocked > 8 ? 8 : blocked);
    endfunction

    function int level_field(int bank, int index, int engine);
      engine_state_t state = alloc[bank][index].state[engine];
      return state.kind == StateAggressive ? 1 + state.level : 0;
    endfunction

    function int state_kind(bit [35:0] pc, int engine);
      bit [23:0] fold = pc_fold(pc);
      return alloc[fold[0]][fold[7:1]].state[engine].kind;
    endfunction

    function int state_level(bit [35:0] pc, int engine);
      bit [23:0] fold = pc_fold(pc);
      return alloc[fold[0]][fold[7:1]].state[engine].level;
    endfunction

    // ACCURACY COUNTERS
    function void add_issued(int bank, int index, int engine);
      if (issued_count[bank][index][engine] == 255) begin
        issued_count[bank][index][engine] = issued_count[bank][index][engine] >> 1;
        confirmed_count[bank][index][engine] = confirmed_count[bank][index][engine] >> 1;
      end
      issued_count[bank][index][engine]++;
      issued_time[bank][index][engine].push_back(now);
    endfunction

    function void add_confirmed(int bank, int index, int engine);
      if (confirmed_count[bank][index][engine] < 255)
        confirmed_count[bank][index][engine]++;
      else if (issued_count[bank][index][engine] < 255)
        saturated_confirms++;
      confirmed_time[bank][index][engine].push_back(now);
      confirmed++;
    endfunction

    // EPOCH COUNT
    function void count_loads(int count);
      loads += count;
      all_loads += count;
      // A count left at or above a new, shorter length waits for the next load.
      if (epoch_overrun) begin
        if (count == 0)
          return;
        epoch_overrun = 0;
        epoch_loads = epoch_length;
      end else begin
        epoch_loads += count;
      end
      if (epoch_loads >= epoch_length) begin
        epoch_loads -= epoch_length;
        epoch_number = (epoch_number + 1) % 16;
        epochs_total++;
        if (epoch_number % 8 == 0)
          for (int b = 0; b < 2; b++)
            for (int i = 0; i < 128; i++)
              if (age[b][i] < 3)
                age[b][i]++;
      end
    endfunction

    // Loads left before the next epoch boundary.
    function int loads_to_boundary();
      return epoch_length - epoch_loads;
    endfunction

    // FILTER
    function void credit(load_t load);
      bit [41:0] line = load.vaddr[47:6];
      bit to_l1 = load.status[StatusPfHit] | load.status[StatusInflightHit];
      bit to_l2 = load.status[StatusMiss];
      filter_entry_t entry;
      if (!load.valid || load.status[StatusUncacheable] || load.status[StatusReplay])
        return;
      if (!to_l1 && !to_l2)
        return;
      credits_sent++;
      if (queue_limits) begin
        if (credit_waiting[line[1:0]] >= 2) begin
          credit_drops++;
          return;
        end
        credit_waiting[line[1:0]]++;
      end
      entry = filter[line[1:0]][line[8:2]];
      if (!entry.valid || entry.tag != line[41:9])
        return;
      if ((to_l1 && !entry.l2_only) || (to_l2 && entry.l2_only)) begin
        filter[line[1:0]][line[8:2]].valid = 0;
        add_confirmed(entry.pc_bank, entry.pc_index, entry.engine);
      end
    endfunction

    // Returns 1 when the candidate is issued.
    function bit filter_candidate(cand_t cand);
      bit [41:0] line = cand.line;
      filter_entry_t entry = filter[line[1:0]][line[8:2]];
      bit hit = entry.valid && entry.tag == line[41:9];
      if (cand.channel == 2 && hit) begin
        duplicates++;
        return 0;
      end
      if (cand.channel == 1 && hit && !entry.l2_only) begin
        duplicates++;
        return 0;
      end
      if (cand.channel == 1 && hit && entry.l2_only) begin
        filter[line[1:0]][line[8:2]].l2_only = 0;
        return 1;
      end
      filter[line[1:0]][line[8:2]] = '{valid: 1, tag: line[41:9], l2_only: cand.channel == 2,
                                        engine: cand.engine, pc_bank: cand.pc_bank,
                                        pc_index: cand.pc_index};
      add_issued(cand.pc_bank, cand.pc_index, cand.engine);
      return 1;
    endfunction

    // EPOCH EVALUATION
    function automatic engine_state_t next_state(engine_state_t state, int issued, int hits,
                                                 int elapsed, bit many);
      if (state.kind == StateBlocked) begin
        if (many || state.remaining - elapsed <= 0)
          state = '{StateUnidentified, 0, 0};
        else
          state.remaining -= elapsed;
      end else if (issued == 0) begin
      end else if (hits * 256 >= pb * issued) begin
        if (state.kind == StateUnidentified)
          state = '{StateAggressive, 0, 0};
        else if (state.level < 4)
          state.level++;
      end else if (hits * 256 < db * issued) begin
        state = '{StateBlocked, 0, blocked_epochs};
      end
      return state;
    endfunction

    function automatic bit same_state(engine_state_t a, engine_state_t b);
      return a.kind == b.kind && a.level == b.level && a.remaining == b.remaining;
    endfunction

    function automatic int recent(ref longint times [$]);
      int count = 0;
      foreach (times[i])
        if (times[i] > now - late_window)
          count++;
      return count;
    endfunction

    // Increments of the last few cycles may land in the DUT after this slot has read its
    // counters, so they are carried into the new epoch. If counting them would have given
    // another state, the level stays open until the DUT shows it.
    function void evaluate(int bank, int index);
      int  elapsed;
      bit  many;
      many = age[bank][index] >= 2;
      elapsed = (epoch_number - alloc[bank][index].epoch + 16) % 16;
      if (!many && elapsed == 0)
        return;
      for (int e = 0; e < 3; e++) begin
        engine_state_t state = alloc[bank][index].state[e];
        engine_state_t early;
        engine_state_t late;
        int late_issued = recent(issued_time[bank][index][e]);
        int late_hits = recent(confirmed_time[bank][index][e]);
        int issued = issued_count[bank][index][e];
        int hits = confirmed_count[bank][index][e];
        int old_issued = carried_issued[bank][index][e];
        int old_hits = carried_hits[bank][index][e];
        engine_state_t options [4];
        if (late_issued > issued)
          late_issued = issued;
        if (late_hits > hits)
          late_hits = hits;
        if (old_issued > issued - late_issued)
          old_issued = issued - late_issued;
        if (old_hits > hits - late_hits)
          old_hits = hits - late_hits;
        late = next_state(state, issued - late_issued, hits - late_hits, elapsed, many);
        early = late;

        // Increments carried from the last evaluation may have counted there instead.
        options[0] = next_state(state, issued, hits, elapsed, many);
        options[1] = next_state(state, issued - late_issued - old_issued,
                                hits - late_hits - old_hits, elapsed, many);
        options[2] = next_state(state, issued - old_issued, hits - old_hits, elapsed, many);
        options[3] = late;
        foreach (options[o])
          if (!same_state(options[o], late) && same_state(early, late))
            early = options[o];
        unsure[bank][index][e] = !same_state(early, late);
        alternative[bank][index][e] = early;
        carried_issued[bank][index][e] = late_issued;
        carried_hits[bank][index][e] = late_hits;
        if (unsure[bank][index][e])
          ambiguous++;
        if (trace)
          $display("TRACE model %0d evaluate %0d/%0d engine %0d elapsed %0d many %0d I %0d C %0d late %0d %0d state %0d.%0d",
                   now, bank, index, e, elapsed, many, issued, hits, late_issued, late_hits, late.kind, late.level);
        state = late;
        if (state.kind != StateAggressive)
          alloc[bank][index].dead[e] = 0;
        alloc[bank][index].state[e] = state;
        issued_count[bank][index][e] = late_issued;
        confirmed_count[bank][index][e] = late_hits;
        issued_time[bank][index][e].delete();
        confirmed_time[bank][index][e].delete();
        repeat (late_issued)
          issued_time[bank][index][e].push_back(now);
        repeat (late_hits)
          confirmed_time[bank][index][e].push_back(now);
      end
      alloc[bank][index].epoch = epoch_number;
    endfunction

    // The bench reports the level field that the DUT used for an open level.
    function void observe(int bank, int index, int engine, int level);
      if (!unsure[bank][index][engine])
        return;
      unsure[bank][index][engine] = 0;
      if (level == 0)
        alloc[bank][index].state[engine] = '{StateUnidentified, 0, 0};
      else
        alloc[bank][index].state[engine] = '{StateAggressive, level - 1, 0};
    endfunction

    // CANDIDATE WINDOWS
    // GENERATORS
    // Each step is what a generator writes in one cycle: one L1 and one L2 candidate at most.
    function void window(int engine, int bank, int index, bit full, bit [41:0] lines [$],
                         int generator, ref cand_t out [$]);
      cand_t l1 [$];
      cand_t l2 [$];
      int levels [$];
      levels.push_back(level_field(bank, index, engine));
      if (unsure[bank][index][engine])
        levels.push_back(alternative[bank][index][engine].kind == StateAggressive
                         ? 1 + alternative[bank][index][engine].level : 0);
      foreach (levels[v]) begin
        int level = levels[v];
        for (int k = 1; k <= degree + level && k <= lines.size(); k++) begin
          cand_t cand;
          bit known = 0;
          if (!full && k != degree && k != degree + level)
            continue;
          cand.line = lines[k - 1];
          cand.channel = k <= degree ? 1 : 2;
          cand.engine = engine;
          cand.level = level;
          cand.pc_bank = bank;
          cand.pc_index = index;
          cand.optional = unsure[bank][index][engine];
          foreach (l1[i])
            known |= cand.channel == 1 && l1[i].line == cand.line;
          foreach (l2[i])
            known |= cand.channel == 2 && l2[i].line == cand.line;
          if (known)
            continue;
          if (cand.channel == 1)
            l1.push_back(cand);
          else
            l2.push_back(cand);
        end
      end
      load_generator(generator, l1, l2);
    endfunction

    // A trigger at a generator with candidates left is dropped. One that arrives just as a
    // window's last step leaves may go either way, so its lines are allowed, not required.
    function void load_generator(int generator, cand_t l1 [$], cand_t l2 [$]);
      int steps = l1.size() > l2.size() ? l1.size() : l2.size();
      bit loose;
      if (steps == 0)
        return;
      loose = (last_emit[generator] == now - 1 && last_multi[generator]) || loose_window;

      // Busy only because the generator lost its write port: the port order is free.
      if (steps_left(generator) > 0) begin
        if (steps_left(generator) > lost[generator]) begin
          busy_drops++;
          return;
        end
        loose = 1;
      end else begin
        lost[generator] = 0;
      end
      if (loose)
        busy_unsure++;
      for (int i = 0; i < steps; i++) begin
        step_t step;
        step.generator = generator;
        step.has_l1 = i < l1.size();
        step.has_l2 = i < l2.size();
        if (step.has_l1) begin
          step.l1 = l1[i];
          step.l1.first = i == 0;
          step.l1.optional = l1[i].optional || loose;
        end
        // The spatial walk sends its L1 lines first, so its L2 lines never carry first.
        if (step.has_l2) begin
          step.l2 = l2[i];
          step.l2.first = i == 0 && generator != 2 && generator != 3;
          step.l2.optional = l2[i].optional || loose;
        end
        step.last_of_many = steps > 1 && i == steps - 1;
        pending.push_back(step);
      end
    endfunction

    function int steps_left(int generator);
      int count = 0;
      foreach (pending[i])
        if (pending[i].generator == generator)
          count++;
      return count;
    endfunction

    // An optional candidate enters the filter only when the DUT issues it.
    function void offer(cand_t cand, ref cand_t out [$]);
      generated.push_back(cand);
      if (!cand.optional) begin
        if (filter_candidate(cand))
          out.push_back(cand);
      end else if (is_duplicate(cand)) begin
        duplicates_unsure++;
      end else begin
        out.push_back(cand);
      end
    endfunction

    function bit is_duplicate(cand_t cand);
      filter_entry_t entry = filter[cand.line[1:0]][cand.line[8:2]];
      bit hit = entry.valid && entry.tag == cand.line[41:9];
      return hit && (cand.channel == 2 || !entry.l2_only);
    endfunction

    // Lines that one channel sends after a long stall, in order. Every candidate made for it
    // since the list was cleared counts, duplicates included.
    function void stall_survivors(int channel, ref bit [41:0] lines [$]);
      cand_t made [$];
      lines.delete();
      foreach (generated[c])
        if (generated[c].channel == channel)
          made.push_back(generated[c]);
      foreach (made[c])
        if (c < HeldAheadOfQueue || c >= made.size() - QueueEntries)
          lines.push_back(made[c].line);
    endfunction

    // Two generators share each queue write port and alternate on every grant.
    function void emit(ref cand_t out [$]);
      for (int port = 0; port < 3; port++) begin
        int first_generator = port == 0 ? 4 : (port == 1 ? 0 : 2);
        int winner = -1;
        step_t step;
        for (int j = 0; j < 2; j++) begin
          int g = first_generator + ((port_turn[port] + j) % 2);
          if (winner < 0 && steps_left(g) > 0)
            winner = g;
        end
        if (winner < 0)
          continue;
        for (int j = 0; j < 2; j++)
          if (first_generator + j != winner && steps_left(first_generator + j) > 0)
            lost[first_generator + j]++;
        port_turn[port] = (winner - first_generator + 1) % 2;
        foreach (pending[i])
          if (pending[i].generator == winner) begin
            step = pending[i];
            pending.delete(i);
            break;
          end
        last_emit[winner] = now;
        last_multi[winner] = step.last_of_many;
        if (step.has_l1)
          offer(step.l1, out);
        if (step.has_l2)
          offer(step.l2, out);
      end
    endfunction

    // STRIDE ENGINE
    function bit train_stride(int bank, int index, bit [15:0] tag, bit [47:0] addresses [$],
                              ref cand_t out [$]);
      stride_entry_t entry = stride[bank][index];
      int prior;
      bit [47:0] base;
      bit [47:0] step;
      bit [41:0] lines [$];
      int start = 0;
      if (!entry.valid || entry.tag != tag) begin
        entry = '{valid: 1, tag: tag, last: addresses[0][19:0], stride: 0, confidence: 0};
        start = 1;
      end
      prior = entry.confidence;
      for (int a = start; a < addresses.size(); a++) begin
        bit [19:0] delta = addresses[a][19:0] - entry.last;
        if (delta == entry.stride && entry.stride != 0) begin
          if (entry.confidence < 3)
            entry.confidence++;
        end else begin
          entry.stride = delta;
          entry.confidence = 0;
        end
        entry.last = addresses[a][19:0];
      end
      stride[bank][index] = entry;
      if (entry.confidence < 2)
        return 0;
      base = addresses[addresses.size() - 1];
      step = {{28{entry.stride[19]}}, entry.stride};
      for (int k = 1; k <= 16; k++)
        lines.push_back(48'(base + 48'(k) * step) >> 6);
      // A pair that takes the confidence from 0 to 2 may or may not count as newly
      // identified, so its window is only allowed.
      loose_window = prior == 0;
      window(EngineStride, bank, index, prior < 2, lines, bank, out);
      loose_window = 0;
      return 1;
    endfunction

    // STREAM ENGINE
    function bit train_stream(int bank, int index, int channel, bit [47:0] vaddr, ref cand_t out [$]);
      bit [35:0] page = vaddr[47:12];
      int offset = vaddr[11:6];
      int found = -1;
      int prior;
      bit [41:0] lines [$];
      for (int t = 0; t < trackers; t++)
        if (tracker[t].valid && tracker[t].page == page)
          found = t;
      if (found < 0 || offset == tracker[found].last || offset - tracker[found].last > 4
          || tracker[found].last - offset > 4) begin
        if (found >= 0 && offset == tracker[found].last)
          return 0;
        if (found < 0) begin
          found = tracker_target[channel];
          tracker_victim = (found + 1) % trackers;
        end
        tracker[found] = '{valid: 1, page: page, last: offset, descending: 0, confidence: 0,
                           pc_bank: bank, pc_index: index};
        return 0;
      end
      prior = tracker[found].confidence;
      if (tracker[found].confidence == 0) begin
        tracker[found].descending = offset < tracker[found].last;
        tracker[found].confidence = 1;
      end else if ((offset < tracker[found].last) == tracker[found].descending) begin
        if (tracker[found].confidence < 3)
          tracker[found].confidence++;
      end else begin
        tracker[found].descending = offset < tracker[found].last;
        tracker[found].confidence = 0;
      end
      tracker[found].last = offset;
      if (tracker[found].confidence < 2)
        return 0;
      for (int k = 1; k <= 16; k++) begin
        int next = tracker[found].descending ? offset - k : offset + k;
        if (next < 0 || next > 63)
          break;
        lines.push_back({page, 6'(next)});
      end
      window(EngineStream, bank, index, prior < 2, lines, 4 + channel, out);
      return 1;
    endfunction

    // SPATIAL ENGINE
    function void write_pattern(int bank, int index, bit [63:0] bitmap);
      pattern_arrival_t arrival = '{now, bank, index, bitmap, 1, 0};
      if (queue_limits) begin
        if (pattern_waiting[bank] >= 2) begin
          arrival.kept = 0;
          pattern_drops++;
          foreach (pattern_log[i])
            if (pattern_log[i].cycle == now && pattern_log[i].bank == bank && pattern_log[i].kept) begin
              pattern_log[i].rival = 1;
              arrival.rival = 1;
            end
          pattern_log.push_back(arrival);
          return;
        end
        pattern_waiting[bank]++;
        pattern_log.push_back(arrival);
      end
      pattern_written.push_back(arrival);
      pattern_writes++;
    endfunction

    function bit train_spatial(int bank, int index, int channel, bit [47:0] vaddr, bit may_trigger,
                               ref cand_t out [$]);
      bit [35:0] page = vaddr[47:12];
      int offset = vaddr[11:6];
      int victim;
      bit [63:0] mask;
      bit [41:0] lines [$];
      if (region_dropped[channel])
        return 0;
      for (int r = 0; r < 16; r++)
        if (region[r].valid && region[r].page == page) begin
          region[r].bitmap[offset] = 1;
          return 0;
        end
      victim = region_target[channel];
      region_victim = (victim + 1) % 16;
      if (region[victim].valid && region[victim].bitmap != 0)
        write_pattern(region[victim].pc_bank, region[victim].pc_index, region[victim].bitmap);
      region[victim] = '{valid: 1, page: page, bitmap: 64'(1) << offset, pc_bank: bank,
                         pc_index: index};
      mask = pattern[bank][index];
      mask[offset] = 0;
      if (mask == 0)
        return 0;
      if (!may_trigger) begin
        busy_drops++;
        return 0;
      end
      for (int distance = 1; distance < 64; distance++) begin
        if (offset - distance >= 0 && mask[offset - distance])
          lines.push_back({page, 6'(offset - distance)});
        if (offset + distance < 64 && mask[offset + distance])
          lines.push_back({page, 6'(offset + distance)});
      end
      window(EngineSpatial, bank, index, 1, lines, 2 + bank, out);
      return 1;
    endfunction

    // TRAINING SLOT
    // A slot opens its entry before either load of the cycle trains, because the pair rules of
    // the engines read the state that the evaluation leaves.
    function void open_slot(int bank, bit [23:0] fold);
      int index = fold[7:1];
      bit [15:0] tag = fold[23:8];
      if (!alloc[bank][index].valid || alloc[bank][index].tag != tag) begin
        alloc[bank][index] = '{valid: 1, tag: tag, epoch: epoch_number, default: 0};
        for (int e = 0; e < 3; e++) begin
          alloc[bank][index].state[e] = '{StateUnidentified, 0, 0};
          alloc[bank][index].dead[e] = 0;
          issued_count[bank][index][e] = 0;
          confirmed_count[bank][index][e] = 0;
          issued_time[bank][index][e].delete();
          confirmed_time[bank][index][e].delete();
          unsure[bank][index][e] = 0;
          carried_issued[bank][index][e] = 0;
          carried_hits[bank][index][e] = 0;
        end
      end else begin
        evaluate(bank, index);
      end
      age[bank][index] = 0;
    endfunction

    function void slot(int bank, bit [23:0] fold, load_t slot_loads [$], int channels [$],
                       ref cand_t out [$]);
      int index = fold[7:1];
      bit [15:0] tag = fold[23:8];
      bit fired [3];
      bit [47:0] addresses [$];
      cand_t found [$];

      foreach (slot_loads[l])
        addresses.push_back(slot_loads[l].vaddr);
      fired = '{0, 0, 0};
      if (engine_enable[EngineStride] && alloc[bank][index].state[EngineStride].kind != StateBlocked)
        fired[EngineStride] = train_stride(bank, index, tag, addresses, found);
      if (engine_enable[EngineStream] && alloc[bank][index].state[EngineStream].kind != StateBlocked)
        foreach (slot_loads[l])
          if (!stream_shadow[channels[l]])
            fired[EngineStream] |= train_stream(bank, index, channels[l], slot_loads[l].vaddr, found);

      // A pair in one page opens its region with the younger load. A pair that opens two
      // regions lets only the younger one trigger.
      if (engine_enable[EngineSpatial] && alloc[bank][index].state[EngineSpatial].kind != StateBlocked) begin
        if (slot_loads.size() == 2 && slot_loads[0].vaddr[47:12] == slot_loads[1].vaddr[47:12]) begin
          fired[EngineSpatial] |= train_spatial(bank, index, 1, slot_loads[1].vaddr, 1, found);
          fired[EngineSpatial] |= train_spatial(bank, index, 0, slot_loads[0].vaddr, 1, found);
        end else if (slot_loads.size() == 2) begin
          void'(train_spatial(bank, index, 0, slot_loads[0].vaddr, 0, found));
          fired[EngineSpatial] |= train_spatial(bank, index, 1, slot_loads[1].vaddr, 1, found);
        end else begin
          fired[EngineSpatial] |= train_spatial(bank, index, channels[0], slot_loads[0].vaddr, 1, found);
        end
      end

      for (int e = 0; e < 3; e++) begin
        if (alloc[bank][index].state[e].kind != StateAggressive)
          continue;
        if (fired[e]) begin
          alloc[bank][index].dead[e] = 0;
        end else begin
          if (alloc[bank][index].dead[e] < 255)
            alloc[bank][index].dead[e]++;
          if (alloc[bank][index].dead[e] >= dead_threshold) begin
            alloc[bank][index].state[e] = '{StateUnidentified, 0, 0};
            alloc[bank][index].dead[e] = 0;
          end
        end
      end


    endfunction

    // REGION AND TRACKER CLAIMS
    // Both loads of a cycle find their hits on the state before it. An older load that
    // allocates takes the entry at the victim pointer and the younger one the next. Where one
    // load's allocation meets the entry of the other load, only the younger load takes effect.
    // These rules hold only between two loads that may train the engine. A load that may not
    // leaves the other one to update or allocate as if it were alone, at the pointer. The
    // pointer moves past each allocation that takes effect, in train_spatial and train_stream.
    function bit may_train(bit [23:0] fold, int engine);
      return engine_enable[engine] && alloc[fold[0]][fold[7:1]].state[engine].kind != StateBlocked;
    endfunction

    function void claim_entries(load_t both [2], bit trainable [2], bit [23:0] fold [2]);
      bit trains [2];
      bit stream_trains [2];
      bit spatial_trains [2];
      bit same_page = both[0].vaddr[47:12] == both[1].vaddr[47:12];
      bit region_new [2];
      bit tracker_new [2];
      bit merge;
      trains = trainable;
      if (trainable[0] && trainable[1] && fold[0][0] == fold[1][0] && fold[0] != fold[1])
        trains[fold[0] == last_winner[fold[0][0]] ? 0 : 1] = 0;
      for (int c = 0; c < 2; c++) begin
        stream_trains[c] = trains[c] && may_train(fold[c], EngineStream);
        spatial_trains[c] = trains[c] && may_train(fold[c], EngineSpatial);
        region_target[c] = -1;
        tracker_target[c] = -1;
        for (int r = 0; r < 16; r++)
          if (region[r].valid && region[r].page == both[c].vaddr[47:12])
            region_target[c] = r;
        for (int t = 0; t < trackers; t++)
          if (tracker[t].valid && tracker[t].page == both[c].vaddr[47:12])
            tracker_target[c] = t;
        region_new[c] = spatial_trains[c] && region_target[c] < 0;
        tracker_new[c] = stream_trains[c] && tracker_target[c] < 0;
      end

      // regions: two new regions in one page are one allocation
      merge = region_new[0] && region_new[1] && same_page;
      if (region_new[0])
        region_target[0] = region_victim;
      if (region_new[1])
        region_target[1] = (region_victim + int'(region_new[0] && !merge)) % 16;
      region_dropped[0] = spatial_trains[0] && spatial_trains[1] && !merge
                          && (region_new[0] || region_new[1]) && region_target[0] == region_target[1];
      region_dropped[1] = 0;

      // trackers: two loads that reach one tracker update it once
      if (tracker_new[0])
        tracker_target[0] = tracker_victim;
      if (tracker_new[1])
        tracker_target[1] = (tracker_victim + int'(tracker_new[0] && !same_page)) % trackers;
      stream_shadow[0] = stream_trains[0] && stream_trains[1]
                         && tracker_target[0] == tracker_target[1];
      stream_shadow[1] = 0;
    endfunction

    // ONE CORE CYCLE OF OBSERVATIONS
    function void cycle(load_t load0, load_t load1, ref cand_t out [$]);
      load_t both [2];
      bit trainable [2];
      bit opens [2];
      bit [23:0] fold [2];
      load_t slot_loads [$];
      int channels [$];
      now++;
      for (int f = 0; f < 4; f++)
        if (credit_waiting[f] > 0)
          credit_waiting[f]--;
      for (int b = 0; b < 2; b++)
        if (pattern_waiting[b] > 0)
          pattern_waiting[b]--;
      both[0] = load0;
      both[1] = load1;
      count_loads(int'(load0.valid) + int'(load1.valid));
      for (int c = 0; c < 2; c++) begin
        trainable[c] = both[c].valid && !both[c].status[StatusUncacheable]
                       && !both[c].status[StatusReplay];
        fold[c] = pc_fold(both[c].pc);
      end

      opens = trainable;
      if (trainable[0] && trainable[1] && fold[0] == fold[1])
        opens[1] = 0;
      else if (trainable[0] && trainable[1] && fold[0][0] == fold[1][0])
        opens[fold[0] == last_winner[fold[0][0]] ? 0 : 1] = 0;
      for (int c = 0; c < 2; c++)
        if (opens[c])
          open_slot(fold[c][0], fold[c]);
      claim_entries(both, trainable, fold);

      if (trainable[0] && trainable[1] && fold[0][0] == fold[1][0]) begin
        int bank = fold[0][0];
        if (fold[0] == fold[1]) begin
          slot_loads = '{both[0], both[1]};
          channels = '{0, 1};
          slot(bank, fold[0], slot_loads, channels, out);
        end else begin
          int winner = fold[0] == last_winner[bank] ? 1 : 0;
          last_winner[bank] = fold[winner];
          conflict_drops++;
          slot_loads = '{both[winner]};
          channels = '{winner};
          slot(bank, fold[winner], slot_loads, channels, out);
        end
      end else begin
        // For two loads of one page in two banks the younger one opens the region. Its slot
        // goes first, and the older load only sets its line.
        bit younger_first = trainable[0] && trainable[1]
                            && both[0].vaddr[47:12] == both[1].vaddr[47:12];
        for (int k = 0; k < 2; k++) begin
          int c = younger_first ? 1 - k : k;
          if (trainable[c]) begin
            slot_loads = '{both[c]};
            channels = '{c};
            slot(fold[c][0], fold[c], slot_loads, channels, out);
          end
        end
      end

      // A credit reaches the counters after its own slot has read them.
      credit(both[0]);
      credit(both[1]);
      emit(out);

      // A pattern read sees no eviction of its own cycle.
      foreach (pattern_written[i])
        pattern[pattern_written[i].bank][pattern_written[i].index] = pattern_written[i].bitmap;
      pattern_written.delete();
    endfunction

  endclass

endpackage
