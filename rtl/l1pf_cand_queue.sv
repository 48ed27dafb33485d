// Prefetch candidate queue of sixteen entries that drops its oldest entries when full.
module l1pf_cand_queue
  import l1pf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  cand_t      write [3],
  output cand_t      head,
  input  logic       pop,
  output logic [1:0] overflow                   // candidates dropped, 0 to 3
);

  localparam int DEPTH = 16;
  localparam int PAYLOAD_W = $bits(cand_t) - 1;

  logic [PAYLOAD_W-1:0] entry [DEPTH];
  logic [3:0]           head_pointer;
  logic [4:0]           count;

  // WRITE SLOTS
  logic [3:0] tail;
  logic [3:0] slot [3];
  logic [1:0] write_count;

  assign tail = head_pointer + count[3:0];
  assign slot[0] = tail;
  assign slot[1] = tail + {3'b000, write[0].valid};
  assign slot[2] = tail + {3'b000, write[0].valid} + {3'b000, write[1].valid};
  assign write_count = {1'b0, write[0].valid} + {1'b0, write[1].valid} + {1'b0, write[2].valid};

  // OCCUPANCY
  // Writes beyond sixteen land on the oldest slots, and the head pointer
  // skips past them in the same cycle.
  logic       pop_taken;
  logic [5:0] total;
  logic       excess;
  logic [1:0] dropped;

  assign pop_taken = pop & (count != 5'd0);
  assign total = {1'b0, count} - {5'b0, pop_taken} + {4'b0, write_count};
  assign excess = total > 6'd16;
  assign dropped = excess ? total[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      count <= '0;
      overflow <= 2'd0;
    end else begin
      head_pointer <= head_pointer + {3'b000, pop_taken} + {2'b00, dropped};
      count <= excess ? 5'd16 : total[4:0];
      overflow <= dropped;
    end
  end

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [2:0]           hit;
    logic                 entry_clk;
    logic [PAYLOAD_W-1:0] data;

    for (genvar w = 0; w < 3; w++) begin : g_port
      assign hit[w] = write[w].valid & (slot[w] == 4'(e));
    end

    l1pf_clock_gate u_gate (
      .clk         (clk),
      .enable      (|hit),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= ({PAYLOAD_W{hit[0]}} & write[0][PAYLOAD_W-1:0])
              | ({PAYLOAD_W{hit[1]}} & write[1][PAYLOAD_W-1:0])
              | ({PAYLOAD_W{hit[2]}} & write[2][PAYLOAD_W-1:0]);
    end

    assign entry[e] = data;
  end

  // HEAD
  assign head = {count != 5'd0, entry[head_pointer]};

endmodule
