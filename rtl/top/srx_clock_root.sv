// Clock root of the top, with the scan multiplexers and the divide-by-two for clk_reg.
module srx_clock_root (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  output logic clk_core_root,
  output logic clk_reg_root
);

  // CORE CLOCK
  srx_clock_mux u_core_mux (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core_root)
  );

  // REGISTER CLOCK
  // The divider is held at 0 in reset, so clk_reg stops and its domain leaves reset after the core domain.
  logic divide;
  logic clk_reg_divided;

  always_ff @(posedge clk_core_root) begin
    if (!core_rst_n) begin
      divide <= 1'b0;
    end else begin
      divide <= !divide;
    end
  end

  // generated clock clk_reg is defined on this buffer's output
  srx_clock_buffer u_reg_buffer (
    .clk_in  (divide),
    .clk_out (clk_reg_divided)
  );

  srx_clock_mux u_reg_mux (
    .clk_func  (clk_reg_divided),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_reg_root)
  );

endmodule
