// Expert blocks of the sorted rows

module tile_expert_blocks (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [2:0]            memory_enable,
  input  logic [2:0]            memory_write,
  input  logic [2:0][7:0]       memory_address,
  input  logic [3:0][31:0]      write_data,
  output logic [2:0][63:0]      continued
);

  // Register each row write's experts away from the SRAM data pins
  logic [2:0]      written;
  logic [7:0]      row_address;
  logic [3:0][5:0] row_experts;

  always_ff @(posedge clk) begin
    if (reset) begin
      written <= 3'd0;
    end else begin
      written <= memory_enable & memory_write;
    end
  end

  always_ff @(posedge clk) begin
    row_address <= memory_address[0] & {8{memory_write[0]}}
                 | memory_address[1] & {8{memory_write[1]}}
                 | memory_address[2] & {8{memory_write[2]}};
    row_experts <= {write_data[3][31:26], write_data[2][31:26], write_data[1][31:26], write_data[0][31:26]};
  end

  // Mark a block of four rows whose every key has the expert of the last key before it.
  // A block counts only if its rows follow that key in consecutive writes of one pass, so
  // rows left from an earlier pass or written out of order never mark it.
  logic uniform;

  assign uniform = (row_experts[1] == row_experts[0])
                 & (row_experts[2] == row_experts[0])
                 & (row_experts[3] == row_experts[0]);

  for (genvar memory = 0; memory < 3; memory++) begin : g_memory
    logic [7:0] last_address;
    logic [5:0] last_expert;
    logic [5:0] block_expert;
    logic       block_same;
    logic       follows;
    logic       row_same;

    assign follows = row_address == last_address + 8'd1;
    assign row_same = follows & uniform
                    & (row_experts[0] == ((row_address[1:0] == 2'd0) ? last_expert : block_expert))
                    & ((row_address[1:0] == 2'd0) | block_same);

    always_ff @(posedge clk) begin
      if (written[memory]) begin
        last_address <= row_address;
        last_expert <= row_experts[3];
        block_same <= row_same;
        if (row_address[1:0] == 2'd0) begin
          block_expert <= last_expert;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        continued[memory] <= 64'd0;
      end else if (written[memory] && (row_address[1:0] == 2'd0)) begin
        continued[memory][row_address[7:2]] <= 1'b0;
      end else if (written[memory] && (row_address[1:0] == 2'd3)) begin
        continued[memory][row_address[7:2]] <= row_same;
      end
    end
  end

endmodule
