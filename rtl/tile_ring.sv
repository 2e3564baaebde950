// Tile ring node and status register

module tile_ring (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] status,
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [1:0]  ring_node,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data
);

  // Carry the status into the ring domain
  logic [15:0] ring_status;

  edp_status_cross #(.WIDTH(16)) u_status_cross (
    .clk         (clk),
    .reset       (reset),
    .status      (status),
    .ring_clk    (ring_clk),
    .ring_status (ring_status)
  );

  // Serve frames for node ring_node + 1
  logic [2:0]  node;
  logic [2:0]  access_register;
  logic [15:0] read_data;

  assign node = {1'b0, ring_node} + 3'd1;

  edp_ring_node u_node (
    .ring_clk        (ring_clk),
    .reset           (ring_reset),
    .node            (node),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .access          (),
    .access_write    (),
    .access_register (access_register),
    .access_data     (),
    .read_data       (read_data)
  );

  // Return TILE_STATUS for register 0 and zero for the others, ignoring writes
  logic status_selected;

  always_ff @(posedge ring_clk) begin
    status_selected <= access_register == 3'd0;
  end

  assign read_data = status_selected ? ring_status : 16'd0;

endmodule
