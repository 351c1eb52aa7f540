// Reed-Solomon decoder of the port: singly extended code over GF(2^8) with four parity symbols.
module srx_rs_decoder #(
  parameter int SYMBOLS_PER_CYCLE = 8,
  parameter int ENTRIES = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           row_valid,
  output logic                           row_ready,
  input  logic [1:0]                     row_kind,
  input  logic [SYMBOLS_PER_CYCLE*8-1:0] row_data,
  input  logic [SYMBOLS_PER_CYCLE-1:0]   row_slot_valid,
  input  logic                           row_mismatch,
  input  logic                           flush,
  input  logic                           hold,
  input  logic [8:0]                     cw_length,

  output logic                           info_valid,
  output logic [SYMBOLS_PER_CYCLE*8-1:0] info_data,
  output logic [3:0]                     info_count,
  output logic                           info_end,
  output logic                           info_abort,
  output logic                           info_bad,

  output logic [1:0]                     stat_corrected,
  output logic                           stat_uncorrectable
);

  localparam int P = SYMBOLS_PER_CYCLE;

  // SEGMENTER
  logic [6:0]     release_pointer;
  logic           entry_release;
  logic           event_valid;
  logic [1:0]     event_kind;
  logic [P*8-1:0] event_data;
  logic [3:0]     event_count;
  logic           event_first;
  logic           event_last;
  logic           event_packet_last;
  logic [8:0]     event_length;
  logic           buffer_write;
  logic [5:0]     buffer_write_address;
  logic [P*8-1:0] buffer_write_data;

  srx_rs_segment #(
    .SYMBOLS_PER_CYCLE (P),
    .ENTRIES           (ENTRIES)
  ) u_segment (
    .clk               (clk),
    .rst_n             (rst_n),
    .row_valid         (row_valid),
    .row_ready         (row_ready),
    .row_kind          (row_kind),
    .row_data          (row_data),
    .row_slot_valid    (row_slot_valid),
    .row_mismatch      (row_mismatch),
    .flush             (flush),
    .hold              (hold),
    .cw_length         (cw_length),
    .release_pointer   (release_pointer),
    .entry_release     (entry_release),
    .event_valid       (event_valid),
    .event_kind        (event_kind),
    .event_data        (event_data),
    .event_count       (event_count),
    .event_first       (event_first),
    .event_last        (event_last),
    .event_packet_last (event_packet_last),
    .event_length      (event_length),
    .buffer_write      (buffer_write),
    .buffer_address    (buffer_write_address),
    .buffer_data       (buffer_write_data)
  );

  // SYNDROMES
  logic            syndrome_valid;
  logic [1:0]      syndrome_kind;
  logic [3:0][7:0] syndrome;
  logic [8:0]      syndrome_length;
  logic            syndrome_packet_last;

  srx_rs_syndrome #(
    .SYMBOLS_PER_CYCLE (P)
  ) u_syndrome (
    .clk                (clk),
    .rst_n              (rst_n),
    .event_valid        (event_valid),
    .event_kind         (event_kind),
    .event_data         (event_data),
    .event_count        (event_count),
    .event_first        (event_first),
    .event_last         (event_last),
    .event_packet_last  (event_packet_last),
    .event_length       (event_length),
    .result_valid       (syndrome_valid),
    .result_kind        (syndrome_kind),
    .result_syndrome    (syndrome),
    .result_length      (syndrome_length),
    .result_packet_last (syndrome_packet_last)
  );

  // KEY EQUATION
  logic       entry_valid;
  logic [1:0] entry_kind;
  logic       entry_packet_last;
  logic       entry_bad;
  logic [1:0] entry_errors;
  logic [7:0] entry_position1;
  logic [7:0] entry_value1;
  logic [7:0] entry_position2;
  logic [7:0] entry_value2;
  logic [5:0] entry_info_rows;
  logic [3:0] entry_last_count;
  logic [5:0] entry_total_rows;

  srx_rs_keyeq u_keyeq (
    .clk                  (clk),
    .rst_n                (rst_n),
    .syndrome_valid       (syndrome_valid),
    .syndrome_kind        (syndrome_kind),
    .syndrome             (syndrome),
    .syndrome_length      (syndrome_length),
    .syndrome_packet_last (syndrome_packet_last),
    .entry_valid          (entry_valid),
    .entry_kind           (entry_kind),
    .entry_packet_last    (entry_packet_last),
    .entry_bad            (entry_bad),
    .entry_errors         (entry_errors),
    .entry_position1      (entry_position1),
    .entry_value1         (entry_value1),
    .entry_position2      (entry_position2),
    .entry_value2         (entry_value2),
    .entry_info_rows      (entry_info_rows),
    .entry_last_count     (entry_last_count),
    .entry_total_rows     (entry_total_rows)
  );

  // CODEWORD BUFFER
  logic           buffer_read;
  logic [5:0]     buffer_read_address;
  logic [P*8-1:0] buffer_read_data;
  logic           buffer_rst_n;     // registered copy of rst_n, like those of the other units

  always_ff @(posedge clk) begin
    buffer_rst_n <= rst_n;
  end

  srx_ram_64x64 u_buffer (
    .clk   (clk),
    .rst_n (buffer_rst_n),
    .wen   (buffer_write),
    .waddr (buffer_write_address),
    .wdata (buffer_write_data),
    .ren   (buffer_read),
    .raddr (buffer_read_address),
    .rdata (buffer_read_data)
  );

  // CORRECTION
  srx_rs_correct #(
    .SYMBOLS_PER_CYCLE (P),
    .ENTRIES           (ENTRIES)
  ) u_correct (
    .clk                (clk),
    .rst_n              (rst_n),
    .entry_valid        (entry_valid),
    .entry_kind         (entry_kind),
    .entry_packet_last  (entry_packet_last),
    .entry_bad          (entry_bad),
    .entry_errors       (entry_errors),
    .entry_position1    (entry_position1),
    .entry_value1       (entry_value1),
    .entry_position2    (entry_position2),
    .entry_value2       (entry_value2),
    .entry_info_rows    (entry_info_rows),
    .entry_last_count   (entry_last_count),
    .entry_total_rows   (entry_total_rows),
    .release_pointer    (release_pointer),
    .entry_release      (entry_release),
    .buffer_read        (buffer_read),
    .buffer_address     (buffer_read_address),
    .buffer_data        (buffer_read_data),
    .info_valid         (info_valid),
    .info_data          (info_data),
    .info_count         (info_count),
    .info_end           (info_end),
    .info_abort         (info_abort),
    .info_bad           (info_bad),
    .stat_corrected     (stat_corrected),
    .stat_uncorrectable (stat_uncorrectable)
  );

endmodule
