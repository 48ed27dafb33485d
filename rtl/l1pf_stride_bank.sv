// Stride table bank with a one-cycle bypass for back-to-back events of one PC.
module l1pf_stride_bank
  import l1pf_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            init_active,
  input  logic [6:0]      init_index,
  input  event_t          event_s1,
  input  alloc_t          alloc_s3,
  output stride_trigger_t trigger_s3,
  output logic            fired_s3
);

  typedef struct packed {
    logic [63:0]         entry;
    logic                trigger;
    logic                full_window;
  } update_t;

  // Tests x + y == k without a carry chain, so the match does not wait for the subtract.
  function automatic logic sum_equals(input logic [STRIDE_W-1:0] x, input logic [STRIDE_W-1:0] y, input logic [STRIDE_W-1:0] k);
    logic [STRIDE_W-1:0] carry_in;
    logic [STRIDE_W-2:0] carry_out;
    carry_in = x ^ y ^ k;
    carry_out = (x[STRIDE_W-2:0] & y[STRIDE_W-2:0]) | ((x[STRIDE_W-2:0] ^ y[STRIDE_W-2:0]) & ~k[STRIDE_W-2:0]);
    return (carry_in == {carry_out, 1'b0});
  endfunction

  // One training event against one version of the entry, first a0 and then a1 of a pair.
  function automatic update_t stride_update(
    input logic [58:0]         entry,
    input logic [TAG_W-1:0]    tag,
    input logic                pair,
    input logic [STRIDE_W-1:0] older_address,
    input logic [STRIDE_W-1:0] younger_address,
    input logic [STRIDE_W-1:0] pair_delta,
    input logic [STRIDE_W-1:0] pair_origin
  );
    update_t             result;
    logic                hit;
    logic [STRIDE_W-1:0] last;
    logic [STRIDE_W-1:0] stride;
    logic [1:0]          confidence;
    logic [STRIDE_W-1:0] older_delta;
    logic                older_match;
    logic [1:0]          older_confidence;
    logic [STRIDE_W-1:0] older_stride;
    logic                younger_equal;
    logic                younger_match;
    logic [1:0]          younger_confidence;
    logic [STRIDE_W-1:0] younger_stride;
    logic [1:0]          new_confidence;
    logic [STRIDE_W-1:0] new_stride;

    hit = entry[58] & (entry[15:0] == tag);
    last = entry[35:16];
    stride = entry[55:36];
    confidence = entry[57:56];

    // Older address
    older_delta = older_address - last;
    older_match = sum_equals(last, stride, older_address) & (stride != '0);
    older_confidence = older_match ? ((confidence == 2'd3) ? 2'd3 : confidence + 2'd1) : 2'd0;
    older_stride = older_match ? stride : older_delta;

    // Younger address of a pair, checked against the stride the first one left
    younger_equal = older_match ? (pair_delta == stride) : (last == pair_origin);
    younger_match = younger_equal & (older_match | (older_address != last));
    younger_confidence = younger_match ? ((older_confidence == 2'd3) ? 2'd3 : older_confidence + 2'd1) : 2'd0;
    younger_stride = younger_match ? older_stride : pair_delta;

    if (!hit) begin
      new_confidence = 2'd0;
      new_stride = pair ? pair_delta : '0;
    end else if (pair) begin
      new_confidence = younger_confidence;
      new_stride = younger_stride;
    end else begin
      new_confidence = older_confidence;
      new_stride = older_stride;
    end

    result.entry = {5'd0, 1'b1, new_confidence, new_stride, younger_address, tag};
    result.trigger = hit & new_confidence[1];
    result.full_window = hit & ~confidence[1] & new_confidence[1];
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // S1 PAIR ARITHMETIC
  // ---------------------------------------------------------------------------

  logic [STRIDE_W-1:0] pair_delta_s1;
  logic [STRIDE_W-1:0] pair_origin_s1;

  // The pair delta and the last address that would repeat it are found before the table data.
  assign pair_delta_s1 = event_s1.addr1[STRIDE_W-1:0] - event_s1.addr0[STRIDE_W-1:0];
  assign pair_origin_s1 = {event_s1.addr0[STRIDE_W-2:0], 1'b0} - event_s1.addr1[STRIDE_W-1:0];

  // ---------------------------------------------------------------------------
  // S1 TO S2 REGISTERS
  // ---------------------------------------------------------------------------

  logic                valid_s2;
  logic [INDEX_W-1:0]  index_s2;
  logic [TAG_W-1:0]    tag_s2;
  logic                pair_s2;
  logic [VA_W-1:0]     youngest_s2;
  logic [STRIDE_W-1:0] older_address_s2;
  logic [STRIDE_W-1:0] pair_delta_s2;
  logic [STRIDE_W-1:0] pair_origin_s2;
  logic                near_s3_s2;              // index matches the event one ahead
  logic                near_prev_s2;            // index matches the write of the cycle before

  logic                valid_s3;
  logic [INDEX_W-1:0]  index_s3;
  logic                write_s3;
  logic                s2_clock;

  l1pf_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (event_s1.valid),
    .test_enable (test_enable),
    .gated_clk   (s2_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= event_s1.valid;
    end
  end

  always_ff @(posedge s2_clock) begin
    index_s2 <= event_s1.index;
    tag_s2 <= event_s1.tag;
    pair_s2 <= event_s1.pair;
    youngest_s2 <= event_s1.pair ? event_s1.addr1 : event_s1.addr0;
    older_address_s2 <= event_s1.addr0[STRIDE_W-1:0];
    pair_delta_s2 <= pair_delta_s1;
    pair_origin_s2 <= pair_origin_s1;
    near_s3_s2 <= valid_s2 & (event_s1.index == index_s2);
    near_prev_s2 <= write_s3 & (event_s1.index == index_s3);
  end

  // ---------------------------------------------------------------------------
  // STRIDE TABLE
  // ---------------------------------------------------------------------------

  logic [63:0] table_rdata;
  logic [63:0] wdata_s3;

  l1pf_sram_128x64 u_stride_table (
    .clk   (clk),
    .ren   (event_s1.valid),
    .raddr (event_s1.index),
    .rdata (table_rdata),
    .wen   (init_active | write_s3),
    .waddr (init_active ? init_index : index_s3),
    .wdata (init_active ? 64'd0 : wdata_s3),
    .wmask ({64{1'b1}})
  );

  // ---------------------------------------------------------------------------
  // S2 UPDATE WITH BYPASS
  // ---------------------------------------------------------------------------

  logic [63:0] prev_wdata;
  logic [63:0] stored_entry;
  update_t     from_stored;
  update_t     from_s3;
  update_t     update_s2;

  // The event one ahead writes only if its PC trains on stride in S3, which is known late.
  // Both versions of the entry are updated in parallel and that enable picks one at the end.
  assign stored_entry = near_prev_s2 ? prev_wdata : table_rdata;
  assign from_stored = stride_update(stored_entry[58:0], tag_s2, pair_s2, older_address_s2, youngest_s2[STRIDE_W-1:0], pair_delta_s2, pair_origin_s2);
  assign from_s3 = stride_update(wdata_s3[58:0], tag_s2, pair_s2, older_address_s2, youngest_s2[STRIDE_W-1:0], pair_delta_s2, pair_origin_s2);
  assign update_s2 = (near_s3_s2 && write_s3) ? from_s3 : from_stored;

  // ---------------------------------------------------------------------------
  // S2 TO S3 REGISTERS
  // ---------------------------------------------------------------------------

  logic            trigger_pending_s3;
  logic            full_window_s3;
  logic [VA_W-1:0] base_s3;
  logic            s3_clock;

  l1pf_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (valid_s2),
    .test_enable (test_enable),
    .gated_clk   (s3_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s3 <= 1'b0;
    end else begin
      valid_s3 <= valid_s2;
    end
  end

  always_ff @(posedge s3_clock) begin
    index_s3 <= index_s2;
    wdata_s3 <= update_s2.entry;
    trigger_pending_s3 <= update_s2.trigger;
    full_window_s3 <= update_s2.full_window;
    base_s3 <= youngest_s2;
  end

  // ---------------------------------------------------------------------------
  // S3 WRITE-BACK AND TRIGGER
  // ---------------------------------------------------------------------------

  logic prev_clock;

  assign write_s3 = valid_s3 & alloc_s3.enable[ENG_STRIDE];

  l1pf_clock_gate u_prev_gate (
    .clk         (clk),
    .enable      (write_s3),
    .test_enable (test_enable),
    .gated_clk   (prev_clock)
  );

  always_ff @(posedge prev_clock) begin
    prev_wdata <= wdata_s3;
  end

  assign trigger_s3 = '{valid: write_s3 & trigger_pending_s3, full_window: full_window_s3, base: base_s3, stride: wdata_s3[55:36], level: alloc_s3.level_stride, pc_bank: BANK[0], pc_index: index_s3};
  assign fired_s3 = trigger_s3.valid;

  logic unused_inputs;

  assign unused_inputs = ^{event_s1.first_channel, event_s1.status0, event_s1.status1, stored_entry[63:59], event_s1.addr0[VA_W-1:STRIDE_W], event_s1.addr1[VA_W-1:STRIDE_W], alloc_s3.valid, alloc_s3.index, alloc_s3.enable[0], alloc_s3.enable[2], alloc_s3.level_stream, alloc_s3.level_spatial};

endmodule
