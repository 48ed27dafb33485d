// Epoch counter over observed loads.
module l1pf_epoch
  import l1pf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  cfg_t       cfg,
  input  logic [1:0] load_count,
  output logic [3:0] epoch_number,
  output logic       epoch_end,
  output logic       age_advance
);

  logic [10:0] count;
  logic [11:0] total;
  logic        boundary;
  logic        overrun;
  logic [3:0]  epoch_next;

  assign total = {1'b0, count} + 12'(load_count);
  assign boundary = (load_count != 2'd0) & (total >= {1'b0, cfg.epoch_length});

  // A length written below the running count ends the epoch at the next load and restarts the count.
  assign overrun = count >= cfg.epoch_length;
  assign epoch_next = epoch_number + 4'd1;

  // Ages advance on the edge that takes the epoch number to a multiple of eight, so no slot
  // sees the new number with the old age.
  assign age_advance = boundary & (epoch_next[2:0] == 3'd0);
  assign epoch_end = boundary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      epoch_number <= '0;
    end else begin
      if (boundary & overrun) begin
        count <= '0;
      end else if (boundary) begin
        count <= 11'(total - {1'b0, cfg.epoch_length});
      end else begin
        count <= total[10:0];
      end
      if (boundary) begin
        epoch_number <= epoch_next;
      end
    end
  end

  logic unused_cfg;

  assign unused_cfg = ^{cfg.engine_enable, cfg.degree, cfg.promote_threshold, cfg.block_threshold, cfg.dead_threshold, cfg.blocked_epochs};

endmodule
