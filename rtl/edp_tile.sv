// Sorting tile

module edp_tile #(
  parameter int MERGE_WIDTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         key_valid,
  input  logic [127:0] key_data,
  input  logic         key_last,
  input  logic [8:0]   key_capacity,
  output logic         key_batch_ready,
  output logic         sort_valid,
  output logic         sort_end,
  output logic [31:0]  sort_key,
  input  logic         sort_ready,
  input  logic         sort_skip_valid,
  input  logic [5:0]   sort_skip_expert,
  input  logic         sort_skip_batch,
  input  logic [1:0]   ring_node,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         scan_ring_in,
  output logic         scan_ring_out
);

  // Register the resets at the pins and make them active high
  logic reset;
  logic ring_reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset <= ~ring_rst_n;
  end

  // Register the key rows at the pins
  logic             row_valid;
  logic             row_last;
  logic [8:0]       row_capacity;
  logic [3:0][31:0] row_keys;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_last <= key_last;
    row_capacity <= key_capacity;
    row_keys <= key_data;
  end

  // Register the drain controls at the pins
  logic       ready;
  logic       skip_valid;
  logic [5:0] skip_expert;
  logic       skip_batch;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      skip_valid <= 1'b0;
    end else begin
      ready <= sort_ready;
      skip_valid <= sort_skip_valid;
    end
  end

  always_ff @(posedge clk) begin
    skip_expert <= sort_skip_expert;
    skip_batch <= sort_skip_batch;
  end

  // Register the node number at the pins
  logic [1:0] node;

  always_ff @(posedge ring_clk) begin
    node <= ring_node;
  end

  // Sort each pair of rows as it arrives
  logic             sorter_issue;
  logic [7:0]       sorter_address;
  logic             sorter_data_valid;
  logic [3:0][31:0] sorter_data;
  logic             sorter_done;

  tile_group_sorter u_group_sorter (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .row_valid        (row_valid),
    .row_last         (row_last),
    .row_keys         (row_keys),
    .write_issue      (sorter_issue),
    .write_address    (sorter_address),
    .write_data_valid (sorter_data_valid),
    .write_data       (sorter_data),
    .done             (sorter_done)
  );

  // Sequence the passes and assign the SRAMs
  logic       pass_done;
  logic [2:0] drain_busy;
  logic       sorting;
  logic [2:0] write_select;
  logic [2:0] read_select;
  logic       pass_start;
  logic [2:0] pass_index;
  logic [8:0] share_rows;
  logic       sorted_valid;
  logic [2:0] sorted_select;
  logic [8:0] sorted_capacity;
  logic [7:0] sorted_count;

  tile_pass_sequencer u_sequencer (
    .clk             (clk),
    .reset           (reset),
    .row_valid       (row_valid),
    .row_capacity    (row_capacity),
    .sorter_done     (sorter_done),
    .pass_done       (pass_done),
    .drain_busy      (drain_busy),
    .batch_ready     (key_batch_ready),
    .sorting         (sorting),
    .write_select    (write_select),
    .read_select     (read_select),
    .pass_start      (pass_start),
    .pass_index      (pass_index),
    .share_rows      (share_rows),
    .sorted_valid    (sorted_valid),
    .sorted_select   (sorted_select),
    .sorted_capacity (sorted_capacity),
    .sorted_count    (sorted_count)
  );

  // Fetch the two runs of each merge job
  logic                         fetch_issue;
  logic [7:0]                   fetch_address;
  logic [2:0][3:0][31:0]        memory_rows;
  logic [3:0][31:0]             fetch_row;
  logic                         pop_a;
  logic                         pop_b;
  logic                         head_a_valid;
  logic [31:0]                  head_a_key;
  logic [MERGE_WIDTH-1:0][31:0] head_a_group;
  logic                         head_b_valid;
  logic [31:0]                  head_b_key;
  logic [MERGE_WIDTH-1:0][31:0] head_b_group;

  always_comb begin
    fetch_row = '0;
    for (int memory = 0; memory < 3; memory++) begin
      fetch_row = fetch_row | (memory_rows[memory] & {128{read_select[memory]}});
    end
  end

  tile_run_fetch #(.MERGE_WIDTH(MERGE_WIDTH)) u_fetch (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .pass_start   (pass_start),
    .pass_index   (pass_index),
    .share_rows   (share_rows),
    .read_issue   (fetch_issue),
    .read_address (fetch_address),
    .read_row     (fetch_row),
    .pop_a        (pop_a),
    .pop_b        (pop_b),
    .head_a_valid (head_a_valid),
    .head_a_key   (head_a_key),
    .head_a_group (head_a_group),
    .head_b_valid (head_b_valid),
    .head_b_key   (head_b_key),
    .head_b_group (head_b_group)
  );

  // Pop the run with the smaller first key
  logic                         merge_valid;
  logic                         merge_load;
  logic                         merge_flush;
  logic [MERGE_WIDTH-1:0][31:0] merge_group;

  tile_stream_select #(.MERGE_WIDTH(MERGE_WIDTH)) u_select (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .pass_start   (pass_start),
    .pass_index   (pass_index),
    .share_rows   (share_rows),
    .head_a_valid (head_a_valid),
    .head_a_key   (head_a_key),
    .head_a_group (head_a_group),
    .head_b_valid (head_b_valid),
    .head_b_key   (head_b_key),
    .head_b_group (head_b_group),
    .pop_a        (pop_a),
    .pop_b        (pop_b),
    .merge_valid  (merge_valid),
    .merge_load   (merge_load),
    .merge_flush  (merge_flush),
    .merge_group  (merge_group)
  );

  // Merge the popped keys with the fed-back keys
  logic                         result_load;
  logic [MERGE_WIDTH-1:0][31:0] result_group;

  tile_merger #(.MERGE_WIDTH(MERGE_WIDTH)) u_merger (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (merge_valid),
    .in_load     (merge_load),
    .in_flush    (merge_flush),
    .in_group    (merge_group),
    .result_load (result_load),
    .out_group   (result_group)
  );

  // Pack the merged keys into rows
  logic             packer_issue;
  logic [7:0]       packer_address;
  logic [3:0][31:0] packer_data;

  tile_row_packer #(.MERGE_WIDTH(MERGE_WIDTH)) u_packer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .share_rows    (share_rows),
    .result_load   (result_load),
    .result_group  (result_group),
    .write_issue   (packer_issue),
    .write_address (packer_address),
    .write_data    (packer_data),
    .pass_done     (pass_done)
  );

  // Drain the sorted batches to the spine
  logic             drain_issue;
  logic [2:0]       drain_select;
  logic [7:0]       drain_address;
  logic             draining;
  logic [2:0][63:0] continued;

  tile_drain u_drain (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .sorted_valid    (sorted_valid),
    .sorted_select   (sorted_select),
    .sorted_rows     (share_rows),
    .sorted_capacity (sorted_capacity),
    .busy            (drain_busy),
    .read_issue      (drain_issue),
    .read_select     (drain_select),
    .read_address    (drain_address),
    .read_rows       (memory_rows),
    .continued       (continued),
    .skip_valid      (skip_valid),
    .skip_expert     (skip_expert),
    .skip_batch      (skip_batch),
    .ready           (ready),
    .sort_valid      (sort_valid),
    .sort_end        (sort_end),
    .sort_key        (sort_key),
    .draining        (draining)
  );

  // Merge the write streams of the group sorter and the packer, which never overlap
  logic             write_issue;
  logic [7:0]       write_address;
  logic [3:0][31:0] write_data;

  assign write_issue = sorter_issue | packer_issue;
  assign write_address = sorter_issue ? sorter_address : packer_address;
  assign write_data = sorter_data_valid ? sorter_data : packer_data;

  // Drive the three SRAMs from their port registers
  logic [2:0]      memory_enable;
  logic [2:0]      memory_write;
  logic [2:0][7:0] memory_address;

  tile_memory_port u_port_a (
    .clk           (clk),
    .reset         (reset),
    .write_select  (write_select[0]),
    .read_select   (read_select[0]),
    .drain_select  (drain_select[0]),
    .write_issue   (write_issue),
    .write_address (write_address),
    .read_issue    (fetch_issue),
    .read_address  (fetch_address),
    .drain_issue   (drain_issue),
    .drain_address (drain_address),
    .enable        (memory_enable[0]),
    .write         (memory_write[0]),
    .address       (memory_address[0])
  );

  tile_memory_port u_port_b (
    .clk           (clk),
    .reset         (reset),
    .write_select  (write_select[1]),
    .read_select   (read_select[1]),
    .drain_select  (drain_select[1]),
    .write_issue   (write_issue),
    .write_address (write_address),
    .read_issue    (fetch_issue),
    .read_address  (fetch_address),
    .drain_issue   (drain_issue),
    .drain_address (drain_address),
    .enable        (memory_enable[1]),
    .write         (memory_write[1]),
    .address       (memory_address[1])
  );

  tile_memory_port u_port_c (
    .clk           (clk),
    .reset         (reset),
    .write_select  (write_select[2]),
    .read_select   (read_select[2]),
    .drain_select  (drain_select[2]),
    .write_issue   (write_issue),
    .write_address (write_address),
    .read_issue    (fetch_issue),
    .read_address  (fetch_address),
    .drain_issue   (drain_issue),
    .drain_address (drain_address),
    .enable        (memory_enable[2]),
    .write         (memory_write[2]),
    .address       (memory_address[2])
  );

  edp_sram u_sram_a (
    .clk        (clk),
    .enable     (memory_enable[0]),
    .write      (memory_write[0]),
    .address    (memory_address[0]),
    .write_data (write_data),
    .read_data  (memory_rows[0])
  );

  edp_sram u_sram_b (
    .clk        (clk),
    .enable     (memory_enable[1]),
    .write      (memory_write[1]),
    .address    (memory_address[1]),
    .write_data (write_data),
    .read_data  (memory_rows[1])
  );

  edp_sram u_sram_c (
    .clk        (clk),
    .enable     (memory_enable[2]),
    .write      (memory_write[2]),
    .address    (memory_address[2]),
    .write_data (write_data),
    .read_data  (memory_rows[2])
  );

  // Note the blocks of rows that continue one expert
  tile_expert_blocks u_blocks (
    .clk            (clk),
    .reset          (reset),
    .memory_enable  (memory_enable),
    .memory_write   (memory_write),
    .memory_address (memory_address),
    .write_data     (write_data),
    .continued      (continued)
  );

  // Serve TILE_STATUS on the ring
  logic [15:0] status;

  assign status = {sorted_count, 5'd0, key_batch_ready, draining, sorting};

  tile_ring u_ring (
    .clk        (clk),
    .reset      (reset),
    .status     (status),
    .ring_clk   (ring_clk),
    .ring_reset (ring_reset),
    .ring_node  (node),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data)
  );

  // Tie the scan chain ends until the flow stitches the chains
  assign scan_out = 4'd0;
  assign scan_ring_out = 1'b0;

endmodule
