// Slice spine

module edp_spine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic [7:0]       scan_in,
  output logic [7:0]       scan_out,
  input  logic             scan_ring_in,
  output logic             scan_ring_out,

  input  logic             key_valid,
  input  logic [511:0]     key_data,
  output logic             key_ready,
  output logic             act_req_valid,
  output logic [12:0]      act_req_addr,
  input  logic             act_rsp_valid,
  input  logic [511:0]     act_rsp_data,
  output logic             exp_wr_valid,
  output logic [15:0]      exp_wr_addr,
  output logic [511:0]     exp_wr_data,
  output logic             count_valid,
  output logic [5:0]       count_expert,
  output logic [8:0]       count_kept,
  input  logic             ring_in_valid,
  input  logic [31:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic [31:0]      ring_out_data,

  output logic [3:0]       tile_rst_n,
  output logic [3:0]       tile_ring_rst_n,
  output logic [3:0]       tile_key_valid,
  output logic [3:0][127:0] tile_key_data,
  output logic [3:0]       tile_key_last,
  output logic [3:0][8:0]  tile_key_capacity,
  input  logic [3:0]       tile_key_batch_ready,
  input  logic [3:0]       tile_sort_valid,
  input  logic [3:0]       tile_sort_end,
  input  logic [3:0][31:0] tile_sort_key,
  output logic [3:0]       tile_sort_ready,
  output logic [3:0]       tile_sort_skip_valid,
  output logic [3:0][5:0]  tile_sort_skip_expert,
  output logic [3:0]       tile_sort_skip_batch,
  output logic             tile_ring_out_valid,
  output logic [31:0]      tile_ring_out_data,
  input  logic             tile_ring_in_valid,
  input  logic [31:0]      tile_ring_in_data
);

  // Leave the spine's scan segments to the flow, which stitches them between the ports and the
  // tile chains.
  assign scan_out = '0;
  assign scan_ring_out = 1'b0;

  // Generate the resets and port guards
  logic reset;
  logic port_enable;
  logic guard_open;
  logic ring_reset;
  logic ring_port_enable;
  logic ring_open;

  spine_reset u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .reset            (reset),
    .port_enable      (port_enable),
    .guard_open       (guard_open),
    .tile_rst_n       (tile_rst_n),
    .ring_reset       (ring_reset),
    .ring_port_enable (ring_port_enable),
    .ring_open        (ring_open),
    .tile_ring_rst_n  (tile_ring_rst_n)
  );

  // Serve the ring registers
  logic        control_toggle;
  logic [19:0] control_word;
  logic [15:0] status;

  spine_ring u_ring (
    .ring_clk            (ring_clk),
    .ring_reset          (ring_reset),
    .ring_open           (ring_open),
    .ring_port_enable    (ring_port_enable),
    .scan_en             (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .tile_ring_out_valid (tile_ring_out_valid),
    .tile_ring_out_data  (tile_ring_out_data),
    .tile_ring_in_valid  (tile_ring_in_valid),
    .tile_ring_in_data   (tile_ring_in_data),
    .control_toggle      (control_toggle),
    .control_word        (control_word),
    .clk                 (clk),
    .reset               (reset),
    .status              (status)
  );

  // Bring CONTROL into the clk domain
  logic        event_valid;
  logic [19:0] event_word;

  spine_control u_control (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .control_toggle (control_toggle),
    .control_word   (control_word),
    .ring_reset     (ring_reset),
    .event_valid    (event_valid),
    .event_word     (event_word)
  );

  // Queue the batch descriptors
  logic        intake_available;
  logic [8:0]  intake_capacity;
  logic [8:0]  intake_beats;
  logic        intake_take;
  logic [8:0]  rank_capacity;
  logic        rank_release;
  logic        batch_written;

  spine_descriptor u_descriptor (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .event_valid       (event_valid),
    .event_word        (event_word),
    .intake_available  (intake_available),
    .intake_capacity   (intake_capacity),
    .intake_beats      (intake_beats),
    .intake_take       (intake_take),
    .rank_capacity     (rank_capacity),
    .rank_release      (rank_release),
    .batch_written     (batch_written),
    .status            (status)
  );

  // Take the keys
  spine_intake u_intake (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .guard_open        (guard_open),
    .port_enable       (port_enable),
    .key_valid         (key_valid),
    .key_data          (key_data),
    .key_ready         (key_ready),
    .intake_available  (intake_available),
    .intake_capacity   (intake_capacity),
    .intake_beats      (intake_beats),
    .intake_take       (intake_take),
    .tile_batch_ready  (tile_key_batch_ready),
    .tile_key_valid    (tile_key_valid),
    .tile_key_data     (tile_key_data),
    .tile_key_last     (tile_key_last),
    .tile_key_capacity (tile_key_capacity)
  );

  // Merge the tile streams
  logic        merged_valid;
  logic [32:0] merged_head;
  logic        merged_pop;
  logic        skip_valid;
  logic [5:0]  skip_expert;
  logic        skip_batch;
  logic [2:0]  ranked_count;

  spine_merge u_merge (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .sort_valid       (tile_sort_valid),
    .sort_end         (tile_sort_end),
    .sort_key         (tile_sort_key),
    .sort_ready       (tile_sort_ready),
    .sort_skip_valid  (tile_sort_skip_valid),
    .sort_skip_expert (tile_sort_skip_expert),
    .sort_skip_batch  (tile_sort_skip_batch),
    .skip_valid       (skip_valid),
    .skip_expert      (skip_expert),
    .skip_batch       (skip_batch),
    .ranked_count     (ranked_count),
    .out_valid        (merged_valid),
    .out_head         (merged_head),
    .out_pop          (merged_pop)
  );

  // Rank the keys
  logic [6:0]  kept_count;
  logic        kept_push;
  logic [25:0] kept_push_data;
  logic        counts_valid;

  spine_ranker u_ranker (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .guard_open          (guard_open),
    .in_valid            (merged_valid),
    .in_head             (merged_head),
    .in_pop              (merged_pop),
    .descriptor_capacity (rank_capacity),
    .descriptor_release  (rank_release),
    .kept_count          (kept_count),
    .kept_push           (kept_push),
    .kept_data           (kept_push_data),
    .skip_valid          (skip_valid),
    .skip_expert         (skip_expert),
    .skip_batch          (skip_batch),
    .ranked_count        (ranked_count),
    .count_valid         (counts_valid),
    .count_expert        (count_expert),
    .count_kept          (count_kept)
  );

  assign count_valid = counts_valid & port_enable;

  // Queue the kept keys
  logic        kept_valid;
  logic [25:0] kept_data;
  logic        kept_take;

  spine_kept_queue u_kept (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (kept_push),
    .push_data (kept_push_data),
    .count     (kept_count),
    .out_valid (kept_valid),
    .out_data  (kept_data),
    .out_take  (kept_take)
  );

  // Request the rows
  logic        request_valid;
  logic        response_pop;
  logic [16:0] response_entry;
  logic        request_outstanding;

  spine_gather u_gather (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .guard_open          (guard_open),
    .kept_valid          (kept_valid),
    .kept_data           (kept_data),
    .kept_take           (kept_take),
    .act_req_valid       (request_valid),
    .act_req_addr        (act_req_addr),
    .response_pop        (response_pop),
    .response_entry      (response_entry),
    .request_outstanding (request_outstanding)
  );

  assign act_req_valid = request_valid & port_enable;

  // Carry the rows to the expert buffer
  logic write_valid;

  spine_row_pipe u_rows (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .guard_open          (guard_open),
    .act_rsp_valid       (act_rsp_valid),
    .act_rsp_data        (act_rsp_data),
    .request_outstanding (request_outstanding),
    .response_pop        (response_pop),
    .response_entry      (response_entry),
    .exp_wr_valid        (write_valid),
    .exp_wr_addr         (exp_wr_addr),
    .exp_wr_data         (exp_wr_data),
    .batch_written       (batch_written)
  );

  assign exp_wr_valid = write_valid & port_enable;

endmodule
