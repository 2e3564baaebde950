// Stream select

module tile_stream_select #(
  parameter int MERGE_WIDTH = 4
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         pass_start,
  input  logic [2:0]                   pass_index,
  input  logic [8:0]                   share_rows,
  input  logic                         head_a_valid,
  input  logic [31:0]                  head_a_key,
  input  logic [MERGE_WIDTH-1:0][31:0] head_a_group,
  input  logic                         head_b_valid,
  input  logic [31:0]                  head_b_key,
  input  logic [MERGE_WIDTH-1:0][31:0] head_b_group,
  output logic                         pop_a,
  output logic                         pop_b,
  output logic                         merge_valid,
  output logic                         merge_load,
  output logic                         merge_flush,
  output logic [MERGE_WIDTH-1:0][31:0] merge_group
);

  localparam int GROUP_SHIFT = (MERGE_WIDTH == 2) ? 1 : 0;

  // Walk the merge jobs of the pass
  logic       job_valid;
  logic       load_job;
  logic [7:0] rows_a;
  logic [7:0] rows_b;

  tile_job_sequence u_jobs (
    .clk        (clk),
    .reset      (reset),
    .start      (pass_start),
    .advance    (load_job),
    .pass_index (pass_index),
    .share_rows (share_rows),
    .valid      (job_valid),
    .base       (),
    .run_rows   (),
    .rows_a     (rows_a),
    .rows_b     (rows_b)
  );

  // Count the groups of the next job
  logic [8:0] groups_a;
  logic [8:0] groups_b;
  logic       groups_one;

  assign groups_a = {1'b0, rows_a} << GROUP_SHIFT;
  assign groups_b = {1'b0, rows_b} << GROUP_SHIFT;
  assign groups_one = (groups_a + groups_b) == 9'd1;

  // Compare the first keys of the two heads and pop the smaller.
  // This is a one-cycle loop through the queues, so every flag and key it reads is a register.
  logic [8:0] remaining_a;
  logic [8:0] remaining_b;
  logic       live_a;
  logic       live_b;
  logic       job_first;
  logic       one_left;
  logic       a_first;
  logic       both_live;
  logic       can_pop;
  logic       take_a;

  assign a_first = head_a_key <= head_b_key;
  assign both_live = live_a & live_b;
  assign can_pop = both_live ? (head_a_valid & head_b_valid) : ((live_a & head_a_valid) | (live_b & head_b_valid));
  assign take_a = both_live ? a_first : live_a;
  assign pop_a = can_pop & take_a;
  assign pop_b = can_pop & ~take_a;

  // Load the next job on the last pop of this one, or flush at the end of the pass
  logic begin_pass;
  logic job_end;
  logic pass_end;
  logic flush_pending;
  logic a_single;
  logic b_single;
  logic two_left;

  assign job_end = can_pop & one_left;
  assign load_job = begin_pass | (job_end & job_valid);
  assign pass_end = job_end & ~job_valid;
  assign a_single = remaining_a == 9'd1;
  assign b_single = remaining_b == 9'd1;
  assign two_left = ({1'b0, remaining_a} + {1'b0, remaining_b}) == 10'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      begin_pass <= 1'b0;
      flush_pending <= 1'b0;
      live_a <= 1'b0;
      live_b <= 1'b0;
      job_first <= 1'b0;
      one_left <= 1'b0;
    end else begin
      begin_pass <= pass_start;
      flush_pending <= pass_end;
      if (load_job) begin
        live_a <= 1'b1;
        live_b <= groups_b != 9'd0;
        job_first <= 1'b1;
        one_left <= groups_one;
      end else if (can_pop) begin
        live_a <= live_a & ~(pop_a & a_single);
        live_b <= live_b & ~(pop_b & b_single);
        job_first <= 1'b0;
        one_left <= two_left;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_job) begin
      remaining_a <= groups_a;
      remaining_b <= groups_b;
    end else begin
      remaining_a <= remaining_a - {8'd0, pop_a};
      remaining_b <= remaining_b - {8'd0, pop_b};
    end
  end

  // Hand the popped group to the merger
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
      merge_load <= 1'b0;
      merge_flush <= 1'b0;
    end else begin
      merge_valid <= can_pop | flush_pending;
      merge_load <= can_pop & job_first;
      merge_flush <= flush_pending;
    end
  end

  tile_data_register #(.WIDTH(32 * MERGE_WIDTH)) u_group (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (can_pop),
    .data_in  (take_a ? head_a_group : head_b_group),
    .data_out (merge_group)
  );

endmodule
