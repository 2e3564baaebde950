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
  logic         act_rsp_valid;
  logic [511:0] act_rsp_data;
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

  // Answer every activation request 8 cycles later
  logic [7:0] answer;

  always @(posedge clk) begin
    answer <= {answer[6:0], act_req_valid === 1'b1};
    act_rsp_valid <= answer[7];
    act_rsp_data <= {16{32'h5a5a_0000 | 32'(answer)}};
  end

  // Send one ring frame and wait for it to pass
  task automatic ring_write(input logic [2:0] register, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 1'b0, 3'd0, register, 8'd0, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (30) @(posedge ring_clk);
  endtask

  // Count the control transfers of the batch
  int unsigned writes = 0;
  int unsigned counts = 0;

  always @(posedge clk) begin
    if (exp_wr_valid === 1'b1) begin
      writes++;
    end
    if (count_valid === 1'b1) begin
      counts++;
    end
  end

  // Reset both domains, then judge through reset, the first cycles after it
  // and one 16-key batch. The judging starts two ring_clk cycles into the
  // reset, once both synchronisers have seen it.
  initial begin
    $display("XCHECK resets asserted");
    repeat (2) @(posedge ring_clk);
    judging = 1'b1;
    repeat (2) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("XCHECK resets released");
    repeat (12) @(posedge ring_clk);

    // Start a batch of 16 keys, one per expert 0 to 15
    ring_write(3'd1, 16'd16);
    ring_write(3'd2, 16'd1);
    $display("XCHECK batch of 16 keys started");
    @(negedge clk);
    for (int lane = 0; lane < 16; lane++) begin
      key_data[32 * lane +: 32] = {6'(lane), 14'h3fff, 11'(lane), 1'b0};
    end
    key_valid = 1'b1;
    while (key_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    key_valid = 1'b0;
    repeat (6000) @(posedge clk);

    $display("XCHECK %0d writes and %0d counts seen, %0d unknown", writes, counts, errors);
    if (errors == 0 && writes == 64 && counts == 64) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
