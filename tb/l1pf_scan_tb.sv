`timescale 1ns / 1ps

module l1pf_scan_tb;

  localparam int CHAINS = 8;
  localparam int DEPTH = 4096;            // longest recorded shift, in cycles
  localparam int TAIL = 64;               // cycles compared beyond the longest chain
  localparam real HALF_PERIOD_NS = 5.0;   // 100 MHz shift clock

  // PORTS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire pf_l1_valid;
  wire pf_l2_valid;
  wire [47:0] pf_l1_req;
  wire [47:0] pf_l2_req;

  // Both resets stay inactive because the reset synchronizers are not on the chains.
  l1pf dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ld0_valid(1'b0),
    .ld0_vaddr(48'd0),
    .ld0_pc(36'd0),
    .ld0_status(6'd0),
    .ld1_valid(1'b0),
    .ld1_vaddr(48'd0),
    .ld1_pc(36'd0),
    .ld1_status(6'd0),
    .pf_l1_ready(1'b0),
    .pf_l1_valid(pf_l1_valid),
    .pf_l1_req(pf_l1_req),
    .pf_l2_ready(1'b0),
    .pf_l2_valid(pf_l2_valid),
    .pf_l2_req(pf_l2_req),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hready(1'b1),
    .ahb_hwdata(32'd0),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // EXPECTED CHAINS
  int length [CHAINS];
  bit inverted [CHAINS];
  int cycles;

  // PATTERNS
  bit [DEPTH-1:0] sent [CHAINS];
  bit [DEPTH-1:0] seen [CHAINS];

  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Bits t in [delay, cycles) of what came out, against what went in delay cycles before.
  function automatic bit delivered(int chain, int source, int delay, bit flip);
    bit [DEPTH-1:0] window;
    bit [DEPTH-1:0] expected;
    window = '1;
    window = window << delay;
    window &= ~({DEPTH{1'b1}} << cycles);
    expected = sent[source] << delay;
    if (flip) begin
      expected = ~expected;
    end
    return ((expected ^ seen[chain]) & window) == '0;
  endfunction

  initial begin
    int longest;
    int failures;
    bit [31:0] state;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $display("SCAN_SHIFT FAIL: no expected length or polarity for chain %0d", chain);
        $fatal(1);
      end
      inverted[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = 2 * longest + TAIL;
    if (longest < 1 || cycles > DEPTH) begin
      $display("SCAN_SHIFT FAIL: chain length %0d out of range", longest);
      $fatal(1);
    end

    // A different seed for each chain keeps the chains' patterns apart
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1f2e_3d4c + 32'h0101_0101 * chain;
      for (int t = 0; t < cycles; t++) begin
        state = next_state(state);
        sent[chain][t] = state[31];
      end
    end
    for (int first = 0; first < CHAINS; first++) begin
      for (int second = first + 1; second < CHAINS; second++) begin
        if (sent[first] == sent[second]) begin
          $display("SCAN_SHIFT FAIL: chains %0d and %0d got one pattern", first, second);
          $fatal(1);
        end
      end
    end

    // SHIFT
    // Scan inputs change and outputs are sampled with the clocks low, half a period
    // before each rising edge, as a tester strobes them.
    #(4 * HALF_PERIOD_NS);
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        scan_in[chain] = sent[chain][t];
      end
      #(HALF_PERIOD_NS);
      core_clk = 1'b1;
      fabric_clk = 1'b1;
      #(HALF_PERIOD_NS);
      core_clk = 1'b0;
      fabric_clk = 1'b0;
    end

    // CHECK
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      polarity = inverted[chain] ? "inverted" : "true";
      if (delivered(chain, chain, length[chain], inverted[chain])) begin
        $display("chain %0d: pattern out after %0d cycles, %s, as expected", chain, length[chain], polarity);
      end else begin
        bit found;
        failures++;
        found = 1'b0;
        $display("chain %0d: expected its pattern after %0d cycles, %s", chain, length[chain], polarity);
        for (int source = 0; source < CHAINS && !found; source++) begin
          for (int delay = 1; delay <= cycles - TAIL && !found; delay++) begin
            for (int flip = 0; flip < 2 && !found; flip++) begin
              if (delivered(chain, source, delay, flip[0])) begin
                found = 1'b1;
                polarity = flip ? "inverted" : "true";
                $display("chain %0d: shows the pattern of chain %0d after %0d cycles, %s",
                         chain, source, delay, polarity);
              end
            end
          end
        end
        if (!found) begin
          $display("chain %0d: shows no chain's pattern at any delay", chain);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN_SHIFT PASS");
      $finish;
    end else begin
      $display("SCAN_SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
  end

endmodule
