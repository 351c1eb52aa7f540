// Arithmetic and tables of GF(2^8) with field polynomial 0x11D for the Reed-Solomon decoder.
package srx_gf_pkg;

  localparam logic [7:0] FIELD_REDUCE = 8'h1D;  // x^8 = x^4 + x^3 + x^2 + 1

  // ARITHMETIC
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (shifted & {8{b[i]}});
      shifted = {shifted[6:0], 1'b0} ^ (FIELD_REDUCE & {8{shifted[7]}});
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_square(input logic [7:0] a);
    return gf_mul(a, a);
  endfunction

  function automatic logic [7:0] gf_times_alpha(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (FIELD_REDUCE & {8{a[7]}});
  endfunction

  function automatic logic [7:0] gf_alpha_power(input int exponent);
    logic [7:0] power;
    int reduced;
    reduced = exponent % 255;
    if (reduced < 0)
      reduced = reduced + 255;
    power = 8'h01;
    for (int i = 0; i < reduced; i++)
      power = gf_times_alpha(power);
    return power;
  endfunction

  // TABLES
  // Tables are flat vectors with entry x at [8x+7:8x], because some simulators take no packed-array parameters.
  function automatic logic [2047:0] gf_inverse_table();
    logic [254:0][7:0] power;
    logic [2047:0] table_out;
    table_out = '0;
    power[0] = 8'h01;
    for (int e = 1; e < 255; e++) begin
      power[e] = gf_times_alpha(power[e-1]);
    end
    for (int e = 0; e < 255; e++) begin
      table_out[power[e]*8 +: 8] = power[(255 - e) % 255];
    end
    return table_out;
  endfunction

  // Entry 0 is 0 and is never used, because a zero locator is decoded as the extension position.
  function automatic logic [2047:0] gf_log_table();
    logic [2047:0] table_out;
    logic [7:0] power;
    table_out = '0;
    power = 8'h01;
    for (int e = 0; e < 255; e++) begin
      table_out[power*8 +: 8] = 8'(e);
      power = gf_times_alpha(power);
    end
    return table_out;
  endfunction

  // One root z of z^2 + z = c, the one with bit 0 clear; the other is z + 1.
  function automatic logic [2047:0] gf_quadratic_table();
    logic [2047:0] table_out;
    logic [7:0] z;
    table_out = '0;
    for (int value = 0; value < 256; value += 2) begin
      z = 8'(value);
      table_out[(gf_square(z) ^ z)*8 +: 8] = z;
    end
    return table_out;
  endfunction

  // Bit i is the trace of x^i. z^2 + z = c has a root exactly when the trace of c is 0.
  function automatic logic [7:0] gf_trace_mask();
    logic [7:0] mask;
    logic [7:0] element;
    logic [7:0] trace;
    for (int i = 0; i < 8; i++) begin
      element = 8'(1 << i);
      trace = 8'h00;
      for (int k = 0; k < 8; k++) begin
        trace = trace ^ element;
        element = gf_square(element);
      end
      mask[i] = trace[0];
    end
    return mask;
  endfunction

endpackage
