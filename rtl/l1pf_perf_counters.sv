// Performance counters readable through the configuration registers.
module l1pf_perf_counters (
  input  logic        clk,
  input  logic        rst_n,

  // EVENTS
  input  logic [1:0]  load_count,
  input  logic        conflict_drop,
  input  logic [5:0]  busy_drop,
  input  logic        queue_drop_l1,
  input  logic        queue_drop_l2,
  input  logic [1:0]  buffer_drop,
  input  logic        credit_drop,
  input  logic        pattern_drop,
  input  logic [1:0]  duplicate_drop,
  input  logic        issued_l1,
  input  logic        issued_l2,
  input  logic [3:0]  confirmed,

  // READ AND CLEAR
  input  logic [4:0]  counter_select,
  output logic [31:0] counter_value,
  input  logic        counter_clear
);

  localparam int COUNTERS = 12;

  logic [2:0]  increment_next [COUNTERS];
  logic [2:0]  increment [COUNTERS];           // registered event count of the last cycle
  logic [31:0] count [COUNTERS];

  // EVENT COUNTS
  // Events are counted one cycle late, so the popcounts and the 32-bit adds
  // sit in separate stages.
  always_comb begin
    increment_next[0] = {1'b0, load_count};
    increment_next[1] = {2'b0, conflict_drop};
    increment_next[2] = 3'(busy_drop[0]) + 3'(busy_drop[1]) + 3'(busy_drop[2]) + 3'(busy_drop[3]) + 3'(busy_drop[4]) + 3'(busy_drop[5]);
    increment_next[3] = {2'b0, queue_drop_l1};
    increment_next[4] = {2'b0, queue_drop_l2};
    increment_next[5] = 3'(buffer_drop[0]) + 3'(buffer_drop[1]);
    increment_next[6] = {2'b0, credit_drop};
    increment_next[7] = {2'b0, pattern_drop};
    increment_next[8] = 3'(duplicate_drop[0]) + 3'(duplicate_drop[1]);
    increment_next[9] = {2'b0, issued_l1};
    increment_next[10] = {2'b0, issued_l2};
    increment_next[11] = 3'(confirmed[0]) + 3'(confirmed[1]) + 3'(confirmed[2]) + 3'(confirmed[3]);
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n || counter_clear) begin
        increment[i] <= 3'd0;
        count[i] <= 32'd0;
      end else begin
        increment[i] <= increment_next[i];
        count[i] <= count[i] + 32'(increment[i]);
      end
    end
  end

  // READ SELECT
  always_comb begin
    counter_value = 32'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_select == 5'(i)) begin
        counter_value = count[i];
      end
    end
  end

endmodule
