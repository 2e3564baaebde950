// Scan shift bench for the stitched tile netlist

`timescale 1ns/1ps

module edp_tile_scan_tb;

  // Shift clocks
  // Both clocks run at once, at periods of no common step, so that a chain
  // that crossed into the other clock would lose or repeat bits.
  localparam real CLK_PERIOD = 10.0;
  localparam real RING_PERIOD = 13.0;

  // Extra bits compared beyond the longest chain, and the longest allowed
  localparam int EXTRA_BITS = 64;
  localparam int MAX_LENGTH = 4096;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Tile pins
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic       scan_ring_in = 1'b0;
  logic       scan_ring_out;

  edp_tile dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .ring_clk         (ring_clk),
    .ring_rst_n       (1'b1),
    .key_valid        (1'b0),
    .key_data         (128'd0),
    .key_last         (1'b0),
    .key_capacity     (9'd0),
    .key_batch_ready  (),
    .sort_valid       (),
    .sort_end         (),
    .sort_key         (),
    .sort_ready       (1'b0),
    .sort_skip_valid  (1'b0),
    .sort_skip_expert (6'd0),
    .sort_skip_batch  (1'b0),
    .ring_node        (2'd0),
    .ring_in_valid    (1'b0),
    .ring_in_data     (32'd0),
    .ring_out_valid   (),
    .ring_out_data    (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_ring_in     (scan_ring_in),
    .scan_ring_out    (scan_ring_out)
  );

  // Chain lengths from the stitching record
  int length [5];
  int length0, length1, length2, length3, length4;
  int longest;
  bit lengths_given;

  initial begin
    // Read each length into a plain variable, as Icarus requires
    lengths_given = 1;
    lengths_given &= $value$plusargs("length0=%d", length0);
    lengths_given &= $value$plusargs("length1=%d", length1);
    lengths_given &= $value$plusargs("length2=%d", length2);
    lengths_given &= $value$plusargs("length3=%d", length3);
    lengths_given &= $value$plusargs("length4=%d", length4);
    length = '{length0, length1, length2, length3, length4};
    longest = 0;
    for (int chain = 0; chain < 5; chain++) begin
      lengths_given = lengths_given && length[chain] > 0 && length[chain] <= MAX_LENGTH;
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    if (!lengths_given) begin
      $display("scan: the chain lengths are missing or above %0d", MAX_LENGTH);
      $display("SCAN FAIL");
      $finish;
    end
  end

  // Give each chain its own pseudo-random pattern
  // A 16-bit maximal LFSR per chain, seeded differently, so that a chain that
  // is one flop too long or too short, or joined to another, shows at once.
  logic pattern [5][2 * MAX_LENGTH + EXTRA_BITS];

  initial begin
    logic [15:0] state;
    for (int chain = 0; chain < 5; chain++) begin
      state = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      for (int index = 0; index < 2 * MAX_LENGTH + EXTRA_BITS; index++) begin
        pattern[chain][index] = state[0];
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      end
    end
  end

  // Compare one chain's output against the bit shifted in its length ago
  // Every SDFHx1 inverts, so a chain of odd length returns the bit inverted.
  int compared [5];
  int mismatches [5];

  task automatic compare(int chain, int shifts, logic observed);
    logic expected;
    if (shifts >= length[chain] && shifts < length[chain] + longest + EXTRA_BITS) begin
      expected = pattern[chain][shifts - length[chain]] ^ (length[chain] % 2 == 1);
      compared[chain]++;
      if (observed !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 5) begin
          $display("scan: chain %0d, shift %0d, out %b, expected %b", chain, shifts, observed, expected);
        end
      end
    end
  endtask

  // Shift the four clk chains
  // Each output is sampled and each input changed on the falling edge, half a
  // period away from the rising edge that shifts.
  int clk_shifts = 0;
  int ring_shifts = 0;
  bit clk_done = 0;
  bit ring_done = 0;

  initial begin
    #1;
    $display("scan: shifting, %0d bits compared at each output once its chain is full", longest + EXTRA_BITS);
    while (clk_shifts < 2 * longest + EXTRA_BITS) begin
      @(negedge clk);
      for (int chain = 0; chain < 4; chain++) begin
        compare(chain, clk_shifts, scan_out[chain]);
        scan_in[chain] = pattern[chain][clk_shifts];
      end
      @(posedge clk);
      clk_shifts++;
      if (clk_shifts % 500 == 0) begin
        $display("scan: clk, %0d shifts", clk_shifts);
      end
    end
    clk_done = 1;
  end

  // Shift the ring_clk chain
  initial begin
    #1;
    while (ring_shifts < length[4] + longest + EXTRA_BITS) begin
      @(negedge ring_clk);
      compare(4, ring_shifts, scan_ring_out);
      scan_ring_in = pattern[4][ring_shifts];
      @(posedge ring_clk);
      ring_shifts++;
      if (ring_shifts % 500 == 0) begin
        $display("scan: ring_clk, %0d shifts", ring_shifts);
      end
    end
    ring_done = 1;
  end

  // Report each chain and the verdict
  initial begin
    int failed;
    wait (clk_done && ring_done);
    failed = 0;
    for (int chain = 0; chain < 5; chain++) begin
      $display("scan: chain %0d on %0s, %0d flops, %0d bits compared, %0d mismatches",
               chain, chain < 4 ? "clk" : "ring_clk", length[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] != longest + EXTRA_BITS) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
