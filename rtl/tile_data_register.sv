// Clock-gated data register

module tile_data_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic gated_clk;

  edp_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Load on the gated clock
  always_ff @(posedge gated_clk) begin
    data_out <= data_in;
  end

endmodule
