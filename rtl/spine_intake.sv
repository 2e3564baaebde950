// Key intake

module spine_intake (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             guard_open,
  input  logic             port_enable,
  input  logic             key_valid,
  input  logic [511:0]     key_data,
  output logic             key_ready,
  input  logic             intake_available,
  input  logic [8:0]       intake_capacity,
  input  logic [8:0]       intake_beats,
  output logic             intake_take,
  input  logic [3:0]       tile_batch_ready,
  output logic [3:0]       tile_key_valid,
  output logic [3:0][127:0] tile_key_data,
  output logic [3:0]       tile_key_last,
  output logic [3:0][8:0]  tile_key_capacity
);

  // Wait after a batch's last beat until the tiles' key_batch_ready shows that batch.
  // The round trip is 7 cycles: three row stations, the tile's pin register and its output,
  // and two ready stations.
  localparam logic [3:0] BATCH_GAP = 4'd8;

  // Receive key_batch_ready from the tiles
  logic [3:0] batch_ready;
  logic       all_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      batch_ready <= '0;
      all_ready <= 1'b0;
    end else begin
      batch_ready <= tile_batch_ready;
      all_ready <= &batch_ready;
    end
  end

  // Start a batch
  logic       ready;
  logic [8:0] beats_left;
  logic       final_beat;
  logic [3:0] gap_count;
  logic       start;
  logic       take;
  assign start = ~ready & intake_available & all_ready & (gap_count == 4'd0) & guard_open;
  assign intake_take = start;

  // Take beats
  // key_valid feeds this small next-state logic directly, because key_ready must fall in the
  // cycle after the last beat is taken.
  assign take = key_valid & ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else if (start) begin
      ready <= 1'b1;
    end else if (take && final_beat) begin
      ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beats_left <= '0;
      final_beat <= 1'b0;
    end else if (start) begin
      beats_left <= intake_beats;
      final_beat <= (intake_beats == 9'd1);
    end else if (take) begin
      beats_left <= beats_left - 9'd1;
      final_beat <= (beats_left == 9'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gap_count <= '0;
    end else if (final_beat) begin
      gap_count <= BATCH_GAP;
    end else if (gap_count != 4'd0) begin
      gap_count <= gap_count - 4'd1;
    end
  end

  assign key_ready = ready & port_enable;

  // Hold the batch's CAPACITY
  logic       capacity_clk;
  logic [8:0] batch_capacity;

  edp_clock_gate u_capacity_gate (
    .clk       (clk),
    .enable    (start),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (capacity_clk)
  );

  always_ff @(posedge capacity_clk) begin
    if (reset) begin
      batch_capacity <= '0;
    end else begin
      batch_capacity <= intake_capacity;
    end
  end

  // Register the beat at the pin
  logic         beat_valid;
  logic         beat_last;
  logic         beat_clk;
  logic [511:0] beat_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= take;
      beat_last <= take & final_beat;
    end
  end

  edp_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (ready),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= key_data;
  end

  // Carry the row down the spine
  logic         row_valid;
  logic         row_last;
  logic         row_clk;
  logic [8:0]   row_capacity;
  logic [511:0] row_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= beat_valid;
    end
  end

  edp_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (reset) begin
      row_last <= 1'b0;
      row_capacity <= '0;
    end else begin
      row_last <= beat_last;
      row_capacity <= batch_capacity;
    end
  end

  always_ff @(posedge row_clk) begin
    row_data <= beat_data;
  end

  // Drive each tile from its own registers
  for (genvar t = 0; t < 4; t++) begin : g_tile
    logic         tile_clk;
    logic         valid;
    logic         last;
    logic [8:0]   capacity;
    logic [127:0] data;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else begin
        valid <= row_valid;
      end
    end

    edp_clock_gate u_tile_gate (
      .clk       (clk),
      .enable    (row_valid),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      if (reset) begin
        last <= 1'b0;
        capacity <= '0;
      end else begin
        last <= row_last;
        capacity <= row_capacity;
      end
    end

    always_ff @(posedge tile_clk) begin
      data <= row_data[128*t +: 128];
    end

    assign tile_key_valid[t] = valid;
    assign tile_key_last[t] = last;
    assign tile_key_capacity[t] = capacity;
    assign tile_key_data[t] = data;
  end

endmodule
