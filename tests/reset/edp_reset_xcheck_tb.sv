// Four-state reset check of the slice

`timescale 1ns/1ps

module edp_reset_xcheck_tb;

  // Drive the clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.44445 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  // Hold every input at a known idle value
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         key_valid = 1'b0;
  logic [511:0] key_data = '0;
  logic         act_rsp_valid = 1'b0;
  logic [511:0] act_rsp_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic         scan_ring_in = 1'b0;

  logic         key_ready;
  logic         act_req_valid;
  logic [12:0]  act_req_addr;
  logic         exp_wr_valid;
  logic [15:0]  exp_wr_addr;
  logic [511:0] exp_wr_data;
  logic         count_valid;
  logic [5:0]   count_expert;
  logic [8:0]   count_kept;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [7:0]   scan_out;
  logic         scan_ring_out;

  edp_slice dut (.*);

  // Check the control outputs on every clock edge
  int unsigned errors = 0;
  bit judging = 1'b0;

  always @(posedge clk) begin
    if (judging && ((^{key_ready, act_req_valid, exp_wr_valid, count_valid}) === 1'bx)) begin
      errors++;
      if (errors <= 5) begin
        $display("XCHECK unknown at %0t: key_ready %b act_req_valid %b exp_wr_valid %b count_valid %b",
                 $time, key_ready, act_req_valid, exp_wr_valid, count_valid);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (judging && ((^ring_out_valid) === 1'bx)) begin
      errors++;
      if (errors <= 5) begin
        $display("XCHECK unknown at %0t: ring_out_valid %b", $time, ring_out_valid);
      end
    end
  end

  // Reset both domains, then judge through reset and well past its end
  // The judging starts two ring_clk cycles into the reset, once both
  // synchronisers have seen it.
  initial begin
    $display("XCHECK resets asserted");
    repeat (2) @(posedge ring_clk);
    judging = 1'b1;
    repeat (2) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("XCHECK resets released");
    repeat (2000) @(posedge clk);
    $display("XCHECK judged 2000 clk cycles after release, %0d unknown", errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
