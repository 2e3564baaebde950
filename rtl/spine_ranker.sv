// Ranker

module spine_ranker (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            guard_open,
  input  logic            in_valid,
  input  logic [32:0]     in_head,
  output logic            in_pop,
  input  logic [8:0]      descriptor_capacity,
  output logic            descriptor_release,
  input  logic [6:0]      kept_count,
  output logic            kept_push,
  output logic [25:0]     kept_data,
  output logic            skip_valid,
  output logic [5:0]      skip_expert,
  output logic            skip_batch,
  output logic [2:0]      ranked_count,
  output logic            count_valid,
  output logic [5:0]      count_expert,
  output logic [8:0]      count_kept
);

  // Accept a key only while the kept queue has room for it and for every key behind the pop
  // (four pipeline stages and the held key). A batch end stops the input until its counts are out.
  localparam logic [6:0] KEPT_LIMIT = 7'd74;

  logic end_pending;
  logic emit_done;

  assign in_pop = in_valid & ~end_pending & (kept_count <= KEPT_LIMIT);

  always_ff @(posedge clk) begin
    if (reset) begin
      end_pending <= 1'b0;
    end else if (in_pop && in_head[32]) begin
      end_pending <= 1'b1;
    end else if (emit_done) begin
      end_pending <= 1'b0;
    end
  end

  // Register the key
  logic        stage1_valid;
  logic        stage1_end;
  logic [5:0]  stage1_expert;
  logic [10:0] stage1_token;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_pop;
    end
  end

  always_ff @(posedge clk) begin
    stage1_end <= in_head[32];
    stage1_expert <= in_head[31:26];
    stage1_token <= in_head[11:1];
  end

  // Release the descriptor once the batch end has passed
  assign descriptor_release = stage1_valid & stage1_end;

  // Count the rank within the expert
  logic       have_last;
  logic [5:0] last_expert;
  logic [8:0] last_rank;
  logic       same_expert;
  logic [8:0] rank;

  assign same_expert = have_last & (stage1_expert == last_expert);

  always_comb begin
    if (!same_expert) begin
      rank = 9'd0;
    end else if (last_rank[8]) begin
      rank = last_rank;
    end else begin
      rank = last_rank + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      have_last <= 1'b0;
    end else if (stage1_valid) begin
      have_last <= ~stage1_end;
    end
  end

  logic last_clk;

  edp_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_expert <= stage1_expert;
    last_rank <= rank;
  end

  // Register the rank and CAPACITY
  logic        stage2_valid;
  logic        stage2_end;
  logic [5:0]  stage2_expert;
  logic [10:0] stage2_token;
  logic [8:0]  stage2_rank;
  logic [8:0]  stage2_capacity;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_end <= stage1_end;
    stage2_expert <= stage1_expert;
    stage2_token <= stage1_token;
    stage2_rank <= rank;
    stage2_capacity <= descriptor_capacity;
  end

  // Compare the rank and form the partial products of the slot
  logic        stage3_valid;
  logic        stage3_end;
  logic        stage3_kept;
  logic        stage3_full;
  logic [5:0]  stage3_expert;
  logic [10:0] stage3_token;
  logic [7:0]  stage3_rank;
  logic [8:0]  stage3_count;
  logic [10:0] stage3_product_low;
  logic [10:0] stage3_product_high;
  logic [8:0]  stage2_count;

  assign stage2_count = stage2_rank + 9'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_end <= stage2_end;
    stage3_kept <= (stage2_rank < stage2_capacity);
    stage3_full <= (stage2_count == stage2_capacity);
    stage3_expert <= stage2_expert;
    stage3_token <= stage2_token;
    stage3_rank <= stage2_rank[7:0];
    stage3_count <= stage2_count;
    stage3_product_low <= 11'(stage2_expert[2:0] * stage2_capacity);
    stage3_product_high <= 11'(stage2_expert[5:3] * stage2_capacity);
  end

  // Record the kept count of the expert
  logic stage3_key_kept;

  assign stage3_key_kept = stage3_valid & ~stage3_end & stage3_kept;

  spine_counts u_counts (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .guard_open   (guard_open),
    .write        (stage3_key_kept),
    .write_expert (stage3_expert),
    .write_value  (stage3_count),
    .emit_start   (stage3_valid & stage3_end),
    .emit_done    (emit_done),
    .count_valid  (count_valid),
    .count_expert (count_expert),
    .count_kept   (count_kept)
  );

  // Tell the tiles when an expert is full
  always_ff @(posedge clk) begin
    if (reset) begin
      ranked_count <= '0;
    end else if (stage3_valid && stage3_end) begin
      ranked_count <= ranked_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skip_valid <= 1'b0;
      skip_expert <= '0;
    end else if (stage3_valid && stage3_end) begin
      skip_valid <= 1'b0;
    end else if (stage3_key_kept && stage3_full) begin
      skip_valid <= 1'b1;
      skip_expert <= stage3_expert;
    end
  end

  assign skip_batch = ranked_count[0];

  // Add the slot, expert x CAPACITY + rank
  logic        stage4_valid;
  logic        stage4_end;
  logic [10:0] stage4_token;
  logic [13:0] stage4_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid & (stage3_end | stage3_kept);
    end
  end

  always_ff @(posedge clk) begin
    stage4_end <= stage3_end;
    stage4_token <= stage3_token;
    stage4_slot <= {stage3_product_high, 3'd0} + 14'(stage3_product_low) + 14'(stage3_rank);
  end

  // Hold the newest kept key until the next one or the batch end shows whether it is the last
  logic        held_valid;
  logic [10:0] held_token;
  logic [13:0] held_slot;

  assign kept_push = stage4_valid & held_valid;
  assign kept_data = {stage4_end, held_slot, held_token};

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (stage4_valid) begin
      held_valid <= ~stage4_end;
    end
  end

  logic held_clk;

  edp_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (stage4_valid & ~stage4_end),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_token <= stage4_token;
    held_slot <= stage4_slot;
  end

endmodule
