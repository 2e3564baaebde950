// Kept queue

module spine_kept_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [25:0] push_data,
  output logic [6:0]  count,
  output logic        out_valid,
  output logic [25:0] out_data,
  input  logic        out_take
);

  // Queue the kept keys
  logic        pop;
  logic [25:0] head;

  spine_fifo #(
    .WIDTH (26),
    .DEPTH (80)
  ) u_fifo (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head      (head),
    .count     (count)
  );

  // Refill the output station whenever it is empty
  // The station is loaded only from its own registered state, so the take from the gather at
  // the north end never reaches the queue's read path in the same cycle.
  logic station_clk;

  assign pop = ~out_valid & (count != 7'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (pop) begin
      out_valid <= 1'b1;
    end else if (out_take) begin
      out_valid <= 1'b0;
    end
  end

  edp_clock_gate u_station_gate (
    .clk       (clk),
    .enable    (pop),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (station_clk)
  );

  always_ff @(posedge station_clk) begin
    out_data <= head;
  end

endmodule
