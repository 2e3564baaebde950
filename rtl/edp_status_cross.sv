// Status crossing from clk to ring_clk

module edp_status_cross #(
  parameter int               WIDTH       = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] status,
  input  logic             ring_clk,
  output logic [WIDTH-1:0] ring_status
);

  // Sample every 64 cycles and flip the toggle
  // The count restarts at 1 in a reset, so the first sample comes 64 cycles after the reset's
  // start at the earliest and never while the ring side captures the word that the reset left.
  logic [5:0]       sample_count;
  logic             sample;
  logic [WIDTH-1:0] held;
  logic             toggle;

  assign sample = (sample_count == 6'd0) & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_count <= 6'd1;
    end else begin
      sample_count <= sample_count + 6'd1;
    end
  end

  // Hold the word for 64 clk cycles, which is over five ring_clk cycles at 100 MHz, so the three-cycle capture sees it settled.
  // A reset leaves the word as it is, so a capture on the toggle's reset edge still reads a settled word.
  always_ff @(posedge clk) begin
    if (sample) begin
      held <= status;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      toggle <= 1'b0;
    end else if (sample) begin
      toggle <= ~toggle;
    end
  end

  // Flag the reset until the first sample after it
  // The flag lasts at least 64 clk cycles, so the ring side sees even the shortest reset.
  logic reset_flag;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_flag <= 1'b1;
    end else if (sample) begin
      reset_flag <= 1'b0;
    end
  end

  // Synchronise the toggle and the flag
  logic toggle_synced;
  logic toggle_seen;
  logic flag_synced;
  logic flag_seen;

  edp_sync u_sync (
    .clk      (ring_clk),
    .data_in  (toggle),
    .data_out (toggle_synced)
  );

  edp_sync u_flag_sync (
    .clk      (ring_clk),
    .data_in  (reset_flag),
    .data_out (flag_synced)
  );

  always_ff @(posedge ring_clk) begin
    toggle_seen <= toggle_synced;
    flag_seen <= flag_synced;
  end

  // Show the reset value while the flag is up, and capture the held word on each toggle edge and as the flag falls
  // The ring reset leaves the word alone, because the status belongs to the clk domain.
  always_ff @(posedge ring_clk) begin
    if (flag_synced) begin
      ring_status <= RESET_VALUE;
    end else if ((toggle_synced != toggle_seen) | flag_seen) begin
      ring_status <= held;
    end
  end

endmodule
