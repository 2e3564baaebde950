// Key compare-exchange

module tile_compare_exchange (
  input  logic [31:0] first,
  input  logic [31:0] second,
  output logic [31:0] low,
  output logic [31:0] high
);

  logic swap;

  assign swap = second < first;
  assign low = swap ? second : first;
  assign high = swap ? first : second;

endmodule
