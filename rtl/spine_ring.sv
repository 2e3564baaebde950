// Spine ring node and registers

module spine_ring (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_open,
  input  logic        ring_port_enable,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        tile_ring_out_valid,
  output logic [31:0] tile_ring_out_data,
  input  logic        tile_ring_in_valid,
  input  logic [31:0] tile_ring_in_data,
  output logic        control_toggle,
  output logic [19:0] control_word,
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] status
);

  // Serve frames for node 0
  logic        access;
  logic        access_write;
  logic [2:0]  access_register;
  logic [15:0] access_data;
  logic [15:0] read_data;
  logic        frame_valid;

  assign frame_valid = ring_in_valid & ring_open;

  edp_ring_node u_node (
    .ring_clk        (ring_clk),
    .reset           (ring_reset),
    .node            (3'd0),
    .in_valid        (frame_valid),
    .in_data         (ring_in_data),
    .out_valid       (tile_ring_out_valid),
    .out_data        (tile_ring_out_data),
    .access          (access),
    .access_write    (access_write),
    .access_register (access_register),
    .access_data     (access_data),
    .read_data       (read_data)
  );

  // Decode the writes
  logic write_capacity;
  logic write_batch_size;
  logic write_control;

  assign write_capacity = access & access_write & (access_register == 3'd0);
  assign write_batch_size = access & access_write & (access_register == 3'd1);
  assign write_control = access & access_write & (access_register == 3'd2) & (access_data[0] | access_data[1]);

  // Clamp CAPACITY to 1 to 256
  logic [8:0] capacity_written;

  always_comb begin
    if (access_data == 16'd0) begin
      capacity_written = 9'd1;
    end else if (access_data > 16'd256) begin
      capacity_written = 9'd256;
    end else begin
      capacity_written = access_data[8:0];
    end
  end

  // Round BATCH_SIZE down to 16 and clamp it to 16 to 4096
  // BATCH_SIZE is kept as its number of 16-key beats.
  logic [11:0] batch_rows;
  logic [8:0]  batch_beats_written;

  assign batch_rows = access_data[15:4];

  always_comb begin
    if (batch_rows == 12'd0) begin
      batch_beats_written = 9'd1;
    end else if (batch_rows > 12'd256) begin
      batch_beats_written = 9'd256;
    end else begin
      batch_beats_written = batch_rows[8:0];
    end
  end

  // Hold CAPACITY
  logic       capacity_clk;
  logic [8:0] capacity;

  edp_clock_gate u_capacity_gate (
    .clk       (ring_clk),
    .enable    (write_capacity),
    .reset     (ring_reset),
    .scan_en   (scan_en),
    .gated_clk (capacity_clk)
  );

  always_ff @(posedge capacity_clk) begin
    if (ring_reset) begin
      capacity <= 9'd64;
    end else begin
      capacity <= capacity_written;
    end
  end

  // Hold BATCH_SIZE
  logic       batch_size_clk;
  logic [8:0] batch_beats;

  edp_clock_gate u_batch_size_gate (
    .clk       (ring_clk),
    .enable    (write_batch_size),
    .reset     (ring_reset),
    .scan_en   (scan_en),
    .gated_clk (batch_size_clk)
  );

  always_ff @(posedge batch_size_clk) begin
    if (ring_reset) begin
      batch_beats <= 9'd256;
    end else begin
      batch_beats <= batch_beats_written;
    end
  end

  // Flip the toggle on each START or CLEAR
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      control_toggle <= 1'b0;
    end else if (write_control) begin
      control_toggle <= ~control_toggle;
    end
  end

  // Hold the descriptor beside the toggle
  logic control_clk;

  edp_clock_gate u_control_gate (
    .clk       (ring_clk),
    .enable    (write_control),
    .reset     (ring_reset),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (ring_reset) begin
      control_word <= '0;
    end else begin
      control_word <= {capacity, batch_beats, access_data[0], access_data[1]};
    end
  end

  // Bring STATUS across from the clk domain
  logic [15:0] ring_status;

  edp_status_cross #(
    .WIDTH       (16),
    .RESET_VALUE (16'h0004)
  ) u_status_cross (
    .clk         (clk),
    .reset       (reset),
    .status      (status),
    .ring_clk    (ring_clk),
    .ring_status (ring_status)
  );

  // Select the register read in the served cycle
  logic [2:0] read_register;

  always_ff @(posedge ring_clk) begin
    read_register <= access_register;
  end

  always_comb begin
    case (read_register)
      3'd0:    read_data = {7'd0, capacity};
      3'd1:    read_data = {3'd0, batch_beats, 4'd0};
      3'd3:    read_data = ring_status;
      default: read_data = 16'd0;
    endcase
  end

  // Register the frames that return from tile 3
  logic        out_valid;
  logic [31:0] out_data;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= tile_ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_data <= tile_ring_in_data;
  end

  assign ring_out_valid = out_valid & ring_port_enable;
  assign ring_out_data = out_data;

endmodule
