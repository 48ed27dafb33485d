// Prefetch address generators of the three engines and their candidate queue ports.
module l1pf_addr_gen
  import l1pf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  cfg_t             cfg,
  input  stride_trigger_t  stride_trigger [2],
  input  stream_trigger_t  stream_trigger [2],
  input  spatial_trigger_t spatial_trigger [2],
  output cand_t            l1_write [3],
  output cand_t            l2_write [3],
  output logic [5:0]       busy_drop
);

  localparam int MULTIPLE_W = 4;                // window offset k, at most 15
  localparam int DIGITS_W = 3 * MULTIPLE_W / 2;
  localparam int LOW_W = 26;                    // exact part of base + k * stride
  localparam int SPLIT = LOW_W - 2;             // base bits added exactly
  localparam int UPPER_W = VA_W - SPLIT;
  localparam int ORDER_W = 126;                 // region lines in walk order

  // Generators by queue port: 0 and 1 stream channels, 2 and 3 stride banks,
  // 4 and 5 spatial banks.
  cand_t      l1_candidate [6];
  cand_t      l2_candidate [6];
  logic [5:0] l1_grant;
  logic [5:0] l2_grant;
  logic [5:0] dropped;
  logic       unused_cfg;

  assign unused_cfg = ^{cfg.engine_enable, cfg.promote_threshold, cfg.block_threshold, cfg.epoch_length,
                        cfg.dead_threshold, cfg.blocked_epochs};

  // STRIDE ARITHMETIC
  // Radix-4 digits of the multiple are kept decoded, one select bit for each
  // of 1, 2 and 3 times the stride.
  function automatic logic [DIGITS_W-1:0] decode_digits(input logic [MULTIPLE_W-1:0] multiple);
    logic [DIGITS_W-1:0] digits;
    for (int d = 0; d < MULTIPLE_W / 2; d++) begin
      digits[3*d] = multiple[2*d+:2] == 2'd1;
      digits[3*d+1] = multiple[2*d+:2] == 2'd2;
      digits[3*d+2] = multiple[2*d+:2] == 2'd3;
    end
    return digits;
  endfunction

  function automatic logic [LOW_W-1:0] digit_product(
    input logic [2:0]          select,
    input logic [STRIDE_W-1:0] stride,
    input logic [STRIDE_W+1:0] stride3
  );
    logic [LOW_W-1:0] once;
    logic [LOW_W-1:0] twice;
    logic [LOW_W-1:0] thrice;
    once = {{(LOW_W-STRIDE_W){stride[STRIDE_W-1]}}, stride};
    twice = {{(LOW_W-STRIDE_W-1){stride[STRIDE_W-1]}}, stride, 1'b0};
    thrice = {{(LOW_W-STRIDE_W-2){stride3[STRIDE_W+1]}}, stride3};
    return ({LOW_W{select[0]}} & once) | ({LOW_W{select[1]}} & twice) | ({LOW_W{select[2]}} & thrice);
  endfunction

  // Synthesis maps a plain add in S4 to a slow adder while its own estimate
  // shows slack, and placement then takes that slack away. The S4 adds are
  // written as a Kogge-Stone carry network to keep their depth logarithmic.
  function automatic logic [LOW_W-1:0] prefix_sum(
    input logic [LOW_W-1:0] left,
    input logic [LOW_W-1:0] right,
    input logic             carry_in
  );
    logic [LOW_W-1:0] half_sum;
    logic [LOW_W-1:0] g;
    logic [LOW_W-1:0] p;
    logic [LOW_W-1:0] g_next;
    logic [LOW_W-1:0] p_next;
    half_sum = left ^ right;
    g = left & right;
    p = half_sum;
    g[0] = g[0] | (p[0] & carry_in);
    for (int span = 1; span < LOW_W; span = span * 2) begin
      g_next = g;
      p_next = p;
      for (int i = span; i < LOW_W; i++) begin
        g_next[i] = g[i] | (p[i] & g[i-span]);
        p_next[i] = p[i] & p[i-span];
      end
      g = g_next;
      p = p_next;
    end
    return half_sum ^ {g[LOW_W-2:0], carry_in};
  endfunction

  // The multiple is recoded in radix 4 against a registered triple of the
  // stride, so k * stride is two partial products and one carry-save row.
  // Only the low 26 bits are added exactly. Their top two bits pick the upper
  // base bits as they are, one up or one down, and all three were registered
  // at load, so no carry runs through the upper bits in S4. A fifth multiple
  // bit adds one more partial product and row.
  function automatic logic [LINE_W-1:0] stride_line(
    input logic [SPLIT-1:0]      base_low,
    input logic [UPPER_W-1:0]    upper,
    input logic [UPPER_W-1:0]    upper_up,
    input logic [UPPER_W-1:0]    upper_down,
    input logic [STRIDE_W-1:0]   stride,
    input logic [STRIDE_W+1:0]   stride3,
    input logic [DIGITS_W-1:0]   digits
  );
    logic [LOW_W-1:0]      partial0;
    logic [LOW_W-1:0]      partial1;
    logic [LOW_W-1:0]      addend;
    logic [LOW_W-1:0]      save_sum;
    logic [LOW_W-1:0]      save_carry;
    logic [LOW_W-7:0]      low;                 // sum bits 25 to 6
    logic [UPPER_W-1:0]    high;
    partial0 = digit_product(digits[2:0], stride, stride3);
    partial1 = digit_product(digits[5:3], stride, stride3) << 2;
    addend = {2'b00, base_low};
    save_sum = addend ^ partial0 ^ partial1;
    save_carry = ((addend & partial0) | (addend & partial1) | (partial0 & partial1)) << 1;
    low = (LOW_W-6)'(prefix_sum(save_sum, save_carry, 1'b0) >> 6);

    case (low[LOW_W-7:SPLIT-6])
      2'b01:   high = upper_up;
      2'b11:   high = upper_down;
      default: high = upper;
    endcase
    return {high, low[SPLIT-7:0]};
  endfunction

  // STREAM GENERATORS
  for (genvar ch = 0; ch < 2; ch++) begin : g_stream
    localparam int G = ch;

    stream_trigger_t       trigger;
    logic                  l1_pending;
    logic                  l2_pending;
    logic [PAGE_W-1:0]     page;
    logic                  descending;
    logic [MULTIPLE_W-1:0] l1_multiple;
    logic [MULTIPLE_W-1:0] l2_multiple;
    logic [MULTIPLE_W-1:0] l1_last;
    logic [MULTIPLE_W-1:0] l2_last;
    logic [2:0]            level;
    logic                  pc_bank;
    logic [INDEX_W-1:0]    pc_index;
    logic                  l1_first;
    logic                  l2_first;

    assign trigger = stream_trigger[ch];

    // The line positions are registered and stepped, so S4 sees no adder
    // ahead of the candidate's valid. Bit 6 is set past either page boundary,
    // which ends the channel.
    logic [6:0]            l1_position;
    logic [6:0]            l2_position;
    logic [MULTIPLE_W-1:0] l1_start;
    logic [MULTIPLE_W-1:0] l2_start;
    logic [6:0]            l1_start_position;
    logic [6:0]            l2_start_position;
    logic                  l1_inside;
    logic                  l2_inside;
    logic                  l1_done;
    logic                  l2_done;
    logic                  busy;
    logic                  load;

    assign l1_inside = ~l1_position[6];
    assign l2_inside = ~l2_position[6];

    assign l1_candidate[G] = '{valid: l1_pending & l1_inside, line: {page, l1_position[5:0]}, engine: ENG_STREAM,
                               level: level, first: l1_first, pc_bank: pc_bank, pc_index: pc_index};
    assign l2_candidate[G] = '{valid: l2_pending & l2_inside, line: {page, l2_position[5:0]}, engine: ENG_STREAM,
                               level: level, first: l2_first, pc_bank: pc_bank, pc_index: pc_index};

    assign l1_done = ~l1_inside | (l1_grant[G] & (l1_multiple == l1_last));
    assign l2_done = ~l2_inside | (l2_grant[G] & (l2_multiple == l2_last));
    assign busy = (l1_pending & ~l1_done) | (l2_pending & ~l2_done);
    assign load = trigger.valid & ~busy;
    assign dropped[G] = trigger.valid & busy;

    // first positions at load
    assign l1_start = trigger.full_window ? MULTIPLE_W'(1) : cfg.degree;
    assign l2_start = trigger.full_window ? cfg.degree + 1'b1 : cfg.degree + trigger.level;
    assign l1_start_position = trigger.descending ? {1'b0, trigger.line[5:0]} - 7'(l1_start)
                                                  : {1'b0, trigger.line[5:0]} + 7'(l1_start);
    assign l2_start_position = trigger.descending ? {1'b0, trigger.line[5:0]} - 7'(l2_start)
                                                  : {1'b0, trigger.line[5:0]} + 7'(l2_start);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        l1_pending <= 1'b0;
        l2_pending <= 1'b0;
      end else if (load) begin
        l1_pending <= 1'b1;
        l2_pending <= trigger.level != 3'd0;
      end else begin
        l1_pending <= l1_pending & ~l1_done;
        l2_pending <= l2_pending & ~l2_done;
      end
    end

    logic trigger_clk;
    logic step_clk;

    l1pf_clock_gate u_trigger_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (trigger_clk)
    );

    l1pf_clock_gate u_step_gate (
      .clk         (clk),
      .enable      (load | l1_grant[G] | l2_grant[G]),
      .test_enable (test_enable),
      .gated_clk   (step_clk)
    );

    always_ff @(posedge trigger_clk) begin
      page <= trigger.line[LINE_W-1:6];
      descending <= trigger.descending;
      l1_last <= cfg.degree;
      l2_last <= cfg.degree + trigger.level;
      level <= trigger.level;
      pc_bank <= trigger.pc_bank;
      pc_index <= trigger.pc_index;
    end

    always_ff @(posedge step_clk) begin
      if (load) begin
        l1_multiple <= l1_start;
        l2_multiple <= l2_start;
        l1_position <= l1_start_position;
        l2_position <= l2_start_position;
        l1_first <= 1'b1;
        l2_first <= 1'b1;
      end else begin
        l1_multiple <= l1_multiple + l1_grant[G];
        l2_multiple <= l2_multiple + l2_grant[G];
        l1_position <= l1_position + (l1_grant[G] ? (descending ? 7'h7f : 7'h01) : 7'h00);
        l2_position <= l2_position + (l2_grant[G] ? (descending ? 7'h7f : 7'h01) : 7'h00);
        l1_first <= l1_first & ~l1_grant[G];
        l2_first <= l2_first & ~l2_grant[G];
      end
    end
  end

  // STRIDE GENERATORS
  for (genvar b = 0; b < 2; b++) begin : g_stride
    localparam int G = 2 + b;

    stride_trigger_t       trigger;
    logic                  l1_pending;
    logic                  l2_pending;
    logic [SPLIT-1:0]      base_low;
    logic [UPPER_W-1:0]    upper;
    logic [UPPER_W-1:0]    upper_up;
    logic [UPPER_W-1:0]    upper_down;
    logic [STRIDE_W-1:0]   l1_stride;
    logic [STRIDE_W+1:0]   l1_stride3;
    logic [STRIDE_W-1:0]   l2_stride;
    logic [STRIDE_W+1:0]   l2_stride3;
    logic [MULTIPLE_W-1:0] l1_multiple;
    logic [MULTIPLE_W-1:0] l2_multiple;
    logic [MULTIPLE_W-1:0] l1_last;
    logic [MULTIPLE_W-1:0] l2_last;
    logic [DIGITS_W-1:0]   l1_digits;
    logic [DIGITS_W-1:0]   l2_digits;
    logic [2:0]            level;
    logic                  pc_bank;
    logic [INDEX_W-1:0]    pc_index;
    logic                  l1_first;
    logic                  l2_first;

    assign trigger = stride_trigger[b];

    assign l1_candidate[G] = '{valid: l1_pending,
                               line: stride_line(base_low, upper, upper_up, upper_down, l1_stride, l1_stride3, l1_digits),
                               engine: ENG_STRIDE, level: level, first: l1_first, pc_bank: pc_bank, pc_index: pc_index};
    assign l2_candidate[G] = '{valid: l2_pending,
                               line: stride_line(base_low, upper, upper_up, upper_down, l2_stride, l2_stride3, l2_digits),
                               engine: ENG_STRIDE, level: level, first: l2_first, pc_bank: pc_bank, pc_index: pc_index};

    logic                  l1_done;
    logic                  l2_done;
    logic                  busy;
    logic                  load;
    logic [MULTIPLE_W-1:0] l1_multiple_next;
    logic [MULTIPLE_W-1:0] l2_multiple_next;

    assign l1_done = l1_grant[G] & (l1_multiple == l1_last);
    assign l2_done = l2_grant[G] & (l2_multiple == l2_last);
    assign busy = (l1_pending & ~l1_done) | (l2_pending & ~l2_done);
    assign load = trigger.valid & ~busy;
    assign dropped[G] = trigger.valid & busy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        l1_pending <= 1'b0;
        l2_pending <= 1'b0;
      end else if (load) begin
        l1_pending <= 1'b1;
        l2_pending <= trigger.level != 3'd0;
      end else begin
        l1_pending <= l1_pending & ~l1_done;
        l2_pending <= l2_pending & ~l2_done;
      end
    end

    // Each channel keeps its own copy of the stride and its triple, which
    // halves the load on these registers at the start of S4.
    logic [STRIDE_W+1:0] stride3;

    assign stride3 = {{2{trigger.stride[STRIDE_W-1]}}, trigger.stride} + {trigger.stride[STRIDE_W-1], trigger.stride, 1'b0};

    logic trigger_clk;
    logic step_clk;

    l1pf_clock_gate u_trigger_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (trigger_clk)
    );

    l1pf_clock_gate u_step_gate (
      .clk         (clk),
      .enable      (load | l1_grant[G] | l2_grant[G]),
      .test_enable (test_enable),
      .gated_clk   (step_clk)
    );

    always_ff @(posedge trigger_clk) begin
      base_low <= trigger.base[SPLIT-1:0];
      upper <= trigger.base[VA_W-1:SPLIT];
      upper_up <= trigger.base[VA_W-1:SPLIT] + 1'b1;
      upper_down <= trigger.base[VA_W-1:SPLIT] - 1'b1;
      l1_stride <= trigger.stride;
      l1_stride3 <= stride3;
      l2_stride <= trigger.stride;
      l2_stride3 <= stride3;
      l1_last <= cfg.degree;
      l2_last <= cfg.degree + trigger.level;
      level <= trigger.level;
      pc_bank <= trigger.pc_bank;
      pc_index <= trigger.pc_index;
    end

    always_comb begin
      if (load) begin
        l1_multiple_next = trigger.full_window ? MULTIPLE_W'(1) : cfg.degree;
        l2_multiple_next = trigger.full_window ? cfg.degree + 1'b1 : cfg.degree + trigger.level;
      end else begin
        l1_multiple_next = l1_multiple + l1_grant[G];
        l2_multiple_next = l2_multiple + l2_grant[G];
      end
    end

    always_ff @(posedge step_clk) begin
      l1_multiple <= l1_multiple_next;
      l2_multiple <= l2_multiple_next;
      l1_digits <= decode_digits(l1_multiple_next);
      l2_digits <= decode_digits(l2_multiple_next);
      l1_first <= load | (l1_first & ~l1_grant[G]);
      l2_first <= load | (l2_first & ~l2_grant[G]);
    end
  end

  // SPATIAL GENERATORS
  // The pattern is stored in walk order: bit 2d holds the line d + 1 below the
  // trigger line and bit 2d + 1 the line d + 1 above it, so the lowest set bit
  // is always the next line. The first c lines go to L1, then up to level
  // lines to L2, one candidate a cycle.
  for (genvar b = 0; b < 2; b++) begin : g_spatial
    localparam int G = 4 + b;

    spatial_trigger_t   trigger;
    logic               active;
    logic [PAGE_W-1:0]  page;
    logic [5:0]         offset;
    logic [ORDER_W-1:0] order;
    logic [3:0]         l1_left;
    logic [2:0]         l2_left;
    logic [2:0]         level;
    logic               pc_bank;
    logic [INDEX_W-1:0] pc_index;
    logic               l1_first;

    assign trigger = spatial_trigger[b];

    // walk order at load
    logic [63:0]        reversed;
    logic [62:0]        below;
    logic [62:0]        above;
    logic [ORDER_W-1:0] order_load;

    assign reversed = {<<{trigger.pattern}};
    assign below = 63'(reversed >> (7'd64 - {1'b0, trigger.offset}));
    assign above = 63'(trigger.pattern >> ({1'b0, trigger.offset} + 7'd1));

    for (genvar d = 0; d < ORDER_W / 2; d++) begin : g_order
      assign order_load[2*d] = below[d];
      assign order_load[2*d+1] = above[d];
    end

    // The lowest set bit is found with a prefix OR of doubling spans and a
    // balanced encoder, which keeps this S4 path at a logarithmic depth.
    logic [ORDER_W-1:0] lower;
    logic [ORDER_W-1:0] nearest;
    logic [6:0]         pick;
    logic               pick_above;
    logic [5:0]         distance;
    logic [5:0]         line_offset;
    logic [ORDER_W-1:0] order_rest;

    always_comb begin
      lower = order << 1;
      for (int span = 1; span < ORDER_W; span = span * 2) begin
        lower = lower | (lower << span);
      end
    end

    assign nearest = order & ~lower;

    for (genvar k = 0; k < 7; k++) begin : g_encode
      logic [ORDER_W-1:0] select;

      for (genvar i = 0; i < ORDER_W; i++) begin : g_bit
        assign select[i] = ((i >> k) & 1) == 1;
      end

      assign pick[k] = |(nearest & select);
    end

    assign pick_above = pick[0];
    assign distance = pick_above ? pick[6:1] : ~pick[6:1];
    assign line_offset = 6'(prefix_sum(LOW_W'(offset), LOW_W'(distance), pick_above));
    assign order_rest = order & ~nearest;

    assign l1_candidate[G] = '{valid: active & (l1_left != 4'd0), line: {page, line_offset}, engine: ENG_SPATIAL,
                               level: level, first: l1_first, pc_bank: pc_bank, pc_index: pc_index};
    // The walk starts with an L1 line, as the degree is at least 1, so no L2
    // line is emitted in the first cycle of a walk.
    assign l2_candidate[G] = '{valid: active & (l1_left == 4'd0), line: {page, line_offset}, engine: ENG_SPATIAL,
                               level: level, first: 1'b0, pc_bank: pc_bank, pc_index: pc_index};

    logic step;
    logic done;
    logic busy;
    logic load;

    assign step = l1_grant[G] | l2_grant[G];
    assign done = (order_rest == '0)
                | (l1_grant[G] & (l1_left == 4'd1) & (l2_left == 3'd0))
                | (l2_grant[G] & (l2_left == 3'd1));
    assign busy = active & ~(step & done);
    assign load = trigger.valid & ~busy;
    assign dropped[G] = trigger.valid & busy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active <= 1'b0;
      end else begin
        active <= load | busy;
      end
    end

    logic trigger_clk;
    logic step_clk;

    l1pf_clock_gate u_trigger_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (trigger_clk)
    );

    l1pf_clock_gate u_step_gate (
      .clk         (clk),
      .enable      (load | step),
      .test_enable (test_enable),
      .gated_clk   (step_clk)
    );

    always_ff @(posedge trigger_clk) begin
      page <= trigger.page;
      offset <= trigger.offset;
      level <= trigger.level;
      pc_bank <= trigger.pc_bank;
      pc_index <= trigger.pc_index;
    end

    always_ff @(posedge step_clk) begin
      if (load) begin
        order <= order_load;
        l1_left <= cfg.degree;
        l2_left <= trigger.level;
        l1_first <= 1'b1;
      end else begin
        order <= order_rest;
        l1_left <= l1_left - l1_grant[G];
        l2_left <= l2_left - l2_grant[G];
        l1_first <= l1_first & ~l1_grant[G];
      end
    end
  end

  // BUSY DROPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_drop <= '0;
    end else begin
      busy_drop <= dropped;
    end
  end

  // QUEUE PORTS
  // Two generators on one port take turns when both hold a candidate, and
  // the one that loses keeps its candidate for the next cycle.
  for (genvar p = 0; p < 3; p++) begin : g_port
    logic l1_turn;
    logic l2_turn;
    logic l1_both;
    logic l2_both;

    assign l1_both = l1_candidate[2*p].valid & l1_candidate[2*p+1].valid;
    assign l2_both = l2_candidate[2*p].valid & l2_candidate[2*p+1].valid;
    assign l1_grant[2*p] = l1_candidate[2*p].valid & ~(l1_both & l1_turn);
    assign l1_grant[2*p+1] = l1_candidate[2*p+1].valid & ~(l1_both & ~l1_turn);
    assign l2_grant[2*p] = l2_candidate[2*p].valid & ~(l2_both & l2_turn);
    assign l2_grant[2*p+1] = l2_candidate[2*p+1].valid & ~(l2_both & ~l2_turn);
    assign l1_write[p] = l1_grant[2*p+1] ? l1_candidate[2*p+1] : l1_candidate[2*p];
    assign l2_write[p] = l2_grant[2*p+1] ? l2_candidate[2*p+1] : l2_candidate[2*p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        l1_turn <= 1'b0;
        l2_turn <= 1'b0;
      end else begin
        l1_turn <= l1_turn ^ l1_both;
        l2_turn <= l2_turn ^ l2_both;
      end
    end
  end

endmodule
