// Stream trackers that follow sequential line accesses within a page.
module l1pf_stream
  import l1pf_pkg::*;
#(
  parameter int TRACKERS = 24
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  load_t           load [2],
  input  alloc_t          alloc_s3 [2],
  output stream_trigger_t trigger_s3 [2],
  output logic [1:0]      fired_bank_s3
);

  localparam int ID_W = $clog2(TRACKERS);
  localparam int SLOTS = 2 ** ID_W;             // every value of a tracker id

  // A load is near a tracker within four lines of its last line, but not on it.
  function automatic logic near(input logic [5:0] offset, input logic [5:0] last);
    logic [6:0] difference;
    difference = {1'b0, offset} - {1'b0, last};
    return (difference != 7'd0) & ((difference <= 7'd4) | (difference >= 7'd124));
  endfunction

  function automatic logic [ID_W-1:0] next_id(input logic [ID_W-1:0] id);
    return (id == ID_W'(TRACKERS - 1)) ? '0 : id + 1'b1;
  endfunction

  // TRACKER STATE
  logic [TRACKERS-1:0] tracker_valid;
  logic [PAGE_W-1:0]   tracker_page [TRACKERS];
  logic [5:0]          tracker_last [TRACKERS];
  logic [TRACKERS-1:0] tracker_descending;
  logic [1:0]          tracker_confidence [TRACKERS];

  // Trackers written at the end of the last cycle, and by which channel.
  logic [TRACKERS-1:0] written;
  logic [TRACKERS-1:0] written_by_younger;

  // S2 AND S3 REGISTERS
  logic [1:0]          s2_valid;
  logic [LINE_W-1:0]   s2_line [2];
  logic [1:0]          s2_bank;
  logic [INDEX_W-1:0]  s2_index [2];
  logic [TRACKERS-1:0] s2_match [2];
  logic [1:0]          s2_follow_s3 [2];        // matches what an S3 load writes this cycle
  logic [1:0]          s2_follow_written [2];   // matches what an S3 load wrote last cycle
  logic                s2_same_page;

  logic [1:0]          s3_valid;
  logic [1:0]          s3_allocate;
  logic                s3_same;                 // both loads reach one tracker
  logic                s3_shift;                // the younger victim is one past the older's
  logic [ID_W-1:0]     s3_target [2];
  logic [LINE_W-1:0]   s3_line [2];
  logic [1:0]          s3_bank;
  logic [INDEX_W-1:0]  s3_index [2];
  logic [1:0]          s3_write;

  // COMPARE (S1)
  logic [1:0]          s1_valid;
  logic [TRACKERS-1:0] s1_match [2];
  logic [1:0]          s1_follow_s2 [2];
  logic [1:0]          s1_follow_s3 [2];

  for (genvar ch = 0; ch < 2; ch++) begin : g_compare
    logic [PAGE_W-1:0] page;

    assign page = load[ch].vaddr[VA_W-1:12];
    assign s1_valid[ch] = load[ch].valid & load[ch].trains;

    for (genvar i = 0; i < TRACKERS; i++) begin : g_tracker
      assign s1_match[ch][i] = tracker_valid[i] & (tracker_page[i] == page);
    end

    // Loads ahead in S2 and S3 write their trackers after this compare, and
    // a tracker keeps its page on every write, so the match against their new
    // state is prepared here.
    for (genvar j = 0; j < 2; j++) begin : g_ahead
      assign s1_follow_s2[ch][j] = s2_line[j][LINE_W-1:6] == page;
      assign s1_follow_s3[ch][j] = s3_line[j][LINE_W-1:6] == page;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 2'b00;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  logic s2_clk;

  l1pf_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (|s1_valid),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    for (int ch = 0; ch < 2; ch++) begin
      s2_line[ch] <= load[ch].vaddr[VA_W-1:6];
      s2_bank[ch] <= load[ch].bank;
      s2_index[ch] <= load[ch].index;
      s2_match[ch] <= s1_match[ch];
      s2_follow_s3[ch] <= s1_follow_s2[ch];
      s2_follow_written[ch] <= s1_follow_s3[ch];
    end
    s2_same_page <= load[0].vaddr[VA_W-1:12] == load[1].vaddr[VA_W-1:12];
  end

  // HIT SELECT (S2)
  // The lowest matching tracker wins. Trackers that the S3 loads write at the
  // end of this cycle are resolved last, because their write enables arrive
  // late from the allocation state.
  logic [ID_W-1:0]     pointer;
  logic [TRACKERS-1:0] s3_target_mask;
  logic [1:0]          hit;
  logic [ID_W-1:0]     hit_id [2];

  assign s3_target_mask = ({TRACKERS{s3_valid[0]}} & (TRACKERS'(1) << s3_target[0]))
                        | ({TRACKERS{s3_valid[1]}} & (TRACKERS'(1) << s3_target[1]));

  // Which S3 load writes each S3 target. A younger allocation whose older
  // load does not write slides back to the older load's victim.
  logic       slide;
  logic [1:0] older_to;
  logic [1:0] younger_to;

  assign slide = s3_shift & ~s3_write[0];
  assign older_to[0] = s3_write[0];
  assign older_to[1] = s3_write[0] & s3_same;
  assign younger_to[0] = s3_write[1] & (slide | s3_same);
  assign younger_to[1] = s3_write[1] & ~slide;

  for (genvar ch = 0; ch < 2; ch++) begin : g_select
    logic [TRACKERS-1:0] settled;
    logic [TRACKERS-1:0] early;
    logic                early_hit;
    logic [ID_W-1:0]     early_id;
    logic [1:0]          late_hit;
    logic                take_early;
    logic                take_first;

    for (genvar i = 0; i < TRACKERS; i++) begin : g_tracker
      assign settled[i] = written[i] ? s2_follow_written[ch][written_by_younger[i]] : s2_match[ch][i];
    end

    // Ids past the last tracker read 0, so a stray S3 target cannot give X.
    logic [SLOTS-1:0] settled_slot;

    always_comb begin
      settled_slot = '0;
      settled_slot[TRACKERS-1:0] = settled;
    end

    assign early = settled & ~s3_target_mask;
    assign early_hit = |early;

    // lowest match, by a prefix OR and a balanced encoder
    logic [TRACKERS-1:0] lower;
    logic [TRACKERS-1:0] first;

    always_comb begin
      lower = early << 1;
      for (int span = 1; span < TRACKERS; span = span * 2) begin
        lower = lower | (lower << span);
      end
    end

    assign first = early & ~lower;

    for (genvar k = 0; k < ID_W; k++) begin : g_encode
      logic [TRACKERS-1:0] select;

      for (genvar i = 0; i < TRACKERS; i++) begin : g_bit
        assign select[i] = ((i >> k) & 1) == 1;
      end

      assign early_id[k] = |(first & select);
    end

    for (genvar j = 0; j < 2; j++) begin : g_late
      assign late_hit[j] = s3_valid[j] & (younger_to[j] ? s2_follow_s3[ch][1]
                                        : (older_to[j] ? s2_follow_s3[ch][0] : settled_slot[s3_target[j]]));
    end

    assign take_early = early_hit & (~late_hit[0] | (early_id < s3_target[0])) & (~late_hit[1] | (early_id < s3_target[1]));
    assign take_first = late_hit[0] & ~take_early & (~late_hit[1] | (s3_target[0] < s3_target[1]));
    assign hit[ch] = early_hit | late_hit[0] | late_hit[1];
    assign hit_id[ch] = take_early ? early_id : (take_first ? s3_target[0] : s3_target[1]);
  end

  // Two loads of one cycle that miss in one page allocate one tracker, and
  // two loads that meet on one tracker update it once, in both cases with
  // the younger load. The enables arrive in S3, so both loads go on and S3
  // drops the older one only when the younger one writes.
  logic [1:0]      allocate;
  logic            allocate_older;
  logic [ID_W-1:0] victim [2];
  logic [ID_W-1:0] target [2];

  // The pointer follows only the allocations that take effect in S3, and
  // those of the S3 loads are forwarded to this cycle's victims.
  logic [1:0]      taken;
  logic [ID_W-1:0] next_victim;

  assign taken = s3_write & s3_allocate;
  assign next_victim = (taken[1] & ~slide) ? next_id(s3_target[1])
                     : ((taken[0] | taken[1]) ? next_id(s3_target[0]) : pointer);
  assign allocate = s2_valid & ~hit;
  assign allocate_older = allocate[0] & ~(allocate[1] & s2_same_page);
  assign victim[0] = next_victim;
  assign victim[1] = allocate_older ? next_id(next_victim) : next_victim;
  assign target[0] = hit[0] ? hit_id[0] : victim[0];
  assign target[1] = hit[1] ? hit_id[1] : victim[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      s3_valid <= 2'b00;
    end else begin
      pointer <= next_victim;
      s3_valid <= s2_valid;
    end
  end

  logic s3_clk;

  l1pf_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (|s2_valid),
    .test_enable (test_enable),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    for (int ch = 0; ch < 2; ch++) begin
      s3_allocate[ch] <= allocate[ch];
      s3_target[ch] <= target[ch];
      s3_line[ch] <= s2_line[ch];
      s3_bank[ch] <= s2_bank[ch];
      s3_index[ch] <= s2_index[ch];
    end
    s3_same <= &s2_valid & (target[0] == target[1]);
    s3_shift <= allocate_older & allocate[1];
  end

  // UPDATE AND TRIGGER (S3)
  logic [5:0]       slot_last [SLOTS];
  logic [SLOTS-1:0] slot_descending;
  logic [1:0]       slot_confidence [SLOTS];

  // tracker state by id, zero past the last tracker
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    if (i < TRACKERS) begin : g_tracker
      assign slot_last[i] = tracker_last[i];
      assign slot_descending[i] = tracker_descending[i];
      assign slot_confidence[i] = tracker_confidence[i];
    end else begin : g_spare
      assign slot_last[i] = '0;
      assign slot_descending[i] = 1'b0;
      assign slot_confidence[i] = '0;
    end
  end

  logic [1:0]       enabled;
  logic [1:0]       new_descending;
  logic [1:0]       new_confidence [2];

  for (genvar ch = 0; ch < 2; ch++) begin : g_update
    alloc_t     alloc;
    logic [5:0] offset;
    logic [5:0] last;
    logic       descending;
    logic [1:0] confidence;
    logic       same;
    logic       restart;
    logic       turn;
    logic       fire;

    assign alloc = alloc_s3[s3_bank[ch]];
    assign offset = s3_line[ch][5:0];
    assign last = slot_last[s3_target[ch]];
    assign descending = slot_descending[s3_target[ch]];
    assign confidence = slot_confidence[s3_target[ch]];

    assign enabled[ch] = alloc.valid & alloc.enable[ENG_STREAM];
    // A load on the last line rewrites the tracker unchanged, and a load more
    // than four lines away restarts it at its own offset.
    assign same = ~s3_allocate[ch] & (offset == last);
    assign restart = s3_allocate[ch] | ~(same | near(offset, last));

    // A tracker at confidence 0 has no direction yet and takes the one of
    // its next hit, so descending streams train as fast as ascending ones.
    assign turn = ((offset < last) != descending) & (confidence != 2'd0);
    assign new_descending[ch] = same ? descending : ~restart & (offset < last);

    always_comb begin
      if (same) begin
        new_confidence[ch] = confidence;
      end else if (restart | turn) begin
        new_confidence[ch] = 2'd0;
      end else if (confidence == 2'd3) begin
        new_confidence[ch] = 2'd3;
      end else begin
        new_confidence[ch] = confidence + 2'd1;
      end
    end

    assign fire = s3_write[ch] & ~same & ~restart & new_confidence[ch][1];
    assign trigger_s3[ch] = '{valid: fire, full_window: new_confidence[ch] == 2'd2, line: s3_line[ch],
                              descending: new_descending[ch], level: alloc.level_stream,
                              pc_bank: s3_bank[ch], pc_index: s3_index[ch]};

    logic unused_alloc;
    assign unused_alloc = ^{alloc.index, alloc.enable[2:1], alloc.level_stride, alloc.level_spatial};
  end

  assign s3_write[1] = s3_valid[1] & enabled[1];
  assign s3_write[0] = s3_valid[0] & enabled[0] & ~(s3_same & s3_write[1]);

  assign fired_bank_s3[0] = (trigger_s3[0].valid & ~s3_bank[0]) | (trigger_s3[1].valid & ~s3_bank[1]);
  assign fired_bank_s3[1] = (trigger_s3[0].valid & s3_bank[0]) | (trigger_s3[1].valid & s3_bank[1]);

  // TRACKER WRITE
  logic [TRACKERS-1:0] write_older;
  logic [TRACKERS-1:0] write_younger;

  assign write_older = {TRACKERS{s3_write[0]}} & (TRACKERS'(1) << s3_target[0]);
  assign write_younger = {TRACKERS{s3_write[1]}} & (slide ? (TRACKERS'(1) << s3_target[0]) : (TRACKERS'(1) << s3_target[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_valid <= '0;
      written <= '0;
    end else begin
      tracker_valid <= tracker_valid | write_older | write_younger;
      written <= write_older | write_younger;
    end
  end

  always_ff @(posedge clk) begin
    written_by_younger <= write_younger;
  end

  for (genvar i = 0; i < TRACKERS; i++) begin : g_tracker
    logic              tracker_clk;
    logic              younger;
    logic [PAGE_W-1:0] page;
    logic [5:0]        last;
    logic              descending;
    logic [1:0]        confidence;

    assign younger = write_younger[i];

    l1pf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_older[i] | write_younger[i]),
      .test_enable (test_enable),
      .gated_clk   (tracker_clk)
    );

    always_ff @(posedge tracker_clk) begin
      page <= s3_line[younger][LINE_W-1:6];
      last <= s3_line[younger][5:0];
      descending <= new_descending[younger];
      confidence <= new_confidence[younger];
    end

    assign tracker_page[i] = page;
    assign tracker_last[i] = last;
    assign tracker_descending[i] = descending;
    assign tracker_confidence[i] = confidence;
  end

  // PAGE CHECK
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < TRACKERS; i++) begin
        for (int j = i + 1; j < TRACKERS; j++) begin
          assert (!(tracker_valid[i] & tracker_valid[j] & (tracker_page[i] == tracker_page[j])))
            else $error("trackers %0d and %0d hold page %h", i, j, tracker_page[i]);
        end
      end
    end
  end

endmodule
