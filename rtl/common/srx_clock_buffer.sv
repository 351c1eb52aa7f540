// Named point on a derived clock net, where its generated clock is defined.
module srx_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  assign clk_out = clk_in;

endmodule
