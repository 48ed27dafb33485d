// Table clearing sequence after core reset.
module l1pf_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       init_active,
  output logic [6:0] init_index
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_index <= '0;
    end else if (init_active) begin
      init_active <= init_index != 7'd127;
      init_index <= init_index + 7'd1;
    end
  end

endmodule
