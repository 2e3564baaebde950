// Pass sequencer

module tile_pass_sequencer (
  input  logic       clk,
  input  logic       reset,
  input  logic       row_valid,
  input  logic [8:0] row_capacity,
  input  logic       sorter_done,
  input  logic       pass_done,
  input  logic [2:0] drain_busy,
  output logic       batch_ready,
  output logic       sorting,
  output logic [2:0] write_select,
  output logic [2:0] read_select,
  output logic       pass_start,
  output logic [2:0] pass_index,
  output logic [8:0] share_rows,
  output logic       sorted_valid,
  output logic [2:0] sorted_select,
  output logic [8:0] sorted_capacity,
  output logic [7:0] sorted_count
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ARRIVE = 2'd1;
  localparam logic [1:0] STATE_MERGE = 2'd2;

  logic [1:0] state;
  logic [2:0] source;
  logic [2:0] target;

  // Find the free SRAMs, counting a sorted batch as held until the drain takes it
  logic [2:0] owned;
  logic [2:0] free;
  logic       two_free;
  logic [2:0] first_free;
  logic [2:0] second_free;
  logic [2:0] other_free;

  assign owned = ((state != STATE_IDLE) ? (source | target) : 3'b000) | (sorted_valid ? sorted_select : 3'b000);
  assign free = ~(owned | drain_busy);
  assign two_free = (free[0] & free[1]) | (free[0] & free[2]) | (free[1] & free[2]);
  assign first_free = free & (~free + 3'd1);
  assign other_free = free & ~first_free;
  assign second_free = other_free & (~other_free + 3'd1);

  // Count the merge passes, log2 of the padded share over 8 keys
  logic [7:0] rows_less_one;
  logic [2:0] pass_count;
  // Keep the pass total in binary. Synthesis would recode it one-hot as a
  // state machine, and its bits would then have no RTL names to pair with.
  (* fsm_encoding = "none" *)
  logic [2:0] pass_total;
  logic       last_pass;

  assign rows_less_one = 8'(share_rows - 9'd1);
  assign last_pass = pass_index == (pass_total - 3'd1);

  always_comb begin
    pass_count = 3'd0;
    for (int bit_index = 1; bit_index < 8; bit_index++) begin
      if (rows_less_one[bit_index]) begin
        pass_count = 3'(bit_index);
      end
    end
  end

  // Start a batch on its first row and run its passes
  logic start_batch;
  logic sort_finish;

  assign start_batch = (state == STATE_IDLE) & row_valid & two_free;
  assign sort_finish = ((state == STATE_ARRIVE) & sorter_done & (pass_count == 3'd0)) | ((state == STATE_MERGE) & pass_done & last_pass);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      batch_ready <= 1'b0;
      pass_start <= 1'b0;
      sorted_valid <= 1'b0;
      sorted_count <= 8'd0;
    end else begin
      batch_ready <= (state == STATE_IDLE) & ~row_valid & two_free;
      pass_start <= 1'b0;
      sorted_valid <= sort_finish;
      if (sort_finish) begin
        sorted_count <= sorted_count + 8'd1;
      end
      case (state)
        STATE_IDLE: begin
          if (start_batch) begin
            state <= STATE_ARRIVE;
          end
        end
        STATE_ARRIVE: begin
          if (sort_finish) begin
            state <= STATE_IDLE;
          end else if (sorter_done) begin
            state <= STATE_MERGE;
            pass_start <= 1'b1;
          end
        end
        default: begin
          if (sort_finish) begin
            state <= STATE_IDLE;
          end else if (pass_done) begin
            pass_start <= 1'b1;
          end
        end
      endcase
    end
  end

  // Assign the SRAMs, swap them after each pass and hand the result to the drain
  always_ff @(posedge clk) begin
    if (start_batch) begin
      source <= first_free;
      target <= second_free;
    end else if ((state == STATE_MERGE) & pass_done) begin
      source <= target;
      target <= source;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_ARRIVE) & sorter_done) begin
      pass_index <= 3'd0;
      pass_total <= pass_count;
      sorted_select <= source;
    end else if ((state == STATE_MERGE) & pass_done) begin
      pass_index <= pass_index + 3'd1;
      sorted_select <= target;
    end
  end

  // Count the rows and keep the capacity of the batch
  always_ff @(posedge clk) begin
    if (start_batch) begin
      share_rows <= 9'd1;
    end else if ((state == STATE_ARRIVE) & row_valid) begin
      share_rows <= share_rows + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      sorted_capacity <= row_capacity;
    end
  end

  assign sorting = state != STATE_IDLE;
  assign write_select = (state == STATE_ARRIVE) ? source : ((state == STATE_MERGE) ? target : 3'b000);
  assign read_select = (state == STATE_MERGE) ? source : 3'b000;

endmodule
