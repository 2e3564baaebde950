// Drain stream input from one tile

module spine_drain_input (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        sort_valid,
  input  logic        sort_end,
  input  logic [31:0] sort_key,
  output logic        sort_ready,
  output logic        sort_skip_valid,
  output logic [5:0]  sort_skip_expert,
  output logic        sort_skip_batch,
  input  logic        skip_valid,
  input  logic [5:0]  skip_expert,
  input  logic        skip_batch,
  input  logic [2:0]  ranked_count,
  output logic        head_valid,
  output logic [32:0] head,
  input  logic        pop
);

  // The tile may send until two cycles after sort_ready falls, and the receive register and the
  // queue write add two more, so five transfers can follow any count that sort_ready is judged on.
  localparam int STORAGE = 7;
  localparam logic [3:0] READY_LIMIT = 4'(STORAGE + 1 - 5);

  // Register the transfer at the tile boundary
  logic        receive_valid;
  logic        receive_end;
  logic [31:0] receive_key;

  always_ff @(posedge clk) begin
    if (reset) begin
      receive_valid <= 1'b0;
    end else begin
      receive_valid <= sort_valid;
    end
  end

  always_ff @(posedge clk) begin
    receive_end <= sort_end;
    receive_key <= sort_key;
  end

  // Queue the transfers
  logic [3:0]  count;
  logic        queue_valid;
  logic [32:0] queue_head;
  logic        discard;

  spine_stream_queue #(
    .WIDTH   (33),
    .STORAGE (STORAGE)
  ) u_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (receive_valid),
    .push_data  ({receive_end, receive_key}),
    .pop        (pop | discard),
    .head_valid (queue_valid),
    .head       (queue_head),
    .count      (count)
  );

  // Count the batch ends that have left the queue
  logic [2:0] popped_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      popped_count <= '0;
    end else if (pop & queue_head[32]) begin
      popped_count <= popped_count + 3'd1;
    end
  end

  // Drop each queued key of the expert that the ranker reports full, one per cycle in every tile's queue.
  // The ranker would drop it too, and the four queues then clear in parallel instead of through the
  // merge at one key per cycle. A key counts only while its batch is the one being ranked.
  assign discard = queue_valid & ~queue_head[32] & skip_valid & (queue_head[31:26] == skip_expert)
                 & (popped_count == ranked_count);
  assign head_valid = queue_valid & ~discard;
  assign head = queue_head;

  // Count the batch ends that the tile has sent
  logic       tile_end;
  logic [2:0] end_count;

  assign tile_end = sort_valid & sort_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      end_count <= '0;
    end else if (tile_end) begin
      end_count <= end_count + 3'd1;
    end
  end

  // Pass the skip on only while the tile still drains the batch being ranked
  // A tile can reach the batch after next, which has the same parity, two cycles after its end
  // transfer, so the skip falls in the cycle after that transfer. The count runs over eight
  // values because a tile's queue can hold the ends of several short batches.
  always_ff @(posedge clk) begin
    if (reset) begin
      sort_skip_valid <= 1'b0;
      sort_skip_expert <= '0;
      sort_skip_batch <= 1'b0;
    end else begin
      sort_skip_valid <= skip_valid & (end_count == ranked_count) & ~tile_end;
      sort_skip_expert <= skip_expert;
      sort_skip_batch <= skip_batch;
    end
  end

  // Drive sort_ready from a register
  always_ff @(posedge clk) begin
    if (reset) begin
      sort_ready <= 1'b0;
    end else begin
      sort_ready <= (count <= READY_LIMIT);
    end
  end

endmodule
