// Spatial region accumulators and the per-PC pattern table.
module l1pf_spatial
  import l1pf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               init_active,
  input  logic [INDEX_W-1:0] init_index,
  input  load_t              load [2],
  input  event_t             event_s1 [2],
  input  alloc_t             alloc_s3 [2],
  output spatial_trigger_t   trigger_s3 [2],
  output logic [1:0]         fired_bank_s3,
  output logic [1:0]         trigger_drop,      // older trigger dropped, per bank
  output logic [1:0]         pattern_drop       // patterns dropped, 0 to 2
);

  localparam int REGIONS = 16;
  localparam int ID_W = 4;

  typedef struct packed {
    logic [INDEX_W-1:0] index;
    logic [63:0]        pattern;
  } pattern_write_t;

  // REGION STATE
  logic [REGIONS-1:0] region_valid;
  logic [PAGE_W-1:0]  region_page [REGIONS];
  logic [63:0]        region_bitmap [REGIONS];
  logic [REGIONS-1:0] region_pc_bank;
  logic [INDEX_W-1:0] region_pc_index [REGIONS];

  // Regions written at the end of the last cycle, and by which channel.
  logic [REGIONS-1:0] written;
  logic [REGIONS-1:0] written_by_younger;

  // PATTERN WRITE QUEUES, driven below
  pattern_write_t     queue [2][2];
  logic [1:0]         queue_valid [2];

  // S2 AND S3 REGISTERS
  logic [1:0]         s2_valid;
  logic [LINE_W-1:0]  s2_line [2];
  logic [1:0]         s2_bank;
  logic [INDEX_W-1:0] s2_index [2];
  logic [REGIONS-1:0] s2_match [2];
  logic [1:0]         s2_follow_s3 [2];
  logic [1:0]         s2_follow_written [2];
  logic               s2_same_page;

  logic [1:0]         s3_valid;
  logic [1:0]         s3_allocate;
  logic               s3_merge;                 // the younger allocation also takes the older line
  logic               s3_yield;                 // the older load gives way when the younger writes
  logic               s3_same;                  // both loads reach one region
  logic               s3_shift;                 // the younger victim is one past the older's
  logic [ID_W-1:0]    s3_target [2];
  logic [LINE_W-1:0]  s3_line [2];
  logic [1:0]         s3_bank;
  logic [INDEX_W-1:0] s3_index [2];
  logic [1:0]         s3_write;

  // COMPARE (S1)
  logic [1:0]         s1_valid;
  logic [REGIONS-1:0] s1_match [2];
  logic [1:0]         s1_follow_s2 [2];
  logic [1:0]         s1_follow_s3 [2];

  for (genvar ch = 0; ch < 2; ch++) begin : g_compare
    logic [PAGE_W-1:0] page;

    assign page = load[ch].vaddr[VA_W-1:12];
    assign s1_valid[ch] = load[ch].valid & load[ch].trains;

    for (genvar i = 0; i < REGIONS; i++) begin : g_region
      assign s1_match[ch][i] = region_valid[i] & (region_page[i] == page);
    end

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

  // PATTERN READ (S1, S2)
  logic [63:0]        s3_pattern [2];
  logic [INDEX_W-1:0] s3_pattern_index [2];

  for (genvar b = 0; b < 2; b++) begin : g_pattern
    logic [INDEX_W-1:0] s2_pattern_index;
    logic [63:0]        table_data;
    logic               write_enable;
    logic [INDEX_W-1:0] write_index;
    logic [63:0]        write_pattern;
    logic               drain;

    assign drain = queue_valid[b][0] & ~init_active;
    assign write_enable = init_active | drain;
    assign write_index = init_active ? init_index : queue[b][0].index;
    assign write_pattern = init_active ? 64'd0 : queue[b][0].pattern;

    l1pf_sram_128x64 u_table (
      .clk   (clk),
      .ren   (event_s1[b].valid),
      .raddr (event_s1[b].index),
      .rdata (table_data),
      .wen   (write_enable),
      .waddr (write_index),
      .wdata (write_pattern),
      .wmask ({64{1'b1}})
    );

    // last write, which a read in the same cycle does not see
    logic               written_last;
    logic [INDEX_W-1:0] written_index;
    logic [63:0]        written_pattern;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written_last <= 1'b0;
      end else begin
        written_last <= drain;
      end
    end

    logic write_clk;

    l1pf_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (drain),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      written_index <= queue[b][0].index;
      written_pattern <= queue[b][0].pattern;
    end

    logic read_clk;

    l1pf_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (event_s1[b].valid),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      s2_pattern_index <= event_s1[b].index;
    end

    // Pending writes are taken in age order, so the newest one wins.
    logic [63:0] s2_pattern;

    always_comb begin
      s2_pattern = table_data;
      if (written_last & (written_index == s2_pattern_index)) begin
        s2_pattern = written_pattern;
      end
      for (int e = 0; e < 2; e++) begin
        if (queue_valid[b][e] & (queue[b][e].index == s2_pattern_index)) begin
          s2_pattern = queue[b][e].pattern;
        end
      end
    end

    logic s3_pattern_clk;

    l1pf_clock_gate u_s3_gate (
      .clk         (clk),
      .enable      (|s2_valid),
      .test_enable (test_enable),
      .gated_clk   (s3_pattern_clk)
    );

    logic [63:0]        s3_pattern_data;
    logic [INDEX_W-1:0] s3_index_data;

    always_ff @(posedge s3_pattern_clk) begin
      s3_pattern_data <= s2_pattern;
      s3_index_data <= s2_pattern_index;
    end

    assign s3_pattern[b] = s3_pattern_data;
    assign s3_pattern_index[b] = s3_index_data;

    logic unused_event;
    assign unused_event = ^{event_s1[b].tag, event_s1[b].pair, event_s1[b].first_channel, event_s1[b].addr0,
                            event_s1[b].addr1, event_s1[b].status0, event_s1[b].status1};
  end

  // HIT SELECT (S2)
  // Regions that the S3 loads write at the end of this cycle are resolved
  // last, because their write enables arrive late from the allocation state.
  logic [ID_W-1:0]    pointer;
  logic [REGIONS-1:0] s3_target_mask;
  logic [1:0]         hit;
  logic [ID_W-1:0]    hit_id [2];

  assign s3_target_mask = ({REGIONS{s3_valid[0]}} & (REGIONS'(1) << s3_target[0]))
                        | ({REGIONS{s3_valid[1]}} & (REGIONS'(1) << s3_target[1]));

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
    logic [REGIONS-1:0] settled;
    logic [REGIONS-1:0] early;
    logic               early_hit;
    logic [ID_W-1:0]    early_id;
    logic [1:0]         late_hit;
    logic               take_early;
    logic               take_first;

    for (genvar i = 0; i < REGIONS; i++) begin : g_region
      assign settled[i] = written[i] ? s2_follow_written[ch][written_by_younger[i]] : s2_match[ch][i];
    end

    assign early = settled & ~s3_target_mask;
    assign early_hit = |early;

    // lowest match, by a prefix OR and a balanced encoder
    logic [REGIONS-1:0] lower;
    logic [REGIONS-1:0] first;

    always_comb begin
      lower = early << 1;
      for (int span = 1; span < REGIONS; span = span * 2) begin
        lower = lower | (lower << span);
      end
    end

    assign first = early & ~lower;

    for (genvar k = 0; k < ID_W; k++) begin : g_encode
      logic [REGIONS-1:0] select;

      for (genvar i = 0; i < REGIONS; i++) begin : g_bit
        assign select[i] = ((i >> k) & 1) == 1;
      end

      assign early_id[k] = |(first & select);
    end

    for (genvar j = 0; j < 2; j++) begin : g_late
      assign late_hit[j] = s3_valid[j] & (younger_to[j] ? s2_follow_s3[ch][1]
                                        : (older_to[j] ? s2_follow_s3[ch][0] : settled[s3_target[j]]));
    end

    assign take_early = early_hit & (~late_hit[0] | (early_id < s3_target[0])) & (~late_hit[1] | (early_id < s3_target[1]));
    assign take_first = late_hit[0] & ~take_early & (~late_hit[1] | (s3_target[0] < s3_target[1]));
    assign hit[ch] = early_hit | late_hit[0] | late_hit[1];
    assign hit_id[ch] = take_early ? early_id : (take_first ? s3_target[0] : s3_target[1]);
  end

  // Two loads of one cycle that miss in one page allocate one region with
  // the younger load, which also sets the older line. When an allocation
  // meets the other load's region, only the younger load takes effect. Two
  // hits on one region both set their lines. The enables arrive in S3, so
  // both loads go on and S3 drops the older one only when the younger one
  // writes.
  logic [1:0]      allocate;
  logic            merge;
  logic            allocate_older;
  logic [ID_W-1:0] victim [2];
  logic [ID_W-1:0] target [2];

  // The pointer follows only the allocations that take effect in S3, and
  // those of the S3 loads are forwarded to this cycle's victims.
  logic [1:0]      taken;
  logic [ID_W-1:0] next_victim;

  assign taken = s3_write & s3_allocate;
  assign next_victim = (taken[1] & ~slide) ? s3_target[1] + 1'b1
                     : ((taken[0] | taken[1]) ? s3_target[0] + 1'b1 : pointer);
  assign allocate = s2_valid & ~hit;
  assign merge = allocate[0] & allocate[1] & s2_same_page;
  assign allocate_older = allocate[0] & ~merge;
  assign victim[0] = next_victim;
  assign victim[1] = next_victim + ID_W'(allocate_older);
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
    s3_merge <= merge;
    s3_yield <= &s2_valid & (merge | ((allocate[0] | allocate[1]) & (target[0] == target[1])));
    s3_same <= &s2_valid & (target[0] == target[1]);
    s3_shift <= allocate_older & allocate[1];
  end

  // UPDATE AND TRIGGER (S3)
  logic [1:0]         enabled;
  logic [63:0]        line_bit [2];
  logic [63:0]        allocate_bitmap;
  logic [1:0]         push;
  pattern_write_t     evicted [2];
  logic [1:0]         evicted_bank;
  logic [1:0]         occupied;
  pattern_write_t     held [2];
  logic [1:0]         held_bank;
  logic [1:0]         fire;
  spatial_trigger_t   trigger [2];

  for (genvar ch = 0; ch < 2; ch++) begin : g_update
    alloc_t      alloc;
    logic [63:0] pattern;
    logic [63:0] remaining;

    assign alloc = alloc_s3[s3_bank[ch]];
    assign enabled[ch] = alloc.valid & alloc.enable[ENG_SPATIAL];
    assign line_bit[ch] = 64'd1 << s3_line[ch][5:0];
    assign occupied[ch] = region_valid[s3_target[ch]] & (region_bitmap[s3_target[ch]] != 64'd0);
    assign held[ch] = '{index: region_pc_index[s3_target[ch]], pattern: region_bitmap[s3_target[ch]]};
    assign held_bank[ch] = region_pc_bank[s3_target[ch]];

    // The read of the new region's pattern also takes the queued writes that
    // arrived after it.
    always_comb begin
      pattern = s3_pattern[s3_bank[ch]];
      for (int e = 0; e < 2; e++) begin
        if (queue_valid[s3_bank[ch]][e] & (queue[s3_bank[ch]][e].index == s3_pattern_index[s3_bank[ch]])) begin
          pattern = queue[s3_bank[ch]][e].pattern;
        end
      end
    end

    assign remaining = pattern & ~((ch == 1) ? allocate_bitmap : line_bit[ch]);
    assign fire[ch] = s3_write[ch] & s3_allocate[ch] & (remaining != 64'd0);
    assign trigger[ch] = '{valid: fire[ch], page: s3_line[ch][LINE_W-1:6], offset: s3_line[ch][5:0], pattern: remaining,
                           level: alloc.level_spatial, pc_bank: s3_bank[ch], pc_index: s3_index[ch]};

    logic unused_alloc;
    assign unused_alloc = ^{alloc.index, alloc.enable[1:0], alloc.level_stream, alloc.level_stride};
  end

  assign allocate_bitmap = line_bit[1] | ({64{s3_merge & enabled[0]}} & line_bit[0]);

  assign s3_write[1] = s3_valid[1] & enabled[1];
  assign s3_write[0] = s3_valid[0] & enabled[0] & ~(s3_yield & s3_write[1]);

  // victim to the pattern table of its own PC
  assign push[0] = s3_write[0] & s3_allocate[0] & occupied[0];
  assign push[1] = s3_write[1] & s3_allocate[1] & (slide ? occupied[0] : occupied[1]);
  assign evicted[0] = held[0];
  assign evicted[1] = slide ? held[0] : held[1];
  assign evicted_bank[0] = held_bank[0];
  assign evicted_bank[1] = slide ? held_bank[0] : held_bank[1];

  // One trigger a bank, the younger load first. An older trigger that loses
  // its bank is counted with the busy drops of that bank.
  logic [1:0] older_lost;

  for (genvar b = 0; b < 2; b++) begin : g_trigger
    logic from_younger;
    logic from_older;

    assign from_younger = fire[1] & (s3_bank[1] == 1'(b));
    assign from_older = fire[0] & (s3_bank[0] == 1'(b));
    assign older_lost[b] = from_younger & from_older;

    always_comb begin
      trigger_s3[b] = from_younger ? trigger[1] : trigger[0];
      trigger_s3[b].valid = from_younger | from_older;
    end

    assign fired_bank_s3[b] = from_younger | from_older;
  end

  // PATTERN WRITE QUEUE
  logic [1:0] push_lost [2];

  for (genvar b = 0; b < 2; b++) begin : g_queue
    pattern_write_t entry [2];
    logic [1:0]     entry_valid;
    pattern_write_t entry_next [2];
    logic [1:0]     entry_valid_next;
    logic           drain;
    logic [1:0]     arrive;

    assign drain = entry_valid[0] & ~init_active;
    assign arrive[0] = push[0] & (evicted_bank[0] == 1'(b));
    assign arrive[1] = push[1] & (evicted_bank[1] == 1'(b));

    always_comb begin
      entry_next[0] = drain ? entry[1] : entry[0];
      entry_next[1] = entry[1];
      entry_valid_next[0] = drain ? entry_valid[1] : entry_valid[0];
      entry_valid_next[1] = entry_valid[1] & ~drain;
      push_lost[b] = 2'b00;
      for (int ch = 0; ch < 2; ch++) begin
        if (arrive[ch]) begin
          if (!entry_valid_next[0]) begin
            entry_next[0] = evicted[ch];
            entry_valid_next[0] = 1'b1;
          end else if (!entry_valid_next[1]) begin
            entry_next[1] = evicted[ch];
            entry_valid_next[1] = 1'b1;
          end else begin
            push_lost[b][ch] = 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid <= 2'b00;
      end else begin
        entry_valid <= entry_valid_next;
      end
    end

    logic queue_clk;

    l1pf_clock_gate u_gate (
      .clk         (clk),
      .enable      (drain | (|arrive)),
      .test_enable (test_enable),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      entry <= entry_next;
    end

    assign queue[b] = entry;
    assign queue_valid[b] = entry_valid;
  end

  // At most two patterns are evicted a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pattern_drop <= 2'd0;
      trigger_drop <= 2'b00;
    end else begin
      pattern_drop <= 2'(push_lost[0][0]) + 2'(push_lost[0][1]) + 2'(push_lost[1][0]) + 2'(push_lost[1][1]);
      trigger_drop <= older_lost;
    end
  end

  // REGION WRITE
  logic [REGIONS-1:0] write_older;
  logic [REGIONS-1:0] write_younger;

  assign write_older = {REGIONS{s3_write[0]}} & (REGIONS'(1) << s3_target[0]);
  assign write_younger = {REGIONS{s3_write[1]}} & (slide ? (REGIONS'(1) << s3_target[0]) : (REGIONS'(1) << s3_target[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_valid <= '0;
      written <= '0;
    end else begin
      region_valid <= region_valid | write_older | write_younger;
      written <= write_older | write_younger;
    end
  end

  always_ff @(posedge clk) begin
    written_by_younger <= write_younger;
  end

  for (genvar i = 0; i < REGIONS; i++) begin : g_region
    logic               identity_clk;
    logic               bitmap_clk;
    logic               fresh;
    logic               younger;
    logic [63:0]        set_bits;
    logic [PAGE_W-1:0]  page;
    logic [63:0]        bitmap;
    logic               pc_bank;
    logic [INDEX_W-1:0] pc_index;

    // Only hits can meet on one region, so an allocation writes alone.
    assign younger = write_younger[i];
    assign fresh = (write_older[i] & s3_allocate[0]) | (write_younger[i] & s3_allocate[1]);
    assign set_bits = ({64{write_older[i]}} & line_bit[0]) | ({64{write_younger[i]}} & line_bit[1]);

    l1pf_clock_gate u_identity_gate (
      .clk         (clk),
      .enable      (fresh),
      .test_enable (test_enable),
      .gated_clk   (identity_clk)
    );

    l1pf_clock_gate u_bitmap_gate (
      .clk         (clk),
      .enable      (write_older[i] | write_younger[i]),
      .test_enable (test_enable),
      .gated_clk   (bitmap_clk)
    );

    always_ff @(posedge identity_clk) begin
      page <= s3_line[younger][LINE_W-1:6];
      pc_bank <= s3_bank[younger];
      pc_index <= s3_index[younger];
    end

    always_ff @(posedge bitmap_clk) begin
      if (fresh) begin
        bitmap <= younger ? allocate_bitmap : line_bit[0];
      end else begin
        bitmap <= bitmap | set_bits;
      end
    end

    assign region_page[i] = page;
    assign region_bitmap[i] = bitmap;
    assign region_pc_bank[i] = pc_bank;
    assign region_pc_index[i] = pc_index;
  end

  // PAGE CHECK
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < REGIONS; i++) begin
        for (int j = i + 1; j < REGIONS; j++) begin
          assert (!(region_valid[i] & region_valid[j] & (region_page[i] == region_page[j])))
            else $error("regions %0d and %0d hold page %h", i, j, region_page[i]);
        end
      end
    end
  end

endmodule
