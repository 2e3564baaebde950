// Token-dispatch slice

module edp_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         key_valid,
  input  logic [511:0] key_data,
  output logic         key_ready,
  output logic         act_req_valid,
  output logic [12:0]  act_req_addr,
  input  logic         act_rsp_valid,
  input  logic [511:0] act_rsp_data,
  output logic         exp_wr_valid,
  output logic [15:0]  exp_wr_addr,
  output logic [511:0] exp_wr_data,
  output logic         count_valid,
  output logic [5:0]   count_expert,
  output logic [8:0]   count_kept,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_ring_in,
  output logic         scan_ring_out
);

  // Connect the spine to the tiles
  logic [3:0]        tile_rst_n;
  logic [3:0]        tile_ring_rst_n;
  logic [3:0]        tile_key_valid;
  logic [3:0][127:0] tile_key_data;
  logic [3:0]        tile_key_last;
  logic [3:0][8:0]   tile_key_capacity;
  logic [3:0]        tile_key_batch_ready;
  logic [3:0]        tile_sort_valid;
  logic [3:0]        tile_sort_end;
  logic [3:0][31:0]  tile_sort_key;
  logic [3:0]        tile_sort_ready;
  logic [3:0]        tile_sort_skip_valid;
  logic [3:0][5:0]   tile_sort_skip_expert;
  logic [3:0]        tile_sort_skip_batch;

  // Pass the ring from the spine through tiles 0 to 3 and back
  logic [4:0]        ring_hop_valid;
  logic [4:0][31:0]  ring_hop_data;

  // Pass the scan chains through the tiles
  logic [7:0]        spine_scan_out;
  logic              spine_scan_ring_out;
  logic [3:0][3:0]   tile_scan_in;
  logic [3:0][3:0]   tile_scan_out;
  logic [4:0]        scan_ring_hop;

  edp_spine u_spine (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .scan_out              (spine_scan_out),
    .scan_ring_in          (scan_ring_in),
    .scan_ring_out         (spine_scan_ring_out),
    .key_valid             (key_valid),
    .key_data              (key_data),
    .key_ready             (key_ready),
    .act_req_valid         (act_req_valid),
    .act_req_addr          (act_req_addr),
    .act_rsp_valid         (act_rsp_valid),
    .act_rsp_data          (act_rsp_data),
    .exp_wr_valid          (exp_wr_valid),
    .exp_wr_addr           (exp_wr_addr),
    .exp_wr_data           (exp_wr_data),
    .count_valid           (count_valid),
    .count_expert          (count_expert),
    .count_kept            (count_kept),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .tile_rst_n            (tile_rst_n),
    .tile_ring_rst_n       (tile_ring_rst_n),
    .tile_key_valid        (tile_key_valid),
    .tile_key_data         (tile_key_data),
    .tile_key_last         (tile_key_last),
    .tile_key_capacity     (tile_key_capacity),
    .tile_key_batch_ready  (tile_key_batch_ready),
    .tile_sort_valid       (tile_sort_valid),
    .tile_sort_end         (tile_sort_end),
    .tile_sort_key         (tile_sort_key),
    .tile_sort_ready       (tile_sort_ready),
    .tile_sort_skip_valid  (tile_sort_skip_valid),
    .tile_sort_skip_expert (tile_sort_skip_expert),
    .tile_sort_skip_batch  (tile_sort_skip_batch),
    .tile_ring_out_valid   (ring_hop_valid[0]),
    .tile_ring_out_data    (ring_hop_data[0]),
    .tile_ring_in_valid    (ring_hop_valid[4]),
    .tile_ring_in_data     (ring_hop_data[4])
  );

  // Route clk chain k through tile k mod 4, chain k div 4, then tile (k + 1) mod 4,
  // chain k div 4 + 2. The flow later puts the spine's segment of each chain ahead of the tiles.
  for (genvar k = 0; k < 8; k++) begin : g_chain
    assign tile_scan_in[k % 4][k / 4] = scan_in[k];
    assign tile_scan_in[(k + 1) % 4][k / 4 + 2] = tile_scan_out[k % 4][k / 4];
    assign scan_out[k] = tile_scan_out[(k + 1) % 4][k / 4 + 2];
  end

  // Route the ring chain through tiles 0 to 3
  assign scan_ring_hop[0] = scan_ring_in;
  assign scan_ring_out = scan_ring_hop[4];

  // Instantiate the sorting tiles

  // Tile 0, southwest
  edp_tile u_tile_0 (
    .clk              (clk),
    .rst_n            (tile_rst_n[0]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (tile_ring_rst_n[0]),
    .key_valid        (tile_key_valid[0]),
    .key_data         (tile_key_data[0]),
    .key_last         (tile_key_last[0]),
    .key_capacity     (tile_key_capacity[0]),
    .key_batch_ready  (tile_key_batch_ready[0]),
    .sort_valid       (tile_sort_valid[0]),
    .sort_end         (tile_sort_end[0]),
    .sort_key         (tile_sort_key[0]),
    .sort_ready       (tile_sort_ready[0]),
    .sort_skip_valid  (tile_sort_skip_valid[0]),
    .sort_skip_expert (tile_sort_skip_expert[0]),
    .sort_skip_batch  (tile_sort_skip_batch[0]),
    .ring_node        (2'd0),
    .ring_in_valid    (ring_hop_valid[0]),
    .ring_in_data     (ring_hop_data[0]),
    .ring_out_valid   (ring_hop_valid[1]),
    .ring_out_data    (ring_hop_data[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (tile_scan_in[0]),
    .scan_out         (tile_scan_out[0]),
    .scan_ring_in     (scan_ring_hop[0]),
    .scan_ring_out    (scan_ring_hop[1])
  );

  // Tile 1, northwest
  edp_tile u_tile_1 (
    .clk              (clk),
    .rst_n            (tile_rst_n[1]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (tile_ring_rst_n[1]),
    .key_valid        (tile_key_valid[1]),
    .key_data         (tile_key_data[1]),
    .key_last         (tile_key_last[1]),
    .key_capacity     (tile_key_capacity[1]),
    .key_batch_ready  (tile_key_batch_ready[1]),
    .sort_valid       (tile_sort_valid[1]),
    .sort_end         (tile_sort_end[1]),
    .sort_key         (tile_sort_key[1]),
    .sort_ready       (tile_sort_ready[1]),
    .sort_skip_valid  (tile_sort_skip_valid[1]),
    .sort_skip_expert (tile_sort_skip_expert[1]),
    .sort_skip_batch  (tile_sort_skip_batch[1]),
    .ring_node        (2'd1),
    .ring_in_valid    (ring_hop_valid[1]),
    .ring_in_data     (ring_hop_data[1]),
    .ring_out_valid   (ring_hop_valid[2]),
    .ring_out_data    (ring_hop_data[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (tile_scan_in[1]),
    .scan_out         (tile_scan_out[1]),
    .scan_ring_in     (scan_ring_hop[1]),
    .scan_ring_out    (scan_ring_hop[2])
  );

  // Tile 2, northeast
  edp_tile u_tile_2 (
    .clk              (clk),
    .rst_n            (tile_rst_n[2]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (tile_ring_rst_n[2]),
    .key_valid        (tile_key_valid[2]),
    .key_data         (tile_key_data[2]),
    .key_last         (tile_key_last[2]),
    .key_capacity     (tile_key_capacity[2]),
    .key_batch_ready  (tile_key_batch_ready[2]),
    .sort_valid       (tile_sort_valid[2]),
    .sort_end         (tile_sort_end[2]),
    .sort_key         (tile_sort_key[2]),
    .sort_ready       (tile_sort_ready[2]),
    .sort_skip_valid  (tile_sort_skip_valid[2]),
    .sort_skip_expert (tile_sort_skip_expert[2]),
    .sort_skip_batch  (tile_sort_skip_batch[2]),
    .ring_node        (2'd2),
    .ring_in_valid    (ring_hop_valid[2]),
    .ring_in_data     (ring_hop_data[2]),
    .ring_out_valid   (ring_hop_valid[3]),
    .ring_out_data    (ring_hop_data[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (tile_scan_in[2]),
    .scan_out         (tile_scan_out[2]),
    .scan_ring_in     (scan_ring_hop[2]),
    .scan_ring_out    (scan_ring_hop[3])
  );

  // Tile 3, southeast
  edp_tile u_tile_3 (
    .clk              (clk),
    .rst_n            (tile_rst_n[3]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (tile_ring_rst_n[3]),
    .key_valid        (tile_key_valid[3]),
    .key_data         (tile_key_data[3]),
    .key_last         (tile_key_last[3]),
    .key_capacity     (tile_key_capacity[3]),
    .key_batch_ready  (tile_key_batch_ready[3]),
    .sort_valid       (tile_sort_valid[3]),
    .sort_end         (tile_sort_end[3]),
    .sort_key         (tile_sort_key[3]),
    .sort_ready       (tile_sort_ready[3]),
    .sort_skip_valid  (tile_sort_skip_valid[3]),
    .sort_skip_expert (tile_sort_skip_expert[3]),
    .sort_skip_batch  (tile_sort_skip_batch[3]),
    .ring_node        (2'd3),
    .ring_in_valid    (ring_hop_valid[3]),
    .ring_in_data     (ring_hop_data[3]),
    .ring_out_valid   (ring_hop_valid[4]),
    .ring_out_data    (ring_hop_data[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (tile_scan_in[3]),
    .scan_out         (tile_scan_out[3]),
    .scan_ring_in     (scan_ring_hop[3]),
    .scan_ring_out    (scan_ring_hop[4])
  );

endmodule
