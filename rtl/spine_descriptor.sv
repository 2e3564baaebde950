// Batch descriptor queue

module spine_descriptor (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        event_valid,
  input  logic [19:0] event_word,
  output logic        intake_available,
  output logic [8:0]  intake_capacity,
  output logic [8:0]  intake_beats,
  input  logic        intake_take,
  output logic [8:0]  rank_capacity,
  input  logic        rank_release,
  input  logic        batch_written,
  output logic [15:0] status
);

  // Split the control word
  logic [8:0] event_capacity;
  logic [8:0] event_beats;
  logic       event_start;
  logic       event_clear;

  assign event_capacity = event_word[19:11];
  assign event_beats = event_word[10:2];
  assign event_start = event_word[1];
  assign event_clear = event_word[0];

  // Count the entries in use
  // Pointers run over 8 values for 4 entries, so that a full queue differs from an empty one.
  logic [2:0] write_pointer;
  logic [2:0] intake_pointer;
  logic [2:0] rank_pointer;
  logic [2:0] used;
  logic       full;
  logic       push;

  assign used = write_pointer - rank_pointer;
  assign full = used[2];
  assign push = event_valid & event_start & ~full;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      intake_pointer <= '0;
    end else if (intake_take) begin
      intake_pointer <= intake_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rank_pointer <= '0;
    end else if (rank_release) begin
      rank_pointer <= rank_pointer + 3'd1;
    end
  end

  // Store the descriptors
  logic [17:0] entries [4];

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic [17:0] entry;

    edp_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer[1:0] == 2'(i))),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {event_capacity, event_beats};
    end

    assign entries[i] = entry;
  end

  // Offer the next descriptor to the intake and the current one to the ranker
  logic [17:0] intake_entry;

  assign intake_available = (intake_pointer != write_pointer);
  assign intake_entry = entries[intake_pointer[1:0]];
  assign intake_capacity = intake_entry[17:9];
  assign intake_beats = intake_entry[8:0];
  assign rank_capacity = entries[rank_pointer[1:0]][17:9];

  // Keep START_LOST, clearing it before judging a START in the same write
  logic start_lost;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_lost <= 1'b0;
    end else if (event_valid) begin
      start_lost <= (start_lost & ~event_clear) | (event_start & full);
    end
  end

  // Count started and written batches
  logic [7:0] started_count;
  logic [7:0] done_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      started_count <= '0;
    end else if (push) begin
      started_count <= started_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_count <= '0;
    end else if (batch_written) begin
      done_count <= done_count + 8'd1;
    end
  end

  // Assemble STATUS
  logic [2:0] free;
  logic       busy;

  assign free = 3'd4 - used;
  assign busy = (started_count != done_count);
  assign status = {done_count, 3'd0, busy, start_lost, free};

endmodule
