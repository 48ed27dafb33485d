// Allocation and accuracy table bank with lazy epoch evaluation and an increment buffer.
module l1pf_train_bank
  import l1pf_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  cfg_t       cfg,
  input  logic       init_active,
  input  logic [6:0] init_index,
  input  event_t     event_s1,
  input  logic [3:0] epoch_number,
  input  logic       epoch_end,
  input  logic       age_advance,
  input  increment_t issued [2],
  input  increment_t confirmed [4],
  input  logic [2:0] fired_s3,
  output alloc_t     alloc_s3,
  output logic       buffer_drop
);

  localparam int ENGINES = 3;
  localparam int INCREMENTS = 6;                // two issued, then four confirmed
  localparam int ENTRIES = 8;
  localparam int COUNT_W = 6;
  localparam int DRAIN_LEVEL = 6;

  // ---------------------------------------------------------------------------
  // INCREMENT INPUT REGISTER
  // ---------------------------------------------------------------------------

  logic [INCREMENTS-1:0] inc_valid;
  logic [6:0]            inc_index [INCREMENTS];
  logic [1:0]            inc_engine [INCREMENTS];
  increment_t            inc_in [INCREMENTS];

  always_comb begin
    inc_in[0] = issued[0];
    inc_in[1] = issued[1];
    for (int k = 0; k < 4; k++) begin
      inc_in[2 + k] = confirmed[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_valid <= '0;
    end else begin
      for (int k = 0; k < INCREMENTS; k++) begin
        inc_valid[k] <= inc_in[k].valid & (inc_in[k].pc_bank == BANK[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < INCREMENTS; k++) begin
      inc_index[k] <= inc_in[k].pc_index;
      inc_engine[k] <= inc_in[k].engine;
    end
  end

  // ---------------------------------------------------------------------------
  // COALESCING BUFFER STATE
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] buffer_valid;
  logic [6:0]         buffer_index [ENTRIES];
  logic [COUNT_W-1:0] buffer_issued [ENTRIES][ENGINES];
  logic [COUNT_W-1:0] buffer_confirmed [ENTRIES][ENGINES];
  logic [ENTRIES-1:0] older_than [ENTRIES];     // older_than[i][j]: entry i was written before entry j
  logic [ENTRIES-1:0] claim_s2;                 // entry merged by the slot now in S2
  logic [127:0]       current;                  // entry written back in this epoch

  // ---------------------------------------------------------------------------
  // S1 ACCURACY READ SELECTION
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] available;
  logic [ENTRIES-1:0] oldest;
  logic [6:0]         oldest_index;
  logic [3:0]         available_count;
  logic [ENTRIES-1:0] own_match;
  logic               own_hit;
  logic               drain_forced;
  logic               drain_idle;
  logic               drain_offered;
  logic [ENTRIES-1:0] offered_s1;
  logic               drain;
  logic [ENTRIES-1:0] claim_s1;
  logic               acc_read_s1;
  logic               acc_own_s1;
  logic [6:0]         acc_index_s1;

  assign available = buffer_valid & ~claim_s2;

  always_comb begin
    oldest = '0;
    oldest_index = '0;
    available_count = '0;
    own_match = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      logic has_older;
      has_older = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i) begin
          has_older = has_older | (available[j] & older_than[j][i]);
        end
      end
      oldest[i] = available[i] & ~has_older;
      available_count = available_count + 4'(available[i]);
      own_match[i] = available[i] & (buffer_index[i] == event_s1.index);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_index = oldest_index | (buffer_index[i] & {7{oldest[i]}});
    end
  end

  // A slot whose own PC has a buffered entry merges it instead of serving the oldest one.
  // Only a slot whose entry is already current in this epoch serves the oldest one,
  // because such a slot has nothing to evaluate.
  assign own_hit = event_s1.valid & (|own_match);
  assign drain_forced = event_s1.valid & ~own_hit & (available_count >= 4'(DRAIN_LEVEL)) & current[event_s1.index] & ~epoch_end;
  assign drain_idle = ~event_s1.valid & ~init_active & (|available);
  assign drain = drain_forced | drain_idle;

  // The entry offered to the slot is kept from eviction whether or not the
  // slot takes it, which keeps the entry table lookup off the eviction path.
  assign drain_offered = (event_s1.valid & ~own_hit & (available_count >= 4'(DRAIN_LEVEL))) | drain_idle;
  assign offered_s1 = own_hit ? own_match : (drain_offered ? oldest : '0);
  assign claim_s1 = own_hit ? own_match : (drain ? oldest : '0);
  assign acc_read_s1 = event_s1.valid | drain_idle;
  assign acc_own_s1 = event_s1.valid & ~drain_forced;
  assign acc_index_s1 = drain ? oldest_index : event_s1.index;

  // ---------------------------------------------------------------------------
  // S1 TO S2 REGISTERS
  // ---------------------------------------------------------------------------

  logic       slot_valid_s2;
  logic       acc_valid_s2;
  logic       acc_own_s2;
  logic [6:0] index_s2;
  logic [15:0] tag_s2;
  logic [6:0] acc_index_s2;
  logic       alloc_near_s3_s2;                 // index matches the slot one ahead
  logic       alloc_near_prev_s2;               // index matches the write of the cycle before
  logic       acc_near_s3_s2;
  logic       acc_near_prev_s2;

  // S2 and S3 state referenced before it is assigned
  logic       slot_valid_s3;
  logic       alloc_write_s3;
  logic [6:0] index_s3;
  logic       acc_write_s3;
  logic [6:0] acc_index_s3;

  logic       s2_clock;

  l1pf_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (acc_read_s1),
    .test_enable (test_enable),
    .gated_clk   (s2_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_s2 <= 1'b0;
      acc_valid_s2 <= 1'b0;
      claim_s2 <= '0;
    end else begin
      slot_valid_s2 <= event_s1.valid;
      acc_valid_s2 <= acc_read_s1;
      claim_s2 <= claim_s1;
    end
  end

  always_ff @(posedge s2_clock) begin
    acc_own_s2 <= acc_own_s1;
    index_s2 <= event_s1.index;
    tag_s2 <= event_s1.tag;
    acc_index_s2 <= acc_index_s1;
    alloc_near_s3_s2 <= slot_valid_s2 & (event_s1.index == index_s2);
    alloc_near_prev_s2 <= alloc_write_s3 & (event_s1.index == index_s3);
    acc_near_s3_s2 <= acc_valid_s2 & (acc_index_s1 == acc_index_s2);
    acc_near_prev_s2 <= acc_write_s3 & (acc_index_s1 == acc_index_s3);
  end

  // ---------------------------------------------------------------------------
  // TABLE MACROS
  // ---------------------------------------------------------------------------

  logic [63:0] alloc_rdata;
  logic [63:0] alloc_wdata_s3;
  logic [63:0] acc_rdata;
  logic [47:0] acc_wdata_s3;

  l1pf_sram_128x64 u_alloc_table (
    .clk   (clk),
    .ren   (event_s1.valid),
    .raddr (event_s1.index),
    .rdata (alloc_rdata),
    .wen   (init_active | alloc_write_s3),
    .waddr (init_active ? init_index : index_s3),
    .wdata (init_active ? 64'd0 : alloc_wdata_s3),
    .wmask ({64{1'b1}})
  );

  l1pf_sram_128x64 u_accuracy_table (
    .clk   (clk),
    .ren   (acc_read_s1),
    .raddr (acc_index_s1),
    .rdata (acc_rdata),
    .wen   (init_active | acc_write_s3),
    .waddr (init_active ? init_index : acc_index_s3),
    .wdata (init_active ? 64'd0 : {16'd0, acc_wdata_s3}),
    .wmask ({64{1'b1}})
  );

  // ---------------------------------------------------------------------------
  // ENTRY AGES
  // ---------------------------------------------------------------------------

  logic [1:0] age [128];
  logic       age_clear_s3;
  logic [3:0] epoch_write_s3;
  logic [1:0] age_now_s3;
  logic [1:0] age_written_s3;
  logic       age_clock;

  // A multiple of eight crossed since the slot's epoch sample, including one at this edge,
  // leaves the written age at 1.
  assign age_now_s3 = {1'b0, epoch_number[3] ^ epoch_write_s3[3]};
  assign age_written_s3 = {1'b0, age_now_s3[0] | age_advance};

  l1pf_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (init_active | age_advance | alloc_write_s3),
    .test_enable (test_enable),
    .gated_clk   (age_clock)
  );

  always_ff @(posedge age_clock) begin
    for (int i = 0; i < 128; i++) begin
      if (init_active && (init_index == 7'(i))) begin
        age[i] <= 2'd0;
      end else if (alloc_write_s3 && age_clear_s3 && (index_s3 == 7'(i))) begin
        age[i] <= age_written_s3;
      end else if (age_advance && (age[i] != 2'd3)) begin
        age[i] <= age[i] + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // ENTRIES WRITTEN IN THIS EPOCH
  // ---------------------------------------------------------------------------

  logic current_clock;

  l1pf_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (init_active | epoch_end | alloc_write_s3),
    .test_enable (test_enable),
    .gated_clk   (current_clock)
  );

  always_ff @(posedge current_clock) begin
    for (int i = 0; i < 128; i++) begin
      if (epoch_end || (init_active && (init_index == 7'(i)))) begin
        current[i] <= 1'b0;
      end else if (alloc_write_s3 && (index_s3 == 7'(i))) begin
        current[i] <= epoch_write_s3 == epoch_number;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // INCREMENT ROUTING
  // ---------------------------------------------------------------------------

  logic [INCREMENTS-1:0] to_slot;
  logic [ENTRIES-1:0]    to_entry [INCREMENTS];
  logic [INCREMENTS-1:0] needs_entry;
  logic [INCREMENTS-1:0] leader;
  logic [2:0]            leader_rank [INCREMENTS];
  logic [ENTRIES-1:0]    free_entry;
  logic [3:0]            free_rank [ENTRIES];
  logic [3:0]            free_count;
  logic [ENTRIES-1:0]    evict_candidate;
  logic [ENTRIES-1:0]    alloc_target [INCREMENTS];
  logic [ENTRIES-1:0]    target [INCREMENTS];
  logic [INCREMENTS-1:0] lost;
  logic [INCREMENTS-1:0] evicts;
  logic [ENTRIES-1:0]    written;
  logic [2:0]            written_rank [ENTRIES];
  logic [6:0]            written_index [ENTRIES];

  always_comb begin
    for (int k = 0; k < INCREMENTS; k++) begin
      to_slot[k] = inc_valid[k] & acc_valid_s2 & (inc_index[k] == acc_index_s2);
      for (int e = 0; e < ENTRIES; e++) begin
        to_entry[k][e] = inc_valid[k] & ~to_slot[k] & available[e] & (inc_index[k] == buffer_index[e]);
      end
      needs_entry[k] = inc_valid[k] & ~to_slot[k] & ~(|to_entry[k]);
    end

    // Same-cycle increments of one index share the entry of the first of them.
    for (int k = 0; k < INCREMENTS; k++) begin
      logic follows;
      follows = 1'b0;
      for (int j = 0; j < k; j++) begin
        follows = follows | (needs_entry[j] & (inc_index[j] == inc_index[k]));
      end
      leader[k] = needs_entry[k] & ~follows;
    end
    for (int k = 0; k < INCREMENTS; k++) begin
      leader_rank[k] = '0;
      for (int j = 0; j < k; j++) begin
        leader_rank[k] = leader_rank[k] + 3'(leader[j]);
      end
    end

    free_entry = ~buffer_valid;
    free_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_rank[e] = free_count;
      free_count = free_count + 4'(free_entry[e]);
    end
  end

  // The victim of a full buffer is the oldest entry that no slot is merging or offered.
  always_comb begin
    logic [ENTRIES-1:0] victims;
    victims = buffer_valid & ~claim_s2 & ~offered_s1;
    for (int i = 0; i < ENTRIES; i++) begin
      logic has_older;
      has_older = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i) begin
          has_older = has_older | (victims[j] & older_than[j][i]);
        end
      end
      evict_candidate[i] = victims[i] & ~has_older;
    end
  end

  always_comb begin
    for (int k = 0; k < INCREMENTS; k++) begin
      evicts[k] = leader[k] & ({1'b0, leader_rank[k]} == free_count) & (|evict_candidate);
      lost[k] = leader[k] & ~evicts[k] & ({1'b0, leader_rank[k]} >= free_count);
      for (int e = 0; e < ENTRIES; e++) begin
        alloc_target[k][e] = leader[k] & ((free_entry[e] & (free_rank[e] == {1'b0, leader_rank[k]})) | (evicts[k] & evict_candidate[e]));
      end
    end
    for (int k = 0; k < INCREMENTS; k++) begin
      target[k] = alloc_target[k];
      for (int j = 0; j < k; j++) begin
        if (needs_entry[k] && !leader[k] && leader[j] && (inc_index[j] == inc_index[k])) begin
          target[k] = alloc_target[j];
        end
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      written[e] = 1'b0;
      written_rank[e] = '0;
      written_index[e] = '0;
      for (int k = 0; k < INCREMENTS; k++) begin
        written[e] = written[e] | alloc_target[k][e];
        written_rank[e] = written_rank[e] | (leader_rank[k] & {3{alloc_target[k][e]}});
        written_index[e] = written_index[e] | (inc_index[k] & {7{alloc_target[k][e]}});
      end
    end
  end

  assign buffer_drop = (|evicts) | (|lost);

  // ---------------------------------------------------------------------------
  // COALESCING BUFFER UPDATE
  // ---------------------------------------------------------------------------

  logic buffer_clock;

  l1pf_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (|inc_valid),
    .test_enable (test_enable),
    .gated_clk   (buffer_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= (buffer_valid & ~claim_s2) | written;
    end
  end

  always_ff @(posedge buffer_clock) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (written[e]) begin
        buffer_index[e] <= written_index[e];
      end
      for (int g = 0; g < ENGINES; g++) begin
        logic [2:0]         add_issued;
        logic [2:0]         add_confirmed;
        logic [COUNT_W-1:0] base_issued;
        logic [COUNT_W-1:0] base_confirmed;
        logic [COUNT_W:0]   sum_issued;
        logic [COUNT_W:0]   sum_confirmed;
        add_issued = '0;
        add_confirmed = '0;
        for (int k = 0; k < INCREMENTS; k++) begin
          if ((to_entry[k][e] || target[k][e]) && (inc_engine[k] == 2'(g))) begin
            if (k < 2) begin
              add_issued = add_issued + 3'd1;
            end else begin
              add_confirmed = add_confirmed + 3'd1;
            end
          end
        end
        base_issued = written[e] ? '0 : buffer_issued[e][g];
        base_confirmed = written[e] ? '0 : buffer_confirmed[e][g];
        sum_issued = {1'b0, base_issued} + (COUNT_W+1)'(add_issued);
        sum_confirmed = {1'b0, base_confirmed} + (COUNT_W+1)'(add_confirmed);
        buffer_issued[e][g] <= sum_issued[COUNT_W] ? '1 : sum_issued[COUNT_W-1:0];
        buffer_confirmed[e][g] <= sum_confirmed[COUNT_W] ? '1 : sum_confirmed[COUNT_W-1:0];
      end
      for (int j = 0; j < ENTRIES; j++) begin
        if (written[e] && written[j]) begin
          older_than[e][j] <= written_rank[e] < written_rank[j];
        end else if (written[j]) begin
          older_than[e][j] <= 1'b1;
        end else if (written[e]) begin
          older_than[e][j] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // S2 MERGED INCREMENTS
  // ---------------------------------------------------------------------------

  logic [COUNT_W:0] merge_issued [ENGINES];
  logic [COUNT_W:0] merge_confirmed [ENGINES];

  always_comb begin
    for (int g = 0; g < ENGINES; g++) begin
      logic [COUNT_W-1:0] entry_issued;
      logic [COUNT_W-1:0] entry_confirmed;
      logic [2:0]         fresh_issued;
      logic [2:0]         fresh_confirmed;
      entry_issued = '0;
      entry_confirmed = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_issued = entry_issued | (buffer_issued[e][g] & {COUNT_W{claim_s2[e]}});
        entry_confirmed = entry_confirmed | (buffer_confirmed[e][g] & {COUNT_W{claim_s2[e]}});
      end
      fresh_issued = '0;
      fresh_confirmed = '0;
      for (int k = 0; k < INCREMENTS; k++) begin
        if (to_slot[k] && (inc_engine[k] == 2'(g))) begin
          if (k < 2) begin
            fresh_issued = fresh_issued + 3'd1;
          end else begin
            fresh_confirmed = fresh_confirmed + 3'd1;
          end
        end
      end
      merge_issued[g] = {1'b0, entry_issued} + (COUNT_W+1)'(fresh_issued);
      merge_confirmed[g] = {1'b0, entry_confirmed} + (COUNT_W+1)'(fresh_confirmed);
    end
  end

  // ---------------------------------------------------------------------------
  // S2 READ DATA WITH BYPASS
  // ---------------------------------------------------------------------------

  logic [63:0] alloc_prev;
  logic [47:0] acc_prev;
  logic [63:0] alloc_read;
  logic [47:0] acc_read;
  logic        alloc_from_s3;
  logic [1:0]  age_read;

  assign alloc_from_s3 = alloc_near_s3_s2 & alloc_write_s3;

  always_comb begin
    if (alloc_from_s3) begin
      alloc_read = alloc_wdata_s3;
    end else if (alloc_near_prev_s2) begin
      alloc_read = alloc_prev;
    end else begin
      alloc_read = alloc_rdata;
    end
    if (acc_near_s3_s2) begin
      acc_read = acc_wdata_s3;
    end else if (acc_near_prev_s2) begin
      acc_read = acc_prev;
    end else begin
      acc_read = acc_rdata[47:0];
    end
    if (alloc_from_s3 && age_clear_s3) begin
      age_read = age_now_s3;
    end else begin
      age_read = age[index_s2];
    end
  end

  // ---------------------------------------------------------------------------
  // S2 TAG COMPARE AND EPOCH CHECK
  // ---------------------------------------------------------------------------

  logic       tag_hit;
  logic [3:0] elapsed;
  logic       many;
  logic       due;
  logic       evaluate;
  logic       replace;
  logic       deferred_miss;
  logic       clear_counters;

  assign tag_hit = alloc_read[56] & (alloc_read[15:0] == tag_s2);
  assign elapsed = epoch_number - alloc_read[19:16];
  assign many = age_read[1];
  assign due = many | (elapsed != 4'd0);
  assign evaluate = slot_valid_s2 & acc_own_s2 & tag_hit & due;
  assign replace = slot_valid_s2 & acc_own_s2 & ~tag_hit;
  assign deferred_miss = slot_valid_s2 & ~acc_own_s2 & ~tag_hit;
  assign clear_counters = evaluate | replace;

  // ---------------------------------------------------------------------------
  // S2 THRESHOLD COMPARES AND COUNTER UPDATE
  // ---------------------------------------------------------------------------

  logic [ENGINES-1:0] promote;
  logic [ENGINES-1:0] block;
  logic [ENGINES-1:0] no_issue;
  logic [47:0]        acc_next;

  always_comb begin
    for (int g = 0; g < ENGINES; g++) begin
      logic [7:0]  read_issued;
      logic [7:0]  read_confirmed;
      logic [15:0] confirmed_scaled;
      logic [8:0]  sum_issued;
      logic [7:0]  halved_issued;
      logic [7:0]  kept_confirmed;
      logic [8:0]  sum_confirmed;
      logic [7:0]  next_issued;
      logic [7:0]  next_confirmed;
      read_issued = acc_read[16*g +: 8];
      read_confirmed = acc_read[16*g+8 +: 8];
      confirmed_scaled = {read_confirmed, 8'd0};
      promote[g] = confirmed_scaled >= (16'(cfg.promote_threshold) * 16'(read_issued));
      block[g] = confirmed_scaled < (16'(cfg.block_threshold) * 16'(read_issued));
      no_issue[g] = read_issued == 8'd0;

      // Both counters of the engine are halved when the issued count would pass 255.
      sum_issued = {1'b0, read_issued} + 9'(merge_issued[g]);
      halved_issued = {1'b0, read_issued[7:1]} + 8'(merge_issued[g]);
      kept_confirmed = sum_issued[8] ? {1'b0, read_confirmed[7:1]} : read_confirmed;
      sum_confirmed = {1'b0, kept_confirmed} + 9'(merge_confirmed[g]);
      next_issued = sum_issued[8] ? halved_issued : sum_issued[7:0];
      next_confirmed = sum_confirmed[8] ? 8'hff : sum_confirmed[7:0];

      // Cleared counters start the new epoch with this slot's merged increments.
      if (clear_counters) begin
        acc_next[16*g +: 8] = 8'(merge_issued[g]);
        acc_next[16*g+8 +: 8] = 8'(merge_confirmed[g]);
      end else begin
        acc_next[16*g +: 8] = next_issued;
        acc_next[16*g+8 +: 8] = next_confirmed;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // S2 TO S3 REGISTERS
  // ---------------------------------------------------------------------------

  logic [15:0]        tag_s3;
  logic               evaluate_s3;
  logic               reset_states_s3;
  logic               many_s3;
  logic [3:0]         elapsed_s3;
  logic [3:0]         state_s3 [ENGINES];
  logic [7:0]         dead_s3 [ENGINES];
  logic [ENGINES-1:0] promote_s3;
  logic [ENGINES-1:0] block_s3;
  logic [ENGINES-1:0] no_issue_s3;
  logic               s3_clock;

  l1pf_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (acc_valid_s2),
    .test_enable (test_enable),
    .gated_clk   (s3_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_s3 <= 1'b0;
      alloc_write_s3 <= 1'b0;
      acc_write_s3 <= 1'b0;
    end else begin
      slot_valid_s3 <= slot_valid_s2;
      alloc_write_s3 <= slot_valid_s2 & ~deferred_miss;
      acc_write_s3 <= acc_valid_s2;
    end
  end

  always_ff @(posedge s3_clock) begin
    index_s3 <= index_s2;
    tag_s3 <= tag_s2;
    acc_index_s3 <= acc_index_s2;
    acc_wdata_s3 <= acc_next;
    evaluate_s3 <= evaluate;
    reset_states_s3 <= ~tag_hit;
    many_s3 <= many;
    elapsed_s3 <= elapsed;
    epoch_write_s3 <= clear_counters ? epoch_number : alloc_read[19:16];
    age_clear_s3 <= ~(tag_hit & due & ~acc_own_s2);
    promote_s3 <= promote;
    block_s3 <= block;
    no_issue_s3 <= no_issue;
    for (int g = 0; g < ENGINES; g++) begin
      state_s3[g] <= alloc_read[20 + 12*g +: 4];
      dead_s3[g] <= alloc_read[24 + 12*g +: 8];
    end
  end

  // ---------------------------------------------------------------------------
  // S3 STATE MACHINE
  // ---------------------------------------------------------------------------

  logic [3:0] state_evaluated [ENGINES];
  logic [3:0] state_next [ENGINES];
  logic [7:0] dead_next [ENGINES];

  always_comb begin
    for (int g = 0; g < ENGINES; g++) begin
      logic [3:0] state;
      logic [3:0] remaining;
      state = state_s3[g];
      remaining = {1'b0, state[2:0]} + 4'd1;

      // Blocked states count down by the elapsed epochs and promotion stops at level 4.
      if (reset_states_s3) begin
        state_evaluated[g] = STATE_UNIDENTIFIED;
      end else if (!evaluate_s3) begin
        state_evaluated[g] = state;
      end else if (state[3]) begin
        if (many_s3 || (elapsed_s3 >= remaining)) begin
          state_evaluated[g] = STATE_UNIDENTIFIED;
        end else begin
          state_evaluated[g] = state - elapsed_s3;
        end
      end else if (no_issue_s3[g]) begin
        state_evaluated[g] = state;
      end else if (promote_s3[g]) begin
        state_evaluated[g] = (state >= STATE_AGGRESSIVE4) ? STATE_AGGRESSIVE4 : state + 4'd1;
      end else if (block_s3[g]) begin
        state_evaluated[g] = STATE_BLOCKED1 + cfg.blocked_epochs - 4'd1;
      end else begin
        state_evaluated[g] = state;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // S3 DEAD COUNTERS
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int g = 0; g < ENGINES; g++) begin
      logic       aggressive;
      logic [7:0] dead_count;
      aggressive = ~state_evaluated[g][3] & (state_evaluated[g] != STATE_UNIDENTIFIED);
      dead_count = (dead_s3[g] == 8'hff) ? 8'hff : dead_s3[g] + 8'd1;
      state_next[g] = state_evaluated[g];
      if (!aggressive || reset_states_s3 || fired_s3[g]) begin
        dead_next[g] = 8'd0;
      end else if (dead_count >= cfg.dead_threshold) begin
        dead_next[g] = 8'd0;
        state_next[g] = STATE_UNIDENTIFIED;
      end else begin
        dead_next[g] = dead_count;
      end
    end
  end

  assign alloc_wdata_s3 = {7'd0, 1'b1, dead_next[2], state_next[2], dead_next[1], state_next[1], dead_next[0], state_next[0], epoch_write_s3, tag_s3};

  // ---------------------------------------------------------------------------
  // S3 ALLOCATION RESULT
  // ---------------------------------------------------------------------------

  logic [2:0]         level [ENGINES];
  logic [ENGINES-1:0] trains;

  always_comb begin
    for (int g = 0; g < ENGINES; g++) begin
      level[g] = (state_evaluated[g][3] || (state_evaluated[g] == STATE_UNIDENTIFIED)) ? 3'd0 : state_evaluated[g][2:0];
      trains[g] = cfg.engine_enable[g] & ~state_evaluated[g][3];
    end
  end

  logic unused_inputs;

  assign unused_inputs = ^{cfg.degree, cfg.epoch_length, event_s1.pair, event_s1.first_channel, event_s1.addr0, event_s1.addr1, event_s1.status0, event_s1.status1, acc_rdata[63:48], age_read[0]};

  assign alloc_s3 = '{valid: slot_valid_s3, index: index_s3, enable: trains, level_stream: level[0], level_stride: level[1], level_spatial: level[2]};

  // ---------------------------------------------------------------------------
  // WRITE OF THE CYCLE BEFORE
  // ---------------------------------------------------------------------------

  logic prev_clock;

  l1pf_clock_gate u_prev_gate (
    .clk         (clk),
    .enable      (alloc_write_s3 | acc_write_s3),
    .test_enable (test_enable),
    .gated_clk   (prev_clock)
  );

  always_ff @(posedge prev_clock) begin
    alloc_prev <= alloc_wdata_s3;
    acc_prev <= acc_wdata_s3;
  end

endmodule
