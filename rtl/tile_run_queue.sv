// Prefetch queue of one run

module tile_run_queue #(
  parameter int DEPTH = 5,
  parameter int MERGE_WIDTH = 4
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         write,
  input  logic [3:0][31:0]             write_row,
  input  logic                         pop,
  output logic                         head_valid,
  output logic [31:0]                  head_key,
  output logic [MERGE_WIDTH-1:0][31:0] head_group,
  output logic                         row_done
);

  // Store the rows
  logic [DEPTH-1:0]            write_pointer;
  logic [DEPTH-1:0][3:0][31:0] rows;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    tile_data_register #(.WIDTH(128)) u_row (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .enable   (write & write_pointer[i]),
      .data_in  (write_row),
      .data_out (rows[i])
    );
  end

  // Select the head row and the row behind it with one-hot pointers
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] next_pointer;
  logic [3:0][31:0] head_row;
  logic [31:0]      next_row_key;

  assign next_pointer = {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};

  logic [DEPTH:0][3:0][31:0] head_terms;
  logic [DEPTH:0][31:0]      next_terms;

  assign head_terms[0] = '0;
  assign next_terms[0] = '0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_select
    assign head_terms[i+1] = head_terms[i] | (rows[i] & {128{read_pointer[i]}});
    assign next_terms[i+1] = next_terms[i] | (rows[i][0] & {32{next_pointer[i]}});
  end

  assign head_row = head_terms[DEPTH];
  assign next_row_key = next_terms[DEPTH];

  // Count the rows
  logic [2:0] count;
  logic [2:0] count_next;

  always_comb begin
    count_next = count;
    if (write & ~row_done) begin
      count_next = count + 3'd1;
    end else if (row_done & ~write) begin
      count_next = count - 3'd1;
    end
  end

  // Keep the first key of the head group in its own register.
  // The stream select compares it in a one-cycle loop, so it must not pass the pointer mux.
  logic [31:0] refill_key;
  logic        refill;

  assign refill = (count == 3'd0) | (row_done & (count == 3'd1));
  assign refill_key = refill ? write_row[0] : next_row_key;

  // Pop whole rows of four keys, or half rows of two
  if (MERGE_WIDTH == 4) begin : g_whole_row
    assign head_group = head_row;
    assign row_done = pop;

    always_ff @(posedge clk) begin
      if (row_done | (count == 3'd0)) begin
        head_key <= refill_key;
      end
    end
  end else begin : g_half_row
    logic upper_half;

    assign head_group = upper_half ? head_row[3:2] : head_row[1:0];
    assign row_done = pop & upper_half;

    always_ff @(posedge clk) begin
      if (reset) begin
        upper_half <= 1'b0;
      end else if (pop) begin
        upper_half <= ~upper_half;
      end
    end

    always_ff @(posedge clk) begin
      if (pop & ~upper_half) begin
        head_key <= head_row[2];
      end else if (row_done | (count == 3'd0)) begin
        head_key <= refill_key;
      end
    end
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= 3'd0;
      head_valid <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (row_done) begin
        read_pointer <= next_pointer;
      end
      count <= count_next;
      head_valid <= count_next != 3'd0;
    end
  end

endmodule
