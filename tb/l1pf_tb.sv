`timescale 1ns/1ps

module l1pf_tb;
  import l1pf_model_pkg::*;

  // OFFSETS
  localparam bit [11:0] RegId = 12'h000;
  localparam bit [11:0] RegCtrl = 12'h004;
  localparam bit [11:0] RegDegree = 12'h008;
  localparam bit [11:0] RegThreshold = 12'h00C;
  localparam bit [11:0] RegEpoch = 12'h010;
  localparam bit [11:0] RegDead = 12'h014;
  localparam bit [11:0] RegStatus = 12'h020;
  localparam bit [11:0] RegLoads = 12'h040;
  localparam bit [11:0] RegConflictDrops = 12'h044;
  localparam bit [11:0] RegBusyDrops = 12'h048;
  localparam bit [11:0] RegQueueDropsL1 = 12'h04C;
  localparam bit [11:0] RegQueueDropsL2 = 12'h050;
  localparam bit [11:0] RegBufferDrops = 12'h054;
  localparam bit [11:0] RegCreditDrops = 12'h058;
  localparam bit [11:0] RegPatternDrops = 12'h05C;
  localparam bit [11:0] RegDuplicates = 12'h060;
  localparam bit [11:0] RegIssuedL1 = 12'h064;
  localparam bit [11:0] RegIssuedL2 = 12'h068;
  localparam bit [11:0] RegConfirmed = 12'h06C;
  localparam bit [11:0] RegCounterClear = 12'h07C;

  // Load kinds: raw status, a demand that reports prefetch hits, a demand that never does.
  localparam int KindRaw = 0;
  localparam int KindDemand = 1;
  localparam int KindCold = 2;
  localparam int KindHalf = 3;

  localparam int BusOkay = 0;
  localparam int BusError = 1;
  localparam int BusHang = 2;
  localparam int BusCut = 3;

  typedef struct {
    load_t load;
    int    kind;
  } bench_load_t;

  typedef struct {
    bench_load_t lane [2];
  } bench_cycle_t;

  // DUT PORTS
  logic        core_clk;
  logic        fabric_clk;
  logic        core_rst_n;
  logic        fabric_rst_n;
  logic        ld0_valid;
  logic [47:0] ld0_vaddr;
  logic [35:0] ld0_pc;
  logic [5:0]  ld0_status;
  logic        ld1_valid;
  logic [47:0] ld1_vaddr;
  logic [35:0] ld1_pc;
  logic [5:0]  ld1_status;
  logic        pf_l1_valid;
  logic [47:0] pf_l1_req;
  logic        pf_l1_ready;
  logic        pf_l2_valid;
  logic [47:0] pf_l2_req;
  logic        pf_l2_ready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  l1pf dut (.*);

  // HREADY is the data-phase slave's hreadyout. Another slave owns the data phase only where a
  // case sets foreign_phase, and that slave is always ready.
  bit foreign_phase = 0;

  assign ahb_hready = foreign_phase ? 1'b1 : ahb_hreadyout;

  // CLOCKS
  real period_ns = 1.111;
  string test_name = "workload";
  bit verbose = $test$plusargs("verbose");

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock starts on a fractional offset so its edges never line up with the core's.
  initial begin
    fabric_clk = 0;
    #0.377;
    forever #1.111 fabric_clk = ~fabric_clk;
  end

  // RESULT
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("CHECK FAILED at %0t: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #3000000;
    fail("watchdog expired");
    finish_run();
  end

  // REFERENCE MODEL AND SCOREBOARD
  l1pf_reference model = new(16);
  bit          model_on = 0;
  bit          strict = 0;
  cand_t       expect_l1 [bit [41:0]];
  cand_t       expect_l2 [bit [41:0]];
  longint      seen_l1 [bit [41:0]];      // cycle of acceptance, until a demand uses it
  longint      seen_l2 [bit [41:0]];
  bit          ever_l1 [bit [41:0]];
  bit          ever_l2 [bit [41:0]];
  bit          touched [bit [41:0]];
  int          l2_first_level [bit [41:0]];   // level field of the first pf_l2 request of a line
  longint      l2_first_epoch [bit [41:0]];
  bit          half_toggle = 0;
  longint      cycle = 0;
  longint      accepted_l1 = 0;
  longint      accepted_l2 = 0;
  longint      unexpected = 0;
  int          level_seen_l1 [6];
  int          level_seen_l2 [6];
  int          engine_seen [4];
  longint      first_level_epoch [6] = '{-1, -1, -1, -1, -1, -1};
  longint      first_request_cycle = -1;
  bench_cycle_t drive_queue [$];
  bit [41:0]   l1_order [$];
  longint      last_drive_cycle = 0;

  bit [49:0]   early_requests [$];

  function automatic void clear_expectations();
    early_requests.delete();
    expect_l1.delete();
    expect_l2.delete();
  endfunction

  function automatic void expect_candidate(cand_t cand);
    bit [49:0] early;
    if (cand.channel == 1) begin
      if (expect_l1.exists(cand.line) && !expect_l1[cand.line].optional && !cand.optional)
        fail($sformatf("model expects line %h twice on pf_l1", cand.line));
      expect_l1[cand.line] = cand;
    end else begin
      if (expect_l2.exists(cand.line) && !expect_l2[cand.line].optional && !cand.optional)
        fail($sformatf("model expects line %h twice on pf_l2", cand.line));
      expect_l2[cand.line] = cand;
    end
    foreach (early_requests[i]) begin
      early = early_requests[i];
      if (early[49:48] == cand.channel && early[47:6] == cand.line) begin
        early_requests.delete(i);
        match_request(cand.channel, early[47:0]);
        break;
      end
    end
  endfunction

  function automatic void report_early();
    foreach (early_requests[i]) begin
      unexpected++;
      fail($sformatf("unexpected pf_l%0d request %h (line %h engine %0d level %0d)",
                     early_requests[i][49:48], early_requests[i][47:0], early_requests[i][47:6],
                     early_requests[i][5:4], early_requests[i][3:1]));
    end
    early_requests.delete();
  endfunction

  // Every required line must have been seen once the pipeline has drained.
  function automatic int missing_requests(bit report);
    int count = 0;
    foreach (expect_l1[line])
      if (!expect_l1[line].optional) begin
        count++;
        if (report)
          fail($sformatf("line %h engine %0d never appeared on pf_l1", line, expect_l1[line].engine));
      end
    foreach (expect_l2[line])
      if (!expect_l2[line].optional) begin
        count++;
        if (report)
          fail($sformatf("line %h engine %0d never appeared on pf_l2", line, expect_l2[line].engine));
      end
    return count;
  endfunction

  function automatic void check_request(int channel, bit [47:0] request);
    bit [41:0] line = request[47:6];
    int engine = request[5:4];
    int level = request[3:1];
    cand_t cand;
    bit found;
    engine_seen[engine]++;
    if (verbose)
      $display("TRACE %0d dut l%0d %h e%0d v%0d f%0d", cycle, channel, line, engine, level, request[0]);
    if (engine == 3)
      fail($sformatf("pf_l%0d request %h has engine code 3", channel, request));
    if (level > 5)
      fail($sformatf("pf_l%0d request %h has level %0d", channel, request, level));
    else begin
      if (first_level_epoch[level] < 0)
        first_level_epoch[level] = model.epochs_total;
    end
    if (level <= 5 && channel == 1)
      level_seen_l1[level]++;
    else if (level <= 5)
      level_seen_l2[level]++;
    if (channel == 2 && level == 0)
      fail($sformatf("pf_l2 request %h from an unidentified entry", request));
    if (first_request_cycle < 0)
      first_request_cycle = cycle;
    if (!strict)
      return;
    found = channel == 1 ? expect_l1.exists(line) : expect_l2.exists(line);

    // The model may make a candidate a few cycles after the DUT sends it, so an early
    // request waits for the model until the phase ends.
    if (!found) begin
      early_requests.push_back({channel[1:0], request});
      return;
    end
    match_request(channel, request);
  endfunction

  function automatic void match_request(int channel, bit [47:0] request);
    bit [41:0] line = request[47:6];
    int engine = request[5:4];
    int level = request[3:1];
    cand_t cand;
    if (channel == 1) begin
      cand = expect_l1[line];
      expect_l1.delete(line);
    end else begin
      cand = expect_l2[line];
      expect_l2.delete(line);
    end
    if (cand.optional && cand.engine == engine) begin
      model.observe(cand.pc_bank, cand.pc_index, engine, level);
      if (!model.filter_candidate(cand))
        fail($sformatf("pf_l%0d line %h issued again while the filter holds it", channel, line));
      return;
    end
    if (cand.engine != engine || cand.level != level || cand.first != request[0])
      fail($sformatf("pf_l%0d line %h: engine %0d level %0d first %0d, model %0d %0d %0d", channel,
                     line, engine, level, request[0], cand.engine, cand.level, cand.first));
  endfunction

  // LOAD STATUS AS A CORE WOULD REPORT IT
  function automatic bit [5:0] demand_status(bit [41:0] line, int kind);
    bit [5:0] status = '0;
    if (kind == KindCold) begin
      if (!touched.exists(line) && !seen_l1.exists(line) && !seen_l2.exists(line))
        status[StatusMiss] = 1;
      touched[line] = 1;
      seen_l1.delete(line);
      seen_l2.delete(line);
      return status;
    end
    if (seen_l1.exists(line)) begin
      if (kind == KindHalf) begin
        half_toggle = ~half_toggle;
        if (half_toggle)
          status[StatusPfHit] = 1;
      end else if (cycle - seen_l1[line] < 12)
        status[StatusInflightHit] = 1;
      else
        status[StatusPfHit] = 1;
      seen_l1.delete(line);
    end else if (seen_l2.exists(line)) begin
      status[StatusMiss] = 1;
      seen_l2.delete(line);
    end else if (!touched.exists(line)) begin
      status[StatusMiss] = 1;
    end
    touched[line] = 1;
    return status;
  endfunction

  // PROPERTIES THAT HOLD UNDER ANY TIMING
  // Used where overload leaves drops and evaluation order free. A line is plausible when some
  // engine's rule could have made it from a trainable load seen before, and a request repeats
  // a line only when the filter can no longer hold it.
  typedef struct {
    bit        valid;
    bit [41:0] line;
    bit        l2_only;
    bit        unsure;
    longint    cycle;
  } shadow_entry_t;

  typedef struct {
    bit [41:0] line;
    longint    cycle;
  } credit_load_t;

  bit            property_on = 0;
  bit            plausible_stream [bit [41:0]];
  bit            plausible_stride [bit [41:0]];
  bit            page_seen [bit [35:0]];
  bit [63:0]     offsets_seen = '0;
  bit [47:0]     fold_history [bit [23:0]][$];
  longint        credit_cycle [bit [41:0]];
  credit_load_t  credit_loads [$];
  longint        first_start [bit [41:0]];
  shadow_entry_t filter_shadow [4][128];
  longint        implausible = 0;
  longint        repeated = 0;

  localparam int FilterSkew = 6;             // cycles in which two lookups may pass each other
  localparam int CreditLead = 20;            // a credit driven this long before an insert may land after it

  function automatic void note_load(load_t load);
    bit [41:0] line = load.vaddr[47:6];
    bit [35:0] page = load.vaddr[47:12];
    int offset = load.vaddr[11:6];
    int window = model.degree + 5;
    bit [23:0] fold = pc_fold(load.pc);
    bit [47:0] history [$];
    if (!load.valid || load.status[StatusUncacheable] || load.status[StatusReplay])
      return;

    if (load.status[StatusMiss] || load.status[StatusPfHit] || load.status[StatusInflightHit]) begin
      credit_cycle[line] = cycle;
      credit_loads.push_back('{line, cycle});
    end

    page_seen[page] = 1;
    offsets_seen[offset] = 1;
    for (int k = 1; k <= window; k++) begin
      if (offset + k < 64)
        plausible_stream[{page, 6'(offset + k)}] = 1;
      if (offset - k >= 0)
        plausible_stream[{page, 6'(offset - k)}] = 1;
    end

    // Conflicts drop events, so the stride may span any of the last few loads of the PC.
    if (fold_history.exists(fold))
      history = fold_history[fold];
    foreach (history[i]) begin
      bit [19:0] delta = load.vaddr[19:0] - history[i][19:0];
      bit [47:0] step = {{28{delta[19]}}, delta};
      if (delta != 0)
        for (int k = 1; k <= window; k++)
          plausible_stride[48'(load.vaddr + 48'(k) * step) >> 6] = 1;
    end
    history.push_back(load.vaddr);
    if (history.size() > 8)
      void'(history.pop_front());
    fold_history[fold] = history;
  endfunction

  function automatic void check_property(int channel, bit [47:0] request);
    bit [41:0] line = request[47:6];
    int engine = request[5:4];
    bit plausible;
    shadow_entry_t entry = filter_shadow[line[1:0]][line[8:2]];
    case (engine)
      0: plausible = plausible_stream.exists(line);
      1: plausible = plausible_stride.exists(line);
      2: plausible = page_seen.exists(line[41:6]) && offsets_seen[line[5:0]];
      default: plausible = 0;
    endcase
    if (!plausible) begin
      implausible++;
      fail($sformatf("pf_l%0d line %h engine %0d follows from no load seen before", channel, line,
                     engine));
    end
    if (!first_start.exists(line))
      first_start[line] = cycle;

    // repeat of a line that the filter still holds
    if (entry.valid && entry.line == line && !entry.unsure && (channel == 2 || !entry.l2_only)
        && cycle - entry.cycle > FilterSkew
        && !(credit_cycle.exists(line) && credit_cycle[line] >= entry.cycle - CreditLead)) begin
      repeated++;
      fail($sformatf("pf_l%0d line %h repeated while the filter holds it from cycle %0d", channel,
                     line, entry.cycle));
    end

    // An L1 request after an L2 one is an upgrade, and an L2 request close behind an L1 one
    // may have been looked up first. Either way the entry ends at L1.
    if (entry.valid && entry.line == line) begin
      if (channel == 1 || !entry.l2_only)
        entry.l2_only = 0;
      entry.cycle = cycle;
    end else begin
      entry.unsure = entry.valid && cycle - entry.cycle <= FilterSkew;
      entry.valid = 1;
      entry.line = line;
      entry.l2_only = channel == 2;
      entry.cycle = cycle;
    end
    filter_shadow[line[1:0]][line[8:2]] = entry;
  endfunction

  // Credits can only confirm a line that was issued before them.
  function automatic longint possible_credits();
    longint count = 0;
    foreach (credit_loads[i])
      if (first_start.exists(credit_loads[i].line)
          && first_start[credit_loads[i].line] <= credit_loads[i].cycle + 4)
        count++;
    return count;
  endfunction

  // CORE DOMAIN: DRIVE, MODEL, MONITOR
  bit        core_quiet = 1;
  int        reset_edges = 0;
  bit        last_valid [2];
  bit        last_ready [2];
  bit [47:0] last_req [2];
  bit        ready_random = 0;
  int        ready_low_percent = 0;
  bit        ready_force_low = 0;

  always @(posedge core_clk) begin
    bench_cycle_t next;
    load_t lanes [2];
    cand_t made [$];
    bit valid_now [2];
    bit ready_now [2];
    bit [47:0] req_now [2];
    longint epochs_before;
    cycle++;

    // Reset is asserted between edges, so the first edge after it may still show old outputs.
    if (!core_rst_n)
      reset_edges++;
    else
      reset_edges = 0;

    valid_now[0] = pf_l1_valid;
    valid_now[1] = pf_l2_valid;
    ready_now[0] = pf_l1_ready;
    ready_now[1] = pf_l2_ready;
    req_now[0] = pf_l1_req;
    req_now[1] = pf_l2_req;
    for (int c = 0; c < 2; c++) begin
      // At power-up the first reset edge shows whatever the flops started with, so nothing is judged.
      if (core_quiet && reset_edges == 1) begin
      end else if (core_quiet || reset_edges > 1) begin
        if (valid_now[c] !== 1'b0)
          fail($sformatf("pf_l%0d_valid is %b during core reset or clearing", c + 1, valid_now[c]));
      end else if ($isunknown(valid_now[c])) begin
        fail($sformatf("pf_l%0d_valid is unknown", c + 1));
      end else begin
        if (last_valid[c] && !last_ready[c] && reset_edges == 0) begin
          if (!valid_now[c])
            fail($sformatf("pf_l%0d request %h withdrawn while ready was low", c + 1, last_req[c]));
          else if (req_now[c] !== last_req[c])
            fail($sformatf("pf_l%0d request changed from %h to %h while ready was low", c + 1,
                           last_req[c], req_now[c]));
        end
        if (valid_now[c] && $isunknown(req_now[c]))
          fail($sformatf("pf_l%0d_req unknown while valid", c + 1));
        if (property_on && valid_now[c] === 1'b1 && (!last_valid[c] || last_ready[c]))
          check_property(c + 1, req_now[c]);
        if (valid_now[c] && ready_now[c]) begin
          check_request(c + 1, req_now[c]);
          if (c == 0) begin
            accepted_l1++;
            l1_order.push_back(req_now[c][47:6]);
            seen_l1[req_now[c][47:6]] = cycle;
            ever_l1[req_now[c][47:6]] = 1;
          end else begin
            accepted_l2++;
            seen_l2[req_now[c][47:6]] = cycle;
            ever_l2[req_now[c][47:6]] = 1;
            if (!l2_first_epoch.exists(req_now[c][47:6])) begin
              l2_first_epoch[req_now[c][47:6]] = model.epochs_total;
              l2_first_level[req_now[c][47:6]] = req_now[c][3:1];
            end
          end
        end
      end
      last_valid[c] = valid_now[c] === 1'b1;
      last_ready[c] = ready_now[c];
      last_req[c] = req_now[c];
    end

    // ready for the next cycle
    if (ready_force_low) begin
      pf_l1_ready <= 0;
      pf_l2_ready <= 0;
    end else if (ready_random) begin
      pf_l1_ready <= $urandom_range(99) >= ready_low_percent;
      pf_l2_ready <= $urandom_range(99) >= ready_low_percent;
    end else begin
      pf_l1_ready <= 1;
      pf_l2_ready <= 1;
    end

    // loads for the next cycle
    if (drive_queue.size() > 0) begin
      next = drive_queue.pop_front();
      if (next.lane[0].load.valid || next.lane[1].load.valid)
        last_drive_cycle = cycle;
      for (int c = 0; c < 2; c++) begin
        lanes[c] = next.lane[c].load;
        if (lanes[c].valid && next.lane[c].kind != KindRaw)
          lanes[c].status = demand_status(lanes[c].vaddr[47:6], next.lane[c].kind);
        if (property_on)
          note_load(lanes[c]);
      end
    end else begin
      lanes[0] = '{default: 0};
      lanes[1] = '{default: 0};
    end
    ld0_valid <= lanes[0].valid;
    ld0_vaddr <= lanes[0].vaddr;
    ld0_pc <= lanes[0].pc;
    ld0_status <= lanes[0].status;
    ld1_valid <= lanes[1].valid;
    ld1_vaddr <= lanes[1].vaddr;
    ld1_pc <= lanes[1].pc;
    ld1_status <= lanes[1].status;
    if (model_on) begin
      made.delete();
      epochs_before = model.epochs_total;
      model.cycle(lanes[0], lanes[1], made);
      if (verbose && model.epochs_total != epochs_before)
        $display("TRACE %0d model epoch %0d", cycle, model.epoch_number);
      foreach (made[c]) begin
        if (verbose)
          $display("TRACE %0d model l%0d %h e%0d v%0d f%0d opt%0d pc %0d/%0d", cycle, made[c].channel,
                   made[c].line, made[c].engine, made[c].level, made[c].first, made[c].optional,
                   made[c].pc_bank, made[c].pc_index);
        if (strict)
          expect_candidate(made[c]);
      end
    end
  end

  // LOAD HELPERS
  function automatic bench_load_t make_load(bit [35:0] pc, bit [47:0] vaddr, int kind,
                                            bit [5:0] status = '0);
    bench_load_t load;
    load.load.valid = 1;
    load.load.pc = pc;
    load.load.vaddr = vaddr;
    load.load.status = status;
    load.kind = kind;
    return load;
  endfunction

  function automatic bench_load_t no_load();
    bench_load_t load;
    load.load = '{default: 0};
    load.kind = KindRaw;
    return load;
  endfunction

  // Uncacheable loads count toward the epoch and do nothing else.
  function automatic bench_load_t noise_load();
    bench_load_t load;
    load = make_load(36'h0_00F0_0001, {24'h7777_00, 12'($urandom_range(4095)) & 12'hFF8, 12'h0},
                     KindRaw, 6'b100000);
    return load;
  endfunction

  // The epoch count as it will stand once every queued cycle has been driven.
  int queued_epoch_loads = 0;
  bit queued_overrun = 0;

  function automatic void sync_queued_epoch();
    if (drive_queue.size() != 0)
      fail("epoch count taken from the model with loads still queued");
    queued_epoch_loads = model.epoch_loads;
    queued_overrun = model.epoch_overrun;
  endfunction

  function automatic void push(bench_load_t lane0, bench_load_t lane1);
    bench_cycle_t entry;
    int count = int'(lane0.load.valid) + int'(lane1.load.valid);
    if (queued_overrun && count > 0) begin
      queued_overrun = 0;
      queued_epoch_loads = 0;
    end else begin
      queued_epoch_loads += count;
      if (queued_epoch_loads >= model.epoch_length)
        queued_epoch_loads -= model.epoch_length;
    end
    entry.lane[0] = lane0;
    entry.lane[1] = lane1;
    drive_queue.push_back(entry);
  endfunction

  function automatic void push_idle(int count);
    repeat (count)
      push(no_load(), no_load());
  endfunction

  task automatic core_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic drain(int extra = 40);
    while (drive_queue.size() > 0)
      @(posedge core_clk);
    core_cycles(extra);
  endtask

  // Loads still to go before an epoch boundary, counting what is already queued.
  function automatic int loads_ahead_to_boundary();
    return queued_overrun ? 1 : model.epoch_length - queued_epoch_loads;
  endfunction

  function automatic void push_noise(int count);
    while (count >= 2) begin
      push(noise_load(), noise_load());
      count -= 2;
    end
    if (count == 1)
      push(noise_load(), no_load());
  endfunction

  // A group carries the loads of interest in its first cycle and noise from its third, four
  // loads in all, so an epoch boundary never falls within two cycles after a training slot.
  function automatic void push_group(bench_load_t lane0, bench_load_t lane1, int cycles);
    int noise = 4 - int'(lane0.load.valid) - int'(lane1.load.valid);
    int used = 2;
    int ahead = loads_ahead_to_boundary();

    // A quiet gap before each epoch boundary lets every increment land in its own epoch.
    if (ahead <= 4) begin
      push_idle(12);
      push_noise(ahead);
      push_idle(2);
    end
    push(lane0, lane1);
    push_idle(1);
    while (noise > 0) begin
      if (noise >= 2)
        push(noise_load(), noise_load());
      else
        push(noise_load(), no_load());
      noise -= 2;
      used++;
    end
    if (used < cycles)
      push_idle(cycles - used);
  endfunction

  // AHB-LITE MASTER
  task automatic bus_idle();
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 0;
    ahb_haddr <= '0;
    ahb_hsize <= 3'b010;
  endtask

  bit cut_after_end;                            // the cut edge also ended the data phase

  task automatic bus_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                              input bit [2:0] size, output bit [31:0] read_data,
                              output int outcome, input int cut_at = -1,
                              input bit cut_fabric = 1, input bit immediate = 0);
    int waited = 0;
    int phase_cycles = 0;
    read_data = 'x;
    outcome = BusHang;
    if (!immediate)
      @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1 && waited < 200) begin
      waited++;
      @(posedge fabric_clk);
    end
    if (waited >= 200) begin
      fail($sformatf("bus never idle before access to %h", address));
      return;
    end
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    @(posedge fabric_clk);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    waited = 0;
    forever begin
      if (cut_at == phase_cycles) begin
        if (cut_fabric)
          fabric_rst_n <= 0;
        else
          #0.3 core_rst_n = 0;
      end
      @(posedge fabric_clk);
      phase_cycles++;
      if (!fabric_rst_n) begin
        bus_idle();
        outcome = BusCut;
        cut_after_end = ahb_hreadyout === 1'b1;
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp !== 1'b0) begin
          fail($sformatf("ERROR response to %h without its first cycle", address));
          outcome = BusError;
        end else begin
          outcome = BusOkay;
          read_data = ahb_hrdata;
        end
        return;
      end
      if (ahb_hreadyout !== 1'b0) begin
        fail($sformatf("hreadyout unknown during access to %h", address));
        return;
      end
      if (ahb_hresp === 1'b1) begin
        @(posedge fabric_clk);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
          fail($sformatf("ERROR response to %h is not two cycles", address));
        outcome = BusError;
        return;
      end
      waited++;
      if (waited > 16) begin
        fail($sformatf("bus access to %h took more than 16 wait states", address));
        bus_idle();
        return;
      end
    end
  endtask

  // The master still holds a data phase that a fabric reset cut, so after the release it must
  // end with the two-cycle ERROR.
  task automatic cut_phase_end(bit [11:0] address, string what);
    int waited = 0;
    forever begin
      @(posedge fabric_clk);
      if (ahb_hreadyout === 1'b1) begin
        fail($sformatf("%s: cut data phase to %h ended with hresp %b and no ERROR first cycle", what,
                       address, ahb_hresp));
        return;
      end
      if (ahb_hresp === 1'b1) begin
        @(posedge fabric_clk);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
          fail($sformatf("%s: ERROR response to the cut data phase to %h is not two cycles", what,
                         address));
        return;
      end
      if (++waited > 16) begin
        fail($sformatf("%s: cut data phase to %h still waiting 16 cycles after the release", what,
                       address));
        return;
      end
    end
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    int outcome;
    bus_transfer(1, address, data, 3'b010, unused, outcome);
    if (outcome != BusOkay)
      fail($sformatf("write %h to %h ended with outcome %0d", data, address, outcome));
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    int outcome;
    bus_transfer(0, address, 0, 3'b010, data, outcome);
    if (outcome != BusOkay)
      fail($sformatf("read of %h ended with outcome %0d", address, outcome));
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic expect_error(bit write, bit [11:0] address, bit [2:0] size, string what);
    bit [31:0] data;
    int outcome;
    bus_transfer(write, address, 32'h5A5A_0001, size, data, outcome);
    if (outcome != BusError)
      fail($sformatf("%s at %h gave outcome %0d, expected ERROR", what, address, outcome));
  endtask

  // CONFIGURATION, MIRRORED IN THE MODEL
  task automatic set_ctrl(bit [2:0] enable);
    reg_write(RegCtrl, enable);
    model.engine_enable = enable;
  endtask

  task automatic set_degree(int value);
    reg_write(RegDegree, value);
    model.write_degree(value);
  endtask

  task automatic set_epoch(int value);
    reg_write(RegEpoch, value);
    model.write_epoch(value);
    sync_queued_epoch();
  endtask

  task automatic set_dead(int threshold, int blocked);
    reg_write(RegDead, (blocked << 8) | threshold);
    model.write_dead(threshold, blocked);
  endtask

  // RESETS
  task automatic wait_core_ready();
    bit [31:0] data;
    int outcome;
    for (int attempt = 0; attempt < 200; attempt++) begin
      bus_transfer(0, RegStatus, 0, 3'b010, data, outcome);
      if (outcome == BusOkay) begin
        if (data[0] !== 1'b0)
          fail($sformatf("STATUS reads %h with clearing set", data));
        core_quiet = 0;
        return;
      end
      if (outcome != BusError)
        return;
    end
    fail("core domain never became accessible after reset");
  endtask

  task automatic start_up();
    core_rst_n = 0;
    fabric_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    pf_l1_ready = 1;
    pf_l2_ready = 1;
    ahb_hwdata = '0;
    bus_idle();
    ld0_valid = 0;
    ld1_valid = 0;
    ld0_vaddr = '0;
    ld1_vaddr = '0;
    ld0_pc = '0;
    ld1_pc = '0;
    ld0_status = '0;
    ld1_status = '0;
    #20.3;
    fabric_rst_n = 1;
    #3.7;
    core_rst_n = 1;
    wait_core_ready();
    model.reset();
    sync_queued_epoch();
    model_on = 1;
  endtask

  task automatic set_threshold(int promote, int demote);
    reg_write(RegThreshold, (demote << 8) | promote);
    model.pb = promote;
    model.db = demote;
  endtask

  task automatic read_counter(bit [11:0] address, output longint value);
    bit [31:0] data;
    reg_read(address, data);
    value = data;
  endtask

  task automatic counter_expect(bit [11:0] address, longint expected, string what);
    longint value;
    read_counter(address, value);
    if (value != expected)
      fail($sformatf("%s counter reads %0d, model %0d", what, value, expected));
  endtask

  task automatic clear_counters();
    reg_write(RegCounterClear, 1);
    model.clear_counters();
    accepted_l1 = 0;
    accepted_l2 = 0;
  endtask

  // Checks the counters that the model fixes exactly after the pipeline has drained.
  task automatic check_common_counters(string phase);
    counter_expect(RegLoads, model.loads, {phase, " LOADS"});
    counter_expect(RegConflictDrops, model.conflict_drops, {phase, " CONFLICT_DROPS"});
    counter_expect(RegIssuedL1, accepted_l1, {phase, " ISSUED_L1"});
    counter_expect(RegIssuedL2, accepted_l2, {phase, " ISSUED_L2"});
  endtask

  // Ends a strict phase: drain, then every required line must have appeared.
  task automatic close_phase(string phase);
    drain(60);
    if (missing_requests(1) != 0)
      fail({phase, ": required requests are missing"});
    report_early();
    clear_expectations();
  endtask

  // ADDRESS HELPERS
  function automatic bit [41:0] line_of(bit [47:0] vaddr);
    return vaddr[47:6];
  endfunction

  function automatic int lines_in_range(bit [41:0] first, bit [41:0] last, bit level_two);
    int count = 0;
    if (level_two) begin
      foreach (ever_l2[line])
        if (line >= first && line <= last)
          count++;
    end else begin
      foreach (ever_l1[line])
        if (line >= first && line <= last)
          count++;
    end
    return count;
  endfunction

  task automatic check_drop_counters(string phase);
    longint value;
    check_common_counters(phase);
    counter_expect(RegConfirmed, model.confirmed, {phase, " CONFIRMED"});
    read_counter(RegDuplicates, value);
    if (value < model.duplicates || value > model.duplicates + model.duplicates_unsure)
      fail($sformatf("%s DUPLICATES reads %0d, model %0d to %0d", phase, value, model.duplicates,
                     model.duplicates + model.duplicates_unsure));
    counter_expect(RegCreditDrops, 0, {phase, " CREDIT_DROPS"});
    counter_expect(RegQueueDropsL1, 0, {phase, " QUEUE_DROPS_L1"});
    counter_expect(RegQueueDropsL2, 0, {phase, " QUEUE_DROPS_L2"});
    read_counter(RegBusyDrops, value);
    if (value < model.busy_drops || value > model.busy_drops + model.busy_unsure)
      fail($sformatf("%s BUSY_DROPS reads %0d, model %0d to %0d", phase, value, model.busy_drops,
                     model.busy_drops + model.busy_unsure));
  endtask

  // STRIDE: DR-1, DR-2, DR-7 AND THE AGGRESSIVE LEVELS
  task automatic run_stride();
    bit [35:0] pc_loop = make_pc(0, 10, 16'h0A11);
    bit [47:0] base_loop = 48'h0000_1234_0000;
    bit [35:0] pc_east = make_pc(0, 20, 16'h0B22);
    bit [35:0] pc_west = make_pc(1, 20, 16'h0C33);
    bit [47:0] base_east = 48'h0000_2000_0000;
    bit [47:0] base_west = 48'h0000_3000_0040;
    bit [35:0] pc_wide = make_pc(1, 30, 16'h0D44);
    bit [47:0] base_wide = 48'h0000_4000_0000;
    int missing = 0;

    set_ctrl(3'b010);
    clear_counters();

    // strided loop at the default thresholds and epoch length
    for (int k = 0; k < 760; k++)
      push_group(make_load(pc_loop, base_loop + k * 256, KindDemand), no_load(), 4);
    close_phase("strided loop");
    for (int k = 4; k <= 762; k++)
      if (!ever_l1.exists(line_of(base_loop + k * 256)))
        missing++;
    if (missing != 0)
      fail($sformatf("strided loop: %0d lines A_k+3s never appeared on pf_l1", missing));
    if (first_level_epoch[5] < 0 || first_level_epoch[5] > 5)
      fail($sformatf("strided loop reached level 4 after %0d epochs", first_level_epoch[5]));
    for (int level = 1; level <= 5; level++)
      if (level_seen_l2[level] == 0)
        fail($sformatf("no pf_l2 request at level field %0d", level));
    check_drop_counters("strided loop");

    // Two strided PCs in two banks in one cycle, every third cycle once both are at level 4.
    // East lines are even and west lines odd, so the free order of the two stride generators
    // never decides which of them holds a filter entry.
    set_epoch(64);
    clear_counters();
    for (int k = 0; k < 600; k++)
      push_group(make_load(pc_east, base_east + k * 384, KindDemand),
                 make_load(pc_west, base_west - k * 256, KindDemand), k < 8 ? 8 : (k < 160 ? 6 : 3));
    close_phase("two banks");
    if (model.state_level(pc_east, EngineStride) != 4 || model.state_level(pc_west, EngineStride) != 4)
      fail("two banks: model did not reach level 4, so the case is not exercised");
    if (lines_in_range(line_of(base_east), line_of(base_east + 700 * 384), 1) == 0
        || lines_in_range(line_of(base_west - 700 * 256), line_of(base_west), 1) == 0)
      fail("two banks: one PC never sent pf_l2 requests");
    check_drop_counters("two banks");

    // degree 10 at level 4, then a fresh window at level 4 (m reaches 15)
    set_degree(10);
    clear_counters();
    for (int k = 0; k < 140; k++)
      push_group(make_load(pc_wide, base_wide + k * 256, KindDemand), no_load(), 12);
    push_group(make_load(pc_wide, base_wide + 139 * 256 + 7 * 64, KindDemand), no_load(), 12);
    for (int k = 140; k < 170; k++)
      push_group(make_load(pc_wide, base_wide + k * 256, KindDemand), no_load(), 14);
    close_phase("degree 10");
    if (model.state_level(pc_wide, EngineStride) != 4)
      fail("degree 10: model did not reach level 4");
    if (!ever_l2.exists(line_of(base_wide + 169 * 256 + 15 * 256)))
      fail("degree 10: the line at offset 15 never appeared on pf_l2");
    check_drop_counters("degree 10");
  endtask

  // LATENCY
  task automatic run_latency();
    bit [35:0] pc [2];
    bit [47:0] base [2];
    int worst = 0;
    pc[0] = make_pc(1, 33, 16'h0E0E);
    pc[1] = make_pc(0, 34, 16'h0F0F);
    base[0] = 48'h0000_5000_0000;
    base[1] = 48'h0000_5100_0000;
    set_ctrl(3'b010);
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < 8; k++)
        if (lane == 0)
          push_group(make_load(pc[lane], base[lane] + k * 512, KindCold), no_load(), 12);
        else
          push_group(no_load(), make_load(pc[lane], base[lane] + k * 512, KindCold), 12);
      drain(40);
      for (int trial = 8; trial < 12; trial++) begin
        int latency;
        first_request_cycle = -1;
        if (lane == 0)
          push(make_load(pc[lane], base[lane] + trial * 512, KindCold), no_load());
        else
          push(no_load(), make_load(pc[lane], base[lane] + trial * 512, KindCold));
        drain(30);
        if (first_request_cycle < 0) begin
          fail($sformatf("latency: no request for lane %0d trial %0d", lane, trial));
          continue;
        end
        latency = int'(first_request_cycle - 1 - last_drive_cycle);
        $display("latency lane %0d trial %0d: %0d cycles", lane, trial, latency);
        if (latency > worst)
          worst = latency;
        if (latency != 7)
          fail($sformatf("latency %0d cycles, the specification gives 7", latency));
      end
    end
    close_phase("latency");
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 8)
      fail("latency above 8 cycles");
  endtask

  // PAIRS AND CONFLICTS: DR-3
  task automatic run_pair();
    bit [35:0] pc_x = make_pc(1, 50, 16'h1111);
    bit [35:0] pc_y = make_pc(1, 51, 16'h2222);
    bit [47:0] base_x = 48'h0000_6000_0000;
    bit [47:0] base_y = 48'h0000_6100_0000;
    int count_x;
    int count_y;

    set_ctrl(3'b010);
    set_threshold(192, 0);
    for (int variant = 0; variant < 6; variant++) begin
      bit [35:0] pc = make_pc(variant / 4, 40 + variant, 16'h3330 + variant);
      bit [47:0] base = 48'h0000_7000_0000 + 48'(variant) * 48'h0100_0000;
      int stride = variant % 2 == 0 ? 256 : -192;
      longint prior;
      int k = 0;
      clear_counters();
      prior = accepted_l1;
      if (variant % 4 >= 2) begin
        push(no_load(), make_load(pc, base, KindRaw));
        k = 1;
      end
      for (int cycle_index = 0; cycle_index < 120; cycle_index++) begin
        push(make_load(pc, base + 48'(k * stride), KindRaw),
             make_load(pc, base + 48'((k + 1) * stride), KindRaw));
        k += 2;
      end
      close_phase($sformatf("pair %0d", variant));
      if (accepted_l1 - prior < 40)
        fail($sformatf("pair %0d (stride %0d, phase %0d): only %0d stride requests", variant,
                       stride, int'(variant % 4 >= 2), accepted_l1 - prior));
      check_drop_counters($sformatf("pair %0d", variant));
    end

    // X and Y alternate channels in one bank
    clear_counters();
    for (int j = 0; j < 300; j++) begin
      bench_load_t load_x = make_load(pc_x, base_x + j * 256, KindRaw);
      bench_load_t load_y = make_load(pc_y, base_y + j * 512, KindRaw);
      if (j % 2 == 0)
        push(load_x, load_y);
      else
        push(load_y, load_x);
    end
    close_phase("alternating");
    count_x = lines_in_range(line_of(base_x), line_of(base_x + 400 * 256), 0);
    count_y = lines_in_range(line_of(base_y), line_of(base_y + 400 * 512), 0);
    $display("alternating: %0d requests for X, %0d for Y, %0d conflict drops", count_x, count_y,
             model.conflict_drops);
    if (count_x < 30 || count_y < 30)
      fail("alternating: one PC is starved of training");
    if (model.conflict_drops != 300)
      fail("alternating: model conflict count is not one a cycle");
    check_drop_counters("alternating");
  endtask

  // SPATIAL: DR-4 AND PATTERN WRITE COLLISIONS (DR-11)
  task automatic run_spatial();
    bit [35:0] pc_pattern = make_pc(0, 5, 16'h5555);
    bit [35:0] pc_filler = make_pc(1, 6, 16'h6666);
    bit [35:0] pc_pair = make_pc(0, 7, 16'h7777);
    bit [47:0] first_region = 48'h0000_8000_0000;
    bit [47:0] second_region = 48'h0000_8000_8000;
    int offsets [5] = '{0, 2, 9, 33, 50};
    bit [35:0] owner [16];
    longint drops;
    int present = 0;

    set_ctrl(3'b100);
    set_degree(4);
    clear_counters();
    // Lines 2 and 33 come on the second channel, so its region hits are checked as well.
    foreach (offsets[i]) begin
      if (offsets[i] == 2 || offsets[i] == 33)
        push_group(no_load(), make_load(pc_pattern, first_region + offsets[i] * 64, KindCold), 4);
      else
        push_group(make_load(pc_pattern, first_region + offsets[i] * 64, KindCold), no_load(), 4);
    end
    for (int r = 0; r < 16; r++)
      push_group(make_load(pc_filler, 48'h0000_8100_0000 + r * 4096 + 5 * 64, KindCold), no_load(), 4);
    push_idle(10);
    push_group(make_load(pc_pattern, second_region, KindCold), no_load(), 4);
    close_phase("spatial pattern");
    for (int line = 1; line < 64; line++) begin
      bit wanted = line == 2 || line == 9 || line == 33 || line == 50;
      if (ever_l1.exists(line_of(second_region + line * 64)) != wanted)
        fail($sformatf("spatial pattern: line %0d of the new region %s", line,
                       wanted ? "was not requested" : "was requested"));
    end
    check_drop_counters("spatial pattern");

    // sixteen regions owned by bank 1 PCs, each with its own pattern
    for (int r = 0; r < 16; r++) begin
      owner[r] = make_pc(1, 60 + r, 16'h6000 + r);
      push_group(make_load(owner[r], 48'h0000_8200_0000 + r * 4096, KindCold), no_load(), 4);
      push_group(make_load(owner[r], 48'h0000_8200_0000 + r * 4096 + (3 + r) * 64, KindCold),
                 no_load(), 4);
      push_group(make_load(owner[r], 48'h0000_8200_0000 + r * 4096 + 40 * 64, KindCold),
                 no_load(), 4);
    end
    drain(40);
    clear_counters();

    // Two new regions every cycle for 64 cycles replace two accumulators of one bank's PCs,
    // so every cycle needs that pattern bank's write port twice.
    strict = 0;
    for (int j = 0; j < 64; j++)
      push(make_load(pc_pair, 48'h0000_8300_0000 + (2 * j) * 4096, KindCold),
           make_load(pc_pair, 48'h0000_8300_0000 + (2 * j + 1) * 4096, KindCold));
    drain(40);
    read_counter(RegPatternDrops, drops);
    for (int r = 0; r < 16; r++)
      push_group(make_load(owner[r], 48'h0000_8400_0000 + r * 4096, KindCold), no_load(), 6);
    drain(60);
    for (int r = 0; r < 16; r++) begin
      bit [47:0] region = 48'h0000_8400_0000 + r * 4096;
      int hits = int'(ever_l1.exists(line_of(region + (3 + r) * 64)))
                 + int'(ever_l1.exists(line_of(region + 40 * 64)));
      if (hits == 2)
        present++;
      else if (hits == 1)
        fail($sformatf("pattern of owner %0d read back with one of its two lines", r));
    end
    $display("pattern collisions: %0d of 16 patterns read back, %0d pattern drops", present, drops);
    if (present < 8)
      fail("pattern collisions: fewer than one write a cycle reached the table");
    if (present + drops < 16)
      fail("pattern collisions: a lost pattern write was not counted");
    if (drops > model.pattern_writes)
      fail("pattern collisions: more drops than writes");
  endtask

  // BLOCKED ENGINES (DR-5) AND THE DEAD COUNTER
  task automatic run_blocked();
    int away_list [5] = '{7, 8, 16, 17, 24};
    int lengths [2] = '{256, 64};
    bit [35:0] pc_dead = make_pc(1, 99, 16'h9999);
    bit [47:0] base_dead = 48'h0000_9F00_0000;
    int case_index = 0;
    int k_dead = 0;
    int before_level0;

    set_ctrl(3'b010);
    foreach (lengths[l]) begin
      set_epoch(lengths[l]);
      foreach (away_list[a]) begin
        bit [35:0] pc = make_pc(case_index % 2, 70 + case_index, 16'h7100 + case_index);
        bit [47:0] base = 48'h0000_9000_0000 + 48'(case_index) * 48'h0010_0000;
        bit [41:0] probe = line_of(base + 11 * 256);
        case_index++;

        // The eight training loads must share one epoch. Otherwise a boundary among them
        // blocks the PC early, its stride entry stops at an older load, and the load back
        // cannot trigger.
        push_noise(loads_ahead_to_boundary() + 2);
        for (int k = 0; k < 8; k++)
          push_group(make_load(pc, base + k * 256, KindCold), no_load(), 4);
        drain(20);
        push_noise(loads_ahead_to_boundary() + 8);
        push_group(make_load(pc, base + 8 * 256, KindCold), no_load(), 4);
        drain(20);
        if (model.state_kind(pc, EngineStride) != StateBlocked)
          fail($sformatf("blocked case %0d: model did not block the PC", case_index));
        push_noise(loads_ahead_to_boundary() + (away_list[a] - 1) * lengths[l] + lengths[l] / 2);
        drain(4);
        reg_expect(RegStatus, {27'd0, 4'(model.epoch_number), 1'b0},
                   $sformatf("away %0d epochs at %0d loads: STATUS", away_list[a], lengths[l]));
        push_group(make_load(pc, base + 8 * 256, KindCold), no_load(), 4);
        close_phase($sformatf("away %0d epochs at %0d loads", away_list[a], lengths[l]));
        if (ever_l1.exists(probe) != (away_list[a] >= 8))
          fail($sformatf("away %0d epochs at epoch length %0d: the first load back %s", away_list[a],
                         lengths[l], away_list[a] >= 8 ? "did not train" : "trained while blocked"));
      end
    end

    // A PC blocked in an epoch numbered 0 mod 8 comes back sixteen epochs later, with its
    // load in the cycle that crosses the boundary or up to three cycles after it. Whichever
    // epoch number its slot reads, the age makes the count many or the elapsed count is 15,
    // so the PC must train.
    for (int delay = 0; delay < 4; delay++) begin
      bit [35:0] pc = make_pc(delay % 2, 112 + delay, 16'h7200 + delay);
      bit [47:0] base = 48'h0000_9800_0000 + 48'(delay) * 48'h0010_0000;
      bit [41:0] probe = line_of(base + 11 * 256);
      int blocked_epoch;

      // train in an epoch numbered 7 mod 8, block in the next
      do begin
        push_noise(loads_ahead_to_boundary() + 2);
        drain(4);
      end while (model.epoch_number % 8 != 7);
      for (int k = 0; k < 8; k++)
        push_group(make_load(pc, base + k * 256, KindCold), no_load(), 4);
      drain(20);
      push_noise(loads_ahead_to_boundary() + 8);
      push_group(make_load(pc, base + 8 * 256, KindCold), no_load(), 4);
      drain(20);
      blocked_epoch = model.epoch_number;
      if (model.state_kind(pc, EngineStride) != StateBlocked || blocked_epoch % 8 != 0)
        fail($sformatf("age edge %0d: model did not block the PC in epoch 0 mod 8", delay));

      // one load short of the boundary into the sixteenth epoch
      push_noise(loads_ahead_to_boundary());
      push_noise(14 * 64);
      push_noise(63);
      drain(4);
      if (model.epoch_loads != 63 || model.epoch_number != (blocked_epoch + 15) % 16)
        fail($sformatf("age edge %0d: noise did not stop one load short of the boundary", delay));

      if (delay == 0) begin
        push(make_load(pc, base + 8 * 256, KindCold), no_load());
      end else begin
        push(noise_load(), no_load());
        push_idle(delay - 1);
        push(make_load(pc, base + 8 * 256, KindCold), no_load());
      end
      close_phase($sformatf("age edge %0d", delay));
      if (!ever_l1.exists(probe))
        fail($sformatf("blocked sixteen epochs, back %0d cycles after the boundary: did not train",
                       delay));
    end

    // The blocking slot meets the boundary into an epoch numbered 0 mod 8, from three cycles
    // before it to its own cycle. Whether the slot reads the old or the new number, a return
    // in the fifteenth epoch after that boundary must train, because an entry that took the
    // old number must keep its age at 1.
    for (int delay = 0; delay < 4; delay++) begin
      bit [35:0] pc = make_pc(delay % 2, 116 + delay, 16'h7300 + delay);
      bit [47:0] base = 48'h0000_9C00_0000 + 48'(delay) * 48'h0010_0000;
      bit [41:0] probe = line_of(base + 11 * 256);

      // train two epochs before the multiple of 8
      do begin
        push_noise(loads_ahead_to_boundary() + 2);
        drain(4);
      end while (model.epoch_number % 8 != 6);
      for (int k = 0; k < 8; k++)
        push_group(make_load(pc, base + k * 256, KindCold), no_load(), 4);
      drain(20);

      push_noise(loads_ahead_to_boundary());
      push_noise(delay == 0 ? 63 : 62);
      push_idle(12);
      push(make_load(pc, base + 8 * 256, KindCold), no_load());
      if (delay > 0) begin
        push_idle(delay - 1);
        push(noise_load(), no_load());
      end
      drain(20);
      if (model.state_kind(pc, EngineStride) != StateBlocked || model.epoch_number % 8 != 0)
        fail($sformatf("age at write-back %0d: the PC was not blocked next to the boundary",
                       delay));

      push_noise(loads_ahead_to_boundary());
      push_noise(14 * 64 + 32);
      drain(4);
      push_group(make_load(pc, base + 8 * 256, KindCold), no_load(), 4);
      close_phase($sformatf("age at write-back %0d", delay));
      if (!ever_l1.exists(probe))
        fail($sformatf("blocked next to a boundary 0 mod 8 (%0d cycles), back fifteen epochs later: did not train",
                       delay));
    end

    // promote, then loads with no stride until the dead counter returns the entry
    set_epoch(256);
    for (int k = 0; k < 140; k++)
      push_group(make_load(pc_dead, base_dead + (k_dead++) * 256, KindDemand), no_load(), 4);
    drain(20);
    while (loads_ahead_to_boundary() != 96)
      push_group(make_load(pc_dead, base_dead + (k_dead++) * 256, KindDemand), no_load(), 4);
    drain(20);
    if (model.state_kind(pc_dead, EngineStride) != StateAggressive)
      fail("dead counter: model did not promote the PC");
    for (int k = 0; k < 170; k++)
      push_group(make_load(pc_dead, 48'h0000_9E00_0000 + 48'($urandom_range(1 << 20)) * 64,
                           KindDemand), no_load(), 4);
    drain(20);
    if (model.state_kind(pc_dead, EngineStride) != StateUnidentified)
      fail("dead counter: model did not return the PC to unidentified");
    before_level0 = level_seen_l1[0];
    for (int k = 0; k < 20; k++)
      push_group(make_load(pc_dead, 48'h0000_9D00_0000 + k * 256, KindDemand), no_load(), 4);
    close_phase("dead counter");
    if (level_seen_l1[0] == before_level0)
      fail("dead counter: no unidentified requests after the entry went idle");
  endtask

  // SCALE: DR-6 AND DR-9
  // Every cycle trains one PC in each bank. One PC in three strides and the others load at
  // irregular addresses, which keeps each request channel below one candidate a cycle. The
  // strided PCs move in step, 33 lines apart, so no two of them share a filter entry and
  // their lookups spread over the four filter banks.
  task automatic run_scale();
    bit [35:0] pcs [2][24];
    bit [47:0] bases [2][24];
    bit [31:0] scatter = 32'h1234_5677;
    bit [35:0] pc_half = make_pc(0, 90, 16'hAAAA);
    bit [35:0] pc_full = make_pc(1, 91, 16'hBBBB);
    int promoted = 0;
    int levels_before [6];

    // The longest epoch gives each strided PC about twenty slots an epoch, so an increment
    // that lands one evaluation late cannot move a decision.
    set_ctrl(3'b010);
    set_epoch(1024);
    clear_counters();
    for (int b = 0; b < 2; b++)
      for (int p = 0; p < 24; p++) begin
        pcs[b][p] = make_pc(b, 80 + p, 16'hC000 + 32 * b + p);
        bases[b][p] = 48'h0001_0000_0000 + 48'(b * 24 + p) * 48'h0010_0000
                      + 48'(8 * b + p / 3) * 48'h840;
      end
    for (int j = 0; j < 3600; j++) begin
      bench_load_t lanes [2];
      int ahead = loads_ahead_to_boundary();

      // Every epoch ends in a quiet gap, which drains the coalescing buffers, so each PC's
      // first slot of the next epoch evaluates the counts of the last one exactly.
      if (ahead <= 2) begin
        push_idle(12);
        push_noise(ahead);
        push_idle(2);
      end
      for (int b = 0; b < 2; b++) begin
        int p = (j + b) % 24;
        if (p % 3 == 0 && j >= (p / 3 * 2 + b) * 24) begin
          lanes[b] = make_load(pcs[b][p], bases[b][p] + 48'(j / 24) * 192, KindDemand);
        end else begin
          scatter = scatter * 32'd1103515245 + 32'd12345;
          lanes[b] = make_load(pcs[b][p], bases[b][p] + 48'(scatter[27:10]) * 64, KindRaw);
        end
      end
      push(lanes[0], lanes[1]);
    end
    close_phase("48 PCs");
    check_drop_counters("48 PCs");
    counter_expect(RegBufferDrops, 0, "48 PCs BUFFER_DROPS");
    for (int b = 0; b < 2; b++)
      for (int p = 0; p < 24; p += 3)
        if (model.state_kind(pcs[b][p], EngineStride) == StateAggressive
            && model.state_level(pcs[b][p], EngineStride) == 4)
          promoted++;
    $display("48 PCs: %0d of 16 strided PCs at level 4, %0d open evaluations, %0d requests",
             promoted, model.ambiguous, accepted_l1 + accepted_l2);
    if (promoted != 16)
      fail("48 PCs: not every strided PC reached level 4 in the model");

    // a stream confirmed on every other line at the longest epoch is never promoted
    for (int level = 0; level < 6; level++)
      levels_before[level] = level_seen_l1[level];
    set_ctrl(3'b001);
    set_epoch(1024);
    clear_counters();
    for (int k = 0; k < 800; k++)
      push_group(make_load(pc_half, 48'h0002_0000_0000 + k * 64, KindHalf), no_load(), 4);
    close_phase("half-accurate stream");
    if (model.state_kind(pc_half, EngineStream) != StateUnidentified)
      fail("half-accurate stream: model left unidentified");
    for (int level = 1; level < 6; level++)
      if (level_seen_l1[level] != levels_before[level])
        fail($sformatf("half-accurate stream promoted (level field %0d seen)", level));
    check_drop_counters("half-accurate stream");

    // the same stream confirmed on every line is promoted
    for (int k = 0; k < 600; k++)
      push_group(make_load(pc_full, 48'h0002_1000_0000 + k * 64, KindDemand), no_load(), 4);
    close_phase("accurate stream");
    if (model.state_kind(pc_full, EngineStream) != StateAggressive)
      fail("accurate stream: model did not promote");
    if (level_seen_l1[1] == levels_before[1])
      fail("accurate stream: never promoted");

    confirmed_ceiling();
  endtask

  // CONFIRMED COUNT AT ITS CEILING
  // One stride PC makes 258 of the 270 loads of each of five epochs, one every sixth cycle, and
  // every line it prefetches is used. The degree drops from 10 to 2 at the start of the second and
  // the fourth epoch, so seven lines issued at the far end of the old window are confirmed in an
  // epoch that issues fewer. There the confirmed count reaches 255 while the issued count is still
  // below it, and the epoch ends before the issued count passes 255, so the evaluation reads the
  // held count before any halving. The other epochs halve their counts once. Every evaluation
  // must promote the engine.
  task automatic confirmed_ceiling();
    bit [35:0] pc = make_pc(1, 93, 16'hBCBC);
    bit [47:0] base = 48'h0002_4000_0000;
    longint start;
    longint first_seen [6] = '{-1, -1, -1, -1, -1, -1};
    longint saturated [6];
    int epochs = 5;
    int k = 0;

    set_ctrl(3'b010);
    set_threshold(192, 13);
    set_epoch(270);
    clear_counters();
    for (int epoch = 0; epoch < epochs; epoch++) begin
      quiet_boundary();
      drain(2);
      if (epoch == 0)
        start = model.epochs_total;
      saturated[epoch] = model.saturated_confirms;
      set_degree(epoch % 2 == 0 ? 10 : 2);
      while (loads_ahead_to_boundary() > (epoch == epochs - 1 ? 200 : 12)) begin
        push(make_load(pc, base + 48'(k++) * 64, KindDemand), no_load());
        push_idle(5);
      end
    end
    close_phase("confirmed ceiling");
    saturated[epochs] = model.saturated_confirms;
    check_drop_counters("confirmed ceiling");
    counter_expect(RegBufferDrops, 0, "confirmed ceiling BUFFER_DROPS");

    for (int epoch = 1; epoch < epochs; epoch += 2)
      if (saturated[epoch + 1] == saturated[epoch])
        fail($sformatf("confirmed ceiling: the confirmed count never led the issued count to 255 in epoch %0d",
                       epoch));
    foreach (l2_first_level[line])
      if (line >= line_of(base) && line <= line_of(base) + 42'(k + 30)
          && (first_seen[l2_first_level[line]] < 0
              || l2_first_epoch[line] < first_seen[l2_first_level[line]]))
        first_seen[l2_first_level[line]] = l2_first_epoch[line];
    for (int level = 1; level < epochs; level++)
      if (first_seen[level] != start + level)
        fail($sformatf("confirmed ceiling: first pf_l2 request at level field %0d in epoch %0d, expected %0d",
                       level, first_seen[level] < 0 ? -1 : first_seen[level] - start, level));
    if (model.state_kind(pc, EngineStride) != StateAggressive
        || model.state_level(pc, EngineStride) != epochs - 2)
      fail("confirmed ceiling: the model did not promote at every evaluation");
  endtask

  // FILTER CREDITS, DUPLICATES AND BACKPRESSURE (DR-11)
  task automatic fill_filter(bit [35:0] pc, bit [47:0] base, output bit [41:0] lines [$]);
    int start = l1_order.size();
    for (int k = 0; k < 140; k++)
      push_group(make_load(pc, base + k * 256, KindCold), no_load(), 4);
    drain(40);
    lines.delete();
    for (int i = l1_order.size() - 128; i < l1_order.size(); i++)
      if (i >= start)
        lines.push_back(l1_order[i]);
  endtask

  task automatic run_credit();
    bit [35:0] pc_lead = make_pc(0, 100, 16'hD001);
    bit [35:0] pc_follow = make_pc(1, 100, 16'hD002);
    bit [35:0] pc_fill = make_pc(0, 101, 16'hD003);
    bit [35:0] pc_credit = make_pc(1, 102, 16'hD004);
    bit [35:0] pc_back = make_pc(0, 103, 16'hD005);
    bit [35:0] pc_refill = make_pc(0, 104, 16'hD006);
    bit [47:0] base_lead = 48'h0003_0000_0000;
    bit [41:0] lines [$];
    longint confirmed;
    longint drops;
    longint generated_l1;
    longint generated_l2;
    longint queue_l1;
    longint queue_l2;
    longint duplicates;

    // a second PC one step behind: its candidates are duplicates or upgrades
    set_ctrl(3'b010);
    set_epoch(64);
    clear_counters();
    // The follower trails by four cycles, so the filter sees the leader's candidate first.
    // The leader's first loads take no credit, because the credit of its fifth load meets the
    // follower's first window in the filter within a cycle, an order that is left free.
    for (int k = 0; k < 300; k++) begin
      push_group(make_load(pc_lead, base_lead + (k + 1) * 256, k < 6 ? KindCold : KindDemand),
                 no_load(), 2);
      push_group(no_load(), make_load(pc_follow, base_lead + k * 256, KindDemand), 2);
    end
    close_phase("duplicates");
    if (model.duplicates == 0)
      fail("duplicates: the model saw no duplicate, so the case is not exercised");
    check_drop_counters("duplicates");

    // two credits to one filter bank every cycle for 64 cycles
    set_threshold(192, 0);
    fill_filter(pc_fill, 48'h0003_1000_0000, lines);
    if (lines.size() != 128)
      fail($sformatf("credit setup: %0d lines in one filter bank", lines.size()));
    set_ctrl(3'b000);
    clear_counters();
    for (int j = 0; j + 1 < lines.size(); j += 2)
      push(make_load(pc_credit, {lines[j], 6'h08}, KindRaw, 6'b000010),
           make_load(pc_credit, {lines[j + 1], 6'h10}, KindRaw, 6'b000010));
    drain(60);
    read_counter(RegConfirmed, confirmed);
    read_counter(RegCreditDrops, drops);
    $display("credit collisions: %0d confirmed, %0d dropped of %0d", confirmed, drops, model.confirmed);
    if (confirmed + drops != model.confirmed || model.confirmed != 128)
      fail("credit collisions: confirmed and dropped credits do not add up");
    if (confirmed < 64)
      fail("credit collisions: fewer than one credit a cycle was served");

    // The same collisions every other cycle lose nothing. A fresh PC fills the bank again,
    // because the credits above promoted the first one, and the L2 lines of a promoted PC
    // would contend with its L1 lines for this filter bank.
    set_ctrl(3'b010);
    fill_filter(pc_refill, 48'h0003_2000_0000, lines);
    set_ctrl(3'b000);
    clear_counters();
    for (int j = 0; j + 1 < lines.size(); j += 2) begin
      push(make_load(pc_credit, {lines[j], 6'h08}, KindRaw, 6'b000100),
           make_load(pc_credit, {lines[j + 1], 6'h10}, KindRaw, 6'b000010));
      push_idle(1);
    end
    drain(60);
    counter_expect(RegConfirmed, model.confirmed, "paired credits CONFIRMED");
    counter_expect(RegCreditDrops, 0, "paired credits CREDIT_DROPS");

    // short random stalls on both channels lose and repeat nothing
    set_ctrl(3'b010);
    clear_counters();
    ready_random = 1;
    ready_low_percent = 30;
    for (int k = 0; k < 400; k++)
      push_group(make_load(pc_back, 48'h0003_3000_0000 + k * 256, KindDemand), no_load(), 5);
    drain(80);
    ready_random = 0;
    close_phase("short stalls");
    check_drop_counters("short stalls");
    if (level_seen_l2[1] == 0)
      fail("short stalls: pf_l2 was never exercised");

    // a long stall overflows the queues, which drop their oldest candidates
    clear_counters();
    strict = 0;
    model.generated.delete();
    l1_order.delete();
    ready_force_low = 1;
    for (int k = 400; k < 450; k++)
      push_group(make_load(pc_back, 48'h0003_3000_0000 + k * 256, KindDemand), no_load(), 5);
    drain(20);
    ready_force_low = 0;
    drain(80);
    generated_l1 = 0;
    generated_l2 = 0;
    foreach (model.generated[c])
      if (model.generated[c].channel == 1)
        generated_l1++;
      else
        generated_l2++;
    read_counter(RegQueueDropsL1, queue_l1);
    read_counter(RegQueueDropsL2, queue_l2);
    read_counter(RegDuplicates, duplicates);
    counter_expect(RegIssuedL1, accepted_l1, "long stall ISSUED_L1");
    counter_expect(RegIssuedL2, accepted_l2, "long stall ISSUED_L2");
    $display("long stall: %0d and %0d candidates, %0d and %0d issued, %0d and %0d dropped",
             generated_l1, generated_l2, accepted_l1, accepted_l2, queue_l1, queue_l2);
    if (queue_l1 == 0 || queue_l2 == 0)
      fail("long stall: the queues never overflowed");
    if (accepted_l1 + accepted_l2 + queue_l1 + queue_l2 + duplicates != generated_l1 + generated_l2)
      fail($sformatf("long stall: %0d issued, dropped and duplicate candidates of %0d",
                     accepted_l1 + accepted_l2 + queue_l1 + queue_l2 + duplicates,
                     generated_l1 + generated_l2));
    for (int i = 0; i < l1_order.size(); i++) begin
      int position = -1;
      foreach (model.generated[c])
        if (model.generated[c].channel == 1 && model.generated[c].line == l1_order[i])
          position = c;
      if (position < 0)
        fail($sformatf("long stall: line %h was never a candidate", l1_order[i]));
    end
    if (l1_order.size() > 0 && model.generated.size() > 0) begin
      bit [41:0] newest = 0;
      foreach (model.generated[c])
        if (model.generated[c].channel == 1)
          newest = model.generated[c].line;
      if (l1_order[l1_order.size() - 1] != newest)
        fail("long stall: the newest candidate was dropped instead of the oldest");
    end
  endtask

  // RESETS
  task automatic check_registers(bit [31:0] ctrl, bit [31:0] degree, bit [31:0] threshold,
                                 bit [31:0] epoch, bit [31:0] dead, string when);
    reg_expect(RegCtrl, ctrl, {when, " CTRL"});
    reg_expect(RegDegree, degree, {when, " DEGREE"});
    reg_expect(RegThreshold, threshold, {when, " THRESHOLD"});
    reg_expect(RegEpoch, epoch, {when, " EPOCH"});
    reg_expect(RegDead, dead, {when, " DEAD"});
  endtask

  task automatic core_reset_pulse();
    #0.41 core_rst_n = 0;
    core_quiet = 1;
    core_cycles(8);
    @(posedge fabric_clk);
    #0.2 core_rst_n = 1;
  endtask

  task automatic run_reset();
    bit [35:0] pc = make_pc(0, 110, 16'h7070);
    int ready_edge;
    bit [47:0] base = 48'h0004_0000_0000;
    bit [31:0] data;
    int outcome;
    int wait_cycles = 0;
    longint during_reset;

    // core reset alone, with a request stalled at the pins
    set_ctrl(3'b010);
    set_degree(5);
    for (int k = 0; k < 200; k++)
      push_group(make_load(pc, base + k * 256, KindDemand), no_load(), 4);
    core_cycles(300);
    ready_force_low = 1;
    core_cycles(6);
    if (!pf_l1_valid)
      fail("core reset: no request was waiting when reset came");
    model_on = 0;
    strict = 0;
    #0.41 core_rst_n = 0;
    core_quiet = 1;
    core_cycles(3);
    expect_error(0, RegDegree, 3'b010, "read during core reset");
    expect_error(1, RegDegree, 3'b010, "write during core reset");
    ready_force_low = 0;
    drain(10);
    @(posedge fabric_clk);
    #0.2 core_rst_n = 1;
    bus_transfer(0, RegDegree, 0, 3'b010, data, outcome, -1, 1, 1);
    if (outcome != BusError)
      fail($sformatf("first access after core reset gave outcome %0d, expected ERROR", outcome));
    wait_core_ready();
    model.reset();
    sync_queued_epoch();
    clear_expectations();
    model_on = 1;
    strict = 1;
    check_registers(3'b111, 3, 32'h0DC0, 256, 32'h0896, "after core reset");
    counter_expect(RegLoads, 0, "after core reset LOADS");
    set_ctrl(3'b010);
    for (int k = 0; k < 40; k++)
      push_group(make_load(pc, base + 48'h10_0000 + k * 256, KindDemand), no_load(), 4);
    close_phase("after core reset");
    if (accepted_l1 == 0)
      fail("no prefetching after core reset");

    // fabric reset alone: the core keeps its configuration and keeps prefetching
    set_degree(6);
    set_epoch(128);
    clear_counters();
    for (int k = 0; k < 200; k++)
      push_group(make_load(pc, base + 48'h20_0000 + k * 256, KindDemand), no_load(), 4);
    core_cycles(200);
    during_reset = accepted_l1;
    #0.53 fabric_rst_n = 0;
    repeat (20) begin
      @(posedge fabric_clk);
      #0.05;
      if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)
        fail($sformatf("bus outputs during fabric reset: hreadyout %b hresp %b, expected 0 and 0",
                       ahb_hreadyout, ahb_hresp));
    end
    core_cycles(20);
    if (accepted_l1 == during_reset)
      fail("fabric reset: prefetching stopped");
    @(posedge fabric_clk);
    #0.2 fabric_rst_n = 1;
    bus_transfer(0, RegDegree, 0, 3'b010, data, outcome, -1, 1, 1);

    // hreadyout after a release well clear of the fabric clock edges
    @(posedge fabric_clk);
    #0.4 fabric_rst_n = 0;
    repeat (4)
      @(posedge fabric_clk);
    #0.6 fabric_rst_n = 1;
    ready_edge = 0;
    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
      @(posedge fabric_clk);
      #0.05;
      if (ahb_hreadyout === 1'b1 && ready_edge == 0)
        ready_edge = edge_count;
      else if (ahb_hreadyout !== 1'b1 && ready_edge != 0)
        fail("hreadyout fell again after a fabric reset with no transfer");
    end
    if (ready_edge != 3)
      fail($sformatf("hreadyout rose at fabric edge %0d after the reset release, expected 3", ready_edge));
    if (outcome != BusOkay || data !== 6)
      fail($sformatf("first access after fabric reset: outcome %0d, DEGREE %h", outcome, data));
    close_phase("fabric reset");
    check_registers(3'b010, 6, 32'h0DC0, 128, 32'h0896, "after fabric reset");
    check_drop_counters("fabric reset");

    // address phases in the reset window
    for (int edge_index = 1; edge_index <= 2; edge_index++)
      for (int write = 1; write >= 0; write--)
        access_at_release(write, edge_index);
    check_registers(3'b010, 6, 32'h0DC0, 128, 32'h0896, "after accesses at a fabric reset release");

    // transfers cut by either reset at every point of their handshake
    strict = 0;
    model_on = 0;
    begin
      bit [31:0] unused;
      bus_transfer(0, RegDegree, 0, 3'b010, unused, outcome);
    end
    for (int write = 0; write < 2; write++)
      for (int offset = 0; offset < 12; offset++) begin
        set_degree(4);
        bus_transfer(write, RegDegree, 7, 3'b010, data, outcome, offset, 1);
        core_cycles(4);
        fabric_rst_n = 1;
        if (outcome == BusCut && !cut_after_end)
          cut_phase_end(RegDegree, $sformatf("fabric reset at %0d during a %s", offset,
                                             write ? "write" : "read"));
        if (outcome == BusHang)
          fail($sformatf("fabric reset at %0d left the %s hanging", offset, write ? "write" : "read"));
        if (outcome == BusOkay && !write && data !== 4)
          fail($sformatf("read cut by fabric reset at %0d returned %h", offset, data));
        reg_read(RegDegree, data);
        if (data !== 4 && !(write && data === 7))
          fail($sformatf("fabric reset at %0d during a %s left DEGREE at %h", offset,
                         write ? "write" : "read", data));
        check_registers(3'b010, data, 32'h0DC0, 128, 32'h0896, "after a cut transfer");
      end
    // cut in the first cycle of an ERROR response
    for (int write = 0; write < 2; write++) begin
      set_degree(4);
      bus_transfer(write, RegDegree, 7, 3'b001, data, outcome, 0, 1);
      core_cycles(4);
      fabric_rst_n = 1;
      if (outcome != BusCut || cut_after_end)
        fail($sformatf("bad-size %s ended with outcome %0d before the fabric reset cut it",
                       write ? "write" : "read", outcome));
      else
        cut_phase_end(RegDegree, $sformatf("fabric reset in the ERROR response to a bad-size %s",
                                           write ? "write" : "read"));
      reg_read(RegDegree, data);
      if (data !== 4)
        fail($sformatf("bad-size %s cut by a fabric reset left DEGREE at %h", write ? "write" : "read",
                       data));
    end

    for (int write = 0; write < 2; write++)
      for (int offset = 0; offset < 12; offset++) begin
        set_degree(4);
        core_quiet = 1;
        bus_transfer(write, RegDegree, 7, 3'b010, data, outcome, offset, 0);
        if (core_rst_n)
          #0.3 core_rst_n = 0;
        if (outcome == BusHang)
          fail($sformatf("core reset at %0d left the %s hanging", offset, write ? "write" : "read"));
        if (outcome == BusOkay && !write && data !== 4)
          fail($sformatf("read cut by core reset at %0d returned %h", offset, data));
        core_cycles(6);
        @(posedge fabric_clk);
        #0.2 core_rst_n = 1;
        wait_core_ready();
        check_registers(3'b111, 3, 32'h0DC0, 256, 32'h0896, "after a core reset");
        set_ctrl(3'b010);
        set_epoch(128);
      end
  endtask

  // ACCESS AT A FABRIC RESET RELEASE
  // Another slave's data phase ends at the first or second fabric edge after the release, so the
  // bus shows HREADY high while this slave is still held by its reset synchronizer, and the
  // master's address phase to DEGREE is taken. From that edge this slave owns the data phase and
  // HREADY follows its hreadyout. The transfer must end with the two-cycle ERROR response once the
  // slave is out of reset, and a write must leave DEGREE as it was.
  task automatic access_at_release(bit write, int edge_index);
    string name = $sformatf("%s at fabric edge %0d after the release", write ? "write" : "read",
                            edge_index);
    bit error_first = 0;
    bit ended = 0;

    // Bus signals change well after each edge, so no simulator orders them against the slave's
    // flops at that edge.
    @(posedge fabric_clk);
    #0.4 fabric_rst_n = 0;
    repeat (4)
      @(posedge fabric_clk);
    #0.6 fabric_rst_n = 1;
    foreign_phase <= 1;
    repeat (edge_index - 1) begin
      @(posedge fabric_clk);
      #0.3;
    end
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= RegDegree;
    ahb_hwrite <= write;
    ahb_hsize <= 3'b010;
    @(posedge fabric_clk);
    #0.3;
    foreign_phase <= 0;
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= 32'h9;

    // Outputs are read after each edge, as the bus will sample them at the next one.
    for (int waited = 0; waited < 20 && !ended; waited++) begin
      if (waited > 0) begin
        @(posedge fabric_clk);
        #0.05;
      end else begin
        #0.01;
      end
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail($sformatf("%s: hreadyout %b hresp %b", name, ahb_hreadyout, ahb_hresp));
        ended = 1;
      end else if (ahb_hreadyout) begin
        if (!ahb_hresp)
          fail($sformatf("%s: data phase ended OKAY, expected ERROR", name));
        else if (!error_first)
          fail($sformatf("%s: ERROR response without its first cycle", name));
        ended = 1;
      end else if (ahb_hresp) begin
        error_first = 1;
      end else if (error_first) begin
        fail($sformatf("%s: hresp fell before the ERROR response ended", name));
        ended = 1;
      end
    end
    if (!ended)
      fail($sformatf("%s: no response within 20 fabric cycles", name));
    bus_idle();
    reg_expect(RegDegree, 6, {name, ": DEGREE"});
  endtask

  // REGISTER MAP
  task automatic run_regs();
    bit [11:0] unmapped [8] = '{12'h024, 12'h030, 12'h03C, 12'h070, 12'h078, 12'h080, 12'h400,
                                12'hFFC};
    reg_expect(RegId, 32'h4C31_5046, "ID");
    check_registers(3'b111, 3, 32'h0DC0, 256, 32'h0896, "default");
    reg_expect(RegStatus, 0, "STATUS after reset");
    reg_expect(12'h018, 0, "reserved 0x018");
    reg_expect(12'h01C, 0, "reserved 0x01C");
    for (bit [11:0] address = RegLoads; address <= RegConfirmed; address += 4)
      reg_expect(address, 0, "counter after reset");
    reg_expect(RegCounterClear, 0, "COUNTER_CLEAR");

    // fields and clamps
    reg_write(RegCtrl, 32'hFFFF_FFF5);
    reg_expect(RegCtrl, 5, "CTRL field");
    reg_write(RegDegree, 0);
    reg_expect(RegDegree, 1, "DEGREE clamp at 0");
    reg_write(RegDegree, 11);
    reg_expect(RegDegree, 10, "DEGREE clamp at 11");
    reg_write(RegDegree, 15);
    reg_expect(RegDegree, 10, "DEGREE clamp at 15");
    reg_write(RegDegree, 7);
    reg_expect(RegDegree, 7, "DEGREE");
    reg_write(RegThreshold, 32'hFFFF_2A81);
    reg_expect(RegThreshold, 32'h2A81, "THRESHOLD fields");
    reg_write(RegEpoch, 10);
    reg_expect(RegEpoch, 64, "EPOCH clamp at 10");
    reg_write(RegEpoch, 2000);
    reg_expect(RegEpoch, 1024, "EPOCH clamp at 2000");
    reg_write(RegEpoch, 100);
    reg_expect(RegEpoch, 100, "EPOCH");
    reg_write(RegDead, 32'h0000_0017);
    reg_expect(RegDead, 32'h0117, "DEAD with no blocked epochs");
    reg_write(RegDead, 32'h0000_0C20);
    reg_expect(RegDead, 32'h0820, "DEAD with 12 blocked epochs");
    reg_write(RegDead, 32'h0000_0345);
    reg_expect(RegDead, 32'h0345, "DEAD");

    // read-only and reserved writes change nothing
    reg_write(RegId, 32'h1234_5678);
    reg_expect(RegId, 32'h4C31_5046, "ID after a write");
    reg_write(RegStatus, 32'hFFFF_FFFF);
    reg_expect(RegStatus, 0, "STATUS after a write");
    reg_write(12'h018, 32'hFFFF_FFFF);
    reg_expect(12'h018, 0, "reserved 0x018 after a write");
    reg_write(RegLoads, 32'h55);
    reg_expect(RegLoads, 0, "LOADS after a write");

    // errors
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i], 3'b010, "read of an unmapped offset");
      expect_error(1, unmapped[i], 3'b010, "write of an unmapped offset");
    end
    expect_error(0, RegDegree, 3'b000, "byte read");
    expect_error(1, RegDegree, 3'b001, "halfword write");
    expect_error(1, RegDegree, 3'b000, "byte write");
    expect_error(0, 12'h00A, 3'b010, "unaligned read");
    expect_error(1, 12'h006, 3'b010, "unaligned write");
    reg_expect(RegDegree, 7, "DEGREE after refused writes");

    // counters count and clear
    model.write_epoch(100);
    sync_queued_epoch();
    model.write_degree(7);
    model.engine_enable = 5;
    for (int j = 0; j < 150; j++)
      push(noise_load(), make_load(make_pc(0, 3, 1), 48'h0005_0000_0000 + j * 64, KindCold));
    drain(20);
    counter_expect(RegLoads, model.loads, "LOADS");
    reg_expect(RegStatus, {27'd0, 4'(model.epoch_number), 1'b0}, "STATUS epoch number");
    reg_write(RegCounterClear, 32'h1);
    model.clear_counters();
    counter_expect(RegLoads, 0, "LOADS after clear");
    counter_expect(RegIssuedL1, 0, "ISSUED_L1 after clear");
  endtask

  // STREAM TRACKERS ON BOTH CHANNELS
  // Trackers are allocated and restarted below a tracker's old line, then trained upward, so
  // the direction held from before an allocation never decides the first hit.
  task automatic stream_on_lane(int lane, bit [35:0] pc, bit [47:0] page, int offset, int cycles);
    bench_load_t load = make_load(pc, page + 48'(offset) * 64, KindCold);
    if (lane == 0)
      push_group(load, no_load(), cycles);
    else
      push_group(no_load(), load, cycles);
  endtask

  task automatic run_stream();
    bit [35:0] pc [2];
    bit [47:0] page;
    pc[0] = make_pc(0, 60, 16'h6A01);
    pc[1] = make_pc(1, 61, 16'h6B02);
    set_ctrl(3'b001);
    set_epoch(1024);

    for (int lane = 0; lane < 2; lane++) begin
      // ascending and descending walks
      clear_counters();
      page = 48'h0000_8100_0000 + 48'(lane) * 48'h0001_0000;
      for (int offset = 0; offset < 10; offset++)
        stream_on_lane(lane, pc[lane], page, offset, 8);
      page += 48'h1000;
      for (int offset = 63; offset > 53; offset--)
        stream_on_lane(lane, pc[lane], page, offset, 8);
      close_phase($sformatf("stream walk %0d", lane));
      check_drop_counters($sformatf("stream walk %0d", lane));

      // restart below the last line
      clear_counters();
      page += 48'h1000;
      stream_on_lane(lane, pc[lane], page, 40, 8);
      stream_on_lane(lane, pc[lane], page, 41, 8);
      for (int offset = 10; offset < 16; offset++)
        stream_on_lane(lane, pc[lane], page, offset, 8);
      close_phase($sformatf("stream restart %0d", lane));
      check_drop_counters($sformatf("stream restart %0d", lane));

      // every tracker left high in its page, then new pages trained upward
      clear_counters();
      for (int t = 0; t < 16; t++)
        stream_on_lane(lane, pc[lane], page + 48'(t + 1) * 48'h1000, 60, 6);
      for (int t = 0; t < 4; t++)
        for (int offset = 2 + t; offset < 7 + t; offset++)
          stream_on_lane(lane, pc[lane], page + 48'(t + 20) * 48'h1000, offset, 8);
      close_phase($sformatf("stream reallocation %0d", lane));
      check_drop_counters($sformatf("stream reallocation %0d", lane));

      // A load every cycle reaches the tracker while its generator still emits the full window.
      clear_counters();
      page += 48'h0004_0000;
      for (int offset = 0; offset < 10; offset++)
        if (lane == 0)
          push(make_load(pc[lane], page + 48'(offset) * 64, KindCold), no_load());
        else
          push(no_load(), make_load(pc[lane], page + 48'(offset) * 64, KindCold));
      push_idle(20);
      close_phase($sformatf("stream back to back %0d", lane));
      if (model.busy_drops == 0)
        fail($sformatf("stream back to back %0d: model saw no busy generator", lane));
      check_drop_counters($sformatf("stream back to back %0d", lane));
    end

    for (int variant = 0; variant < 3; variant++)
      close_loads(variant);
  endtask

  // CLOSE LOADS TO A NEW PAGE
  // Lines 0 to 3 of a new page come on four cycles in a row, as two pairs of one PC, or from two
  // PCs of the two banks in one cycle. The page assertions of the stream and spatial units see
  // that only one tracker and one region are allocated. Fillers then replace the region, and the
  // PC that allocated it opens the page again, which must request every other line of the learned
  // pattern.
  task automatic close_loads(int variant);
    bit [35:0] pc_old = make_pc(0, 24 + variant, 16'h3C10 + variant);
    bit [35:0] pc_young = variant == 2 ? make_pc(1, 24 + variant, 16'h3C20 + variant) : pc_old;
    bit [35:0] pc_filler = make_pc(1, 30, 16'h3C30);
    bit [35:0] pc_clean = make_pc(1, 31, 16'h3C31);
    bit [47:0] page = 48'h0000_8800_0000 + 48'(variant) * 48'h0010_0000;
    string name = $sformatf("close loads %0d", variant);
    int start;
    bit [63:0] requested = '0;

    set_ctrl(3'b101);
    set_degree(3);
    quiet_boundary();
    case (variant)
      0: for (int line = 0; line < 4; line++)
           push(make_load(pc_old, page + 48'(line) * 64, KindDemand), no_load());
      default: for (int line = 0; line < 4; line += 2)
           push(make_load(pc_old, page + 48'(line) * 64, KindDemand),
                make_load(pc_young, page + 48'(line + 1) * 64, KindDemand));
    endcase
    push_idle(20);
    drain(40);

    // The stream lines of the page are used with no engine enabled, so the filter forgets them.
    set_ctrl(3'b000);
    for (int line = 0; line < 64; line++)
      if (ever_l1.exists(line_of(page + 48'(line) * 64)))
        push_group(make_load(pc_clean, page + 48'(line) * 64, KindDemand), no_load(), 4);
    drain(20);

    set_ctrl(3'b101);
    for (int r = 0; r < 16; r++)
      push_group(make_load(pc_filler, page + 48'h8_0000 + 48'(r) * 48'h1000 + 5 * 64, KindCold),
                 no_load(), 4);
    drain(20);
    start = l1_order.size();
    push_group(make_load(pc_young, page, KindCold), no_load(), 4);
    close_phase(name);
    for (int i = start; i < l1_order.size(); i++)
      if (l1_order[i][41:6] == page[47:12])
        requested[l1_order[i][5:0]] = 1;
    if (requested != 64'b1110)
      fail($sformatf("%s: page opened again requested lines %b, expected lines 1 to 3", name,
                     requested));
    check_drop_counters(name);
  endtask

  // ACCURACY THROUGH THE COALESCING BUFFER
  // Crosses an epoch boundary with only uncacheable loads, so no training slot falls near it.
  task automatic quiet_boundary();
    int ahead;
    drain(20);
    ahead = loads_ahead_to_boundary();
    push_noise(ahead);
    push_idle(6);
  endtask

  task automatic run_accuracy();
    bit [35:0] pc_owner = make_pc(0, 40, 16'h4A01);
    bit [35:0] pc_reader = make_pc(1, 41, 16'h4B02);
    bit [35:0] pc_region = make_pc(1, 50, 16'h5C03);
    bit [35:0] pc_other = make_pc(0, 51, 16'h5D04);
    bit [47:0] base = 48'h0000_9100_0000;
    bit [47:0] page = 48'h0000_9200_0000;
    bit [35:0] pc_spatial = make_pc(0, 44, 16'h4C05);
    bit [35:0] pc_spatial_filler = make_pc(1, 52, 16'h5E06);
    bit [35:0] pc_spatial_reader = make_pc(1, 53, 16'h5F07);
    bit [47:0] spatial_page = 48'h0000_9400_0000;
    int spatial_lines [6] = '{0, 4, 8, 12, 16, 20};

    // The owner's window is issued and then confirmed by another PC while the owner is idle,
    // so every increment reaches its counters through the buffer.
    set_ctrl(3'b010);
    set_epoch(64);
    clear_counters();
    for (int k = 0; k < 4; k++)
      push_group(make_load(pc_owner, base + 48'(k) * 256, KindCold), no_load(), 10);
    drain(20);
    for (int k = 4; k < 7; k++)
      push_group(no_load(), make_load(pc_reader, base + 48'(k) * 256, KindDemand), 10);
    quiet_boundary();
    for (int k = 4; k < 8; k++)
      push_group(make_load(pc_owner, base + 48'(k) * 256, KindCold), no_load(), 10);
    close_phase("buffered accuracy");
    if (model.state_kind(pc_owner, EngineStride) != StateAggressive)
      fail("buffered accuracy: model did not promote the owner, so the case is not exercised");
    check_drop_counters("buffered accuracy");

    // An engine that issued nothing in an epoch keeps its state at the evaluation.
    set_ctrl(3'b100);
    clear_counters();
    quiet_boundary();
    push_group(no_load(), make_load(pc_region, page + 5 * 64, KindCold), 8);
    push_group(no_load(), make_load(pc_region, page + 9 * 64, KindCold), 8);
    quiet_boundary();
    push_group(no_load(), make_load(pc_region, page + 12 * 64, KindCold), 8);
    for (int r = 0; r < 16; r++)
      push_group(make_load(pc_other, page + 48'(r + 1) * 48'h1000, KindCold), no_load(), 6);
    quiet_boundary();
    push_group(no_load(), make_load(pc_region, page + 48'h0002_0000 + 5 * 64, KindCold), 12);
    close_phase("idle engine");
    if (model.state_kind(pc_region, EngineSpatial) != StateUnidentified
        || !ever_l1.exists(line_of(page + 48'h0002_0000 + 9 * 64)))
      fail("idle engine: the spatial trigger of the idle PC is not exercised");
    check_drop_counters("idle engine");

    // A spatial owner's window is confirmed by another PC while the owner is idle, so the
    // confirmations reach it through the buffer. Every line of the window is in filter bank 0.
    set_degree(4);
    clear_counters();
    quiet_boundary();
    foreach (spatial_lines[i])
      push_group(make_load(pc_spatial, spatial_page + 48'(spatial_lines[i]) * 64, KindCold),
                 no_load(), 6);
    for (int r = 0; r < 16; r++)
      push_group(no_load(), make_load(pc_spatial_filler, page + 48'h0004_0000 + 48'(r) * 48'h1000
                                      + 5 * 64, KindCold), 6);
    push_group(make_load(pc_spatial, spatial_page + 48'h0001_0000, KindCold), no_load(), 12);
    for (int i = 1; i < 5; i++)
      push_group(no_load(), make_load(pc_spatial_reader, spatial_page + 48'h0001_0000
                                      + 48'(spatial_lines[i]) * 64, KindDemand), 12);
    quiet_boundary();
    push_group(make_load(pc_spatial, spatial_page + 48'h0002_0000, KindCold), no_load(), 12);
    close_phase("buffered spatial accuracy");
    if (!ever_l2.exists(line_of(spatial_page + 48'h0002_0000 + 20 * 64)))
      fail("buffered spatial accuracy: the owner was not promoted");
    check_drop_counters("buffered spatial accuracy");

    // Five cycles of two credits: the first six owners fill the buffer, the slot then drains one
    // entry a cycle, and the last pair finds it full. One of owners 2 and 3 is evicted and one of
    // owners 8 and 9 finds no entry.
    strict = 0;
    for (int bank = 0; bank < 2; bank++)
      buffer_eviction(bank, bank, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9}, '{0, 1, 2, 3, 0, 1, 2, 3, 0, 1},
                      '{0, 1, 4, 5, 6, 7}, '{2, 3, 8, 9}, 1, 1);

    // A gap of two cycles, then four more pairs, so that later evictions take entries written in
    // the same cycle as a free entry was taken.
    buffer_eviction(2, 1, '{0, 1, 2, 3, 4, 5, -1, -1, -1, -1, 6, 7, 8, 9, 10, 11, 12, 13},
                    '{2, 1, 1, 3, 1, 0, 2, 0, 2, 0, 3, 1, 0, 2}, '{0, 1, 8, 9, 12, 13},
                    '{2, 3, 4, 5, 6, 7, 10, 11}, 1, 4);

    for (int bank = 0; bank < 2; bank++)
      buffer_drain(bank, bank);
    for (int bank = 0; bank < 2; bank++)
      buffer_sweep(bank);

    // stride issue behind a full buffer
    for (int lead = 0; lead < 10; lead++)
      buffer_issue_engine(lead, lead);

    steady_bank();
  endtask

  // STEADY TRAFFIC IN ONE BANK
  // Sixteen stride PCs of bank 0 train in turn, one a cycle, across five epoch boundaries with no
  // idle slot in the bank, so the coalescing buffer stays under pressure. Each trigger of an
  // established PC issues one new line, and the PC's next load uses it. Every PC must be evaluated
  // in its first slot of each epoch, so its first pf_l2 request at each level comes in the epoch
  // that the promotion opens. Buffer losses are lawful here and can take either count, so PB is
  // lowered and DB set to 0 to keep every decision clear of them. A spacer PC that never triggers
  // takes the slots next to each boundary, where the evaluating epoch of a slot is left open.
  //
  // The order moves on by four PCs every round. In a fixed order the buffer evicts the entry of
  // one PC in every round, which the buffer rules allow, and that PC loses every count of an epoch.
  //
  // Halfway through the fourth epoch the PC at index 25 stops and a PC of the same index and
  // another tag takes its turns. None of its lines is ever used, so it must stay unidentified
  // whether or not its slots replace the old entry.
  task automatic steady_bank();
    bit [35:0] pcs [16];
    bit [47:0] bases [16];
    int steps [17];
    bit [35:0] pc_spacer = make_pc(0, 60, 16'h8EFF);
    bit [35:0] pc_alias = make_pc(0, 25, 16'h8E55);
    bit [47:0] alias_base = 48'h0000_E000_0000 + 48'h40_0000 + 5 * 48'h840 + 48'h400;
    bit [31:0] scatter = 32'h0BAD_5EED;
    int boundaries = 5;
    int alias_from = 3 * 256 + 128;
    int turn = 0;
    longint start;
    longint drops;
    longint issued_l1;
    longint issued_l2;
    longint confirmed;

    // Each PC strides by four lines, so all its lines stay in one filter bank, and PC p uses bank
    // p mod 4. Then the lookups of one cycle (a credit and the two candidates of slots two cycles
    // older) never meet in one bank but for the L1 and L2 candidates of one trigger, and the L2
    // queue runs one cycle behind at every level.
    for (int p = 0; p < 16; p++) begin
      pcs[p] = make_pc(0, 20 + p, 16'h8E00 + p);
      bases[p] = 48'h0000_E000_0000 + 48'(p) * 48'h4_0840;
    end
    steps = '{default: 0};
    drain(40);
    clear_expectations();
    strict = 1;
    set_ctrl(3'b010);
    set_degree(1);
    set_threshold(64, 0);
    set_epoch(256);
    quiet_boundary();
    drain(2);
    clear_counters();
    start = model.epochs_total;

    for (int j = 0; j < boundaries * 256 + 128; j++) begin
      int position = queued_epoch_loads;
      if (position >= 253 || position < 3) begin
        scatter = scatter * 32'd1103515245 + 32'd12345;
        push(make_load(pc_spacer, 48'h0000_EF00_0000 + 48'(scatter[27:10]) * 64, KindRaw),
             no_load());
      end else begin
        int p = (turn + 4 * (turn / 16)) % 16;
        if (p == 5 && j >= alias_from)
          push(make_load(pc_alias, alias_base + 48'(steps[16]++) * 256, KindCold), no_load());
        else
          push(make_load(pcs[p], bases[p] + 48'(steps[p]++) * 256, KindDemand), no_load());
        turn++;
      end
    end
    close_phase("steady bank");
    check_drop_counters("steady bank");

    // promotion at every boundary
    for (int p = 0; p < 16; p++) begin
      longint first_seen [6] = '{-1, -1, -1, -1, -1, -1};
      bit [41:0] low = line_of(bases[p]);
      bit [41:0] high = line_of(bases[p]) + 42'(4 * steps[p] + 40);
      foreach (l2_first_level[line])
        if (line >= low && line <= high
            && (first_seen[l2_first_level[line]] < 0
                || l2_first_epoch[line] < first_seen[l2_first_level[line]]))
          first_seen[l2_first_level[line]] = l2_first_epoch[line];
      for (int level = 1; level <= (p == 5 ? 3 : boundaries); level++)
        if (first_seen[level] != start + level)
          fail($sformatf("steady bank: PC %0d sent its first pf_l2 request at level field %0d in epoch %0d, expected %0d",
                         p, level, first_seen[level] < 0 ? -1 : first_seen[level] - start, level));
    end

    // the alias keeps nothing of the old entry
    if (lines_in_range(line_of(alias_base), line_of(alias_base) + 42'(4 * steps[16] + 40), 0) == 0)
      fail("steady bank: the alias PC never issued, so the case is not exercised");
    if (lines_in_range(line_of(alias_base), line_of(alias_base) + 42'(4 * steps[16] + 40), 1) != 0)
      fail("steady bank: the alias PC was promoted on counts it did not earn");

    // A loss needs an increment, and a bank counts at most one loss a cycle.
    read_counter(RegBufferDrops, drops);
    read_counter(RegIssuedL1, issued_l1);
    read_counter(RegIssuedL2, issued_l2);
    read_counter(RegConfirmed, confirmed);
    $display("steady bank: %0d buffer drop cycles, %0d and %0d requests, %0d confirmed", drops,
             issued_l1, issued_l2, confirmed);
    if (drops > boundaries * 256 + 128 + 60 || drops > issued_l1 + issued_l2 + confirmed)
      fail($sformatf("steady bank: BUFFER_DROPS reads %0d, more than the traffic allows", drops));
  endtask

  // ISSUE BEHIND A FULL BUFFER
  // A stride-aggressive PC issues into L2 while confirmations of six other PCs fill the buffer,
  // with its load placed at a given cycle of the credit sequence. Its spatial engine has issued
  // nothing, so the evaluation that follows must leave it unidentified and able to trigger.
  task automatic buffer_issue_engine(int series, int lead);
    bit [35:0] pc_target = make_pc(0, 100 + series, 16'h7C00 + series);
    bit [35:0] pc_reader = make_pc(1, 100 + series, 16'h7C40 + series);
    bit [35:0] pc_credit = make_pc(0, 91, 16'h7C80 + series);
    bit [35:0] pc_filler = make_pc(1, 115, 16'h7CC0 + series);
    bit [47:0] area = 48'h0000_C000_0000 + 48'(series) * 48'h0100_0000;
    bit [47:0] target_base = area + 48'h0031_0000 + 48'h2000 + 2 * 64;
    bit [47:0] region = area + 48'h0080_0000;
    bit [35:0] owner [6];
    bit [47:0] owner_base [6];
    int stride = 256;
    bench_cycle_t cycles [$];
    bench_cycle_t entry;

    for (int i = 0; i < 6; i++) begin
      owner[i] = make_pc(0, 104 + series + i, 16'h7D00 + 8 * series + i);
      owner_base[i] = area + 48'((i + 1) * (i + 1)) * 48'h8000 + 48'(i / 4) * 48'h2000 + 48'(i % 4) * 64;
    end

    // Spatial pattern of lines 5 and 9
    set_ctrl(3'b100);
    set_degree(2);
    set_threshold(100, 64);
    set_epoch(256);
    quiet_boundary();
    push_group(make_load(pc_target, region + 5 * 64, KindCold), no_load(), 8);
    push_group(make_load(pc_target, region + 9 * 64, KindCold), no_load(), 8);
    for (int r = 0; r < 16; r++)
      push_group(no_load(), make_load(pc_filler, region + 48'h0004_0000 + 48'(r) * 48'h1000, KindCold), 6);
    drain(20);

    // Stride windows, and a confirmation for the target only
    set_ctrl(3'b010);
    quiet_boundary();
    for (int k = 0; k < 4; k++) begin
      push_group(make_load(pc_target, target_base + 48'(k * stride), KindCold), no_load(), 10);
      for (int i = 0; i < 6; i++)
        push_group(make_load(owner[i], owner_base[i] + 48'(k * stride), KindCold), no_load(), 10);
    end
    push_idle(30);
    drain(20);
    push_group(no_load(), make_load(pc_reader, target_base + 48'(4 * stride), KindDemand), 10);
    drain(20);
    quiet_boundary();
    push_group(make_load(pc_target, target_base + 48'(4 * stride), KindCold), no_load(), 10);
    drain(40);
    if (!ever_l2.exists(line_of(target_base + 48'(7 * stride))))
      fail("issue behind a full buffer: the target PC was not promoted");

    // Credits fill six entries while the target issues its next L2 line
    for (int j = 0; j < 4; j++) begin
      entry.lane[0] = make_load(pc_credit, area + 48'h0090_0000 + 48'(j * (j + 3)) * 48'h1040, KindRaw);
      entry.lane[1] = make_load(pc_credit, area + 48'h0090_0000 + 48'(j * (j + 5) + 1) * 48'h2080, KindRaw);
      cycles.push_back(entry);
    end
    for (int i = 0; i < 6; i += 2) begin
      entry.lane[0] = make_load(pc_credit, owner_base[i] + 48'(4 * stride), KindDemand);
      entry.lane[1] = make_load(pc_credit, owner_base[i + 1] + 48'(4 * stride), KindDemand);
      cycles.push_back(entry);
    end
    for (int j = 0; j < 10; j++) begin
      entry.lane[0] = make_load(pc_credit, area + 48'h00A0_0000 + 48'(j * (j + 7)) * 48'h1100, KindRaw);
      entry.lane[1] = make_load(pc_credit, area + 48'h00A0_0000 + 48'(j * (j + 9) + 3) * 48'h2200, KindRaw);
      cycles.push_back(entry);
    end
    entry.lane[0] = make_load(pc_target, target_base + 48'(5 * stride), KindCold);
    entry.lane[1] = no_load();
    cycles.insert(lead, entry);
    foreach (cycles[c])
      push(cycles[c].lane[0], cycles[c].lane[1]);
    drain(40);
    if (!ever_l2.exists(line_of(target_base + 48'(8 * stride))))
      fail("issue behind a full buffer: the target PC did not issue into L2");

    // Evaluation with spatial issued at zero
    quiet_boundary();
    push_group(make_load(pc_target, target_base + 48'(6 * stride), KindCold), no_load(), 10);
    drain(20);
    set_ctrl(3'b100);
    push_group(make_load(pc_target, region + 48'h0002_0000 + 5 * 64, KindCold), no_load(), 10);
    drain(40);
    if (!ever_l1.exists(line_of(region + 48'h0002_0000 + 9 * 64)))
      fail($sformatf("issue behind a full buffer: spatial engine of the stride PC blocked (lead %0d)", lead));
  endtask

  // BUFFER EVICTION
  // Owners each issue a two-line window and go idle. One PC of the same bank then credits one
  // line of each owner, a pair a cycle as the plan lists them, while it trains every cycle, so no
  // idle slot drains the buffer and the later credits meet a full buffer. Which of two entries
  // written in one cycle is older is free, so the plan lists the owners that keep their
  // confirmation under every order, and pairs of which exactly one keeps it. Every other owner
  // loses its confirmation.
  task automatic buffer_eviction(int series, int bank, int plan [$], int filter_bank [$],
                                 int keep [$], int either [$], int drops_low, int drops_high);
    int owners = filter_bank.size();
    bit [35:0] owner [$];
    bit [47:0] base [$];
    bit [35:0] pc_credit = make_pc(bank, 90, 16'h7900 + series);
    longint drops;
    int stride = 256;
    int block [4] = '{0, 0, 0, 0};
    bit expected [$];
    bit near [$];
    bit far [$];

    // Owners of one filter bank use separate index blocks, so no window line evicts another.
    for (int i = 0; i < owners; i++) begin
      owner.push_back(make_pc(bank, 70 + i, 16'h7100 + 32 * series + i));
      base.push_back(48'h0000_A000_0000 + 48'(series) * 48'h0100_0000 + 48'(i * i) * 48'h8000
                     + 48'(block[filter_bank[i]]) * 48'h2000 + 48'(filter_bank[i]) * 64);
      block[filter_bank[i]]++;
    end
    set_ctrl(3'b010);
    set_degree(2);
    set_threshold(100, 64);
    set_epoch(256);
    quiet_boundary();
    for (int i = 0; i < owners; i++)
      for (int k = 0; k < 4; k++)
        push_group(make_load(owner[i], base[i] + 48'(k * stride), KindCold), no_load(), 10);
    push_idle(30);
    drain(20);
    for (int i = 0; i < owners; i++)
      if (!ever_l1.exists(line_of(base[i] + 48'(4 * stride))))
        fail($sformatf("buffer eviction: owner %0d never issued its window", i));
    clear_counters();

    // The credit phase starts an epoch and stays in it. The first slot of a PC in an epoch keeps
    // its accuracy read, so a boundary inside the phase would change which entries drain.
    quiet_boundary();

    // The credit loads of a cycle are one pair of the crediting PC, and hit loads fill the gaps.
    for (int j = 0; j < 4; j++)
      push(make_load(pc_credit, 48'h0000_B000_0000 + 48'(j * (j + 3)) * 48'h1040, KindRaw),
           make_load(pc_credit, 48'h0000_B000_0000 + 48'(j * (j + 5) + 1) * 48'h2080, KindRaw));
    for (int j = 0; j < plan.size(); j += 2) begin
      if (plan[j] < 0)
        push(make_load(pc_credit, 48'h0000_B400_0000 + 48'(j * (j + 3)) * 48'h1180, KindRaw),
             make_load(pc_credit, 48'h0000_B400_0000 + 48'(j * (j + 7) + 5) * 48'h2300, KindRaw));
      else
        push(make_load(pc_credit, base[plan[j]] + 48'(4 * stride), KindDemand),
             make_load(pc_credit, base[plan[j + 1]] + 48'(4 * stride), KindDemand));
    end
    for (int j = 0; j < 10; j++)
      push(make_load(pc_credit, 48'h0000_B800_0000 + 48'(j * (j + 7)) * 48'h1100, KindRaw),
           make_load(pc_credit, 48'h0000_B800_0000 + 48'(j * (j + 9) + 3) * 48'h2200, KindRaw));
    drain(40);
    read_counter(RegBufferDrops, drops);
    counter_expect(RegConfirmed, owners, "buffer eviction CONFIRMED");
    if (drops < drops_low || drops > drops_high)
      fail($sformatf("buffer eviction: BUFFER_DROPS reads %0d, expected %0d to %0d", drops, drops_low,
                     drops_high));

    // An owner with its confirmation is promoted, and one that lost it is blocked.
    quiet_boundary();
    for (int i = 0; i < owners; i++)
      push_group(make_load(owner[i], base[i] + 48'(4 * stride), KindCold), no_load(), 10);
    drain(40);
    for (int i = 0; i < owners; i++) begin
      near.push_back(ever_l1.exists(line_of(base[i] + 48'(6 * stride))));
      far.push_back(ever_l2.exists(line_of(base[i] + 48'(7 * stride))));
      if (near[i] != far[i])
        fail($sformatf("buffer eviction: owner %0d neither blocked nor promoted (L1 %0d, L2 %0d)", i,
                       near[i], far[i]));
      expected.push_back(0);
    end
    foreach (keep[i])
      expected[keep[i]] = 1;
    for (int i = 0; i < either.size(); i += 2) begin
      if (far[either[i]] == far[either[i + 1]])
        fail($sformatf("buffer eviction: owners %0d and %0d promoted as %0d and %0d, expected exactly one",
                       either[i], either[i + 1], far[either[i]], far[either[i + 1]]));
      expected[either[i]] = far[either[i]];
      expected[either[i + 1]] = far[either[i + 1]];
    end
    for (int i = 0; i < owners; i++)
      if (far[i] != expected[i])
        fail($sformatf("buffer eviction: owner %0d %s its confirmation", i, far[i] ? "kept" : "lost"));

    // A further epoch with issues and no confirmations blocks every owner.
    for (int k = 5; k < 7; k++)
      for (int i = 0; i < owners; i++)
        push_group(make_load(owner[i], base[i] + 48'(k * stride), KindCold), no_load(), 10);
    quiet_boundary();
    for (int i = 0; i < owners; i++)
      push_group(make_load(owner[i], base[i] + 48'(7 * stride), KindCold), no_load(), 10);
    drain(40);
    for (int i = 0; i < owners; i++)
      if (ever_l1.exists(line_of(base[i] + 48'(9 * stride)))
          || ever_l2.exists(line_of(base[i] + 48'(10 * stride))))
        fail($sformatf("buffer eviction: owner %0d not blocked after an epoch with no confirmation", i));
  endtask

  // BUFFER DRAIN UNDER STEADY TRAFFIC
  // One PC of the bank trains every cycle after its first slot of the epoch, and it credits one
  // line of another owner a cycle. Once six entries are buffered, each of its slots gives its
  // accuracy read to the oldest entry, so the buffer never fills and no confirmation is lost.
  task automatic buffer_drain(int series, int bank);
    int owners = 14;
    int stride = 256;
    bit [35:0] owner [$];
    bit [47:0] base [$];
    bit [35:0] pc_credit = make_pc(bank, 92, 16'h7600 + series);
    int block [4] = '{0, 0, 0, 0};
    longint drops;

    // owner windows
    for (int i = 0; i < owners; i++) begin
      owner.push_back(make_pc(bank, 70 + i, 16'h7400 + 32 * series + i));
      base.push_back(48'h0000_D000_0000 + 48'(series) * 48'h0100_0000 + 48'(i * i) * 48'h8000
                     + 48'(block[i % 4]) * 48'h2000 + 48'(i % 4) * 64);
      block[i % 4]++;
    end
    set_ctrl(3'b010);
    set_degree(2);
    set_threshold(100, 64);
    set_epoch(256);
    quiet_boundary();
    for (int i = 0; i < owners; i++)
      for (int k = 0; k < 4; k++)
        push_group(make_load(owner[i], base[i] + 48'(k * stride), KindCold), no_load(), 10);
    push_idle(30);
    drain(20);
    for (int i = 0; i < owners; i++)
      if (!ever_l1.exists(line_of(base[i] + 48'(4 * stride))))
        fail($sformatf("buffer drain: owner %0d never issued its window", i));
    clear_counters();

    // credits, one a cycle
    quiet_boundary();
    for (int j = 0; j < 4; j++)
      push(make_load(pc_credit, 48'h0000_DF00_0000 + 48'(series) * 48'h10_0000
                     + 48'(j * (j + 3)) * 48'h1040, KindRaw), no_load());
    for (int i = 0; i < owners; i++)
      push(make_load(pc_credit, base[i] + 48'(4 * stride), KindDemand), no_load());
    for (int j = 0; j < 10; j++)
      push(make_load(pc_credit, 48'h0000_DF80_0000 + 48'(series) * 48'h10_0000
                     + 48'(j * (j + 7)) * 48'h1100, KindRaw), no_load());
    drain(40);
    read_counter(RegBufferDrops, drops);
    counter_expect(RegConfirmed, owners, "buffer drain CONFIRMED");
    if (drops != 0)
      fail($sformatf("buffer drain: bank %0d BUFFER_DROPS reads %0d with one increment a cycle, expected 0",
                     bank, drops));

    // every owner promoted
    quiet_boundary();
    for (int i = 0; i < owners; i++)
      push_group(make_load(owner[i], base[i] + 48'(4 * stride), KindCold), no_load(), 10);
    drain(40);
    for (int i = 0; i < owners; i++)
      if (!ever_l2.exists(line_of(base[i] + 48'(7 * stride))))
        fail($sformatf("buffer drain: bank %0d owner %0d lost its confirmation and was not promoted",
                       bank, i));
  endtask

  // FORCED DRAIN AT EVERY INDEX
  // A stride PC at each of the 128 indices of the bank issues one new L1 line per slot, and the
  // issued increment for its index reaches the buffer after the slot. The first sweep of the
  // epoch leaves an idle cycle after each load, so the idle slots drain the buffer while the
  // entries become current. In the later sweeps one slot a cycle gives its read to the oldest
  // entry, which just keeps up with the arrivals. An entry whose flag is lost misses one drain in
  // every sweep, and after a few sweeps the buffer overflows.
  task automatic buffer_sweep(int bank);
    int sweeps = 6;
    int stride = 256;
    int steps = 4;
    bit [35:0] pcs [128];
    bit [47:0] bases [128];
    longint drops;
    longint issued;

    // Each PC keeps its lines in one page and in filter bank p mod 4.
    for (int p = 0; p < 128; p++) begin
      pcs[p] = make_pc(bank, p, 16'h9000 + 16'(bank) * 16'h0100 + 16'(p));
      bases[p] = 48'h0000_5800_0000 + 48'(bank) * 48'h0100_0000 + 48'(p) * 48'h1_0000 + 48'(p % 4) * 64;
    end
    drain(40);
    set_ctrl(3'b010);
    set_degree(1);
    // PB 255 and DB 0 keep every PC unidentified and never blocked. The sweeps must fit in one
    // epoch, because an epoch end clears every flag.
    set_threshold(255, 0);
    set_epoch(1024);

    // strides established in the previous epoch
    quiet_boundary();
    for (int k = 0; k < steps; k++)
      for (int p = 0; p < 128; p++)
        push(make_load(pcs[p], bases[p] + 48'(k * stride), KindCold), no_load());
    push_idle(30);
    drain(20);
    clear_counters();

    // entries made current, with idle slots between
    quiet_boundary();
    for (int p = 0; p < 128; p++) begin
      push(make_load(pcs[p], bases[p] + 48'(steps * stride), KindCold), no_load());
      push_idle(1);
    end

    // one slot a cycle, each index in turn
    for (int s = 1; s <= sweeps; s++)
      for (int p = 0; p < 128; p++)
        push(make_load(pcs[p], bases[p] + 48'((steps + s) * stride), KindCold), no_load());
    push_idle(30);
    drain(20);

    read_counter(RegIssuedL1, issued);
    if (issued != 128 * (sweeps + 1))
      fail($sformatf("buffer sweep: bank %0d ISSUED_L1 reads %0d, expected %0d, so the buffer was not loaded",
                     bank, issued, 128 * (sweeps + 1)));
    read_counter(RegBufferDrops, drops);
    if (drops != 0)
      fail($sformatf("buffer sweep: bank %0d BUFFER_DROPS reads %0d, expected 0 with every entry current",
                     bank, drops));
  endtask

  // SUSTAINED WORKLOAD
  task automatic run_workload();
    bit [35:0] stride_pc [8];
    bit [47:0] stride_base [8];
    int stride_step [8] = '{256, 320, -256, 512, 128, -448, 1024, 192};
    int stride_k [8];
    bit [35:0] stream_pc [4];
    int stream_k [4];
    bit [35:0] spatial_pc [4];
    int spatial_k [4];
    int spatial_offsets [6] = '{0, 5, 12, 40, 41, 63};
    int cycles_driven = 6000;
    longint first_cycle;
    longint last_cycle;
    longint loads;
    longint confirmed;
    longint credit_drops;
    longint duplicates;
    longint busy_drops;
    longint queue_l1;
    longint queue_l2;
    longint buffer_drops;
    longint pattern_drops;
    real per_cycle;

    for (int i = 0; i < 8; i++) begin
      stride_pc[i] = make_pc(i % 2, 8 + i, 16'h1200 + i);
      stride_base[i] = 48'h0010_0000_0000 + 48'(i) * 48'h0100_0000;
      stride_k[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      stream_pc[i] = make_pc(i % 2, 40 + i, 16'h3400 + i);
      stream_k[i] = 0;
      spatial_pc[i] = make_pc((i + 1) % 2, 60 + i, 16'h5600 + i);
      spatial_k[i] = 0;
    end
    foreach (filter_shadow[bank, index])
      filter_shadow[bank][index] = '{default: 0};
    clear_counters();
    strict = 0;
    property_on = 1;
    ready_random = 1;
    ready_low_percent = 5;
    for (int j = 0; j < cycles_driven; j++) begin
      bench_load_t lanes [2];
      for (int lane = 0; lane < 2; lane++) begin
        int pick = $urandom_range(99);
        if (pick < 40) begin
          int i = $urandom_range(7);
          lanes[lane] = make_load(stride_pc[i], stride_base[i] + 48'((stride_k[i]++) * stride_step[i]),
                                  KindDemand);
        end else if (pick < 60) begin
          int i = $urandom_range(3);
          lanes[lane] = make_load(stream_pc[i], 48'h0020_0000_0000 + 48'(i) * 48'h0100_0000
                                  + (stream_k[i]++) * 64, KindDemand);
        end else if (pick < 80) begin
          int i = $urandom_range(3);
          int visit = spatial_k[i] / 6;
          lanes[lane] = make_load(spatial_pc[i], 48'h0030_0000_0000 + 48'(i) * 48'h0100_0000
                                  + visit * 4096 + spatial_offsets[spatial_k[i] % 6] * 64, KindDemand);
          spatial_k[i]++;
        end else begin
          bit [5:0] status = 6'($urandom_range(63)) & 6'b111001;
          lanes[lane] = make_load(36'($urandom()) ^ {4'($urandom_range(15)), 32'h0},
                                  {16'h0040, 32'($urandom())} & 48'hFFFF_FFFF_FFF8, KindRaw,
                                  status);
        end
      end
      push(lanes[0], lanes[1]);
    end

    // cycles counted from the first loaded edge to the last
    while (drive_queue.size() == cycles_driven)
      @(posedge core_clk);
    first_cycle = cycle;
    while (drive_queue.size() > 0)
      @(posedge core_clk);
    last_cycle = last_drive_cycle;
    core_cycles(100);
    ready_random = 0;
    drain(100);
    property_on = 0;

    read_counter(RegLoads, loads);
    per_cycle = real'(loads) / real'(last_cycle - first_cycle + 1);
    $display("workload: %0d loads in %0d cycles, %0d and %0d requests, %0d implausible, %0d repeated",
             loads, last_cycle - first_cycle + 1, accepted_l1, accepted_l2, implausible, repeated);
    $display("FIGURE loads_per_cycle %0.3f", per_cycle);
    if (loads != 2 * cycles_driven || last_cycle - first_cycle + 1 != cycles_driven)
      fail("workload: the block did not take two loads every cycle");
    check_common_counters("workload");

    read_counter(RegConfirmed, confirmed);
    read_counter(RegCreditDrops, credit_drops);
    read_counter(RegDuplicates, duplicates);
    read_counter(RegBusyDrops, busy_drops);
    read_counter(RegQueueDropsL1, queue_l1);
    read_counter(RegQueueDropsL2, queue_l2);
    read_counter(RegBufferDrops, buffer_drops);
    read_counter(RegPatternDrops, pattern_drops);
    $display("workload counters: confirmed %0d, duplicates %0d, busy %0d, queue %0d and %0d, buffer %0d, credit %0d, pattern %0d",
             confirmed, duplicates, busy_drops, queue_l1, queue_l2, buffer_drops, credit_drops,
             pattern_drops);
    if (confirmed == 0 || confirmed > possible_credits())
      fail($sformatf("workload: CONFIRMED %0d, but %0d credits could find an issued line", confirmed,
                     possible_credits()));
    if (confirmed + credit_drops > model.credits_sent)
      fail("workload: more credits confirmed or dropped than were sent");
    if (buffer_drops > 2 * cycles_driven || credit_drops > 2 * cycles_driven
        || pattern_drops > 2 * cycles_driven || busy_drops > 7 * cycles_driven)
      fail("workload: a drop counter passed its largest rate");
    if (accepted_l1 == 0 || accepted_l2 == 0 || engine_seen[0] == 0 || engine_seen[1] == 0
        || engine_seen[2] == 0)
      fail("workload: some channel or engine never produced a request");
  endtask

  // CREDIT COLLISIONS AGAINST THE MODEL: DR-11
  // Owner A of bank 0 issues 65 lines and owner B of bank 1 issues 63, four lines apart and all in
  // filter bank 0, which they fill between them. A reader then credits two of their lines a cycle
  // for 64 cycles, A and B in the first cycle and then both lines of A or both of B in turn, so the
  // free order of two credits in one queue moves no count. The queue takes one credit a cycle, and
  // the model confirms 33 lines of A and 32 of B. With PB 132 and DB 128 one confirmation more
  // promotes either owner and one fewer blocks it, so the next load of each owner shows its
  // confirmed count: one request on pf_l1 at level field 0 and none on pf_l2.
  task automatic credit_counts();
    bit [35:0] pc_a = make_pc(0, 120, 16'hD0A0);
    bit [35:0] pc_b = make_pc(1, 120, 16'hD0B0);
    bit [35:0] pc_reader = make_pc(1, 121, 16'hD0C0);
    bit [47:0] base_a = 48'h0003_4000_0000;
    bit [47:0] base_b = 48'h0003_5000_0000 + 48'(65) * 256;
    int lines_a = 65;
    int lines_b = 63;
    int next_a = 4;
    int next_b = 4;

    drain(40);
    clear_expectations();
    strict = 1;
    model.queue_limits = 1;
    set_ctrl(3'b010);
    set_degree(1);
    set_threshold(132, 128);
    set_epoch(1024);
    quiet_boundary();

    // windows of one line, one owner a cycle
    for (int k = 0; k < lines_a + 3; k++) begin
      push(make_load(pc_a, base_a + 48'(k) * 256, KindRaw), no_load());
      if (k < lines_b + 3)
        push(no_load(), make_load(pc_b, base_b + 48'(k) * 256, KindRaw));
      else
        push_idle(1);
    end
    drain(40);
    if (model.issued_count[0][120][EngineStride] != lines_a
        || model.issued_count[1][120][EngineStride] != lines_b)
      fail("credit counts: the owners did not issue their lines in the model");

    set_ctrl(3'b000);
    clear_counters();
    push(make_load(pc_reader, base_a + 48'(next_a++) * 256 + 8, KindRaw, 6'b000010),
         make_load(pc_reader, base_b + 48'(next_b++) * 256 + 16, KindRaw, 6'b000010));
    for (int j = 1; j < 64; j++)
      if (j % 2 == 1) begin
        push(make_load(pc_reader, base_a + 48'(next_a) * 256 + 8, KindRaw, 6'b000010),
             make_load(pc_reader, base_a + 48'(next_a + 1) * 256 + 16, KindRaw, 6'b000100));
        next_a += 2;
      end else begin
        push(make_load(pc_reader, base_b + 48'(next_b) * 256 + 8, KindRaw, 6'b000100),
             make_load(pc_reader, base_b + 48'(next_b + 1) * 256 + 16, KindRaw, 6'b000010));
        next_b += 2;
      end
    drain(40);
    $display("credit counts: %0d and %0d confirmed in the model, %0d dropped",
             model.confirmed_count[0][120][EngineStride], model.confirmed_count[1][120][EngineStride],
             model.credit_drops);
    if (model.confirmed_count[0][120][EngineStride] != 33 || model.confirmed_count[1][120][EngineStride] != 32)
      fail("credit counts: the model does not hold 33 and 32 confirmations");
    counter_expect(RegConfirmed, model.confirmed, "credit counts CONFIRMED");
    counter_expect(RegCreditDrops, model.credit_drops, "credit counts CREDIT_DROPS");

    // the evaluation of each owner
    set_ctrl(3'b010);
    quiet_boundary();
    push_group(make_load(pc_a, base_a + 48'(lines_a + 3) * 256, KindRaw), no_load(), 8);
    push_group(no_load(), make_load(pc_b, base_b + 48'(lines_b + 3) * 256, KindRaw), 8);
    close_phase("credit counts");
    if (model.state_kind(pc_a, EngineStride) != StateUnidentified
        || model.state_kind(pc_b, EngineStride) != StateUnidentified)
      fail("credit counts: the model moved an owner, so the counts are not pinned");
    if (!ever_l1.exists(line_of(base_a + 48'(lines_a + 4) * 256))
        || !ever_l1.exists(line_of(base_b + 48'(lines_b + 4) * 256)))
      fail("credit counts: an owner sent no request after its evaluation");
    model.queue_limits = 0;
    set_threshold(192, 13);
  endtask

  // PATTERN WRITE COLLISIONS AGAINST THE MODEL: DR-11
  // Sixteen owners of bank 1 each leave a region with a pattern of its own. A PC of bank 0 then
  // opens two new regions a cycle for 64 cycles, which replaces two accumulators a cycle: the
  // owners' regions in the first eight cycles, into pattern bank 1, and its own one-line regions
  // after that, into pattern bank 0. A queue holds two patterns and writes one a cycle, so after
  // the first cycle of each bank one pattern of every pair is dropped. The model names the owners
  // whose pattern reaches the table, and the pairs that met at the last free place, of which
  // exactly one does. Each owner then opens a region again, and its requests must be exactly the
  // lines of its new pattern, or of the one that the table held before when its write was dropped.
  task automatic pattern_readback();
    bit [35:0] owner [16];
    bit [63:0] learned [16];
    bit [63:0] previous [16];
    bit [35:0] pc_pair = make_pc(0, 9, 16'h9A9A);
    bit [47:0] area = 48'h0000_8600_0000;
    bit        kept [16];
    bit        rival [16];
    int        logged = 0;
    int        present = 0;

    drain(40);
    clear_expectations();
    strict = 1;
    model.queue_limits = 1;
    set_ctrl(3'b100);
    set_degree(4);
    for (int r = 0; r < 16; r++) begin
      owner[r] = make_pc(1, 80 + r, 16'h8600 + r);
      learned[r] = (64'(1) << (3 + r)) | (64'(1) << 40) | 64'(1);
      previous[r] = model.pattern[1][80 + r];
      push_group(make_load(owner[r], area + 48'(r) * 4096, KindCold), no_load(), 4);
      push_group(make_load(owner[r], area + 48'(r) * 4096 + 48'(3 + r) * 64, KindCold), no_load(), 4);
      push_group(make_load(owner[r], area + 48'(r) * 4096 + 40 * 64, KindCold), no_load(), 4);
    end
    drain(40);
    clear_counters();
    model.pattern_log.delete();

    for (int j = 0; j < 64; j++)
      push(make_load(pc_pair, area + 48'h10_0000 + 48'(2 * j) * 4096, KindCold),
           make_load(pc_pair, area + 48'h10_0000 + 48'(2 * j + 1) * 4096, KindCold));
    close_phase("pattern collisions");
    counter_expect(RegPatternDrops, model.pattern_drops, "pattern collisions PATTERN_DROPS");
    foreach (model.pattern_log[i])
      if (model.pattern_log[i].bank == 1 && model.pattern_log[i].index >= 80
          && model.pattern_log[i].index < 96) begin
        int r = model.pattern_log[i].index - 80;
        logged++;
        kept[r] = model.pattern_log[i].kept;
        rival[r] = model.pattern_log[i].rival;
        if (model.pattern_log[i].bitmap != learned[r])
          fail($sformatf("pattern collisions: owner %0d evicted with bitmap %h in the model", r,
                         model.pattern_log[i].bitmap));
      end
    if (logged != 16 || model.pattern_drops != 62)
      fail($sformatf("pattern collisions: the model logged %0d owners and %0d drops, expected 16 and 62",
                     logged, model.pattern_drops));

    // Every owner opens a region again. The order of a rival pair is free, so the requests are
    // compared here and the model takes the pattern that each owner showed.
    strict = 0;
    for (int r = 0; r < 16; r++)
      push_group(make_load(owner[r], area + 48'h20_0000 + 48'(r) * 4096, KindCold), no_load(), 8);
    drain(60);
    for (int r = 0; r < 16; r += 2) begin
      bit [63:0] seen [2];
      bit        took [2];
      for (int i = 0; i < 2; i++) begin
        bit [47:0] region = area + 48'h20_0000 + 48'(r + i) * 4096;
        seen[i] = '0;
        for (int line = 1; line < 64; line++)
          if (ever_l1.exists(line_of(region + 48'(line) * 64)))
            seen[i][line] = 1;
        took[i] = seen[i] == (learned[r + i] & ~64'(1));
        if (!took[i] && seen[i] != (previous[r + i] & ~64'(1)))
          fail($sformatf("pattern collisions: owner %0d requested lines %h, its pattern %h or the old %h",
                         r + i, seen[i], learned[r + i] & ~64'(1), previous[r + i] & ~64'(1)));
        model.pattern[1][80 + r + i] = took[i] ? learned[r + i] : previous[r + i];
        present += int'(took[i]);
      end
      if (rival[r] && rival[r + 1]) begin
        if (took[0] == took[1])
          fail($sformatf("pattern collisions: owners %0d and %0d both %s their pattern, expected exactly one",
                         r, r + 1, took[0] ? "kept" : "lost"));
      end else begin
        for (int i = 0; i < 2; i++)
          if (took[i] != kept[r + i])
            fail($sformatf("pattern collisions: owner %0d %s its pattern, the model %s it", r + i,
                           took[i] ? "kept" : "lost", kept[r + i] ? "keeps" : "drops"));
      end
    end
    $display("pattern collisions against the model: %0d of 16 patterns read back, %0d pattern drops",
             present, model.pattern_drops);
    clear_expectations();
    model.queue_limits = 0;
    strict = 1;
  endtask

  // DROP COUNTERS AT THEIR LARGEST RATES: DR-12
  // CONFLICT_DROPS (one a cycle), CREDIT_DROPS and PATTERN_DROPS (one a cycle, the most that two
  // loads can cause) are driven by the DR-14 and DR-11 cases. The cases below drive the others.
  task automatic drop_rates();
    drain(40);
    clear_expectations();
    strict = 1;
    set_ctrl(3'b111);
    set_threshold(255, 0);
    set_epoch(1024);
    queue_drops_l1();
    queue_drops_l2();
    set_threshold(255, 0);
    set_epoch(1024);
    busy_drop_rate();
    buffer_drop_rate();
    set_threshold(192, 13);
    set_degree(3);
  endtask

  // Candidates that the model has made for one channel since the list was last cleared.
  function automatic int candidates_made(int channel);
    int count = 0;
    foreach (model.generated[c])
      if (model.generated[c].channel == channel)
        count++;
    return count;
  endfunction

  // THREE WRITES A CYCLE INTO A FULL L1 QUEUE
  // U strides three lines at a time inside one page, so each of its loads triggers the stream
  // engine (offset c) and the stride engine (c strides). R opens a region whose pattern lists ten
  // more lines. At degree 10 with every PC unidentified, the three engines each write one L1
  // candidate in each of ten cycles. PB 255 and DB 0 keep every PC unidentified. With pf_l1_ready
  // low, G first fills the output register, its skid register, the filter's S6 stage and the
  // sixteen queue entries. After the stall the three held requests leave first, then the sixteen
  // newest candidates.
  task automatic queue_drops_l1();
    bit [35:0] pc_u = make_pc(0, 122, 16'hF001);
    bit [35:0] pc_r = make_pc(1, 122, 16'hF002);
    bit [35:0] pc_g = make_pc(1, 123, 16'hF003);
    bit [35:0] pc_f = make_pc(0, 123, 16'hF004);
    bit [47:0] page_u = 48'h0007_1000_1000;
    bit [47:0] region_r = 48'h0007_2000_2000;
    bit [47:0] base_g = 48'h0007_3000_3000;
    longint    drops_before;
    longint    drops_after;
    longint    release_cycle;
    int        filled;
    int        written;
    int        start;
    bit [41:0] expected [$];

    set_degree(10);
    if (model.pattern[0][122] != 0 || model.pattern[1][123] != 0)
      fail("queue drops: U or G has a pattern, so its region would trigger");

    // R learns lines 0, 2, ..., 22 of a region, which sixteen regions of F then replace.
    for (int offset = 0; offset <= 22; offset += 2)
      push_group(make_load(pc_r, region_r + 48'(offset) * 64, KindRaw), no_load(), 4);
    for (int r = 0; r < 16; r++)
      push_group(make_load(pc_f, region_r + 48'h10_0000 + 48'(r) * 4096 + 5 * 64, KindRaw),
                 no_load(), 4);

    // U and G find their strides with ready high, full windows included
    for (int k = 0; k < 4; k++)
      push_group(make_load(pc_u, page_u + 48'(3 * k) * 64, KindRaw), no_load(), 14);
    for (int k = 0; k < 4; k++)
      push_group(no_load(), make_load(pc_g, base_g + 48'(k) * 320, KindRaw), 14);
    close_phase("queue drops setup");
    if (model.pattern[1][122] != 64'h0000_0000_0055_5555)
      fail($sformatf("queue drops: R learned pattern %h in the model", model.pattern[1][122]));

    // G writes twenty candidates behind a held output register, one more than the channel holds.
    strict = 0;
    model.generated.delete();
    start = l1_order.size();
    ready_force_low = 1;
    core_cycles(2);
    for (int k = 4; k < 24; k++)
      push(no_load(), make_load(pc_g, base_g + 48'(k) * 320, KindRaw));
    drain(30);
    filled = candidates_made(1);
    read_counter(RegQueueDropsL1, drops_before);
    if (filled != 20 || drops_before != filled - StallCapacity)
      fail($sformatf("queue drops: %0d candidates and %0d drops while filling, expected 20 and %0d",
                     filled, drops_before, 20 - StallCapacity));

    // ten cycles of three writes
    push(make_load(pc_u, page_u + 12 * 64, KindRaw),
         make_load(pc_r, region_r + 48'h20_0000, KindRaw));
    for (int k = 5; k < 14; k++)
      push(make_load(pc_u, page_u + 48'(3 * k) * 64, KindRaw), no_load());
    drain(30);
    written = candidates_made(1) - filled;
    read_counter(RegQueueDropsL1, drops_after);
    $display("queue drops L1: %0d candidates in ten cycles, QUEUE_DROPS_L1 advanced by %0d",
             written, drops_after - drops_before);
    if (written != 30)
      fail($sformatf("queue drops: the model wrote %0d L1 candidates in ten cycles, expected 30", written));
    if (drops_after - drops_before != written)
      fail($sformatf("queue drops: QUEUE_DROPS_L1 advanced by %0d for %0d candidates into a full queue",
                     drops_after - drops_before, written));

    // The held three leave first, then the sixteen newest candidates in port order.
    model.stall_survivors(1, expected);
    release_cycle = cycle;
    ready_force_low = 0;
    drain(60);
    begin
      int first_wrong = -1;
      for (int i = 0; i < expected.size() || start + i < l1_order.size(); i++)
        if (first_wrong < 0 && (i >= expected.size() || start + i >= l1_order.size()
                                || l1_order[start + i] != expected[i]))
          first_wrong = i;
      if (first_wrong >= 0)
        fail($sformatf("queue drops: after the stall released in cycle %0d, pf_l1 carried %0d requests, expected %0d (the three held, then the sixteen newest), first difference at request %0d: line %h, expected %h",
                       release_cycle, l1_order.size() - start, expected.size(), first_wrong,
                       start + first_wrong < l1_order.size() ? l1_order[start + first_wrong] : 42'h0,
                       first_wrong < expected.size() ? expected[first_wrong] : 42'h0));
    end
    counter_expect(RegIssuedL1, accepted_l1, "queue drops ISSUED_L1");

    // R sets the rest of its pattern in the region it opened, so that region writes the same
    // pattern back when it is replaced.
    for (int offset = 2; offset <= 22; offset += 2)
      push_group(no_load(), make_load(pc_r, region_r + 48'h20_0000 + 48'(offset) * 64, KindRaw), 4);
    drain(40);
    clear_expectations();
    strict = 1;
  endtask

  // THREE WRITES A CYCLE INTO A FULL L2 QUEUE
  // PB 0 promotes every engine that issued in an epoch, so seven short epochs take the stream and
  // stride engines of W, the stride engine of G and the spatial engine of R to level 4. At degree 1 each trigger of
  // W then writes an L1 and an L2 candidate on each of ports 0 and 1, and R's region lists one L1
  // line and then five L2 lines, one a cycle. With both ready inputs low and both queues full, the
  // L2 queue takes three writes in each of those five cycles. W opens a page of its own in every
  // epoch, and R sets every line of its pattern in each region it opens, so that an evicted region
  // writes the same pattern back.
  task automatic queue_drops_l2();
    bit [35:0] pc_w = make_pc(0, 125, 16'hF007);
    bit [35:0] pc_r = make_pc(1, 122, 16'hF002);
    bit [35:0] pc_g = make_pc(1, 126, 16'hF008);
    bit [47:0] page_w = 48'h0007_6000_6000;
    bit [47:0] region_r = 48'h0007_2000_2000 + 48'h40_0000;
    bit [47:0] base_g = 48'h0007_7000_7000;
    int        step_g = 0;
    longint    l1_start;
    longint    l2_start;
    longint    l1_before;
    longint    l1_after;
    longint    l2_before;
    longint    l2_after;
    int        l1_filled;
    int        l2_filled;

    set_ctrl(3'b111);
    set_degree(1);
    set_threshold(0, 0);
    set_epoch(64);
    for (int epoch = 0; epoch < 7; epoch++) begin
      quiet_boundary();
      for (int k = 0; k < 4; k++) begin
        push(make_load(pc_w, page_w + 48'(epoch) * 48'h8000 + 48'(3 * k) * 64, KindRaw), no_load());
        push_idle(8);
      end
      for (int offset = 0; offset <= 22; offset += 2) begin
        push(no_load(), make_load(pc_r, region_r + 48'(epoch) * 48'h8000 + 48'(offset) * 64, KindRaw));
        push_idle(8);
      end
      for (int k = 0; k < 3; k++) begin
        push(no_load(), make_load(pc_g, base_g + 48'(step_g++) * 320, KindRaw));
        push_idle(8);
      end
    end
    close_phase("L2 queue drops setup");
    if (model.state_level(pc_w, EngineStream) != 4 || model.state_level(pc_w, EngineStride) != 4
        || model.state_level(pc_r, EngineSpatial) != 4 || model.state_level(pc_g, EngineStride) != 4
        || model.state_kind(pc_r, EngineSpatial) != StateAggressive)
      fail("L2 queue drops: the model did not take the engines to level 4");

    // G fills both channels behind held output registers
    read_counter(RegQueueDropsL1, l1_start);
    read_counter(RegQueueDropsL2, l2_start);
    strict = 0;
    model.generated.delete();
    ready_force_low = 1;
    core_cycles(2);
    for (int k = 0; k < 20; k++)
      push(no_load(), make_load(pc_g, base_g + 48'(step_g++) * 320, KindRaw));
    drain(30);
    l1_filled = candidates_made(1);
    l2_filled = candidates_made(2);
    read_counter(RegQueueDropsL1, l1_before);
    read_counter(RegQueueDropsL2, l2_before);
    if (l1_filled <= StallCapacity || l2_filled <= StallCapacity)
      fail($sformatf("L2 queue drops: %0d and %0d candidates while filling, expected %0d or more each",
                     l1_filled, l2_filled, StallCapacity + 1));
    if (l1_before - l1_start != l1_filled - StallCapacity
        || l2_before - l2_start != l2_filled - StallCapacity)
      fail($sformatf("L2 queue drops: %0d and %0d drops while filling, expected %0d and %0d",
                     l1_before - l1_start, l2_before - l2_start, l1_filled - StallCapacity,
                     l2_filled - StallCapacity));

    // five cycles of three L2 writes
    push(make_load(pc_w, page_w + 48'(6) * 48'h8000 + 12 * 64, KindRaw),
         make_load(pc_r, region_r + 48'(7) * 48'h8000, KindRaw));
    for (int k = 5; k < 10; k++)
      push(make_load(pc_w, page_w + 48'(6) * 48'h8000 + 48'(3 * k) * 64, KindRaw), no_load());
    drain(30);
    read_counter(RegQueueDropsL1, l1_after);
    read_counter(RegQueueDropsL2, l2_after);
    $display("queue drops L2: %0d L2 and %0d L1 candidates in six cycles, QUEUE_DROPS_L2 advanced by %0d and QUEUE_DROPS_L1 by %0d",
             candidates_made(2) - l2_filled, candidates_made(1) - l1_filled, l2_after - l2_before,
             l1_after - l1_before);
    if (candidates_made(2) - l2_filled != 17 || candidates_made(1) - l1_filled != 13)
      fail($sformatf("L2 queue drops: the model wrote %0d L2 and %0d L1 candidates, expected 17 and 13",
                     candidates_made(2) - l2_filled, candidates_made(1) - l1_filled));
    if (l2_after - l2_before != candidates_made(2) - l2_filled)
      fail($sformatf("L2 queue drops: QUEUE_DROPS_L2 advanced by %0d for %0d candidates into a full queue",
                     l2_after - l2_before, candidates_made(2) - l2_filled));
    if (l1_after - l1_before != candidates_made(1) - l1_filled)
      fail($sformatf("L2 queue drops: QUEUE_DROPS_L1 advanced by %0d for %0d candidates into a full queue",
                     l1_after - l1_before, candidates_made(1) - l1_filled));
    ready_force_low = 0;
    drain(60);
    counter_expect(RegIssuedL1, accepted_l1, "L2 queue drops ISSUED_L1");
    counter_expect(RegIssuedL2, accepted_l2, "L2 queue drops ISSUED_L2");
    clear_expectations();
    strict = 1;
  endtask

  // FOUR BUSY DROPS A CYCLE
  // V0 on channel 0 in bank 0 and V1 on channel 1 in bank 1 stride three lines at a time in pages
  // of their own, with stream and stride enabled at degree 10. The third load of each opens a full
  // stream window and the fourth a full stride window, ten steps each. The two generators of each
  // engine share a write port, so both windows take about twenty cycles, and the loads of the
  // next cycles find all four generators busy. The loads stop while every window still has more
  // steps left than the cycles it waited, so no drop depends on the free port order.
  task automatic busy_drop_rate();
    bit [35:0] pc_v [2];
    bit [47:0] page_v [2];
    longint    drops;

    pc_v[0] = make_pc(0, 124, 16'hF005);
    pc_v[1] = make_pc(1, 124, 16'hF006);
    page_v[0] = 48'h0007_4000_4000;
    page_v[1] = 48'h0007_5000_5000;
    set_ctrl(3'b011);
    set_degree(10);
    drain(40);
    clear_counters();
    for (int k = 0; k < 11; k++)
      push(make_load(pc_v[0], page_v[0] + 48'(3 * k) * 64, KindRaw),
           make_load(pc_v[1], page_v[1] + 48'(3 * k) * 64, KindRaw));
    push_idle(40);
    drain(40);
    read_counter(RegBusyDrops, drops);
    $display("busy drops: BUSY_DROPS %0d, model %0d with %0d open", drops, model.busy_drops,
             model.busy_unsure);
    if (model.busy_drops != 30 || model.busy_unsure != 0)
      fail($sformatf("busy drops: the model counts %0d drops and %0d open ones, expected 30 and 0",
                     model.busy_drops, model.busy_unsure));
    if (drops != model.busy_drops)
      fail($sformatf("busy drops: BUSY_DROPS reads %0d, model %0d", drops, model.busy_drops));
    clear_expectations();
  endtask

  // TWO BUFFER LOSSES A CYCLE
  // Owners each issue one line and go idle. In a fresh epoch, readers that have not trained in it
  // credit one owner line a cycle in each bank, each credit for another index. No slot is idle and
  // none is current, so no entry leaves the buffers: in each bank the first eight credits take the
  // free entries and each later one finds the buffer full. Sixteen credits a bank give eight cycles
  // with a loss in each bank, two counts a cycle. Then two readers of bank 0 credit two owners of
  // bank 0 in each cycle and conflict. After four cycles both credits of every cycle are lost, one
  // by eviction and one for want of an entry, and each such cycle counts once.
  task automatic buffer_drop_rate();
    bit [35:0] owner [3][16];
    bit [47:0] line_address [3][16];
    bit [35:0] reader [3][26];
    longint    drops;

    for (int group = 0; group < 3; group++)
      for (int i = 0; i < 16; i++) begin
        int bank = group == 1 ? 1 : 0;
        owner[group][i] = make_pc(bank, 16 * (group == 2) + i, 16'hB000 + 16'(32 * group + i));
        line_address[group][i] = 48'h0008_0000_0000 + 48'(16 * group + i) * 48'h10_0000
                                  + 48'(4 * i + (group == 2 ? 2 + i % 2 : group)) * 64 + 4 * 256;
      end
    for (int group = 0; group < 3; group++)
      for (int i = 0; i < 26; i++)
        reader[group][i] = make_pc(group == 1 ? 1 : 0, (group == 2 ? 58 : 32) + i,
                                   16'hB800 + 16'(32 * group + i));

    // each owner issues the line of its one-line window
    set_ctrl(3'b010);
    set_degree(1);
    quiet_boundary();
    for (int k = 0; k < 4; k++)
      for (int group = 0; group < 3; group++)
        for (int i = 0; i < 16; i++) begin
          push(make_load(owner[group][i], line_address[group][i] - 48'(4 - k) * 256, KindRaw), no_load());
          push_idle(1);
        end
    close_phase("buffer drops setup");
    for (int group = 0; group < 3; group++)
      for (int i = 0; i < 16; i++)
        if (!ever_l1.exists(line_of(line_address[group][i])))
          fail($sformatf("buffer drops: owner %0d of group %0d issued no line", i, group));

    // one credit a cycle in each bank
    set_ctrl(3'b000);
    quiet_boundary();
    clear_counters();
    for (int j = 0; j < 16; j++)
      push(make_load(reader[0][j], line_address[0][j] + 8, KindRaw, 6'b000010),
           make_load(reader[1][j], line_address[1][j] + 8, KindRaw, 6'b000010));
    for (int j = 16; j < 26; j++)
      push(make_load(reader[0][j], 48'h0008_F000_0000 + 48'(j) * 4096, KindRaw),
           make_load(reader[1][j], 48'h0008_F100_0000 + 48'(j) * 4096, KindRaw));
    drain(40);
    read_counter(RegBufferDrops, drops);
    $display("buffer drops in both banks: BUFFER_DROPS %0d, CONFIRMED %0d", drops, model.confirmed);
    if (drops != 16)
      fail($sformatf("buffer drops: BUFFER_DROPS reads %0d after eight cycles of a loss in each bank, expected 16",
                     drops));
    counter_expect(RegConfirmed, model.confirmed, "buffer drops CONFIRMED");

    // two credits a cycle in bank 0
    quiet_boundary();
    clear_counters();
    for (int j = 0; j < 8; j++)
      push(make_load(reader[2][2 * j], line_address[2][2 * j] + 8, KindRaw, 6'b000010),
           make_load(reader[2][2 * j + 1], line_address[2][2 * j + 1] + 8, KindRaw, 6'b000010));
    for (int j = 16; j < 26; j++)
      push(make_load(reader[2][j], 48'h0008_F200_0000 + 48'(j) * 4096, KindRaw), no_load());
    drain(40);
    read_counter(RegBufferDrops, drops);
    $display("buffer drops in one bank: BUFFER_DROPS %0d, CONFIRMED %0d", drops, model.confirmed);
    if (drops != 4)
      fail($sformatf("buffer drops: BUFFER_DROPS reads %0d after four cycles that lose two increments in bank 0, expected 4",
                     drops));
    counter_expect(RegConfirmed, model.confirmed, "buffer drops in one bank CONFIRMED");
    counter_expect(RegConflictDrops, model.conflict_drops, "buffer drops in one bank CONFLICT_DROPS");
    set_ctrl(3'b111);
  endtask

  // THREE PCS IN ONE BANK: DR-14
  // The pairs (X, Y) and (Z, Y) take turns for 64 cycles in bank 0. The ld0 of each cycle is not
  // the bank's last winner, so it wins, and every training event of Y is dropped. All three PCs
  // stride, so a request for a line of Y would show that Y trained. Y still counts toward the
  // epoch and still looks up its credit, which in the second half finds a line of X or Z.
  task automatic conflict_three();
    bit [35:0] pc_x = make_pc(0, 56, 16'h1A1A);
    bit [35:0] pc_y = make_pc(0, 57, 16'h2B2B);
    bit [35:0] pc_z = make_pc(0, 58, 16'h3C3C);
    bit [47:0] base_x = 48'h0000_6400_0000;
    bit [47:0] base_y = 48'h0000_6500_0000;
    bit [47:0] base_z = 48'h0000_6600_0000;
    int count_x;
    int count_z;
    int k_x = 0;
    int k_z = 0;

    set_ctrl(3'b010);
    set_threshold(192, 0);
    drain(20);
    clear_counters();
    if (model.last_winner[0] == pc_fold(pc_x))
      fail("three PCs: X is already the last winner of bank 0, so the case is not exercised");
    for (int j = 0; j < 64; j++) begin
      bench_load_t load_y;

      // Y strides for 32 cycles, then demands lines that X and Z prefetched a few steps back.
      if (j >= 32 && j % 2 == 0)
        load_y = make_load(pc_y, base_x + 48'(k_x - 3) * 192, KindDemand);
      else if (j >= 32)
        load_y = make_load(pc_y, base_z - 48'(k_z - 3) * 320, KindDemand);
      else
        load_y = make_load(pc_y, base_y + 48'(j) * 256, KindRaw);
      if (j % 2 == 0)
        push(make_load(pc_x, base_x + 48'(k_x++) * 192, KindRaw), load_y);
      else
        push(make_load(pc_z, base_z - 48'(k_z++) * 320, KindRaw), load_y);
    end
    close_phase("three PCs");
    count_x = lines_in_range(line_of(base_x), line_of(base_x + 48'(k_x + 10) * 192), 0);
    count_z = lines_in_range(line_of(base_z - 48'(k_z + 10) * 320), line_of(base_z), 0);
    $display("three PCs: %0d requests for X, %0d for Z, %0d conflict drops, %0d confirmed", count_x,
             count_z, model.conflict_drops, model.confirmed);
    if (model.conflict_drops != 64)
      fail($sformatf("three PCs: model counts %0d conflicts, expected one a cycle", model.conflict_drops));
    if (model.stride[0][57].valid && model.stride[0][57].tag == pc_fold(pc_y) >> 8)
      fail("three PCs: Y trained in the model");
    if (lines_in_range(line_of(base_y), line_of(base_y + 48'(80) * 256), 0)
        + lines_in_range(line_of(base_y), line_of(base_y + 48'(80) * 256), 1) != 0)
      fail("three PCs: a line of Y was requested");
    if (count_x < 20 || count_z < 20)
      fail("three PCs: X or Z did not train on its turns");
    if (model.confirmed < 24)
      fail("three PCs: the credits of Y confirmed too few lines of X and Z");
    check_drop_counters("three PCs");
  endtask

  // Waits until the driven loads reach a position in an epoch.
  task automatic wait_epoch_position(longint epoch, int position);
    while (model.epochs_total < epoch || (model.epochs_total == epoch && model.epoch_loads < position))
      @(posedge core_clk);
  endtask

  // SUSTAINED 48 PCS: DR-6
  // Twenty-four PCs of each bank load in a fixed turn, one of each bank every cycle and the
  // channels swapped every other cycle, across six epoch boundaries with no quiet gap, so no slot
  // of either bank is ever idle. Twelve PCs of each bank stride and use every line they prefetch,
  // one step later, and the other twelve load at scattered addresses and never trigger. That is
  // twelve indices with increments in each bank, more than the coalescing buffer holds. Bank 0
  // strides in even cycles and bank 1 in odd ones, so the two stride generators never meet at
  // their write port and the L1 channel carries one request a cycle. Striding PC s keeps its lines
  // in filter bank s mod 4, 21 entries from its neighbours there.
  task automatic scale_sustained();
    bit [35:0] pcs [2][24];
    bit [47:0] bases [2][24];
    bit        strides [2][24];
    int        steps [2][24];
    bit [31:0] scatter = 32'h5EED_0606;
    int boundaries = 6;
    int cycles = boundaries * 256 + 160;
    int striding = 0;
    longint start;
    longint drops;
    longint middle [6];
    longint late [6];
    longint previous = 0;

    for (int b = 0; b < 2; b++)
      for (int p = 0; p < 24; p++) begin
        int g = 24 * b + p;
        pcs[b][p] = make_pc(b, 104 + p, 16'hE000 + g);
        strides[b][p] = p % 2 == b;
        steps[b][p] = 0;
        if (strides[b][p]) begin
          bases[b][p] = 48'h0005_0000_0000 + 48'(g) * 48'h0100_0000
                        + 48'((striding / 4) * 21 * 4 + striding % 4) * 64;
          striding++;
        end else begin
          bases[b][p] = 48'h0006_0000_0000 + 48'(g) * 48'h0100_0000;
        end
      end
    drain(40);
    clear_expectations();
    strict = 1;
    set_ctrl(3'b010);
    set_degree(3);
    set_threshold(192, 13);
    set_epoch(512);

    // Strides found and first windows sent before the measured epochs. Eight loads confirm four
    // of seven lines, which leaves every PC unidentified at the first boundary.
    quiet_boundary();
    for (int k = 0; k < 8; k++)
      for (int b = 0; b < 2; b++)
        for (int p = b; p < 24; p += 2) begin
          push(make_load(pcs[b][p], bases[b][p] + 48'(steps[b][p]++) * 256, KindDemand), no_load());
          push_idle(3);
        end
    quiet_boundary();
    drain(2);
    clear_counters();
    start = model.epochs_total;

    for (int j = 0; j < cycles; j++) begin
      bench_load_t lanes [2];
      for (int b = 0; b < 2; b++) begin
        int p = (j + 12 * b) % 24;
        if (strides[b][p]) begin
          lanes[b] = make_load(pcs[b][p], bases[b][p] + 48'(steps[b][p]++) * 256, KindDemand);
        end else begin
          scatter = scatter * 32'd1103515245 + 32'd12345;
          lanes[b] = make_load(pcs[b][p], bases[b][p] + 48'(scatter[27:10]) * 64, KindRaw);
        end
      end
      if (j % 2 == 0)
        push(lanes[0], lanes[1]);
      else
        push(lanes[1], lanes[0]);
    end
    // Reads in the middle and near the end of each epoch show that the buffers lose counts only
    // in the first turn after a boundary, before every PC has been written back in the epoch.
    for (int e = 0; e < boundaries; e++) begin
      wait_epoch_position(start + e, 160);
      read_counter(RegBufferDrops, middle[e]);
      wait_epoch_position(start + e, 440);
      read_counter(RegBufferDrops, late[e]);
      $display("sustained 48 PCs: epoch %0d, %0d buffer drop cycles in its first part, %0d in the rest",
               e, middle[e] - previous, late[e] - middle[e]);
      if (late[e] != middle[e])
        fail($sformatf("sustained 48 PCs: %0d buffer drop cycles late in epoch %0d", late[e] - middle[e], e));
      if (middle[e] - previous > 2 * (24 + 8))
        fail($sformatf("sustained 48 PCs: %0d buffer drop cycles after boundary %0d, more than one a bank in each cycle of the first turn",
                       middle[e] - previous, e));
      previous = late[e];
    end
    close_phase("sustained 48 PCs");
    check_drop_counters("sustained 48 PCs");
    reg_expect(RegStatus, {27'd0, 4'(model.epoch_number), 1'b0}, "sustained 48 PCs STATUS");
    counter_expect(RegPatternDrops, 0, "sustained 48 PCs PATTERN_DROPS");
    read_counter(RegBufferDrops, drops);
    if (drops - previous > 2 * (24 + 8))
      fail($sformatf("sustained 48 PCs: %0d buffer drop cycles after the last boundary", drops - previous));

    // promotion at every boundary
    for (int b = 0; b < 2; b++)
      for (int p = b; p < 24; p += 2) begin
        longint first_seen [6] = '{-1, -1, -1, -1, -1, -1};
        bit [41:0] low = line_of(bases[b][p]);
        bit [41:0] high = line_of(bases[b][p]) + 42'(4 * steps[b][p] + 40);
        foreach (l2_first_level[line])
          if (line >= low && line <= high
              && (first_seen[l2_first_level[line]] < 0
                  || l2_first_epoch[line] < first_seen[l2_first_level[line]]))
            first_seen[l2_first_level[line]] = l2_first_epoch[line];
        for (int level = 1; level <= 5; level++)
          if (first_seen[level] != start + level)
            fail($sformatf("sustained 48 PCs: PC %0d/%0d sent its first pf_l2 request at level field %0d in epoch %0d, expected %0d",
                           b, p, level, first_seen[level] < 0 ? -1 : first_seen[level] - start, level));
      end
    $display("sustained 48 PCs: %0d buffer drop cycles, %0d and %0d requests, %0d confirmed, %0d open evaluations",
             drops, accepted_l1, accepted_l2, model.confirmed, model.ambiguous);
  endtask

  // PORT LOG
  // Edges counted from the start of a log, with the transfers on both channels and the first
  // load of each line at the west pins.
  bit        port_log_on = 0;
  longint    port_edge;
  longint    l1_edges [$];
  longint    l2_edges [$];
  longint    l1_accept [bit [41:0]];
  longint    l2_accept [bit [41:0]];
  int        l2_level [bit [41:0]];
  longint    first_load [bit [41:0]];

  task automatic log_ports();
    while (port_log_on) begin
      @(posedge core_clk);
      port_edge++;
      if (pf_l1_valid === 1'b1 && pf_l1_ready === 1'b1) begin
        l1_edges.push_back(port_edge);
        if (!l1_accept.exists(pf_l1_req[47:6]))
          l1_accept[pf_l1_req[47:6]] = port_edge;
      end
      if (pf_l2_valid === 1'b1 && pf_l2_ready === 1'b1) begin
        l2_edges.push_back(port_edge);
        if (!l2_accept.exists(pf_l2_req[47:6])) begin
          l2_accept[pf_l2_req[47:6]] = port_edge;
          l2_level[pf_l2_req[47:6]] = pf_l2_req[3:1];
        end
      end
      if (ld0_valid === 1'b1 && !first_load.exists(ld0_vaddr[47:6]))
        first_load[ld0_vaddr[47:6]] = port_edge;
      if (ld1_valid === 1'b1 && !first_load.exists(ld1_vaddr[47:6]))
        first_load[ld1_vaddr[47:6]] = port_edge;
    end
  endtask

  task automatic start_port_log();
    port_edge = 0;
    l1_edges.delete();
    l2_edges.delete();
    l1_accept.delete();
    l2_accept.delete();
    l2_level.delete();
    first_load.delete();
    port_log_on = 1;
    fork
      log_ports();
    join_none
  endtask

  task automatic stop_port_log();
    port_log_on = 0;
    @(posedge core_clk);
  endtask

  // FABRIC RESET WITH THE ACKNOWLEDGE HIGH: DR-21
  // A read of DEGREE or a write to it meets a fabric reset of one to three cycles, asserted at
  // each fabric edge of the transfer and up to three cycles after it has ended, so some resets
  // find the core's acknowledge still high. The first access after the release reads THRESHOLD.
  // Its address phase comes either at the third fabric edge after the release, the first at which
  // the slave is out of reset, with HREADY held high by another slave's data phase, or as soon as
  // hreadyout is high. Either way it must end OKAY with the value of THRESHOLD.
  int        third_edge_reads = 0;

  task automatic reset_with_acknowledge();
    bit [31:0] expected = 32'h2A81;
    int cases = 0;

    reg_write(RegThreshold, expected);
    for (int write = 0; write < 2; write++)
      for (int length = 1; length <= 3; length++)
        for (int early = 0; early < 2; early++) begin
          // cut inside the transfer, until a cut point falls after its end
          for (int offset = 0; offset < 16; offset++) begin
            string name = $sformatf("%s cut at %0d by a %0d-cycle fabric reset", write ? "write" : "read",
                                    offset, length);
            bit [31:0] data;
            int outcome;
            reg_write(RegDegree, 5);
            bus_transfer(write, RegDegree, 7, 3'b010, data, outcome, offset, 1);
            if (outcome == BusOkay)
              break;
            if (outcome != BusCut)
              fail($sformatf("%s: outcome %0d", name, outcome));
            repeat (length - 1)
              @(posedge fabric_clk);
            #0.6 fabric_rst_n = 1;
            first_access_after(!cut_after_end, early, expected, name);
            cases++;
          end

          // reset after the transfer has ended OKAY
          for (int delay = 0; delay < 4; delay++) begin
            string name = $sformatf("%s followed after %0d cycles by a %0d-cycle fabric reset",
                                    write ? "write" : "read", delay, length);
            bit [31:0] data;
            int outcome;
            reg_write(RegDegree, 5);
            bus_transfer(write, RegDegree, 7, 3'b010, data, outcome);
            if (outcome != BusOkay || (!write && data !== 5))
              fail($sformatf("%s: the transfer gave outcome %0d, data %h", name, outcome, data));
            repeat (delay)
              @(posedge fabric_clk);
            #0.3 fabric_rst_n = 0;
            repeat (length)
              @(posedge fabric_clk);
            #0.6 fabric_rst_n = 1;
            first_access_after(0, early, expected, name);
            cases++;
          end
        end
    $display("acknowledge at a fabric reset: %0d cases, %0d read at the third edge", cases,
             third_edge_reads);
    reg_expect(RegThreshold, expected, "THRESHOLD after the fabric resets");
  endtask

  // The release has just been made, clear of an edge. A data phase that the reset cut ends with
  // ERROR before the bus can move on, and the read follows it.
  task automatic first_access_after(bit pending, bit early, bit [31:0] expected, string name);
    bit [31:0] data;
    int outcome;
    if (pending) begin
      cut_phase_end(RegDegree, name);
      early = 0;
    end
    if (early) begin
      third_edge_read(RegThreshold, expected, name);
    end else begin
      bus_transfer(0, RegThreshold, 0, 3'b010, data, outcome, -1, 1, 1);
      if (outcome != BusOkay || data !== expected)
        fail($sformatf("%s: the first read after the release gave outcome %0d, THRESHOLD %h", name,
                       outcome, data));
    end
  endtask

  // The release was just made, clear of an edge. Another slave's data phase holds HREADY high,
  // so the address phase of this read completes at the third fabric edge.
  task automatic third_edge_read(bit [11:0] address, bit [31:0] expected, string name);
    bit ended = 0;
    third_edge_reads++;
    foreign_phase <= 1;
    repeat (2) begin
      @(posedge fabric_clk);
      #0.3;
    end
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= 0;
    ahb_hsize <= 3'b010;
    @(posedge fabric_clk);
    #0.3;
    foreign_phase <= 0;
    bus_idle();
    for (int waited = 0; waited < 20 && !ended; waited++) begin
      @(posedge fabric_clk);
      #0.05;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail($sformatf("%s: hreadyout %b hresp %b", name, ahb_hreadyout, ahb_hresp));
        ended = 1;
      end else if (ahb_hresp) begin
        fail({name, ": the read at the third edge ended with ERROR"});
        @(posedge fabric_clk);
        ended = 1;
      end else if (ahb_hreadyout) begin
        if (ahb_hrdata !== expected)
          fail($sformatf("%s: the read at the third edge returned %h, expected %h", name,
                         ahb_hrdata, expected));
        ended = 1;
      end
    end
    if (!ended)
      fail({name, ": no response within 20 fabric cycles"});
  endtask

  // COUNTER_CLEAR AMONG PAIRED TRANSFERS
  // A promoted stride PC loads one line a cycle, so both request channels carry a request in
  // every cycle, and a COUNTER_CLEAR lands among them. Every event up to the cycle in which the
  // clear takes effect is lost and every later one counted, so the two transfers of one cycle
  // share their fate. ISSUED_L1 and ISSUED_L2 must both count the transfers after one common
  // cycle, and the case holds only if that cycle falls where both channels transfer.
  task automatic clear_with_transfers();
    bit [35:0] pc = make_pc(1, 20, 16'h9A01);
    bit [47:0] base = 48'h0000_F000_0000;
    longint issued_l1;
    longint issued_l2;
    int clear_edge = -1;
    int found = 0;

    drain(20);
    clear_expectations();
    strict = 1;
    set_ctrl(3'b010);
    set_degree(3);
    set_threshold(0, 0);
    set_epoch(256);
    clear_counters();

    // PB 0 promotes the PC at its first evaluation
    quiet_boundary();
    for (int k = 0; k < 6; k++)
      push_group(make_load(pc, base + 48'(k) * 64, KindRaw), no_load(), 4);
    quiet_boundary();
    drain(2);

    start_port_log();
    for (int k = 6; k < 126; k++)
      push(make_load(pc, base + 48'(k) * 64, KindRaw), no_load());
    core_cycles(40);
    reg_write(RegCounterClear, 1);
    close_phase("clear among transfers");
    stop_port_log();
    read_counter(RegIssuedL1, issued_l1);
    read_counter(RegIssuedL2, issued_l2);

    // cycles after which the counts fit both logs
    for (int edge_index = 0; edge_index <= port_edge; edge_index++) begin
      int after_l1 = 0;
      int after_l2 = 0;
      foreach (l1_edges[i])
        after_l1 += int'(l1_edges[i] > edge_index);
      foreach (l2_edges[i])
        after_l2 += int'(l2_edges[i] > edge_index);
      if (after_l1 == issued_l1 && after_l2 == issued_l2) begin
        found++;
        clear_edge = edge_index;
      end
    end
    $display("clear among transfers: ISSUED_L1 %0d and ISSUED_L2 %0d of %0d and %0d, %0d common clear cycles",
             issued_l1, issued_l2, l1_edges.size(), l2_edges.size(), found);
    if (found == 0)
      fail("clear among transfers: ISSUED_L1 and ISSUED_L2 lost the transfers of different cycles");
    else begin
      int paired = 0;
      foreach (l1_edges[i])
        if (l1_edges[i] >= clear_edge - 2 && l1_edges[i] <= clear_edge + 2)
          foreach (l2_edges[j])
            paired += int'(l2_edges[j] == l1_edges[i]);
      if (paired != 5)
        fail("clear among transfers: the clear did not fall among paired transfers, so the case is not exercised");
    end
    set_threshold(192, 13);
    drain(20);
  endtask

  // EIGHT-BYTE LOADS AT TWO A CYCLE: DR-20
  // A stream PC walks two pages with 8-byte loads, two a cycle, so both loads of a cycle share a
  // line. A line that was requested on pf_l1 before its first load is in flight, and every load of
  // it reports inflight_hit. Any other line misses, and every load of it reports a miss. Each pass
  // has its own PC and stays inside one epoch, so the request level does not change:
  //   0  reference, the status on the first load of each line only, degree 3
  //   1  every load credits, degree 3
  //   2  every load credits, degree 4, so the L1 candidate needs the filter bank of its trigger
  //   3  every load credits, degree 3, at aggressive level 4
  // Passes 0 to 2 check every request against the model. In pass 3 the L2 heads wait behind the
  // credit lookups for longer than the model follows, so it checks that every L1 candidate of the
  // model was requested and only prints DUPLICATES and QUEUE_DROPS_L2. Every pass checks CONFIRMED
  // against the model and CREDIT_DROPS against the credit queues of the specification, with the
  // cycles in which a waiting candidate head takes its bank instead of a credit.
  task automatic narrow_pairs();
    int base_delay = -1;
    bit [5:0] line_status [bit [41:0]];
    int queue [4];
    int busy_run [4];
    int longest_busy;
    int credits;
    int loads;
    longint predicted_drops;
    longint drops;
    longint confirmed;
    longint duplicates;
    longint busy;
    longint queue_l2;
    int generated_from;
    int credit_slots [$];                    // 4 x push cycle + filter bank, one for each credit
    bit granted [4][longint];                // cycles in which a candidate head took the bank
    longint start;
    int delay_count [2];
    int delay_low [2];
    int delay_high [2];
    longint delay_sum [2];

    for (int pass = 0; pass < 4; pass++) begin
      bit [35:0] pc = make_pc(0, 14 + pass, 16'h8C01 + pass);
      bit [47:0] area = 48'h0000_EA00_0000 + 48'(pass) * 48'h0010_0000;
      int degree = pass == 2 ? 4 : 3;
      string name = $sformatf("8-byte pairs %0d", pass);
      line_status.delete();
      queue = '{0, 0, 0, 0};
      busy_run = '{0, 0, 0, 0};
      longest_busy = 0;
      credits = 0;
      loads = 0;
      predicted_drops = 0;
      credit_slots.delete();
      delay_count = '{0, 0};
      delay_low = '{1000, 1000};
      delay_high = '{0, 0};
      delay_sum = '{0, 0};

      drain(20);
      clear_expectations();
      strict = 1;
      set_ctrl(3'b001);
      set_degree(degree);

      // an accurate stream of one load a line across eight short epochs
      if (pass == 3) begin
        set_epoch(64);
        for (int line = 0; line < 128; line++)
          push_group(make_load(pc, 48'h0000_EB00_0000 + 48'(line) * 64, KindDemand), no_load(), 4);
        close_phase({name, " training"});
        if (model.state_level(pc, EngineStream) != 4)
          fail({name, ": the stream did not reach level 4, so the case is not exercised"});
      end
      set_epoch(1024);
      quiet_boundary();
      drain(2);
      clear_counters();
      strict = pass < 3;
      generated_from = model.generated.size();
      start_port_log();

      // Each cycle is pushed one or two cycles before it is driven, so its status follows the
      // requests accepted so far.
      for (int line = 0; line < 120; line++)
        for (int pair = 0; pair < 4; pair++) begin
          bit [47:0] address = area + 48'(line) * 64 + 48'(pair) * 16;
          bit [41:0] line_address = line_of(address);
          bit [5:0] status [2];
          int bank = line_address[1:0];
          while (drive_queue.size() > 1)
            @(posedge core_clk);
          if (pair == 0) begin
            line_status[line_address] = '0;
            if (ever_l1.exists(line_address))
              line_status[line_address][StatusInflightHit] = 1;
            else
              line_status[line_address][StatusMiss] = 1;
          end
          status[0] = pass > 0 || pair == 0 ? line_status[line_address] : '0;
          status[1] = pass > 0 ? line_status[line_address] : '0;
          push(make_load(pc, address, KindRaw, status[0]), make_load(pc, address + 8, KindRaw, status[1]));
          loads += 2;
          for (int lane = 0; lane < 2; lane++)
            if (status[lane] != 0) begin
              credits++;
              credit_slots.push_back(4 * (4 * line + pair) + bank);
            end
        end
      if (pass < 3) begin
        close_phase(name);
      end else begin
        drain(60);
        for (int i = generated_from; i < model.generated.size(); i++)
          if (model.generated[i].channel == 1 && !model.generated[i].optional
              && !ever_l1.exists(model.generated[i].line))
            fail($sformatf("%s: line %h never appeared on pf_l1", name, model.generated[i].line));
      end
      stop_port_log();

      // Credit queues, one cycle at a time from the cycle in which the first credits can be
      // looked up: a bank serves its queue unless a candidate head takes it, and then the
      // cycle's credits enter. A head granted in a cycle is on its channel two cycles later.
      // The loads are driven back to back.
      start = first_load[line_of(area)];
      for (int line = 1; line < 120; line++)
        if (first_load[line_of(area + 48'(line) * 64)] != start + 4 * line)
          fail($sformatf("%s: line %0d reached the pins at edge %0d, not back to back", name, line,
                         first_load[line_of(area + 48'(line) * 64)] - start));
      foreach (granted[b])
        granted[b].delete();
      foreach (l1_accept[target])
        granted[target[1:0]][l1_accept[target] - 2] = 1;
      foreach (l2_accept[target])
        granted[target[1:0]][l2_accept[target] - 2] = 1;
      for (int slot = 0; slot < 4 * 120 + 4; slot++) begin
        for (int b = 0; b < 4; b++) begin
          if (queue[b] > 0 && !granted[b].exists(start + slot + 1)) begin
            queue[b]--;
            busy_run[b]++;
            if (busy_run[b] > longest_busy)
              longest_busy = busy_run[b];
          end else begin
            busy_run[b] = 0;
          end
        end
        while (credit_slots.size() > 0 && credit_slots[0] / 4 == slot) begin
          int bank = credit_slots.pop_front() % 4;
          if (queue[bank] < 2)
            queue[bank]++;
          else
            predicted_drops++;
        end
      end

      check_common_counters(name);
      counter_expect(RegConfirmed, model.confirmed, {name, " CONFIRMED"});
      counter_expect(RegCreditDrops, predicted_drops, {name, " CREDIT_DROPS"});
      counter_expect(RegQueueDropsL1, 0, {name, " QUEUE_DROPS_L1"});
      read_counter(RegQueueDropsL2, queue_l2);
      read_counter(RegDuplicates, duplicates);
      if (pass < 3 && queue_l2 != 0)
        fail($sformatf("%s: QUEUE_DROPS_L2 reads %0d", name, queue_l2));
      if (pass < 3 && (duplicates < model.duplicates
                       || duplicates > model.duplicates + model.duplicates_unsure))
        fail($sformatf("%s: DUPLICATES reads %0d, model %0d to %0d", name, duplicates,
                       model.duplicates, model.duplicates + model.duplicates_unsure));
      read_counter(RegBusyDrops, busy);
      if (busy < model.busy_drops || busy > model.busy_drops + model.busy_unsure)
        fail($sformatf("%s: BUSY_DROPS reads %0d, model %0d to %0d", name, busy, model.busy_drops,
                       model.busy_drops + model.busy_unsure));
      read_counter(RegConfirmed, confirmed);
      read_counter(RegCreditDrops, drops);
      if (pass > 0 && predicted_drops == 0)
        fail({name, ": no credit queue overflowed, so the case is not exercised"});

      // cycles from the first load of the trigger line to the transfer, on each channel
      foreach (l1_accept[target])
        if (first_load.exists(target - 42'(degree)) && target[5:0] >= 6'(degree + 3)) begin
          int delay = int'(l1_accept[target] - first_load[target - 42'(degree)]);
          delay_count[0]++;
          delay_sum[0] += delay;
          delay_low[0] = delay < delay_low[0] ? delay : delay_low[0];
          delay_high[0] = delay > delay_high[0] ? delay : delay_high[0];
        end
      foreach (l2_accept[target]) begin
        bit [41:0] trigger = target - 42'(degree + l2_level[target]);
        if (first_load.exists(trigger) && trigger[41:6] == target[41:6] && trigger[5:0] >= 3) begin
          int delay = int'(l2_accept[target] - first_load[trigger]);
          delay_count[1]++;
          delay_sum[1] += delay;
          delay_low[1] = delay < delay_low[1] ? delay : delay_low[1];
          delay_high[1] = delay > delay_high[1] ? delay : delay_high[1];
        end
      end
      if (pass == 0)
        base_delay = delay_low[0];
      $display("%s: degree %0d, level field %0d, %0d loads, %0d credits, CONFIRMED %0d (model %0d), CREDIT_DROPS %0d, DUPLICATES %0d, QUEUE_DROPS_L2 %0d, BUSY_DROPS %0d, credit bank busy up to %0d cycles",
               name, degree, model.level_field(0, 14 + pass, EngineStream), loads, credits, confirmed,
               model.confirmed, drops, duplicates, queue_l2, busy, longest_busy);
      for (int channel = 0; channel < 2; channel++)
        if (delay_count[channel] > 0)
          $display("%s: %0d pf_l%0d requests took %0d to %0d cycles (mean %0.2f) from the trigger, %0d to %0d over the unshared reference",
                   name, delay_count[channel], channel + 1, delay_low[channel], delay_high[channel],
                   real'(delay_sum[channel]) / real'(delay_count[channel]),
                   delay_low[channel] - base_delay, delay_high[channel] - base_delay);
      if (delay_count[0] < 80)
        fail($sformatf("%s: only %0d lines were requested on pf_l1 by an established trigger", name,
                       delay_count[0]));
    end
    set_epoch(256);
  endtask

  // EIGHT-BYTE STREAMS: DR-22
  // A load on a tracker's last line leaves the tracker unchanged, so a stream of 8-byte loads
  // triggers once for each new line. Every trigger makes exactly one L1 candidate, the window of
  // the first one aside, and the model sees no duplicate and no busy generator, so an extra trigger
  // in the block shows as a duplicate, a busy drop or a request the model does not make. One
  // stream runs on each channel, then four at once, two in each bank. Each variant stays inside
  // one epoch.
  task automatic narrow_streams();
    int lines = 30;
    bit [35:0] pcs [4];
    bit [47:0] pages [4];
    pcs[0] = make_pc(0, 64, 16'h6C01);
    pcs[1] = make_pc(1, 65, 16'h6C02);
    pcs[2] = make_pc(0, 66, 16'h6C03);
    pcs[3] = make_pc(1, 67, 16'h6C04);

    drain(20);
    clear_expectations();
    strict = 1;
    set_ctrl(3'b001);
    set_degree(3);
    set_epoch(1024);
    for (int variant = 0; variant < 3; variant++) begin
      int streams = variant < 2 ? 1 : 4;
      string name = variant < 2 ? $sformatf("one 8-byte stream on channel %0d", variant)
                                : "four 8-byte streams";
      for (int s = 0; s < 4; s++)
        pages[s] = 48'h0000_8C00_0000 + 48'(variant) * 48'h10_0000 + 48'(s) * 48'h1000;
      quiet_boundary();
      drain(2);
      clear_counters();

      // One load a cycle for a single stream. Four streams take both channels in turns, and the
      // second stream of each channel starts half a line later, so no two triggers of one
      // generator come close.
      if (streams == 1) begin
        for (int k = 0; k < 8 * lines; k++) begin
          bench_load_t load = make_load(pcs[variant], pages[variant] + 48'(4 * 64 + 8 * k), KindDemand);
          if (variant == 0)
            push(load, no_load());
          else
            push(no_load(), load);
        end
      end else begin
        for (int k = 0; k < 8 * lines + 4; k++)
          for (int half = 0; half < 2; half++) begin
            bench_load_t lanes [2];
            for (int lane = 0; lane < 2; lane++) begin
              int s = 2 * half + lane;
              int step = half == 0 ? k : k - 4;
              if (step >= 0 && step < 8 * lines)
                lanes[lane] = make_load(pcs[s], pages[s] + 48'(4 * 64 + 8 * step), KindDemand);
              else
                lanes[lane] = no_load();
            end
            push(lanes[0], lanes[1]);
          end
      end
      close_phase(name);
      check_drop_counters(name);
      if (model.duplicates != 0 || model.busy_drops != 0)
        fail($sformatf("%s: the model saw %0d duplicates and %0d busy drops, so a trigger count is not fixed",
                       name, model.duplicates, model.busy_drops));
      for (int s = 0; s < 4; s++)
        if (streams == 4 || s == variant) begin
          int requested = lines_in_range(line_of(pages[s]), line_of(pages[s]) + 63, 0);
          if (requested != model.degree + lines - 3)
            fail($sformatf("%s: stream %0d has %0d lines requested on pf_l1, expected %0d", name, s,
                           requested, model.degree + lines - 3));
        end
    end
  endtask

  // FRESH PAGES AND PCS FOR THE REPAIR CASES
  bit [47:0] repair_area = 48'h0000_C000_0000;
  int        repair_pcs = 0;

  function automatic bit [47:0] fresh_page();
    repair_area += 48'h1000;
    return repair_area;
  endfunction

  function automatic bit [35:0] fresh_pc(int bank);
    repair_pcs++;
    return make_pc(bank, 24 + repair_pcs, 16'hA000 + repair_pcs);
  endfunction

  function automatic void push_spaced(bench_load_t lane0, bench_load_t lane1, int cycles);
    push(lane0, lane1);
    push_idle(cycles - 1);
  endfunction

  function automatic bit [63:0] requested_lines(bit [47:0] page, int channel);
    bit [63:0] lines = '0;
    for (int line = 0; line < 64; line++)
      if (channel == 1 ? ever_l1.exists(line_of(page + 48'(line) * 64))
                       : ever_l2.exists(line_of(page + 48'(line) * 64)))
        lines[line] = 1;
    return lines;
  endfunction

  function automatic string line_list(bit [63:0] lines);
    string text = "";
    for (int line = 0; line < 64; line++)
      if (lines[line])
        text = {text, $sformatf(" %0d", line)};
    return text.len() == 0 ? " none" : text;
  endfunction

  // REGION VICTIM POINTER
  // PC A opens m new pages while it is blocked for spatial (variant 0) or while the engine is
  // disabled (variant 1), after X has filled the sixteen regions in order. A allocates nothing,
  // so X's next new page Q1 evicts P0, the oldest region, with lines 10 and 20, and Q2 then
  // requests line 20 alone.
  task automatic fill_regions(bit [35:0] pc, output bit [47:0] pages [16], input int cycles = 6);
    for (int k = 0; k < 16; k++) begin
      pages[k] = fresh_page();
      push_spaced(make_load(pc, pages[k] + 10 * 64, KindCold), no_load(), cycles);
      push_spaced(make_load(pc, pages[k] + 48'(20 + k) * 64, KindCold), no_load(), cycles);
    end
  endtask

  // Twenty new pages of four lines from the start of an epoch. The pattern of the first one
  // triggers on the last three, nothing is confirmed, and the load after the next boundary
  // blocks the engine.
  task automatic block_spatial(bit [35:0] pc);
    int lines [4] = '{3, 7, 11, 30};
    push_noise(loads_ahead_to_boundary());
    push_idle(6);
    for (int p = 0; p < 20; p++) begin
      bit [47:0] page = fresh_page();
      foreach (lines[i])
        push_spaced(make_load(pc, page + 48'(lines[i]) * 64, KindCold), no_load(), 5);
    end
    push_noise(loads_ahead_to_boundary());
    push_idle(6);
    push_spaced(make_load(pc, fresh_page() + 3 * 64, KindCold), no_load(), 6);
    drain(20);
  endtask

  task automatic victim_regions(int variant, int bank);
    bit [35:0] pc_a = make_pc(bank, 21, 16'hA210 + 2 * variant + bank);
    string how = variant == 0 ? "blocked" : "disabled";
    bit [47:0] pages [16];
    bit [47:0] q1;
    bit [47:0] q2;
    bit [63:0] lines;

    drain(20);
    clear_expectations();
    strict = 1;
    set_ctrl(3'b100);
    set_degree(3);
    set_epoch(64);
    if (variant == 0) begin
      block_spatial(pc_a);
      close_phase($sformatf("region victim, blocking A in bank %0d", bank));
    end

    for (int m = 1; m <= 5; m++) begin
      bit [35:0] pc_x = fresh_pc(0);
      string name = $sformatf("region victim, A in bank %0d %s, m = %0d", bank, how, m);
      if (variant == 0 && model.state_kind(pc_a, EngineSpatial) != StateBlocked)
        fail({name, ": the model does not hold A blocked, so the case is not exercised"});
      fill_regions(pc_x, pages);

      // m loads of A, none of which may move the pointer
      if (variant == 1) begin
        drain(20);
        set_ctrl(3'b000);
      end
      for (int i = 0; i < m; i++)
        push_spaced(make_load(pc_a, fresh_page() + 3 * 64, KindCold), no_load(), 6);
      if (variant == 1) begin
        drain(20);
        set_ctrl(3'b100);
      end

      q1 = fresh_page();
      q2 = fresh_page();
      push_spaced(make_load(pc_x, q1 + 10 * 64, KindCold), no_load(), 10);
      push_spaced(make_load(pc_x, q2 + 10 * 64, KindCold), no_load(), 6);
      close_phase(name);
      lines = requested_lines(q2, 1) | requested_lines(q2, 2);
      if (lines != 64'(1) << 20)
        fail($sformatf("%s: Q2 requested lines%s, expected line 20 of P0, the oldest region",
                       name, line_list(lines)));
    end
  endtask

  // Y's new page in ld0 would evict P0, which X's line 50 in ld1 hits, so only X's load takes
  // effect and the pointer stays on P0. Q2 then requests lines 20 and 50.
  task automatic victim_region_pair();
    bit [35:0] pc_x = fresh_pc(0);
    bit [35:0] pc_y = fresh_pc(1);
    bit [47:0] pages [16];
    bit [47:0] q1;
    bit [47:0] q2;
    bit [63:0] lines;
    string name = "region victim, two loads of one cycle";

    drain(20);
    clear_expectations();
    strict = 1;
    set_ctrl(3'b100);
    set_degree(3);
    set_epoch(64);
    fill_regions(pc_x, pages);
    push_spaced(make_load(pc_y, fresh_page() + 5 * 64, KindCold),
                make_load(pc_x, pages[0] + 50 * 64, KindCold), 6);
    q1 = fresh_page();
    q2 = fresh_page();
    push_spaced(make_load(pc_x, q1 + 10 * 64, KindCold), no_load(), 10);
    push_spaced(make_load(pc_x, q2 + 10 * 64, KindCold), no_load(), 6);
    close_phase(name);
    lines = requested_lines(q2, 1) | requested_lines(q2, 2);
    if (lines != ((64'(1) << 20) | (64'(1) << 50)))
      fail($sformatf("%s: Q2 requested lines%s, expected lines 20 and 50 of P0", name,
                     line_list(lines)));
  endtask

  // TRACKER VICTIM POINTER
  // X leaves sixteen trackers at confidence 1, and A opens m new pages while it is blocked for
  // stream or the engine is disabled. X's new page Q must take P0's tracker, so each of P1 to
  // P15 still triggers its whole window on line 12.
  task automatic fill_trackers(bit [35:0] pc, output bit [47:0] pages [16], input int cycles = 6);
    for (int k = 0; k < 16; k++) begin
      pages[k] = fresh_page();
      push_spaced(make_load(pc, pages[k] + 10 * 64, KindCold), no_load(), cycles);
      push_spaced(make_load(pc, pages[k] + 11 * 64, KindCold), no_load(), cycles);
    end
  endtask

  task automatic block_stream(bit [35:0] pc);
    push_noise(loads_ahead_to_boundary());
    push_idle(6);
    for (int p = 0; p < 30; p++) begin
      bit [47:0] page = fresh_page();
      for (int line = 8; line < 12; line++)
        push_spaced(make_load(pc, page + 48'(line) * 64, KindCold), no_load(), 10);
    end
    drain(20);
  endtask

  function automatic bit [63:0] stream_window(int line);
    return 64'b111 << (line + 1);
  endfunction

  task automatic victim_trackers(int variant, int bank);
    bit [35:0] pc_a = make_pc(bank, 21, 16'hA310 + 2 * variant + bank);
    string how = variant == 0 ? "blocked" : "disabled";
    bit [47:0] pages [16];
    bit [63:0] lines;

    drain(20);
    clear_expectations();
    strict = 1;
    set_ctrl(3'b001);
    set_degree(3);
    set_epoch(64);
    if (variant == 0) begin
      block_stream(pc_a);
      close_phase($sformatf("tracker victim, blocking A in bank %0d", bank));
    end

    for (int m = 1; m <= 5; m++) begin
      bit [35:0] pc_x = fresh_pc(0);
      string name = $sformatf("tracker victim, A in bank %0d %s, m = %0d", bank, how, m);
      if (variant == 0 && model.state_kind(pc_a, EngineStream) != StateBlocked)
        fail({name, ": the model does not hold A blocked, so the case is not exercised"});

      // X's triggers share one epoch, or its first slot of the next one would block it.
      push_noise(loads_ahead_to_boundary());
      push_idle(6);
      fill_trackers(pc_x, pages);
      if (variant == 1) begin
        drain(20);
        set_ctrl(3'b000);
      end
      for (int i = 0; i < m; i++)
        push_spaced(make_load(pc_a, fresh_page() + 20 * 64, KindCold), no_load(), 6);
      if (variant == 1) begin
        drain(20);
        set_ctrl(3'b001);
      end

      push_spaced(make_load(pc_x, fresh_page() + 10 * 64, KindCold), no_load(), 12);
      for (int k = 1; k < 16; k++)
        push_spaced(make_load(pc_x, pages[k] + 12 * 64, KindCold), no_load(), 12);
      close_phase(name);
      for (int k = 1; k < 16; k++) begin
        lines = requested_lines(pages[k], 1) | requested_lines(pages[k], 2);
        if (lines != stream_window(12))
          fail($sformatf("%s: P%0d requested lines%s, expected 13 14 15 from its tracker", name,
                         k, line_list(lines)));
      end
    end
  endtask

  // Y's new page N in ld0 would take the tracker at the pointer, P0's, which X's line 12 in
  // ld1 updates. The younger load wins and Y's allocation is dropped, so Y's next load on N
  // takes P0's tracker and P1 still triggers.
  task automatic victim_tracker_pair();
    bit [35:0] pc_x = fresh_pc(0);
    bit [35:0] pc_y = fresh_pc(1);
    bit [47:0] pages [16];
    bit [47:0] page_n = fresh_page();
    string name = "tracker victim, two loads of one cycle";

    drain(20);
    clear_expectations();
    strict = 1;
    set_ctrl(3'b001);
    set_degree(3);
    set_epoch(64);
    push_noise(loads_ahead_to_boundary());
    push_idle(6);
    fill_trackers(pc_x, pages);
    push_spaced(make_load(pc_y, page_n + 30 * 64, KindCold),
                make_load(pc_x, pages[0] + 12 * 64, KindCold), 6);
    push_spaced(make_load(pc_y, page_n + 31 * 64, KindCold), no_load(), 6);
    push_spaced(make_load(pc_y, page_n + 32 * 64, KindCold), no_load(), 6);
    push_spaced(make_load(pc_x, pages[1] + 12 * 64, KindCold), no_load(), 6);
    close_phase(name);
    for (int k = 0; k < 2; k++)
      if ((requested_lines(pages[k], 1) | requested_lines(pages[k], 2)) != stream_window(12))
        fail($sformatf("%s: P%0d requested lines%s, expected 13 14 15 from its tracker", name, k,
                       line_list(requested_lines(pages[k], 1) | requested_lines(pages[k], 2))));
    if ((requested_lines(page_n, 1) | requested_lines(page_n, 2)) != 0)
      fail($sformatf("%s: Y's page requested lines%s", name,
                     line_list(requested_lines(page_n, 1) | requested_lines(page_n, 2))));
  endtask

  // SPATIAL FIRST BIT
  // One PC opens 120 new pages with the same twelve lines, one load every 13 cycles, and the
  // load-store unit reports a first demand hit on every line requested into L1 and a miss on
  // every other. The PC is promoted, and each walk sends two L1 lines and then m + 1 L2 lines.
  // Only the first L1 request of a walk may carry first.
  bit        first_watch_on = 0;
  int        spatial_requests [2];
  int        spatial_firsts [2];
  int        page_firsts [bit [35:0]];
  bit [1:0]  page_opening [bit [35:0]];      // channel and first bit of a page's first request

  task automatic watch_first();
    while (first_watch_on) begin
      @(posedge core_clk);
      for (int channel = 0; channel < 2; channel++) begin
        bit taken = channel == 0 ? pf_l1_valid === 1'b1 && pf_l1_ready === 1'b1
                                 : pf_l2_valid === 1'b1 && pf_l2_ready === 1'b1;
        bit [47:0] request = channel == 0 ? pf_l1_req : pf_l2_req;
        if (taken && request[5:4] == 2'd2) begin
          spatial_requests[channel]++;
          spatial_firsts[channel] += int'(request[0]);
          if (!page_opening.exists(request[47:12])) begin
            page_opening[request[47:12]] = {channel[0], request[0]};
            page_firsts[request[47:12]] = 0;
          end
          page_firsts[request[47:12]] += int'(request[0]);
        end
      end
    end
  endtask

  task automatic spatial_first();
    int marks [12] = '{2, 5, 9, 14, 20, 27, 33, 40, 46, 51, 57, 62};
    bit [35:0] pc = fresh_pc(1);
    string name = "spatial first";
    int walks = 0;

    drain(20);
    clear_expectations();
    strict = 1;
    set_ctrl(3'b100);
    set_degree(2);
    set_epoch(64);
    spatial_requests = '{0, 0};
    spatial_firsts = '{0, 0};
    page_firsts.delete();
    page_opening.delete();
    first_watch_on = 1;
    fork
      watch_first();
    join_none

    // Each status is set a cycle or two before its load is driven, after the requests so far.
    for (int p = 0; p < 120; p++) begin
      bit [47:0] page = fresh_page();
      foreach (marks[i]) begin
        bit [47:0] address = page + 48'(marks[i]) * 64;
        while (drive_queue.size() > 1)
          @(posedge core_clk);
        push_spaced(make_load(pc, address, KindRaw,
                              ever_l1.exists(line_of(address)) ? 6'b000010 : 6'b000001),
                    no_load(), 13);
      end
    end
    close_phase(name);
    first_watch_on = 0;
    @(posedge core_clk);

    $display("%s: %0d walks, %0d and %0d spatial requests on pf_l1 and pf_l2, %0d and %0d with first",
             name, page_opening.num(), spatial_requests[0], spatial_requests[1], spatial_firsts[0],
             spatial_firsts[1]);
    if (model.state_kind(pc, EngineSpatial) != StateAggressive || spatial_requests[1] == 0)
      fail({name, ": the PC never sent spatial requests into L2, so the case is not exercised"});
    if (spatial_firsts[1] != 0)
      fail($sformatf("%s: %0d of %0d spatial pf_l2 requests carry first", name, spatial_firsts[1],
                     spatial_requests[1]));
    foreach (page_opening[page]) begin
      if (page_opening[page] != 2'b01)
        fail($sformatf("%s: the walk in page %h starts with a pf_l%0d request with first %0d", name,
                       page, page_opening[page][1] + 1, page_opening[page][0]));
      if (page_firsts[page] != 1)
        fail($sformatf("%s: %0d requests of the walk in page %h carry first", name,
                       page_firsts[page], page));
    end
    set_degree(3);
  endtask

  // CREDITS AND CANDIDATES IN ONE FILTER BANK
  // A stride PC loads 400 lines 256 bytes apart, one a cycle, each a demand miss, so every load
  // credits the filter bank that all of its candidates need. From the fourth load every trigger
  // adds one L1 candidate. A waiting L1 head takes the bank in the cycle after each credit
  // lookup, so its first request leaves at most one cycle after the uncontended 7, pf_l1 is never
  // idle for two cycles in a row while the loads run, and no two lookups of the head follow each
  // other while a credit waits. The credit queue then takes one credit in two and drops the
  // arrivals that find it full. A head granted in a cycle is on pf_l1 two cycles later, and a
  // credit can be looked up two cycles after its load is at the pins.
  task automatic credit_alternation();
    bit [35:0] pc = fresh_pc(0);
    bit [47:0] base = 48'h0000_D000_0000;
    int loads = 400;
    string name = "credit alternation";
    longint trigger;
    longint last_load;
    longint granted [longint];
    int arrivals [longint];
    int queue = 0;
    longint predicted = 0;
    int made [2] = '{0, 0};
    int running = 0;
    longint issued;
    longint queue_drops;
    longint duplicates;

    drain(20);
    clear_expectations();
    set_ctrl(3'b010);
    set_degree(3);
    set_epoch(1024);
    quiet_boundary();
    drain(2);
    clear_counters();
    strict = 0;
    model.generated.delete();
    start_port_log();
    for (int k = 0; k < loads; k++)
      push(make_load(pc, base + 48'(k) * 256, KindRaw, 6'b000001), no_load());
    drain(80);
    stop_port_log();

    trigger = first_load[line_of(base + 3 * 256)];
    last_load = first_load[line_of(base + 48'(loads - 1) * 256)];
    foreach (first_load[line])
      arrivals[first_load[line]] = 1;
    foreach (l1_edges[i]) begin
      granted[l1_edges[i] - 2] = 1;
      if (l1_edges[i] <= last_load + 7)
        running++;
      if (i > 0 && l1_edges[i] <= last_load + 7 && l1_edges[i] - l1_edges[i - 1] > 2)
        fail($sformatf("%s: pf_l1 idle for %0d cycles before edge %0d while the loads ran", name,
                       l1_edges[i] - l1_edges[i - 1] - 1, l1_edges[i] - trigger));
    end
    if (l1_edges.size() == 0 || l1_edges[0] > last_load)
      fail($sformatf("%s: no pf_l1 request while the %0d loads ran", name, loads));
    else if (l1_edges[0] - trigger > 8)
      fail($sformatf("%s: first pf_l1 request %0d cycles after the trigger, at most 8 with one cycle of wait",
                     name, l1_edges[0] - trigger));

    // credit queue of the bank, with the lookups that the candidates took
    for (longint at = 1; at <= port_edge; at++) begin
      if (granted.exists(at) && granted.exists(at - 1) && queue > 0)
        fail($sformatf("%s: the L1 head took the filter bank in two cycles in a row while a credit waited (edge %0d)",
                       name, at - trigger));
      if (!granted.exists(at) && queue > 0)
        queue--;
      if (arrivals.exists(at - 1)) begin
        if (queue == 2)
          predicted++;
        else
          queue++;
      end
    end

    foreach (model.generated[c])
      made[model.generated[c].optional]++;
    read_counter(RegIssuedL1, issued);
    read_counter(RegQueueDropsL1, queue_drops);
    read_counter(RegDuplicates, duplicates);
    $display("%s: %0d L1 candidates, %0d requests (%0d while the loads ran), QUEUE_DROPS_L1 %0d, DUPLICATES %0d, CREDIT_DROPS predicted %0d",
             name, made[0] + made[1], issued, running,
             queue_drops, duplicates, predicted);
    check_common_counters(name);
    counter_expect(RegCreditDrops, predicted, {name, " CREDIT_DROPS"});
    if (predicted == 0)
      fail({name, ": no credit found its queue full, so the case is not exercised"});
    if (issued + queue_drops + duplicates < made[0] || issued + queue_drops + duplicates > made[0] + made[1])
      fail($sformatf("%s: %0d issued, dropped and duplicate candidates of %0d", name,
                     issued + queue_drops + duplicates, made[0] + made[1]));
    strict = 1;
  endtask

  // PAIRS WITH A LOAD THAT MAY NOT TRAIN
  // A of bank 1 is blocked for the engine and X of bank 0 trains it. When one cycle carries a
  // load of each, A takes no part in the pair rules, so X updates or allocates as if it were
  // alone and an allocation takes the entry at the victim pointer. Each part starts on an epoch
  // boundary with a new X, because X issues without confirmation and its first slot of the next
  // epoch would block it. A stays blocked for the eight epochs that the parts take at most.
  task automatic expect_blocked(string name, bit [35:0] pc, int engine);
    if (model.state_kind(pc, engine) != StateBlocked)
      fail({name, ": the model does not hold A blocked, so the case is not exercised"});
  endtask

  task automatic expect_lines(string name, string which, bit [47:0] page, bit [63:0] expected);
    bit [63:0] lines = requested_lines(page, 1) | requested_lines(page, 2);
    if (lines != expected)
      fail($sformatf("%s: %s requested lines%s, expected%s", name, which, line_list(lines),
                     line_list(expected)));
  endtask

  task automatic pair_blocked_regions();
    bit [35:0] pc_a = make_pc(1, 21, 16'hA250);
    bit [35:0] pc_x;
    bit [47:0] pages [16];
    bit [47:0] q1;
    bit [47:0] q2;
    string name;

    drain(20);
    clear_expectations();
    strict = 1;
    set_ctrl(3'b100);
    set_degree(3);
    set_epoch(64);
    block_spatial(pc_a);
    close_phase("spatial pair, blocking A");
    expect_blocked("spatial pair, blocking A", pc_a, EngineSpatial);

    // Older load blocked. X's new page Q1 takes P0's region, the oldest, whose lines 10 and 20
    // become X's pattern, so Q2 requests line 20.
    name = "spatial pair, A older and both new";
    pc_x = make_pc(0, 40, 16'hA251);
    push_noise(loads_ahead_to_boundary());
    push_idle(6);
    fill_regions(pc_x, pages, 7);
    q1 = fresh_page();
    q2 = fresh_page();
    push_spaced(make_load(pc_a, fresh_page() + 3 * 64, KindCold),
                make_load(pc_x, q1 + 10 * 64, KindCold), 11);
    push_spaced(make_load(pc_x, q2 + 10 * 64, KindCold), no_load(), 6);
    close_phase(name);
    expect_blocked(name, pc_a, EngineSpatial);
    expect_lines(name, "Q2", q2, 64'(1) << 20);

    // Younger load blocked, one new page. P16 leaves lines 10 and 20 as X's pattern and the
    // pointer on P1's region, which X's Q then takes alone.
    name = "spatial pair, A younger in X's new page";
    pc_x = make_pc(0, 40, 16'hA252);
    push_noise(loads_ahead_to_boundary());
    push_idle(6);
    fill_regions(pc_x, pages, 7);
    push_spaced(make_load(pc_x, fresh_page() + 10 * 64, KindCold), no_load(), 20);
    q1 = fresh_page();
    push_spaced(make_load(pc_x, q1 + 10 * 64, KindCold), make_load(pc_a, q1 + 30 * 64, KindCold), 6);
    close_phase(name);
    expect_blocked(name, pc_a, EngineSpatial);
    expect_lines(name, "Q", q1, 64'(1) << 20);

    // Younger load blocked in the region that X's allocation evicts.
    name = "spatial pair, A younger in the victim region";
    pc_x = make_pc(0, 40, 16'hA253);
    push_noise(loads_ahead_to_boundary());
    push_idle(6);
    fill_regions(pc_x, pages, 7);
    push_spaced(make_load(pc_x, fresh_page() + 10 * 64, KindCold), no_load(), 20);
    q1 = fresh_page();
    push_spaced(make_load(pc_x, q1 + 10 * 64, KindCold), make_load(pc_a, pages[1] + 40 * 64, KindCold), 6);
    close_phase(name);
    expect_blocked(name, pc_a, EngineSpatial);
    expect_lines(name, "Q", q1, 64'(1) << 20);
  endtask

  task automatic pair_blocked_trackers();
    bit [35:0] pc_a = make_pc(1, 21, 16'hA350);
    bit [35:0] pc_x;
    bit [47:0] pages [16];
    bit [47:0] page;
    string name;

    drain(20);
    clear_expectations();
    strict = 1;
    set_ctrl(3'b001);
    set_degree(3);
    set_epoch(64);
    block_stream(pc_a);
    push_noise(loads_ahead_to_boundary());
    push_idle(6);
    push_spaced(make_load(pc_a, fresh_page() + 20 * 64, KindCold), no_load(), 6);
    close_phase("stream pair, blocking A");
    expect_blocked("stream pair, blocking A", pc_a, EngineStream);

    // Older load blocked. The unit has 16 trackers (STREAM_TRACKERS), so X's sixteen pages
    // bring the pointer back to P0's tracker, which X's page N then takes. P1 to P15 keep
    // theirs and each triggers on line 12.
    name = "stream pair, A older and both new";
    pc_x = make_pc(0, 40, 16'hA351);
    push_noise(loads_ahead_to_boundary());
    push_idle(6);
    fill_trackers(pc_x, pages, 7);
    push_spaced(make_load(pc_a, fresh_page() + 20 * 64, KindCold),
                make_load(pc_x, fresh_page() + 10 * 64, KindCold), 20);
    for (int k = 1; k < 16; k++)
      push_spaced(make_load(pc_x, pages[k] + 12 * 64, KindCold), no_load(), 13);
    close_phase(name);
    expect_blocked(name, pc_a, EngineStream);
    for (int k = 1; k < 16; k++)
      expect_lines(name, $sformatf("P%0d", k), pages[k], stream_window(12));

    // Younger load blocked, one new page. X allocates it alone and triggers on line 12.
    name = "stream pair, A younger in X's new page";
    pc_x = make_pc(0, 40, 16'hA352);
    push_noise(loads_ahead_to_boundary());
    push_idle(6);
    page = fresh_page();
    push_spaced(make_load(pc_x, page + 10 * 64, KindCold), make_load(pc_a, page + 20 * 64, KindCold), 13);
    push_spaced(make_load(pc_x, page + 11 * 64, KindCold), no_load(), 13);
    push_spaced(make_load(pc_x, page + 12 * 64, KindCold), no_load(), 13);
    close_phase(name);
    expect_blocked(name, pc_a, EngineStream);
    expect_lines(name, "Q", page, stream_window(12));

    // Younger load blocked on X's tracker, which X's line 12 takes to confidence 2.
    name = "stream pair, A younger on X's tracker";
    pc_x = make_pc(0, 40, 16'hA353);
    push_noise(loads_ahead_to_boundary());
    push_idle(6);
    page = fresh_page();
    push_spaced(make_load(pc_x, page + 10 * 64, KindCold), no_load(), 13);
    push_spaced(make_load(pc_x, page + 11 * 64, KindCold), no_load(), 13);
    push_spaced(make_load(pc_x, page + 12 * 64, KindCold), make_load(pc_a, page + 40 * 64, KindCold), 13);
    close_phase(name);
    expect_blocked(name, pc_a, EngineStream);
    expect_lines(name, "Q", page, stream_window(12));
  endtask

  // REPAIRS
  task automatic repairs_spatial();
    for (int variant = 0; variant < 2; variant++)
      for (int bank = 0; bank < 2; bank++)
        victim_regions(variant, bank);
    victim_region_pair();
    spatial_first();
    pair_blocked_regions();
  endtask

  task automatic repairs_stream();
    for (int variant = 0; variant < 2; variant++)
      for (int bank = 0; bank < 2; bank++)
        victim_trackers(variant, bank);
    victim_tracker_pair();
    pair_blocked_trackers();
  endtask

  // BUFFER AGE ORDER
  // Owners each issue a two-line window and go idle. In the next epoch a plan of cycles credits
  // one owner line a cycle, and a new PC trains in every cycle that is not idle. A new PC's first
  // slot of an epoch keeps its accuracy read, so the buffer drains only in the idle cycles, each
  // of which writes its oldest entry through. A credit at a full buffer evicts the oldest entry
  // that is not offered to the slot, and the slot is offered the oldest entry, so the second
  // oldest goes. Entries are written in separate cycles, which fixes their age order. The plan
  // lists the owners whose confirmation is evicted. They must end blocked, and every other owner
  // promoted.
  localparam int PlanNew = -1;
  localparam int PlanIdle = -2;

  int        buffer_plan [$];

  function automatic void plan_add(int token, int count);
    repeat (count)
      buffer_plan.push_back(token);
  endfunction

  function automatic void plan_credits(int first, int last);
    for (int owner = first; owner <= last; owner++)
      buffer_plan.push_back(owner);
  endfunction

  task automatic buffer_order(string name, int series, int bank, int plan [$], int lost [$]);
    int owners = 0;
    int stride = 256;
    int fresh = 0;
    int credits = 0;
    bit [35:0] owner [$];
    bit [47:0] base [$];
    bit expected [$];
    longint drops;

    foreach (plan[i])
      if (plan[i] + 1 > owners)
        owners = plan[i] + 1;
    for (int i = 0; i < owners; i++) begin
      owner.push_back(make_pc(bank, 100 + i, 16'hB000 + 32 * series + i));
      base.push_back(48'h0001_4000_0000 + 48'(series) * 48'h0100_0000 + 48'(i) * 48'h1_0000
                     + 48'(i) * 48'h440);
      expected.push_back(1);
    end
    foreach (lost[i])
      expected[lost[i]] = 0;

    set_ctrl(3'b010);
    set_degree(2);
    set_threshold(100, 64);
    set_epoch(256);
    quiet_boundary();
    for (int i = 0; i < owners; i++)
      for (int k = 0; k < 4; k++)
        push_group(make_load(owner[i], base[i] + 48'(k * stride), KindCold), no_load(), 10);
    push_idle(30);
    drain(20);
    for (int i = 0; i < owners; i++)
      if (!ever_l1.exists(line_of(base[i] + 48'(4 * stride))))
        fail($sformatf("%s: owner %0d never issued its window", name, i));
    clear_counters();

    // New PCs take the indices below the owners', one each.
    quiet_boundary();
    foreach (plan[i]) begin
      bit [35:0] pc_new = make_pc(bank, fresh, 16'hC000 + 128 * series + fresh);
      bit [47:0] scratch = 48'h0001_3000_0000 + 48'(series) * 48'h10_0000 + 48'(fresh) * 48'h1040;
      if (plan[i] == PlanIdle) begin
        push(no_load(), no_load());
        continue;
      end
      fresh++;
      if (plan[i] == PlanNew) begin
        push(make_load(pc_new, scratch, KindRaw), no_load());
      end else begin
        push(make_load(pc_new, base[plan[i]] + 48'(4 * stride), KindDemand), no_load());
        credits++;
      end
    end
    if (fresh > 100)
      fail($sformatf("%s: the plan needs %0d new PCs", name, fresh));
    push_idle(20);
    drain(20);
    read_counter(RegBufferDrops, drops);
    counter_expect(RegConfirmed, credits, {name, " CONFIRMED"});
    if (drops != lost.size())
      fail($sformatf("%s: BUFFER_DROPS reads %0d, expected %0d", name, drops, lost.size()));

    // an owner with its confirmation is promoted, and one without it is blocked
    quiet_boundary();
    for (int i = 0; i < owners; i++)
      push_group(make_load(owner[i], base[i] + 48'(4 * stride), KindCold), no_load(), 10);
    drain(40);
    for (int i = 0; i < owners; i++) begin
      bit near = ever_l1.exists(line_of(base[i] + 48'(6 * stride)));
      bit far = ever_l2.exists(line_of(base[i] + 48'(7 * stride)));
      if (near != far)
        fail($sformatf("%s: owner %0d neither blocked nor promoted (L1 %0d, L2 %0d)", name, i, near, far));
      else if (far != expected[i])
        fail($sformatf("%s: owner %0d %s its confirmation", name, i, far ? "kept" : "lost"));
    end
  endtask

  // Each plan leaves an entry that was written after most others just behind the oldest one, and
  // each puts it in another position of the buffer.
  task automatic buffer_orders();
    strict = 0;
    for (int bank = 0; bank < 2; bank++) begin
      // Four entries, three drained, then eight more. The fourth owner's entry is the oldest and
      // offered, so the last credit evicts the fifth owner's, the first written after the drain.
      buffer_plan.delete();
      plan_credits(0, 3);
      plan_add(PlanNew, 10);
      plan_add(PlanIdle, 3);
      plan_add(PlanNew, 10);
      plan_credits(4, 11);
      plan_add(PlanNew, 10);
      buffer_order($sformatf("buffer order A bank %0d", bank), 6 * bank, bank, buffer_plan, '{4});

      // Eight entries, six drained, six more, one more drained, then one credit into the free
      // entry and five that each evict the entry behind the oldest. The eighth owner's entry is
      // then the oldest, and the fourteenth owner's, written after it and before the last six,
      // is next.
      buffer_plan.delete();
      plan_credits(0, 7);
      plan_add(PlanNew, 10);
      plan_add(PlanIdle, 6);
      plan_add(PlanNew, 10);
      plan_credits(8, 13);
      plan_add(PlanNew, 10);
      plan_add(PlanIdle, 1);
      plan_add(PlanNew, 10);
      plan_credits(14, 19);
      plan_add(PlanNew, 10);
      buffer_order($sformatf("buffer order B bank %0d", bank), 6 * bank + 1, bank, buffer_plan,
                   '{8, 9, 10, 11, 12});

      // Eight entries, six drained, then eight more, of which the last two evict the two entries
      // behind the oldest. The tenth owner's entry is then next to the oldest.
      buffer_plan.delete();
      plan_credits(0, 7);
      plan_add(PlanNew, 10);
      plan_add(PlanIdle, 6);
      plan_add(PlanNew, 10);
      plan_credits(8, 15);
      plan_add(PlanNew, 10);
      buffer_order($sformatf("buffer order C bank %0d", bank), 6 * bank + 2, bank, buffer_plan, '{7, 8});

      buffer_pairs(6 * bank + 3, bank);
    end
  endtask

  // TWO CONFIRMATIONS OF ONE PC IN ONE CYCLE
  // An owner issues four lines, one in each filter bank. Two of them are confirmed in one cycle
  // and a third in the next, every pair of filter banks in turn, all into a buffer that holds no
  // entry of the owner. The owner reads 3 of 4, below PB at 200/256, and must stay unidentified.
  task automatic buffer_pairs(int series, int bank);
    int first [6] = '{0, 0, 0, 1, 1, 2};
    int second [6] = '{1, 2, 3, 2, 3, 3};
    int third [6] = '{2, 1, 1, 0, 0, 0};
    bit [35:0] owner [6];
    bit [47:0] base [6];
    int fresh = 0;
    longint drops;

    for (int i = 0; i < 6; i++) begin
      owner[i] = make_pc(bank, 100 + i, 16'hB800 + 8 * series + i);
      base[i] = 48'h0001_6000_0000 + 48'(series) * 48'h0100_0000 + 48'(i) * 48'h1_0000
                + 48'(i) * 48'h400;
    end
    set_ctrl(3'b010);
    set_degree(4);
    set_threshold(200, 0);
    set_epoch(256);
    quiet_boundary();
    for (int i = 0; i < 6; i++)
      for (int k = 0; k < 4; k++)
        push_group(make_load(owner[i], base[i] + 48'(k) * 64, KindCold), no_load(), 10);
    push_idle(30);
    drain(20);
    for (int i = 0; i < 6; i++)
      if (!ever_l1.exists(line_of(base[i] + 7 * 64)))
        fail($sformatf("buffer pairs %0d: owner %0d never issued its window", series, i));
    clear_counters();

    // Line k of the window (4 to 7) falls in filter bank k - 4.
    quiet_boundary();
    for (int i = 0; i < 6; i++) begin
      bit [35:0] pc_pair = make_pc(bank, 2 * i, 16'hC800 + 16 * series + i);
      bit [35:0] pc_next = make_pc(bank, 2 * i + 1, 16'hC800 + 16 * series + i);
      push(make_load(pc_pair, base[i] + 48'(4 + first[i]) * 64, KindDemand),
           make_load(pc_pair, base[i] + 48'(4 + second[i]) * 64, KindDemand));
      push(make_load(pc_next, base[i] + 48'(4 + third[i]) * 64, KindDemand), no_load());
      for (int j = 0; j < 6; j++)
        push(make_load(make_pc(bank, 20 + fresh, 16'hCC00 + 64 * series + fresh),
                       48'h0001_5000_0000 + 48'(series) * 48'h10_0000 + 48'(fresh++) * 48'h1040,
                       KindRaw), no_load());
    end
    push_idle(20);
    drain(20);
    read_counter(RegBufferDrops, drops);
    counter_expect(RegConfirmed, 18, $sformatf("buffer pairs %0d CONFIRMED", series));
    if (drops != 0)
      fail($sformatf("buffer pairs %0d: BUFFER_DROPS reads %0d, expected 0", series, drops));

    quiet_boundary();
    for (int i = 0; i < 6; i++)
      push_group(make_load(owner[i], base[i] + 48'(4) * 64, KindCold), no_load(), 10);
    drain(40);
    for (int i = 0; i < 6; i++) begin
      if (!ever_l1.exists(line_of(base[i] + 8 * 64)))
        fail($sformatf("buffer pairs %0d: owner %0d did not train after the evaluation", series, i));
      if (ever_l2.exists(line_of(base[i] + 9 * 64)))
        fail($sformatf("buffer pairs %0d: owner %0d confirmed in filter banks %0d and %0d in one cycle was promoted on more than 3 of 4",
                       series, i, first[i], second[i]));
    end
    set_threshold(192, 13);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    model.trace = verbose;
    start_up();
    strict = 1;
    case (test_name)
      "workload": run_workload();
      "latency":  run_latency();
      "stride":   run_stride();
      "pair":     begin run_pair(); conflict_three(); end
      "spatial":  begin run_spatial(); pattern_readback(); repairs_spatial(); end
      "blocked":  run_blocked();
      "scale":    begin run_scale(); scale_sustained(); end
      "credit":   begin run_credit(); credit_counts(); drop_rates(); narrow_pairs(); credit_alternation(); end
      "reset":    begin run_reset(); reset_with_acknowledge(); end
      "regs":     begin run_regs(); clear_with_transfers(); end
      "stream":   begin run_stream(); narrow_streams(); repairs_stream(); end
      "accuracy": begin run_accuracy(); buffer_orders(); end
      default:    fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
