// Two-way stream merger

module spine_merge2 (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        a_valid,
  input  logic [32:0] a_head,
  output logic        a_pop,
  input  logic        b_valid,
  input  logic [32:0] b_head,
  output logic        b_pop,
  output logic        out_valid,
  output logic [32:0] out_head,
  input  logic        out_pop
);

  // Split the heads into end flag and key
  logic        a_end;
  logic        b_end;
  logic [31:0] a_key;
  logic [31:0] b_key;

  assign a_end = a_head[32];
  assign b_end = b_head[32];
  assign a_key = a_head[31:0];
  assign b_key = b_head[31:0];

  // Choose the smaller key
  // An ended stream waits for the other, and ties go to A.
  logic take_a;
  logic both_end;
  logic room;
  logic fire;

  assign take_a = b_end | (~a_end & (a_key <= b_key));
  assign both_end = a_end & b_end;
  assign fire = a_valid & b_valid & room;
  assign a_pop = fire & (both_end | take_a);
  assign b_pop = fire & (both_end | ~take_a);

  // Buffer the output in a skid buffer of three with a registered head
  // Room is judged on the registered count, so a pop downstream never reaches this compare.
  logic [1:0]  count;
  logic [32:0] chosen;

  assign chosen = take_a ? a_head : b_head;
  assign room = (count != 2'd3);

  spine_stream_queue #(
    .WIDTH   (33),
    .STORAGE (2)
  ) u_buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (fire),
    .push_data  (chosen),
    .pop        (out_pop),
    .head_valid (out_valid),
    .head       (out_head),
    .count      (count)
  );

endmodule
