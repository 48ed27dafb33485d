`timescale 1ns/1ps

module l1pf_reset_x_tb;

  logic        core_clk = 0;
  logic        fabric_clk = 0;
  logic        core_rst_n = 0;
  logic        fabric_rst_n = 0;
  logic        ld0_valid = 0;
  logic [47:0] ld0_vaddr = '0;
  logic [35:0] ld0_pc = '0;
  logic [5:0]  ld0_status = '0;
  logic        ld1_valid = 0;
  logic [47:0] ld1_vaddr = '0;
  logic [35:0] ld1_pc = '0;
  logic [5:0]  ld1_status = '0;
  logic        pf_l1_valid;
  logic [47:0] pf_l1_req;
  logic        pf_l1_ready = 1;
  logic        pf_l2_valid;
  logic [47:0] pf_l2_req;
  logic        pf_l2_ready = 1;
  logic        ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic        ahb_hready = 1;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  l1pf dut (.*);

  always #0.5555 core_clk = ~core_clk;

  initial begin
    #0.377;
    forever #1.111 fabric_clk = ~fabric_clk;
  end

  // CHECKS
  int  unknown = 0;
  bit  checking = 0;

  always @(posedge core_clk)
    if (checking && $isunknown({pf_l1_valid, pf_l2_valid})) begin
      unknown++;
      if (unknown < 10)
        $display("at %0t ns: pf_l1_valid %b pf_l2_valid %b", $time, pf_l1_valid, pf_l2_valid);
    end

  always @(posedge fabric_clk)
    if (checking && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      unknown++;
      if (unknown < 10)
        $display("at %0t ns: ahb_hreadyout %b ahb_hresp %b", $time, ahb_hreadyout, ahb_hresp);
    end

  // TRAFFIC
  // A strided load stream keeps the datapath busy once clearing has ended.
  always @(posedge core_clk) begin
    if (core_rst_n && $time > 400) begin
      ld0_valid <= 1;
      ld0_pc <= 36'h0_0000_1234;
      ld0_vaddr <= ld0_vaddr + 48'd256;
      ld0_status <= 6'b000001;
      ld1_valid <= 1;
      ld1_pc <= 36'h0_0000_5679;
      ld1_vaddr <= ld1_vaddr + 48'd64;
      ld1_status <= 6'b000000;
    end
  end

  task automatic bus_read(bit [11:0] address);
    @(posedge fabric_clk);
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= 0;
    @(posedge fabric_clk);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    repeat (40) begin
      if (ahb_hreadyout === 1'b1)
        break;
      @(posedge fabric_clk);
    end
  endtask

  initial begin
    ld0_vaddr = 48'h0000_1000_0000;
    ld1_vaddr = 48'h0000_2000_0000;
    #5.3;
    checking = 1;
    #20;
    fabric_rst_n = 1;
    #3.7;
    core_rst_n = 1;
    repeat (12)
      bus_read(12'h020);
    #300;
    bus_read(12'h040);
    #200;
    checking = 0;
    if (unknown == 0)
      $display("RESET_X PASS");
    else begin
      $error("%0d unknown control outputs after reset", unknown);
      $display("RESET_X FAIL");
    end
    $finish;
  end

endmodule
