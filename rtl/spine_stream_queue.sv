// Stream queue with a registered head

module spine_stream_queue #(
  parameter int WIDTH = 33,
  parameter int STORAGE = 2,
  parameter int COUNT_WIDTH = $clog2(STORAGE + 2)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int STORAGE_COUNT_WIDTH = $clog2(STORAGE + 1);

  // Store every push behind the head
  logic                           load;
  logic [WIDTH-1:0]               storage_head;
  logic [STORAGE_COUNT_WIDTH-1:0] storage_count;
  logic                           storage_valid;

  spine_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (STORAGE)
  ) u_storage (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .pop       (load),
    .head      (storage_head),
    .count     (storage_count)
  );

  assign storage_valid = (storage_count != '0);
  assign load = storage_valid & (pop | ~head_valid);

  // Refill the head when it leaves
  // The head takes a plain load enable rather than a clock gate, because the pop comes late
  // in the cycle from the merger's key compare.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (pop || !head_valid) begin
      head_valid <= storage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head <= storage_head;
    end
  end

  assign count = COUNT_WIDTH'(storage_count) + COUNT_WIDTH'(head_valid);

endmodule
