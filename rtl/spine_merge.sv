// Stream merge of the four tiles

module spine_merge (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [3:0]       sort_valid,
  input  logic [3:0]       sort_end,
  input  logic [3:0][31:0] sort_key,
  output logic [3:0]       sort_ready,
  output logic [3:0]       sort_skip_valid,
  output logic [3:0][5:0]  sort_skip_expert,
  output logic [3:0]       sort_skip_batch,
  input  logic             skip_valid,
  input  logic [5:0]       skip_expert,
  input  logic             skip_batch,
  input  logic [2:0]       ranked_count,
  output logic             out_valid,
  output logic [32:0]      out_head,
  input  logic             out_pop
);

  // Receive each tile's stream
  logic [3:0]       tile_valid;
  logic [3:0][32:0] tile_head;
  logic [3:0]       tile_pop;

  for (genvar t = 0; t < 4; t++) begin : g_input
    spine_drain_input u_input (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .sort_valid       (sort_valid[t]),
      .sort_end         (sort_end[t]),
      .sort_key         (sort_key[t]),
      .sort_ready       (sort_ready[t]),
      .sort_skip_valid  (sort_skip_valid[t]),
      .sort_skip_expert (sort_skip_expert[t]),
      .sort_skip_batch  (sort_skip_batch[t]),
      .skip_valid       (skip_valid),
      .skip_expert      (skip_expert),
      .skip_batch       (skip_batch),
      .ranked_count     (ranked_count),
      .head_valid       (tile_valid[t]),
      .head             (tile_head[t]),
      .pop              (tile_pop[t])
    );
  end

  // Merge tiles 0 and 1, and tiles 2 and 3
  logic [1:0]       pair_valid;
  logic [1:0][32:0] pair_head;
  logic [1:0]       pair_pop;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    spine_merge2 u_merge (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .a_valid   (tile_valid[2*p]),
      .a_head    (tile_head[2*p]),
      .a_pop     (tile_pop[2*p]),
      .b_valid   (tile_valid[2*p+1]),
      .b_head    (tile_head[2*p+1]),
      .b_pop     (tile_pop[2*p+1]),
      .out_valid (pair_valid[p]),
      .out_head  (pair_head[p]),
      .out_pop   (pair_pop[p])
    );
  end

  // Merge the two pairs
  spine_merge2 u_root (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .a_valid   (pair_valid[0]),
    .a_head    (pair_head[0]),
    .a_pop     (pair_pop[0]),
    .b_valid   (pair_valid[1]),
    .b_head    (pair_head[1]),
    .b_pop     (pair_pop[1]),
    .out_valid (out_valid),
    .out_head  (out_head),
    .out_pop   (out_pop)
  );

endmodule
