// Load observation input registers, PC hash and bank steering.
module l1pf_obs_stage
  import l1pf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                ld0_valid,
  input  logic [VA_W-1:0]     ld0_vaddr,
  input  logic [PC_W-1:0]     ld0_pc,
  input  logic [STATUS_W-1:0] ld0_status,
  input  logic                ld1_valid,
  input  logic [VA_W-1:0]     ld1_vaddr,
  input  logic [PC_W-1:0]     ld1_pc,
  input  logic [STATUS_W-1:0] ld1_status,
  input  logic                accept,
  output load_t               load [2],
  output event_t              event_bank [2],
  output credit_t             credit [2],
  output logic [1:0]          load_count,
  output logic                conflict_drop
);

  // ---------------------------------------------------------------------------
  // S0 INPUT REGISTERS
  // ---------------------------------------------------------------------------

  logic [1:0]          valid_s0;
  logic [VA_W-1:0]     ld0_vaddr_s0;
  logic [PC_W-1:0]     ld0_pc_s0;
  logic [STATUS_W-1:0] ld0_status_s0;
  logic [VA_W-1:0]     ld1_vaddr_s0;
  logic [PC_W-1:0]     ld1_pc_s0;
  logic [STATUS_W-1:0] ld1_status_s0;
  logic [1:0]          input_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s0 <= 2'b00;
    end else begin
      valid_s0 <= {ld1_valid, ld0_valid};
    end
  end

  l1pf_clock_gate u_ld0_gate (
    .clk         (clk),
    .enable      (ld0_valid),
    .test_enable (test_enable),
    .gated_clk   (input_clock[0])
  );

  l1pf_clock_gate u_ld1_gate (
    .clk         (clk),
    .enable      (ld1_valid),
    .test_enable (test_enable),
    .gated_clk   (input_clock[1])
  );

  always_ff @(posedge input_clock[0]) begin
    ld0_vaddr_s0 <= ld0_vaddr;
    ld0_pc_s0 <= ld0_pc;
    ld0_status_s0 <= ld0_status;
  end

  always_ff @(posedge input_clock[1]) begin
    ld1_vaddr_s0 <= ld1_vaddr;
    ld1_pc_s0 <= ld1_pc;
    ld1_status_s0 <= ld1_status;
  end

  logic [VA_W-1:0]     vaddr_s0 [2];
  logic [PC_W-1:0]     pc_s0 [2];
  logic [STATUS_W-1:0] status_s0 [2];

  assign vaddr_s0 = '{ld0_vaddr_s0, ld1_vaddr_s0};
  assign pc_s0 = '{ld0_pc_s0, ld1_pc_s0};
  assign status_s0 = '{ld0_status_s0, ld1_status_s0};

  // ---------------------------------------------------------------------------
  // S1 PC HASH
  // ---------------------------------------------------------------------------

  logic [1:0]  observed;
  logic [1:0]  trainable;
  logic [23:0] fold [2];

  always_comb begin
    for (int ch = 0; ch < 2; ch++) begin
      observed[ch] = valid_s0[ch] & accept;
      trainable[ch] = observed[ch] & ~status_s0[ch][ST_UNCACHEABLE] & ~status_s0[ch][ST_REPLAY];
      fold[ch] = pc_s0[ch][23:0] ^ {12'd0, pc_s0[ch][35:24]};
    end
  end

  // ---------------------------------------------------------------------------
  // S1 STEERING AND CONFLICTS
  // ---------------------------------------------------------------------------

  logic [23:0] last_winner [2];
  logic        same_bank;
  logic        same_pc;
  logic        conflict;
  logic        ld1_wins;
  logic [1:0]  trains;

  assign same_bank = fold[0][0] == fold[1][0];
  assign same_pc = fold[0] == fold[1];
  assign conflict = trainable[0] & trainable[1] & same_bank & ~same_pc;

  // The PC that did not win the bank's last conflict wins this one.
  assign ld1_wins = fold[0] == last_winner[fold[0][0]];
  assign trains[0] = trainable[0] & ~(conflict & ld1_wins);
  assign trains[1] = trainable[1] & ~(conflict & ~ld1_wins);
  assign conflict_drop = conflict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_winner[0] <= '0;
      last_winner[1] <= '0;
    end else if (conflict) begin
      last_winner[fold[0][0]] <= ld1_wins ? fold[1] : fold[0];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [1:0] here;
      here[0] = trains[0] & (fold[0][0] == b[0]);
      here[1] = trains[1] & (fold[1][0] == b[0]);
      event_bank[b].valid = |here;
      event_bank[b].pair = here[0] & here[1];
      event_bank[b].first_channel = ~here[0];
      if (here[0]) begin
        event_bank[b].index = fold[0][7:1];
        event_bank[b].tag = fold[0][23:8];
        event_bank[b].addr0 = vaddr_s0[0];
        event_bank[b].status0 = status_s0[0];
      end else begin
        event_bank[b].index = fold[1][7:1];
        event_bank[b].tag = fold[1][23:8];
        event_bank[b].addr0 = vaddr_s0[1];
        event_bank[b].status0 = status_s0[1];
      end
      event_bank[b].addr1 = vaddr_s0[1];
      event_bank[b].status1 = status_s0[1];
    end
  end

  // ---------------------------------------------------------------------------
  // S1 LOAD VIEW, CREDITS AND COUNT
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int ch = 0; ch < 2; ch++) begin
      load[ch].valid = observed[ch];
      load[ch].vaddr = vaddr_s0[ch];
      load[ch].bank = fold[ch][0];
      load[ch].index = fold[ch][7:1];
      load[ch].tag = fold[ch][23:8];
      load[ch].status = status_s0[ch];
      load[ch].trains = trains[ch];
      credit[ch].line = vaddr_s0[ch][VA_W-1:6];
      credit[ch].to_l1 = status_s0[ch][ST_PF_HIT] | status_s0[ch][ST_INFLIGHT];
      credit[ch].to_l2 = status_s0[ch][ST_MISS];
      credit[ch].valid = trainable[ch] & (credit[ch].to_l1 | credit[ch].to_l2);
    end
  end

  assign load_count = {1'b0, observed[0]} + {1'b0, observed[1]};

endmodule
