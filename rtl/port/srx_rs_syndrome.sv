// Accumulates the four syndromes of each codeword from its buffer rows.
module srx_rs_syndrome #(
  parameter int SYMBOLS_PER_CYCLE = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           event_valid,
  input  logic [1:0]                     event_kind,
  input  logic [SYMBOLS_PER_CYCLE*8-1:0] event_data,
  input  logic [3:0]                     event_count,
  input  logic                           event_first,
  input  logic                           event_last,
  input  logic                           event_packet_last,
  input  logic [8:0]                     event_length,

  output logic                           result_valid,
  output logic [1:0]                     result_kind,
  output logic [3:0][7:0]                result_syndrome,
  output logic [8:0]                     result_length,
  output logic                           result_packet_last
);

  import srx_gf_pkg::*;

  localparam int P = SYMBOLS_PER_CYCLE;

  localparam logic [1:0] EVENT_ROW = 2'd0;

  // WEIGHTS
  // Weight of syndrome j and slot s at [8(jP+s)+7:8(jP+s)].
  function automatic logic [32*P-1:0] slot_weights();
    logic [32*P-1:0] weight;
    for (int j = 0; j < 4; j++) begin
      for (int s = 0; s < P; s++) begin
        weight[(j*P + s)*8 +: 8] = gf_alpha_power(j * (P - 1 - s));
      end
    end
    return weight;
  endfunction

  // Undoes the zero padding of a short last row (count k of P): alpha^(-j(P-k)).
  function automatic logic [32*(P+1)-1:0] padding_weights();
    logic [32*(P+1)-1:0] weight;
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k <= P; k++) begin
        weight[(j*(P+1) + k)*8 +: 8] = gf_alpha_power(-j * (P - k));
      end
    end
    return weight;
  endfunction

  function automatic logic [31:0] row_shift_weights();
    logic [31:0] weight;
    for (int j = 0; j < 4; j++) begin
      weight[j*8 +: 8] = gf_alpha_power(j * P);
    end
    return weight;
  endfunction

  localparam logic [32*P-1:0] SLOT_WEIGHT = slot_weights();
  localparam logic [31:0] ROW_SHIFT_WEIGHT = row_shift_weights();
  localparam logic [32*(P+1)-1:0] PADDING_WEIGHT = padding_weights();

  // LOCAL RESET
  // A registered copy of rst_n drives this unit's resets, so the synchronizer has few loads.
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // ROW TERMS
  // The extension symbol is slot 0 of the first row and enters S0 alone.
  logic [P-1:0][7:0] masked;
  logic [3:0][7:0]   row_term;

  always_comb begin
    for (int s = 0; s < P; s++) begin
      masked[s] = (s < int'(event_count)) ? event_data[s*8 +: 8] : 8'h00;
    end
    row_term = '0;
    for (int s = 0; s < P; s++) begin
      row_term[0] = row_term[0] ^ masked[s];
      for (int j = 1; j < 4; j++) begin
        if (!(event_first && s == 0))
          row_term[j] = row_term[j] ^ gf_mul(masked[s], SLOT_WEIGHT[(j*P + s)*8 +: 8]);
      end
    end
  end

  logic              term_valid;
  logic [1:0]        term_kind;
  logic [3:0][7:0]   term;
  logic [3:0]        term_count;
  logic              term_first;
  logic              term_last;
  logic              term_packet_last;
  logic [8:0]        term_length;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid) begin
      term_kind <= event_kind;
      term <= row_term;
      term_count <= event_count;
      term_first <= event_first;
      term_last <= event_last;
      term_packet_last <= event_packet_last;
      term_length <= event_length;
    end
  end

  // HORNER ACCUMULATION
  logic [3:0][7:0] accumulator;
  logic [3:0][7:0] next_accumulator;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (term_first)
        next_accumulator[j] = term[j];
      else
        next_accumulator[j] = gf_mul(accumulator[j], ROW_SHIFT_WEIGHT[j*8 +: 8]) ^ term[j];
    end
  end

  logic              final_valid;
  logic [1:0]        final_kind;
  logic [3:0][7:0]   final_sum;
  logic [3:0]        final_count;
  logic              final_packet_last;
  logic [8:0]        final_length;
  logic              term_row;

  assign term_row = term_valid && term_kind == EVENT_ROW;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= term_valid && (term_kind != EVENT_ROW || term_last);
    end
  end

  always_ff @(posedge clk) begin
    if (term_row) begin
      accumulator <= next_accumulator;
    end
    if (term_valid) begin
      final_kind <= term_kind;
      final_sum <= next_accumulator;
      final_count <= term_count;
      final_packet_last <= term_packet_last;
      final_length <= term_length;
    end
  end

  // PADDING CORRECTION
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= final_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (final_valid) begin
      result_kind <= final_kind;
      result_syndrome[0] <= final_sum[0];
      for (int j = 1; j < 4; j++) begin
        result_syndrome[j] <= gf_mul(final_sum[j], PADDING_WEIGHT[(j*(P+1) + int'(final_count))*8 +: 8]);
      end
      result_length <= final_length;
      result_packet_last <= final_packet_last;
    end
  end

endmodule
