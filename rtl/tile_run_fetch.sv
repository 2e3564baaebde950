// Run fetch

module tile_run_fetch #(
  parameter int MERGE_WIDTH = 4,
  parameter int QUEUE_DEPTH = 5
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         pass_start,
  input  logic [2:0]                   pass_index,
  input  logic [8:0]                   share_rows,
  output logic                         read_issue,
  output logic [7:0]                   read_address,
  input  logic [3:0][31:0]             read_row,
  input  logic                         pop_a,
  input  logic                         pop_b,
  output logic                         head_a_valid,
  output logic [31:0]                  head_a_key,
  output logic [MERGE_WIDTH-1:0][31:0] head_a_group,
  output logic                         head_b_valid,
  output logic [31:0]                  head_b_key,
  output logic [MERGE_WIDTH-1:0][31:0] head_b_group
);

  // Walk the merge jobs of the pass
  logic       job_valid;
  logic       job_advance;
  logic [7:0] job_base;
  logic [7:0] run_rows;
  logic [7:0] rows_a;
  logic [7:0] rows_b;

  tile_job_sequence u_jobs (
    .clk        (clk),
    .reset      (reset),
    .start      (pass_start),
    .advance    (job_advance),
    .pass_index (pass_index),
    .share_rows (share_rows),
    .valid      (job_valid),
    .base       (job_base),
    .run_rows   (run_rows),
    .rows_a     (rows_a),
    .rows_b     (rows_b)
  );

  // Track the rows of each run
  logic [7:0]  fetched_a;
  logic [7:0]  fetched_b;
  logic [2:0]  occupancy_a;
  logic [2:0]  occupancy_b;
  logic        known_a;
  logic        known_b;
  logic [31:0] last_key_a;
  logic [31:0] last_key_b;
  logic        job_parity;
  logic        done_a;
  logic        done_b;
  logic        full_a;
  logic        full_b;

  assign done_a = fetched_a == rows_a;
  assign done_b = fetched_b == rows_b;
  assign full_a = occupancy_a == 3'(QUEUE_DEPTH);
  assign full_b = occupancy_b == 3'(QUEUE_DEPTH);

  // Read next from the run whose last row has the smaller first key, and from run A on equal
  // keys, as the stream select pops run A first on equal keys. The SRAM answers two cycles after
  // the issue, so the keys compared are those of the last rows to arrive. Until both runs of the
  // job have a row in, read the emptier run. Either way a starved stream select always gets the
  // run it waits on, so the fetch cannot deadlock.
  logic a_first;
  logic a_emptier;
  logic by_key;
  logic prefer_a;

  assign a_first = last_key_a <= last_key_b;
  assign a_emptier = occupancy_a <= occupancy_b;
  assign by_key = known_a & known_b;
  assign prefer_a = done_b | (~done_a & (by_key ? a_first : a_emptier));

  // Wait while the chosen queue is full
  logic issue_a;
  logic issue_b;
  logic last_a;
  logic last_b;

  assign read_issue = job_valid & (prefer_a ? ~full_a : ~full_b);
  assign issue_a = read_issue & prefer_a;
  assign issue_b = read_issue & ~prefer_a;
  assign last_a = (fetched_a + 8'd1) == rows_a;
  assign last_b = (fetched_b + 8'd1) == rows_b;
  assign job_advance = (issue_a & last_a & done_b) | (issue_b & last_b & done_a);
  assign read_address = prefer_a ? job_base + fetched_a : job_base + run_rows + fetched_b;

  always_ff @(posedge clk) begin
    if (pass_start | job_advance) begin
      fetched_a <= 8'd0;
      fetched_b <= 8'd0;
    end else begin
      fetched_a <= fetched_a + {7'd0, issue_a};
      fetched_b <= fetched_b + {7'd0, issue_b};
    end
  end

  // Follow each read to its arrival
  logic tag1_valid;
  logic tag1_run_a;
  logic tag1_first;
  logic tag1_parity;
  logic tag2_valid;
  logic tag2_run_a;
  logic tag2_first;
  logic tag2_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= read_issue;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1_run_a <= prefer_a;
    tag1_first <= prefer_a ? (fetched_a == 8'd0) : (fetched_b == 8'd0);
    tag1_parity <= job_parity;
    tag2_run_a <= tag1_run_a;
    tag2_first <= tag1_first;
    tag2_parity <= tag1_parity;
  end

  logic arrive_a;
  logic arrive_b;
  logic arrive_current;

  assign arrive_a = tag2_valid & tag2_run_a;
  assign arrive_b = tag2_valid & ~tag2_run_a;
  assign arrive_current = tag2_first & (tag2_parity == job_parity);

  // Note the first key of each arriving row
  tile_data_register #(.WIDTH(32)) u_last_key_a (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (arrive_a),
    .data_in  (read_row[0]),
    .data_out (last_key_a)
  );

  tile_data_register #(.WIDTH(32)) u_last_key_b (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (arrive_b),
    .data_in  (read_row[0]),
    .data_out (last_key_b)
  );

  // Trust the keys only once the job's first row of the run is in
  always_ff @(posedge clk) begin
    if (reset | pass_start | job_advance) begin
      known_a <= 1'b0;
      known_b <= 1'b0;
    end else begin
      if (arrive_a & arrive_current) begin
        known_a <= 1'b1;
      end
      if (arrive_b & arrive_current) begin
        known_b <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      job_parity <= 1'b0;
    end else if (job_advance) begin
      job_parity <= ~job_parity;
    end
  end

  // Queue the rows of both runs
  logic row_done_a;
  logic row_done_b;

  tile_run_queue #(
    .DEPTH       (QUEUE_DEPTH),
    .MERGE_WIDTH (MERGE_WIDTH)
  ) u_queue_a (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .write      (arrive_a),
    .write_row  (read_row),
    .pop        (pop_a),
    .head_valid (head_a_valid),
    .head_key   (head_a_key),
    .head_group (head_a_group),
    .row_done   (row_done_a)
  );

  tile_run_queue #(
    .DEPTH       (QUEUE_DEPTH),
    .MERGE_WIDTH (MERGE_WIDTH)
  ) u_queue_b (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .write      (arrive_b),
    .write_row  (read_row),
    .pop        (pop_b),
    .head_valid (head_b_valid),
    .head_key   (head_b_key),
    .head_group (head_b_group),
    .row_done   (row_done_b)
  );

  // Count rows held or in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy_a <= 3'd0;
      occupancy_b <= 3'd0;
    end else begin
      occupancy_a <= occupancy_a + {2'd0, issue_a} - {2'd0, row_done_a};
      occupancy_b <= occupancy_b + {2'd0, issue_b} - {2'd0, row_done_b};
    end
  end

endmodule
