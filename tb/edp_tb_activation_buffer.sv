// Activation buffer model

module edp_tb_activation_buffer
  import edp_tb_pkg::*;
(
  input  logic         clk,
  input  int           epoch,
  input  int           latency_min,
  input  int           latency_max,
  input  logic         spurious,
  input  logic         req_valid,
  input  logic [12:0]  req_addr,
  output logic         rsp_valid,
  output logic [511:0] rsp_data,
  output int           rsp_epoch,
  output logic         rsp_spurious,
  output int           outstanding
);

  typedef struct {
    logic [12:0] addr;
    longint      due;
    int          epoch;
  } request_t;

  request_t pending [$];
  longint   now = 0;
  longint   last_due = 0;
  int       latency;
  longint   due;
  int       in_flight;

  initial begin
    rsp_valid = 1'b0;
    rsp_data = '0;
    rsp_epoch = 0;
    rsp_spurious = 1'b0;
    outstanding = 0;
  end

  always @(posedge clk) begin
    // Queue the request with its latency, keeping the order
    if (req_valid) begin
      if (latency_min >= latency_max) begin
        latency = latency_min;
      end else begin
        latency = int'($urandom_range(latency_max, latency_min));
      end
      due = now + longint'(latency);
      if (due <= last_due) begin
        due = last_due + 1;
      end
      last_due = due;
      pending.push_back('{req_addr, due, epoch});
    end

    // Count the requests of this epoch in flight
    in_flight = 0;
    foreach (pending[i]) begin
      if (pending[i].epoch == epoch) begin
        in_flight++;
      end
    end
    outstanding <= in_flight;

    // Answer the oldest request when its time comes
    // A response driven now is seen by the slice in the next cycle.
    if (pending.size() > 0 && pending[0].due == now + 1) begin
      rsp_valid <= 1'b1;
      rsp_data <= beat_pattern(pending[0].addr[12:2], pending[0].addr[1:0]);
      rsp_epoch <= pending[0].epoch;
      rsp_spurious <= 1'b0;
      void'(pending.pop_front());
    end else if (spurious && pending.size() == 0) begin
      rsp_valid <= 1'b1;
      rsp_data <= beat_pattern(11'($urandom), 2'($urandom));
      rsp_epoch <= epoch;
      rsp_spurious <= 1'b1;
    end else begin
      rsp_valid <= 1'b0;
    end

    now = now + 1;
  end

endmodule
