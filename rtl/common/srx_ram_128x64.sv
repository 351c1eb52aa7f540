// Output FIFO memory with both ports on one clock.
module srx_ram_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic        write_enable_fall;
  logic [6:0]  write_address_fall;
  logic [63:0] write_data_fall;
  logic        read_enable_fall;
  logic [6:0]  read_address_fall;
  logic        read_done;
  logic [63:0] macro_rdata;

  // FALLING-EDGE INPUT STAGE
  // Every macro input is launched half a period before the macro's edge, so its 50 ps hold is met by design.
  always_ff @(negedge clk) begin
    write_enable_fall <= wen;
    write_address_fall <= waddr;
    write_data_fall <= wdata;
    read_enable_fall <= ren;
    read_address_fall <= raddr;
  end

  // MACRO
  fakeregfile_128x64 u_macro (
    .rdata_out (macro_rdata),
    .raddr_in  (read_address_fall),
    .ren_in    (read_enable_fall),
    .wdata_in  (write_data_fall),
    .waddr_in  (write_address_fall),
    .wen_in    (write_enable_fall),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_enable_fall;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= macro_rdata;
    end
  end

endmodule
