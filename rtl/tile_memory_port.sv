// SRAM port registers

module tile_memory_port (
  input  logic       clk,
  input  logic       reset,
  input  logic       write_select,
  input  logic       read_select,
  input  logic       drain_select,
  input  logic       write_issue,
  input  logic [7:0] write_address,
  input  logic       read_issue,
  input  logic [7:0] read_address,
  input  logic       drain_issue,
  input  logic [7:0] drain_address,
  output logic       enable,
  output logic       write,
  output logic [7:0] address
);

  // Pick the access for this SRAM
  logic write_access;
  logic read_access;
  logic drain_access;

  assign write_access = write_select & write_issue;
  assign read_access = read_select & read_issue;
  assign drain_access = drain_select & drain_issue;

  // Drive the macro from registers
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      write <= 1'b0;
    end else begin
      enable <= write_access | read_access | drain_access;
      write <= write_access;
    end
  end

  always_ff @(posedge clk) begin
    if (write_access) begin
      address <= write_address;
    end else if (read_access) begin
      address <= read_address;
    end else begin
      address <= drain_address;
    end
  end

endmodule
