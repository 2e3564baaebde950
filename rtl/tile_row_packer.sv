// Row packer

module tile_row_packer #(
  parameter int MERGE_WIDTH = 4
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic [8:0]                   share_rows,
  input  logic                         result_load,
  input  logic [MERGE_WIDTH-1:0][31:0] result_group,
  output logic                         write_issue,
  output logic [7:0]                   write_address,
  output logic [3:0][31:0]             write_data,
  output logic                         pass_done
);

  // Issue a row write as the merger computes its last group.
  // The SRAM port registers the issue, so the data is read from the merger's output a cycle later.
  if (MERGE_WIDTH == 4) begin : g_whole_row
    assign write_issue = result_load;
    assign write_data = result_group;
  end else begin : g_half_row
    logic        upper_half;
    logic [63:0] lower_keys;

    assign write_issue = result_load & upper_half;
    assign write_data = {result_group, lower_keys};

    always_ff @(posedge clk) begin
      if (reset) begin
        upper_half <= 1'b0;
      end else if (result_load) begin
        upper_half <= ~upper_half;
      end
    end

    // Keep the lower half while the merger replaces it with the upper
    tile_data_register #(.WIDTH(64)) u_lower (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .enable   (write_issue),
      .data_in  (result_group),
      .data_out (lower_keys)
    );
  end

  // Count the rows of the pass
  logic [8:0] last_row;

  assign last_row = share_rows - 9'd1;
  assign pass_done = write_issue & ({1'b0, write_address} == last_row);

  always_ff @(posedge clk) begin
    if (reset | pass_done) begin
      write_address <= 8'd0;
    end else if (write_issue) begin
      write_address <= write_address + 8'd1;
    end
  end

endmodule
