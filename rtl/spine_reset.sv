// Spine resets and port guards

module spine_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  output logic       reset,
  output logic       port_enable,
  output logic       guard_open,
  output logic [3:0] tile_rst_n,
  output logic       ring_reset,
  output logic       ring_port_enable,
  output logic       ring_open,
  output logic [3:0] tile_ring_rst_n
);

  // Synchronise the clk reset
  logic clk_reset_n;

  edp_reset_sync u_clk_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (clk_reset_n)
  );

  // Register the spine and tile resets
  always_ff @(posedge clk) begin
    reset <= ~clk_reset_n;
    tile_rst_n <= {4{clk_reset_n}};
  end

  // Clamp the port valids as soon as the reset is asserted, before the first edge.
  assign port_enable = clk_reset_n;

  // Hold the ports closed for 64 cycles after reset
  logic [6:0] guard_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      guard_count <= '0;
    end else if (!guard_count[6]) begin
      guard_count <= guard_count + 7'd1;
    end
  end

  assign guard_open = guard_count[6];

  // Synchronise the ring reset
  logic ring_reset_n;

  edp_reset_sync u_ring_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset <= ~ring_reset_n;
    tile_ring_rst_n <= {4{ring_reset_n}};
  end

  assign ring_port_enable = ring_reset_n;

  // Open the ring input once every node has left reset
  // The count of four lets a frame that enters 8 cycles after the port reset rises reach each
  // tile node at least 6 cycles after that node's reset has been released.
  logic [2:0] ring_guard_count;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_guard_count <= '0;
    end else if (!ring_guard_count[2]) begin
      ring_guard_count <= ring_guard_count + 3'd1;
    end
  end

  assign ring_open = ring_guard_count[2];

endmodule
