// Control crossing into clk

module spine_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        control_toggle,
  input  logic [19:0] control_word,
  input  logic        ring_reset,
  output logic        event_valid,
  output logic [19:0] event_word
);

  // Synchronise the toggle and the ring reset
  logic toggle_synced;
  logic ring_reset_synced;

  edp_sync u_toggle_sync (
    .clk      (clk),
    .data_in  (control_toggle),
    .data_out (toggle_synced)
  );

  edp_sync u_ring_reset_sync (
    .clk      (clk),
    .data_in  (ring_reset),
    .data_out (ring_reset_synced)
  );

  // Settle for the synchroniser depth after either reset
  logic [1:0] settle_count;
  logic       settle;

  always_ff @(posedge clk) begin
    if (reset || ring_reset_synced) begin
      settle_count <= 2'd3;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  assign settle = reset | ring_reset_synced | (settle_count != 2'd0);

  // Detect toggle edges
  // The detector follows the synchroniser while settling, so a toggle moved by a reset never
  // makes an event, and a toggle still in flight at a reset is lost.
  logic toggle_seen;
  logic toggle_edge;

  always_ff @(posedge clk) begin
    toggle_seen <= toggle_synced;
  end

  assign toggle_edge = (toggle_synced != toggle_seen) & ~settle;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= toggle_edge;
    end
  end

  // Capture the held word on the edge
  // The gate takes no reset, so that only the synchronised edge ever clocks in the foreign word.
  logic word_clk;

  edp_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (toggle_edge),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    event_word <= control_word;
  end

endmodule
