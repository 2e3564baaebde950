// Row pipeline from read data to expert write

module spine_row_pipe (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         guard_open,
  input  logic         act_rsp_valid,
  input  logic [511:0] act_rsp_data,
  input  logic         request_outstanding,
  output logic         response_pop,
  input  logic [16:0]  response_entry,
  output logic         exp_wr_valid,
  output logic [15:0]  exp_wr_addr,
  output logic [511:0] exp_wr_data,
  output logic         batch_written
);

  // Register the read data at the pin
  logic         pin_valid;
  logic         pin_clk;
  logic [511:0] pin_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= act_rsp_valid;
    end
  end

  edp_clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (request_outstanding),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= act_rsp_data;
  end

  // Match the beat with its write address, or drop it
  assign response_pop = pin_valid & request_outstanding & guard_open;

  // Hold the first station in the north half
  logic         first_valid;
  logic         first_clk;
  logic [16:0]  first_entry;
  logic [511:0] first_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= response_pop;
    end
  end

  edp_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (response_pop),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_entry <= response_entry;
    first_data <= pin_data;
  end

  // Hold the second station in the south half
  logic         second_valid;
  logic         second_clk;
  logic [16:0]  second_entry;
  logic [511:0] second_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  edp_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (first_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_entry <= first_entry;
    second_data <= first_data;
  end

  // Register the write at the south edge
  logic        write_clk;
  logic [16:0] write_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      exp_wr_valid <= 1'b0;
    end else begin
      exp_wr_valid <= second_valid;
    end
  end

  edp_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (second_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (reset) begin
      write_entry <= '0;
    end else begin
      write_entry <= second_entry;
    end
  end

  always_ff @(posedge write_clk) begin
    exp_wr_data <= second_data;
  end

  assign exp_wr_addr = write_entry[15:0];
  assign batch_written = exp_wr_valid & write_entry[16];

endmodule
