// Shared sizes and field positions of the receiver.
package srx_pkg;

  // LANE WORD
  localparam int LANE_COUNT = 8;
  localparam int WORD_BITS = 46;
  localparam int WORD_K = 32;            // K flags [35:32]
  localparam int WORD_CODE_ERROR = 36;   // [39:36]
  localparam int WORD_DISP_ERROR = 40;   // [43:40]
  localparam int WORD_SYNC = 44;
  localparam int WORD_REALIGN = 45;

  // ELASTIC BUFFER
  localparam int BUFFER_DEPTH = 32;
  localparam int POINTER_BITS = 6;

  // ROW KINDS
  localparam logic [1:0] ROW_DATA = 2'd0;
  localparam logic [1:0] ROW_SYNC = 2'd1;
  localparam logic [1:0] ROW_START = 2'd2;
  localparam logic [1:0] ROW_END = 2'd3;

  // CONTROL SYMBOLS
  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_2 = 8'h5C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_6 = 8'hDC;
  localparam logic [7:0] K23_7 = 8'hF7;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;

endpackage
