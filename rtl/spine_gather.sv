// Gather of the activation rows

module spine_gather (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        guard_open,
  input  logic        kept_valid,
  input  logic [25:0] kept_data,
  output logic        kept_take,
  output logic        act_req_valid,
  output logic [12:0] act_req_addr,
  input  logic        response_pop,
  output logic [16:0] response_entry,
  output logic        request_outstanding
);

  // Keep at most 40 requests in flight, which covers the round trip of a 32-cycle read with the
  // request register, the response register and the queue's own write and read.
  localparam int WRITE_DEPTH = 40;

  // Take the next kept key when the next register is empty
  logic        next_valid;
  logic [25:0] next_data;
  logic        next_clk;
  logic        load_current;

  assign kept_take = kept_valid & ~next_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (kept_take) begin
      next_valid <= 1'b1;
    end else if (load_current) begin
      next_valid <= 1'b0;
    end
  end

  edp_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (kept_take),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_data <= kept_data;
  end

  // Issue the four beats of the current key
  logic        current_valid;
  logic [25:0] current_data;
  logic        current_clk;
  logic [1:0]  beat;
  logic        issue;
  logic [5:0]  write_count;
  logic        current_last;
  logic [13:0] current_slot;
  logic [10:0] current_token;

  assign current_last = current_data[25];
  assign current_slot = current_data[24:11];
  assign current_token = current_data[10:0];
  assign issue = current_valid & (write_count < 6'(WRITE_DEPTH)) & guard_open;
  assign load_current = next_valid & (~current_valid | (issue & (beat == 2'd3)));

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
    end else if (load_current) begin
      current_valid <= 1'b1;
    end else if (issue && beat == 2'd3) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= '0;
    end else if (issue) begin
      beat <= beat + 2'd1;
    end
  end

  edp_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (load_current),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_data <= next_data;
  end

  // Register the request at the pin
  logic request_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      act_req_valid <= 1'b0;
    end else begin
      act_req_valid <= issue;
    end
  end

  edp_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (issue),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (reset) begin
      act_req_addr <= '0;
    end else begin
      act_req_addr <= {current_token, beat};
    end
  end

  // Queue the write address of each request
  spine_fifo #(
    .WIDTH (17),
    .DEPTH (WRITE_DEPTH)
  ) u_write_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (issue),
    .push_data ({current_last & (beat == 2'd3), current_slot, beat}),
    .pop       (response_pop),
    .head      (response_entry),
    .count     (write_count)
  );

  // Count the requests at the port that have no response yet
  // Read data that arrives while this count is zero answers no request and is dropped.
  logic [5:0] port_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_count <= '0;
    end else if (act_req_valid && !response_pop) begin
      port_count <= port_count + 6'd1;
    end else if (response_pop && !act_req_valid) begin
      port_count <= port_count - 6'd1;
    end
  end

  assign request_outstanding = (port_count != 6'd0);

endmodule
