// Merge job sequence of a pass

module tile_job_sequence (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  input  logic       advance,
  input  logic [2:0] pass_index,
  input  logic [8:0] share_rows,
  output logic       valid,
  output logic [7:0] base,
  output logic [7:0] run_rows,
  output logic [7:0] rows_a,
  output logic [7:0] rows_b
);

  // Size the runs of this pass
  assign run_rows = 8'd2 << pass_index;

  // Plan the upcoming job from registers only. The outputs load it on start or advance,
  // so that the job arithmetic never follows the fetch or select decision in one cycle.
  // Runs are a power of two long, so clipping them takes masks rather than subtractions.
  logic [8:0] next_base;
  logic [8:0] plan_base;
  logic       plan_valid;
  logic [8:0] remaining;
  logic [7:0] low_mask;
  logic       one_run;
  logic       two_runs;
  logic [7:0] plan_rows_a;
  logic [7:0] plan_rows_b;

  assign plan_base = start ? 9'd0 : next_base;
  assign plan_valid = plan_base < share_rows;
  assign remaining = share_rows - plan_base;
  assign low_mask = run_rows - 8'd1;
  assign one_run = |(remaining & ~{1'b0, low_mask});
  assign two_runs = |(remaining & ~{low_mask, 1'b1});
  assign plan_rows_a = one_run ? run_rows : remaining[7:0];
  assign plan_rows_b = two_runs ? run_rows : (one_run ? (remaining[7:0] & low_mask) : 8'd0);

  // Step to the planned job
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else if (start | advance) begin
      valid <= plan_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start | advance) begin
      base <= plan_base[7:0];
      rows_a <= plan_rows_a;
      rows_b <= plan_rows_b;
      next_base <= plan_base + {run_rows, 1'b0};
    end
  end

endmodule
