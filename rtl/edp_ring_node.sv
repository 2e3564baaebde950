// Register ring node

module edp_ring_node (
  input  logic        ring_clk,
  input  logic        reset,
  input  logic [2:0]  node,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        access,
  output logic        access_write,
  output logic [2:0]  access_register,
  output logic [15:0] access_data,
  input  logic [15:0] read_data
);

  // Register the frame at the input
  logic        frame_valid;
  logic [31:0] frame;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    frame <= in_data;
  end

  // Serve frames for this node that nobody has served
  logic frame_done;
  logic [2:0] frame_node;

  assign frame_done = frame[30];
  assign frame_node = frame[29:27];
  assign access = frame_valid & ~frame_done & (frame_node == node);
  assign access_write = frame[31];
  assign access_register = frame[26:24];
  assign access_data = frame[15:0];

  // Hold the frame while the register file settles
  logic        served_valid;
  logic        served;
  logic [31:0] served_frame;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      served_valid <= 1'b0;
    end else begin
      served_valid <= frame_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    served <= access;
    served_frame <= frame;
  end

  // Return the register's value after any write
  logic [31:0] reply;

  assign reply = served ? {served_frame[31], 1'b1, served_frame[29:16], read_data} : served_frame;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= served_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_data <= reply;
  end

endmodule
