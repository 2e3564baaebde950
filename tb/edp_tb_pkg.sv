// Testbench helpers of the slice

package edp_tb_pkg;

  // Mix one word, a bijection on 32 bits
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value * 32'h9E3779B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EBCA77;
    x = x ^ (x >> 13);
    return x;
  endfunction

  // Build beat b of token t, every word unique to t, b and its lane
  function automatic logic [511:0] beat_pattern(logic [10:0] token, logic [1:0] beat);
    logic [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32 * word +: 32] = mix({15'h2B5D, token, beat, 4'(word)});
    end
    return data;
  endfunction

endpackage
