// Register FIFO

module spine_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8,
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;

  // Advance the write pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (push) begin
      if (write_pointer == LAST) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  // Advance the read pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
    end else if (pop) begin
      if (read_pointer == LAST) begin
        read_pointer <= '0;
      end else begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Count the entries
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  // Write each entry through its own clock gate
  logic [WIDTH-1:0] entries [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_write;
    logic [WIDTH-1:0] entry;

    assign entry_write = push && (write_pointer == POINTER_WIDTH'(i));

    edp_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  // Read the oldest entry
  assign head = entries[read_pointer];

endmodule
