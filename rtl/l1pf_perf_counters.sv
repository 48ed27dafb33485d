// Performance counters readable through the configuration registers.
module l1pf_perf_counters (
  input  logic        clk,
  input  logic        rst_n,

  // EVENTS
  input  logic [1:0]  load_count,
  input  logic        conflict_drop,
  input  logic [5:0]  busy_drop,
  input  logic [1:0]  spatial_drop,                // older spatial trigger lost, per bank
  input  logic [1:0]  queue_drop_l1,
  input  logic [1:0]  queue_drop_l2,
  input  logic [1:0]  buffer_drop,
  input  logic [1:0]  credit_drop,
  input  logic [1:0]  pattern_drop,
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

  logic [3:0]  increment_next [COUNTERS];
  logic [3:0]  increment [COUNTERS];           // registered event count of the last cycle
  logic [31:0] count [COUNTERS];

  // EVENT COUNTS
  // Events are counted one cycle late, so the popcounts and the 32-bit adds
  // sit in separate stages.
  always_comb begin
    increment_next[0] = 4'(load_count);
    increment_next[1] = 4'(conflict_drop);
    increment_next[2] = 4'(busy_drop[0]) + 4'(busy_drop[1]) + 4'(busy_drop[2]) + 4'(busy_drop[3]) + 4'(busy_drop[4])
                      + 4'(busy_drop[5]) + 4'(spatial_drop[0]) + 4'(spatial_drop[1]);
    increment_next[3] = 4'(queue_drop_l1);
    increment_next[4] = 4'(queue_drop_l2);
    increment_next[5] = 4'(buffer_drop[0]) + 4'(buffer_drop[1]);
    increment_next[6] = 4'(credit_drop);
    increment_next[7] = 4'(pattern_drop);
    increment_next[8] = 4'(duplicate_drop[0]) + 4'(duplicate_drop[1]);
    increment_next[9] = 4'(issued_l1);
    increment_next[10] = 4'(issued_l2);
    increment_next[11] = 4'(confirmed[0]) + 4'(confirmed[1]) + 4'(confirmed[2]) + 4'(confirmed[3]);
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n || counter_clear) begin
        increment[i] <= 4'd0;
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
