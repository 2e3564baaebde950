// Kept counts of a batch

module spine_counts (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       guard_open,
  input  logic       write,
  input  logic [5:0] write_expert,
  input  logic [8:0] write_value,
  input  logic       emit_start,
  output logic       emit_done,
  output logic       count_valid,
  output logic [5:0] count_expert,
  output logic [8:0] count_kept
);

  // Step through the 64 experts
  logic       emitting;
  logic [5:0] emit_expert;

  always_ff @(posedge clk) begin
    if (reset) begin
      emitting <= 1'b0;
    end else if (emit_start) begin
      emitting <= 1'b1;
    end else if (emit_expert == 6'd63) begin
      emitting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      emit_expert <= '0;
    end else if (emitting) begin
      emit_expert <= emit_expert + 6'd1;
    end
  end

  assign emit_done = emitting & (emit_expert == 6'd63);

  // Keep one count per expert in a shift register
  // Emitting shifts the counts towards entry 0 and zeros in at the top, which clears the file for
  // the next batch. The same shift runs through the 64-cycle guard after reset, so the counts
  // need no reset of their own.
  logic       shift;
  logic [8:0] counts [64];

  assign shift = emitting | ~guard_open;

  for (genvar i = 0; i < 64; i++) begin : g_count
    logic       count_clk;
    logic [8:0] count;
    logic [8:0] shifted;

    if (i == 63) begin : g_top
      assign shifted = 9'd0;
    end else begin : g_below
      assign shifted = counts[i+1];
    end

    edp_clock_gate u_gate (
      .clk       (clk),
      .enable    (shift || (write && (write_expert == 6'(i)))),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (shift) begin
        count <= shifted;
      end else begin
        count <= write_value;
      end
    end

    assign counts[i] = count;
  end

  // Register the count outputs
  logic output_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= emitting & guard_open;
    end
  end

  edp_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (emitting),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      count_expert <= '0;
      count_kept <= '0;
    end else begin
      count_expert <= emit_expert;
      count_kept <= counts[0];
    end
  end

endmodule
