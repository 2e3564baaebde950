// Concentrating merger

module tile_merger #(
  parameter int MERGE_WIDTH = 4
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         in_valid,
  input  logic                         in_load,
  input  logic                         in_flush,
  input  logic [MERGE_WIDTH-1:0][31:0] in_group,
  output logic                         result_load,
  output logic [MERGE_WIDTH-1:0][31:0] out_group
);

  localparam int W = MERGE_WIDTH;

  logic [W-1:0][31:0] feedback;
  logic               feedback_valid;

  // Compare every fed-back key with every popped key.
  // A popped key goes first only when it is strictly smaller, so ties go to the fed-back key.
  // A load or a flush forces the fed-back keys first, so that they leave as the output.
  logic               force_order;
  logic [W-1:0][W-1:0] precede;

  assign force_order = in_load | in_flush;

  for (genvar i = 0; i < W; i++) begin : g_feedback
    for (genvar j = 0; j < W; j++) begin : g_popped
      assign precede[i][j] = (in_group[j] < feedback[i]) & ~force_order;
    end
  end

  // Decode each key's rank from its thermometer count.
  // Fed-back key i has rank r when exactly r-i popped keys precede it.
  // Popped key j has rank r when exactly r-j fed-back keys go before it.
  logic [2*W-1:0][W-1:0] feedback_at;
  logic [2*W-1:0][W-1:0] popped_at;

  for (genvar r = 0; r < 2 * W; r++) begin : g_rank
    for (genvar i = 0; i < W; i++) begin : g_key
      localparam int COUNT = r - i;
      if (COUNT < 0 || COUNT > W) begin : g_never
        assign feedback_at[r][i] = 1'b0;
        assign popped_at[r][i] = 1'b0;
      end else if (COUNT == 0) begin : g_first
        assign feedback_at[r][i] = ~precede[i][0];
        assign popped_at[r][i] = precede[0][i];
      end else if (COUNT == W) begin : g_last
        assign feedback_at[r][i] = precede[i][W-1];
        assign popped_at[r][i] = ~precede[W-1][i];
      end else begin : g_middle
        assign feedback_at[r][i] = precede[i][COUNT-1] & ~precede[i][COUNT];
        assign popped_at[r][i] = ~precede[COUNT-1][i] & precede[COUNT][i];
      end
    end
  end

  // Select the key of each rank
  logic [2*W-1:0][31:0]      merged;
  logic [2*W-1:0][W:0][31:0] terms;

  for (genvar r = 0; r < 2 * W; r++) begin : g_position
    assign terms[r][0] = '0;

    for (genvar i = 0; i < W; i++) begin : g_term
      assign terms[r][i+1] = terms[r][i] | (feedback[i] & {32{feedback_at[r][i]}}) | (in_group[i] & {32{popped_at[r][i]}});
    end

    assign merged[r] = terms[r][W];
  end

  // Keep the upper half and output the lower half
  assign result_load = in_valid & (~force_order | feedback_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      feedback_valid <= 1'b0;
    end else if (in_valid) begin
      feedback_valid <= ~in_flush;
    end
  end

  tile_data_register #(.WIDTH(32 * W)) u_feedback (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (in_valid),
    .data_in  (merged[2*W-1:W]),
    .data_out (feedback)
  );

  tile_data_register #(.WIDTH(32 * W)) u_output (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (result_load),
    .data_in  (merged[W-1:0]),
    .data_out (out_group)
  );

endmodule
