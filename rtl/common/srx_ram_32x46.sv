// Lane elastic buffer memory, written on the lane clock and read on the core clock.
module srx_ram_32x46 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        rclk,
  input  logic        rst_n,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata
);

  logic        write_enable_fall;
  logic [4:0]  write_address_fall;
  logic [45:0] write_data_fall;
  logic        read_enable_fall;
  logic [4:0]  read_address_fall;
  logic        read_done;
  logic [45:0] macro_rdata;

  // FALLING-EDGE INPUT STAGE
  // Every macro input is launched half a period before the macro's edge, so its 50 ps hold is met by design.
  always_ff @(negedge wclk) begin
    write_enable_fall <= wen;
    write_address_fall <= waddr;
    write_data_fall <= wdata;
  end

  always_ff @(negedge rclk) begin
    read_enable_fall <= ren;
    read_address_fall <= raddr;
  end

  // MACRO
  fakeregfile_32x46 u_macro (
    .rdata_out (macro_rdata),
    .raddr_in  (read_address_fall),
    .ren_in    (read_enable_fall),
    .wdata_in  (write_data_fall),
    .waddr_in  (write_address_fall),
    .wen_in    (write_enable_fall),
    .wmask_in  ({46{1'b1}}),
    .rclk      (rclk),
    .wclk      (wclk)
  );

  // READ DATA REGISTER
  always_ff @(posedge rclk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_enable_fall;
    end
  end

  always_ff @(posedge rclk) begin
    if (read_done) begin
      rdata <= macro_rdata;
    end
  end

endmodule
