// Recent-prefetch filter with the credit lookups and the prefetch request registers.
module l1pf_filter
  import l1pf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               init_active,
  input  logic [INDEX_W-1:0] init_index,
  input  credit_t            credit [2],
  input  cand_t              l1_head,
  input  cand_t              l2_head,
  output logic               pop_l1,
  output logic               pop_l2,
  output logic               pf_l1_valid,
  output logic [VA_W-1:0]    pf_l1_req,
  input  logic               pf_l1_ready,
  output logic               pf_l2_valid,
  output logic [VA_W-1:0]    pf_l2_req,
  input  logic               pf_l2_ready,
  output increment_t         issued [2],
  output increment_t         confirmed [4],
  output logic [1:0]         duplicate_drop,
  output logic [1:0]         credit_drop        // credits dropped, 0 to 2
);

  localparam int BANKS = 4;
  localparam int FTAG_W = LINE_W - 9;           // line[41:9]

  typedef struct packed {
    logic [INDEX_W-1:0] pc_index;
    logic               pc_bank;
    logic [1:0]         engine;
    logic               level;                  // 1: requested into L2 only
    logic               valid;
    logic [FTAG_W-1:0]  tag;
  } filter_entry_t;

  localparam int ENTRY_W = $bits(filter_entry_t);

  typedef struct packed {
    logic [FTAG_W-1:0]  tag;
    logic [INDEX_W-1:0] index;
    logic               to_l1;
    logic               to_l2;
  } credit_entry_t;

  // CREDIT INTAKE
  logic [BANKS-1:0] credit_arrive [2];
  credit_entry_t    credit_in [2];

  for (genvar ch = 0; ch < 2; ch++) begin : g_credit_in
    assign credit_arrive[ch] = {BANKS{credit[ch].valid}} & (BANKS'(1) << credit[ch].line[1:0]);
    assign credit_in[ch] = '{tag: credit[ch].line[LINE_W-1:9], index: credit[ch].line[8:2],
                             to_l1: credit[ch].to_l1, to_l2: credit[ch].to_l2};
  end

  // LOOKUP ARBITRATION (S5)
  // Queued credits take their bank first, except in the cycle after a credit
  // took it from a waiting head, so credits in every cycle cannot starve the
  // candidates. An L1 head that is held behind its full output register
  // leaves the bank to the L2 head.
  logic [1:0]       l1_bank;
  logic [1:0]       l2_bank;
  logic [1:0]       slot_open;
  logic [BANKS-1:0] credit_busy;
  logic             l1_grant;
  logic             l2_grant;

  assign l1_bank = l1_head.line[1:0];
  assign l2_bank = l2_head.line[1:0];
  assign l1_grant = l1_head.valid & slot_open[0] & ~init_active & ~credit_busy[l1_bank];
  assign l2_grant = l2_head.valid & slot_open[1] & ~init_active & ~credit_busy[l2_bank] & ~(l1_grant & (l1_bank == l2_bank));
  assign pop_l1 = l1_grant;
  assign pop_l2 = l2_grant;

  // FILTER BANKS
  logic [BANKS-1:0] bank_win;
  logic [BANKS-1:0] bank_insert;
  logic [BANKS-1:0] confirm;
  filter_entry_t    confirm_entry [BANKS];
  logic [1:0]       credit_lost [BANKS];

  // Per-channel S6 candidates, driven below.
  cand_t            s6_candidate [2];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    // credit queue
    credit_entry_t queue [2];
    logic [1:0]    queue_valid;
    credit_entry_t queue_next [2];
    logic [1:0]    queue_valid_next;
    logic          serve;
    logic          wanted;
    logic          head_turn;                   // a head waited for a credit in the last cycle

    assign wanted = (l1_head.valid & slot_open[0] & (l1_bank == 2'(b))) | (l2_head.valid & slot_open[1] & (l2_bank == 2'(b)));
    assign serve = queue_valid[0] & ~init_active & ~(head_turn & wanted);
    assign credit_busy[b] = serve;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_turn <= 1'b0;
      end else begin
        head_turn <= serve & wanted;
      end
    end

    always_comb begin
      queue_next[0] = serve ? queue[1] : queue[0];
      queue_next[1] = queue[1];
      queue_valid_next[0] = serve ? queue_valid[1] : queue_valid[0];
      queue_valid_next[1] = queue_valid[1] & ~serve;
      credit_lost[b] = 2'b00;
      for (int ch = 0; ch < 2; ch++) begin
        if (credit_arrive[ch][b]) begin
          if (!queue_valid_next[0]) begin
            queue_next[0] = credit_in[ch];
            queue_valid_next[0] = 1'b1;
          end else if (!queue_valid_next[1]) begin
            queue_next[1] = credit_in[ch];
            queue_valid_next[1] = 1'b1;
          end else begin
            credit_lost[b][ch] = 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid <= 2'b00;
      end else begin
        queue_valid <= queue_valid_next;
      end
    end

    logic queue_clk;

    l1pf_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (serve | credit_arrive[0][b] | credit_arrive[1][b]),
      .test_enable (test_enable),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue <= queue_next;
    end

    // lookup select (S5)
    logic               look_l1;
    logic               look_l2;
    logic               look;
    logic [INDEX_W-1:0] read_index;
    logic [FTAG_W-1:0]  read_tag;

    assign look_l1 = l1_grant & (l1_bank == 2'(b));
    assign look_l2 = l2_grant & (l2_bank == 2'(b));
    assign look = serve | look_l1 | look_l2;

    always_comb begin
      if (serve) begin
        read_index = queue[0].index;
        read_tag = queue[0].tag;
      end else if (look_l1) begin
        read_index = l1_head.line[8:2];
        read_tag = l1_head.line[LINE_W-1:9];
      end else begin
        read_index = l2_head.line[8:2];
        read_tag = l2_head.line[LINE_W-1:9];
      end
    end

    // S6 lookup registers
    logic               s6_look;
    logic               s6_credit;
    logic               s6_channel;             // 1: L2 candidate
    logic [INDEX_W-1:0] s6_index;
    logic [FTAG_W-1:0]  s6_tag;
    logic               s6_to_l1;
    logic               s6_to_l2;
    logic               s6_bypass;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s6_look <= 1'b0;
      end else begin
        s6_look <= look;
      end
    end

    logic look_clk;

    l1pf_clock_gate u_look_gate (
      .clk         (clk),
      .enable      (look),
      .test_enable (test_enable),
      .gated_clk   (look_clk)
    );

    // A write in the cycle of the read is not seen by the macro, so the
    // read that meets it takes the written entry instead.
    always_ff @(posedge look_clk) begin
      s6_credit <= serve;
      s6_channel <= ~serve & ~look_l1;
      s6_index <= read_index;
      s6_tag <= read_tag;
      s6_to_l1 <= queue[0].to_l1;
      s6_to_l2 <= queue[0].to_l2;
      s6_bypass <= s6_look & (s6_index == read_index);
    end

    // table
    logic               write_enable;
    logic [INDEX_W-1:0] write_index;
    filter_entry_t      write_entry;
    logic [63:0]        table_data;

    l1pf_sram_128x64 u_table (
      .clk   (clk),
      .ren   (look),
      .raddr (read_index),
      .rdata (table_data),
      .wen   (write_enable),
      .waddr (write_index),
      .wdata ({{(64-ENTRY_W){1'b0}}, write_entry}),
      .wmask ({64{1'b1}})
    );

    // last write, for the bypass
    logic          written;
    filter_entry_t written_entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written <= 1'b0;
      end else begin
        written <= write_enable;
      end
    end

    logic write_clk;

    l1pf_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      written_entry <= write_entry;
    end

    // compare (S6)
    filter_entry_t stored;
    filter_entry_t inserted;
    logic          match;
    logic          credit_hit;
    logic          duplicate;
    logic          upgrade;

    assign stored = (s6_bypass & written) ? written_entry : table_data[ENTRY_W-1:0];
    assign match = stored.valid & (stored.tag == s6_tag);
    assign credit_hit = s6_look & s6_credit & match & ((s6_to_l1 & ~stored.level) | (s6_to_l2 & stored.level));
    assign duplicate = match & (s6_channel | ~stored.level);
    assign upgrade = s6_look & ~s6_credit & match & ~s6_channel & stored.level;
    assign bank_win[b] = s6_look & ~s6_credit & ~duplicate;
    assign bank_insert[b] = bank_win[b] & ~upgrade;
    assign confirm[b] = credit_hit;
    assign confirm_entry[b] = stored;

    assign inserted = '{pc_index: s6_candidate[s6_channel].pc_index, pc_bank: s6_candidate[s6_channel].pc_bank,
                        engine: s6_candidate[s6_channel].engine, level: s6_channel, valid: 1'b1, tag: s6_tag};

    // Clearing after reset owns the write port, and no lookup runs meanwhile.
    always_comb begin
      write_enable = init_active | credit_hit | bank_win[b];
      write_index = init_active ? init_index : s6_index;
      write_entry = '0;
      if (init_active) begin
        write_entry = '0;
      end else if (upgrade) begin
        write_entry = stored;
        write_entry.level = 1'b0;
      end else if (bank_win[b]) begin
        write_entry = inserted;
      end
    end

    logic unused_table;
    assign unused_table = ^table_data[63:ENTRY_W];
  end

  // CANDIDATE STAGE AND OUTPUT REGISTERS (S6, S7)
  // A winner leaves S6 only while the output register and its skid entry
  // have a free place between them, so the ready inputs reach no further than
  // these registers. A winner that finds no place waits in S6 with its filter
  // update already done, and no new head is taken for that channel.
  logic [1:0] out_valid;
  logic [1:0] skid_valid;
  logic [1:0] room;
  logic [1:0] win;
  logic [1:0] insert;
  logic [1:0] dropped;
  logic [1:0] ready;
  logic [1:0] grant;
  cand_t      head [2];

  assign ready = {pf_l2_ready, pf_l1_ready};
  assign grant = {l2_grant, l1_grant};
  assign head[0] = l1_head;
  assign head[1] = l2_head;

  for (genvar ch = 0; ch < 2; ch++) begin : g_channel
    cand_t      candidate;
    logic       s6_valid;
    logic       s6_fresh;
    logic       s6_won;
    logic [1:0] s6_bank;
    logic       win_now;
    logic       move;                           // winner leaves S6
    logic       free;                           // output register empty or taken

    assign room[ch] = ~(out_valid[ch] & skid_valid[ch]);
    assign slot_open[ch] = ~s6_valid | room[ch];
    assign win_now = bank_win[s6_bank];
    assign win[ch] = s6_valid & (s6_fresh ? win_now : s6_won);
    assign move = win[ch] & room[ch];
    assign insert[ch] = s6_valid & s6_fresh & bank_insert[s6_bank];
    assign dropped[ch] = s6_valid & s6_fresh & ~win_now;
    assign free = ~out_valid[ch] | ready[ch];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s6_valid <= 1'b0;
        s6_fresh <= 1'b0;
        s6_won <= 1'b0;
        out_valid[ch] <= 1'b0;
        skid_valid[ch] <= 1'b0;
      end else begin
        if (slot_open[ch]) begin
          s6_valid <= grant[ch];
          s6_fresh <= 1'b1;
        end else begin
          s6_valid <= win[ch];
          s6_fresh <= 1'b0;
          s6_won <= win[ch];
        end
        if (free) begin
          out_valid[ch] <= skid_valid[ch] | move;
        end
        skid_valid[ch] <= ~free & (skid_valid[ch] | move);
      end
    end

    logic candidate_clk;

    l1pf_clock_gate u_candidate_gate (
      .clk         (clk),
      .enable      (grant[ch]),
      .test_enable (test_enable),
      .gated_clk   (candidate_clk)
    );

    always_ff @(posedge candidate_clk) begin
      candidate <= head[ch];
      s6_bank <= head[ch].line[1:0];
    end

    assign s6_candidate[ch] = candidate;

    // skid entry
    logic            skid_clk;
    logic [VA_W-1:0] winner;
    logic [VA_W-1:0] skid_request;

    assign winner = {candidate.line, candidate.engine, candidate.level, candidate.first};

    l1pf_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (move & ~free),
      .test_enable (test_enable),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_request <= winner;
    end

    // output register
    logic            output_clk;
    logic [VA_W-1:0] request;

    l1pf_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (free & (skid_valid[ch] | move)),
      .test_enable (test_enable),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      request <= skid_valid[ch] ? skid_request : winner;
    end

    if (ch == 0) begin : g_l1
      assign pf_l1_req = request;
    end else begin : g_l2
      assign pf_l2_req = request;
    end
  end

  assign pf_l1_valid = out_valid[0];
  assign pf_l2_valid = out_valid[1];

  // COUNTER EVENTS
  // Only two credits arrive a cycle, so at most two are lost.
  logic [1:0] credit_lost_count;

  always_comb begin
    credit_lost_count = 2'd0;
    for (int b = 0; b < BANKS; b++) begin
      credit_lost_count = credit_lost_count + 2'(credit_lost[b][0]) + 2'(credit_lost[b][1]);
    end
  end

  // One process writes each increment record: the valid bits take the reset, the payload
  // does not.
  always_ff @(posedge clk) begin
    for (int ch = 0; ch < 2; ch++) begin
      issued[ch].pc_bank <= s6_candidate[ch].pc_bank;
      issued[ch].pc_index <= s6_candidate[ch].pc_index;
      issued[ch].engine <= s6_candidate[ch].engine;
    end
    for (int b = 0; b < BANKS; b++) begin
      confirmed[b].pc_bank <= confirm_entry[b].pc_bank;
      confirmed[b].pc_index <= confirm_entry[b].pc_index;
      confirmed[b].engine <= confirm_entry[b].engine;
    end
    if (!rst_n) begin
      for (int ch = 0; ch < 2; ch++) begin
        issued[ch].valid <= 1'b0;
      end
      for (int b = 0; b < BANKS; b++) begin
        confirmed[b].valid <= 1'b0;
      end
      duplicate_drop <= 2'b00;
      credit_drop <= 2'd0;
    end else begin
      for (int ch = 0; ch < 2; ch++) begin
        issued[ch].valid <= insert[ch];
      end
      for (int b = 0; b < BANKS; b++) begin
        confirmed[b].valid <= confirm[b];
      end
      duplicate_drop <= dropped;
      credit_drop <= credit_lost_count;
    end
  end

endmodule
