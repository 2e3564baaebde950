// Status crossing from clk to ring_clk

module edp_status_cross #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] status,
  input  logic             ring_clk,
  input  logic             ring_reset,
  output logic [WIDTH-1:0] ring_status
);

  // Sample every 64 cycles and flip the toggle
  logic [5:0]       sample_count;
  logic             sample;
  logic [WIDTH-1:0] held;
  logic             toggle;

  assign sample = (sample_count == 6'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_count <= 6'd0;
    end else begin
      sample_count <= sample_count + 6'd1;
    end
  end

  // Hold the word for 64 clk cycles, which is over five ring_clk cycles at 100 MHz, so the three-cycle capture sees it settled.
  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
      toggle <= 1'b0;
    end else if (sample) begin
      held <= status;
      toggle <= ~toggle;
    end
  end

  // Synchronise the toggle
  logic toggle_synced;
  logic toggle_seen;

  edp_sync u_sync (
    .clk      (ring_clk),
    .data_in  (toggle),
    .data_out (toggle_synced)
  );

  always_ff @(posedge ring_clk) begin
    toggle_seen <= toggle_synced;
  end

  // Capture the held word on each toggle edge
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_status <= '0;
    end else if (toggle_synced != toggle_seen) begin
      ring_status <= held;
    end
  end

endmodule
