// Group sorter

module tile_group_sorter (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             row_valid,
  input  logic             row_last,
  input  logic [3:0][31:0] row_keys,
  output logic             write_issue,
  output logic [7:0]       write_address,
  output logic             write_data_valid,
  output logic [3:0][31:0] write_data,
  output logic             done
);

  localparam logic [31:0] PRIORITY_FIELD = 32'h03ff_f000;

  // Invert the priority field
  logic [3:0][31:0] entry_keys;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    assign entry_keys[i] = row_keys[i] ^ PRIORITY_FIELD;
  end

  // Sort the row, level 1
  logic [3:0][31:0] level1_keys;

  tile_compare_exchange u_row_level1_low (
    .first  (entry_keys[0]),
    .second (entry_keys[1]),
    .low    (level1_keys[0]),
    .high   (level1_keys[1])
  );

  tile_compare_exchange u_row_level1_high (
    .first  (entry_keys[2]),
    .second (entry_keys[3]),
    .low    (level1_keys[2]),
    .high   (level1_keys[3])
  );

  logic             stage1_valid;
  logic             stage1_last;
  logic [3:0][31:0] stage1_keys;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_last <= row_last;
  end

  tile_data_register #(.WIDTH(128)) u_stage1 (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (row_valid),
    .data_in  (level1_keys),
    .data_out (stage1_keys)
  );

  // Sort the row, level 2
  logic [3:0][31:0] level2_keys;

  tile_compare_exchange u_row_level2_even (
    .first  (stage1_keys[0]),
    .second (stage1_keys[2]),
    .low    (level2_keys[0]),
    .high   (level2_keys[2])
  );

  tile_compare_exchange u_row_level2_odd (
    .first  (stage1_keys[1]),
    .second (stage1_keys[3]),
    .low    (level2_keys[1]),
    .high   (level2_keys[3])
  );

  logic             stage2_valid;
  logic             stage2_last;
  logic [3:0][31:0] stage2_keys;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_last <= stage1_last;
  end

  tile_data_register #(.WIDTH(128)) u_stage2 (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (stage1_valid),
    .data_in  (level2_keys),
    .data_out (stage2_keys)
  );

  // Sort the row, level 3
  logic [3:0][31:0] level3_keys;

  assign level3_keys[0] = stage2_keys[0];
  assign level3_keys[3] = stage2_keys[3];

  tile_compare_exchange u_row_level3 (
    .first  (stage2_keys[1]),
    .second (stage2_keys[2]),
    .low    (level3_keys[1]),
    .high   (level3_keys[2])
  );

  // Load pad keys, which are all ones, behind an odd last row, so that it merges with a pad row.
  // Doing it here keeps the fanout of the pad select out of the merge's compare path.
  logic             stage3_valid;
  logic             stage3_last;
  logic [3:0][31:0] stage3_keys;
  logic             pad_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_last <= stage2_last;
  end

  tile_data_register #(.WIDTH(128)) u_stage3 (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (stage2_valid | pad_load),
    .data_in  (level3_keys | {128{~stage2_valid}}),
    .data_out (stage3_keys)
  );

  // Hold the first sorted row of each pair
  logic             pending_valid;
  logic             pending_last;
  logic [3:0][31:0] pending_keys;
  logic             pending_load;
  logic             pair_ready;
  logic             single_ready;
  logic             group_valid;
  logic             group_last;

  assign pair_ready = stage3_valid & pending_valid;
  assign single_ready = pending_valid & pending_last;
  assign group_valid = pair_ready | single_ready;
  assign group_last = single_ready | (pair_ready & stage3_last);
  assign pending_load = stage3_valid & ~pending_valid;
  assign pad_load = pending_load & stage3_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (group_valid) begin
      pending_valid <= 1'b0;
    end else if (stage3_valid) begin
      pending_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_load) begin
      pending_last <= stage3_last;
    end
  end

  tile_data_register #(.WIDTH(128)) u_pending (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (pending_load),
    .data_in  (stage3_keys),
    .data_out (pending_keys)
  );

  // Pair the rows, an odd last row with the pad row in stage 3
  logic [7:0][31:0] group_keys;

  assign group_keys[3:0] = pending_keys;
  assign group_keys[7:4] = stage3_keys;

  // Merge the pair, level 1
  logic [7:0][31:0] merge1_keys;

  for (genvar i = 0; i < 4; i++) begin : g_merge1
    tile_compare_exchange u_exchange (
      .first  (group_keys[i]),
      .second (group_keys[i+4]),
      .low    (merge1_keys[i]),
      .high   (merge1_keys[i+4])
    );
  end

  logic             stage4_valid;
  logic             stage4_last;
  logic             stage4_single;
  logic [7:0][31:0] stage4_keys;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_last <= group_last;
    stage4_single <= single_ready;
  end

  tile_data_register #(.WIDTH(256)) u_stage4 (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (group_valid),
    .data_in  (merge1_keys),
    .data_out (stage4_keys)
  );

  // Merge the pair, level 2
  logic [7:0][31:0] merge2_keys;

  assign merge2_keys[0] = stage4_keys[0];
  assign merge2_keys[1] = stage4_keys[1];
  assign merge2_keys[6] = stage4_keys[6];
  assign merge2_keys[7] = stage4_keys[7];

  for (genvar i = 2; i < 4; i++) begin : g_merge2
    tile_compare_exchange u_exchange (
      .first  (stage4_keys[i]),
      .second (stage4_keys[i+2]),
      .low    (merge2_keys[i]),
      .high   (merge2_keys[i+2])
    );
  end

  logic             stage5_valid;
  logic             stage5_last;
  logic             stage5_single;
  logic [7:0][31:0] stage5_keys;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage5_last <= stage4_last;
    stage5_single <= stage4_single;
  end

  tile_data_register #(.WIDTH(256)) u_stage5 (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (stage4_valid),
    .data_in  (merge2_keys),
    .data_out (stage5_keys)
  );

  // Merge the pair, level 3
  logic [7:0][31:0] merge3_keys;

  assign merge3_keys[0] = stage5_keys[0];
  assign merge3_keys[7] = stage5_keys[7];

  for (genvar i = 0; i < 3; i++) begin : g_merge3
    tile_compare_exchange u_exchange (
      .first  (stage5_keys[2*i+1]),
      .second (stage5_keys[2*i+2]),
      .low    (merge3_keys[2*i+1]),
      .high   (merge3_keys[2*i+2])
    );
  end

  logic [7:0][31:0] stage6_keys;

  tile_data_register #(.WIDTH(256)) u_stage6 (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (stage5_valid),
    .data_in  (merge3_keys),
    .data_out (stage6_keys)
  );

  // Issue the lower row with level 3 and the upper row one cycle later.
  // The SRAM port registers the issue, so the data follows from stage 6 a cycle after it.
  logic upper_issue;
  logic upper_last;
  logic upper_data;

  assign write_issue = stage5_valid | upper_issue;
  assign done = (stage5_valid & stage5_last & stage5_single) | (upper_issue & upper_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      upper_issue <= 1'b0;
      write_data_valid <= 1'b0;
    end else begin
      upper_issue <= stage5_valid & ~stage5_single;
      write_data_valid <= write_issue;
    end
  end

  always_ff @(posedge clk) begin
    upper_last <= stage5_last;
    upper_data <= upper_issue;
  end

  assign write_data = upper_data ? stage6_keys[7:4] : stage6_keys[3:0];

  // Count the rows written
  always_ff @(posedge clk) begin
    if (reset | done) begin
      write_address <= 8'd0;
    end else if (write_issue) begin
      write_address <= write_address + 8'd1;
    end
  end

endmodule
