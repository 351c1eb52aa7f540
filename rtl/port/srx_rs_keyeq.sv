// Solves the key equation of a codeword for up to two errors and finds their positions and values.
module srx_rs_keyeq (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            syndrome_valid,
  input  logic [1:0]      syndrome_kind,
  input  logic [3:0][7:0] syndrome,
  input  logic [8:0]      syndrome_length,
  input  logic            syndrome_packet_last,

  output logic            entry_valid,
  output logic [1:0]      entry_kind,
  output logic            entry_packet_last,
  output logic            entry_bad,
  output logic [1:0]      entry_errors,
  output logic [7:0]      entry_position1,
  output logic [7:0]      entry_value1,
  output logic [7:0]      entry_position2,
  output logic [7:0]      entry_value2,
  output logic [5:0]      entry_info_rows,
  output logic [3:0]      entry_last_count,
  output logic [5:0]      entry_total_rows
);

  import srx_gf_pkg::*;

  localparam logic [1:0] EVENT_ROW = 2'd0;

  localparam logic [2047:0] INVERSE = gf_inverse_table();
  localparam logic [2047:0] LOGARITHM = gf_log_table();
  localparam logic [2047:0] QUADRATIC = gf_quadratic_table();
  localparam logic [7:0] TRACE_MASK = gf_trace_mask();

  typedef struct packed {
    logic [1:0] kind;
    logic       packet_last;
    logic [7:0] last_position;  // m - 1
    logic       malformed;      // fewer than 5 symbols
    logic [5:0] info_rows;
    logic [3:0] last_count;
    logic [5:0] total_rows;
  } descriptor_t;

  // LOCAL RESET
  // A registered copy of rst_n drives this unit's resets, so the synchronizer has few loads.
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // STAGE 1: KEY EQUATION COEFFICIENTS
  descriptor_t     first_descriptor;
  logic [8:0]      info_symbols;

  always_comb begin
    info_symbols = syndrome_length - 9'd4;
    first_descriptor.kind = syndrome_kind;
    first_descriptor.packet_last = syndrome_packet_last;
    first_descriptor.last_position = 8'(syndrome_length - 9'd1);
    first_descriptor.malformed = syndrome_length < 9'd5;
    first_descriptor.info_rows = 6'((info_symbols + 9'd7) >> 3);
    first_descriptor.last_count = 4'(((info_symbols - 9'd1) & 9'd7) + 9'd1);
    first_descriptor.total_rows = 6'((syndrome_length + 9'd7) >> 3);
    if (first_descriptor.malformed)
      first_descriptor.info_rows = 6'd0;
  end

  logic            stage1_valid;
  descriptor_t     stage1_descriptor;
  logic [3:0][7:0] stage1_syndrome;
  logic [7:0]      stage1_discriminant;   // S1^2 + S0 S2
  logic [7:0]      stage1_sigma1_top;     // S1 S2 + S0 S3
  logic [7:0]      stage1_sigma2_top;     // S1 S3 + S2^2
  logic            stage1_all_zero;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= syndrome_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (syndrome_valid) begin
      stage1_descriptor <= first_descriptor;
      stage1_syndrome <= syndrome;
      stage1_discriminant <= gf_square(syndrome[1]) ^ gf_mul(syndrome[0], syndrome[2]);
      stage1_sigma1_top <= gf_mul(syndrome[1], syndrome[2]) ^ gf_mul(syndrome[0], syndrome[3]);
      stage1_sigma2_top <= gf_mul(syndrome[1], syndrome[3]) ^ gf_square(syndrome[2]);
      stage1_all_zero <= syndrome == '0;
    end
  end

  // STAGE 2: INVERSES
  // A zero discriminant means at most one error, and the one inverse table then serves S0.
  logic            stage2_valid;
  descriptor_t     stage2_descriptor;
  logic [3:0][7:0] stage2_syndrome;
  logic            stage2_double;
  logic            stage2_all_zero;
  logic            stage2_sigma1_zero;
  logic [7:0]      stage2_discriminant;
  logic [7:0]      stage2_sigma1_top;
  logic [7:0]      stage2_inverse;
  logic [7:0]      stage2_sigma1_top_inverse;
  logic [7:0]      stage2_product;        // (S1 S3 + S2^2) times the discriminant
  logic            double_now;

  assign double_now = stage1_discriminant != 8'h00;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_descriptor <= stage1_descriptor;
      stage2_syndrome <= stage1_syndrome;
      stage2_double <= double_now;
      stage2_all_zero <= stage1_all_zero;
      stage2_sigma1_zero <= stage1_sigma1_top == 8'h00;
      stage2_discriminant <= stage1_discriminant;
      stage2_sigma1_top <= stage1_sigma1_top;
      stage2_inverse <= INVERSE[(double_now ? stage1_discriminant : stage1_syndrome[0])*8 +: 8];
      stage2_sigma1_top_inverse <= INVERSE[stage1_sigma1_top*8 +: 8];
      stage2_product <= gf_mul(stage1_sigma2_top, stage1_discriminant);
    end
  end

  // STAGE 3: SIGMA1 AND THE REDUCED QUADRATIC
  // With x = sigma1 z the locator polynomial becomes z^2 + z = sigma2 / sigma1^2.
  logic            stage3_valid;
  descriptor_t     stage3_descriptor;
  logic [3:0][7:0] stage3_syndrome;
  logic            stage3_double;
  logic            stage3_all_zero;
  logic            stage3_sigma1_zero;
  logic [7:0]      stage3_locator;        // sigma1, or S1 / S0 for a single error
  logic [7:0]      stage3_constant;
  logic [7:0]      stage3_sigma1_inverse;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_descriptor <= stage2_descriptor;
      stage3_syndrome <= stage2_syndrome;
      stage3_double <= stage2_double;
      stage3_all_zero <= stage2_all_zero;
      stage3_sigma1_zero <= stage2_sigma1_zero;
      stage3_locator <= gf_mul(stage2_double ? stage2_sigma1_top : stage2_syndrome[1], stage2_inverse);
      stage3_constant <= gf_mul(stage2_product, gf_square(stage2_sigma1_top_inverse));
      stage3_sigma1_inverse <= gf_mul(stage2_discriminant, stage2_sigma1_top_inverse);
    end
  end

  // STAGE 4: ROOTS AND SINGLE-ERROR CHECK
  logic            stage4_valid;
  descriptor_t     stage4_descriptor;
  logic [7:0]      stage4_syndrome0;
  logic [7:0]      stage4_syndrome1;
  logic            stage4_double;
  logic            stage4_all_zero;
  logic            stage4_sigma1_zero;
  logic            stage4_solvable;
  logic            stage4_single_fits;
  logic [7:0]      stage4_root;
  logic [7:0]      stage4_sigma1;
  logic [7:0]      stage4_sigma1_inverse;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      stage4_descriptor <= stage3_descriptor;
      stage4_syndrome0 <= stage3_syndrome[0];
      stage4_syndrome1 <= stage3_syndrome[1];
      stage4_double <= stage3_double;
      stage4_all_zero <= stage3_all_zero;
      stage4_sigma1_zero <= stage3_sigma1_zero;
      stage4_solvable <= ^(stage3_constant & TRACE_MASK) == 1'b0;
      stage4_single_fits <= gf_mul(stage3_syndrome[1], stage3_locator) == stage3_syndrome[2]
                            && gf_mul(stage3_syndrome[2], stage3_locator) == stage3_syndrome[3];
      if (stage3_double)
        stage4_root <= gf_mul(stage3_locator, QUADRATIC[stage3_constant*8 +: 8]);
      else
        stage4_root <= stage3_locator;
      stage4_sigma1 <= stage3_locator;
      stage4_sigma1_inverse <= stage3_sigma1_inverse;
    end
  end

  // STAGE 5: LOGARITHMS
  logic            stage5_valid;
  descriptor_t     stage5_descriptor;
  logic [7:0]      stage5_syndrome0;
  logic            stage5_double;
  logic            stage5_all_zero;
  logic            stage5_sigma1_zero;
  logic            stage5_solvable;
  logic            stage5_single_fits;
  logic            stage5_root1_zero;
  logic            stage5_root2_zero;
  logic [7:0]      stage5_exponent1;
  logic [7:0]      stage5_exponent2;
  logic [7:0]      stage5_numerator;      // S1 + S0 X2
  logic [7:0]      stage5_sigma1_inverse;
  logic [7:0]      other_root;

  assign other_root = stage4_root ^ stage4_sigma1;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      stage5_descriptor <= stage4_descriptor;
      stage5_syndrome0 <= stage4_syndrome0;
      stage5_double <= stage4_double;
      stage5_all_zero <= stage4_all_zero;
      stage5_sigma1_zero <= stage4_sigma1_zero;
      stage5_solvable <= stage4_solvable;
      stage5_single_fits <= stage4_single_fits;
      stage5_root1_zero <= stage4_root == 8'h00;
      stage5_root2_zero <= other_root == 8'h00;
      stage5_exponent1 <= LOGARITHM[stage4_root*8 +: 8];
      stage5_exponent2 <= LOGARITHM[other_root*8 +: 8];
      stage5_numerator <= stage4_syndrome1 ^ gf_mul(stage4_syndrome0, other_root);
      stage5_sigma1_inverse <= stage4_sigma1_inverse;
    end
  end

  // STAGE 6: POSITIONS, VALUES AND VERDICT
  // Locator alpha^e is symbol m-1-e, so it lies inside the codeword when e < m-1. Locator 0 is symbol 0.
  logic            inside1;
  logic            inside2;
  logic [7:0]      position1;
  logic [7:0]      position2;
  logic [7:0]      value1;
  logic            correctable;
  logic [1:0]      errors;

  always_comb begin
    inside1 = stage5_root1_zero || stage5_exponent1 < stage5_descriptor.last_position;
    inside2 = stage5_root2_zero || stage5_exponent2 < stage5_descriptor.last_position;
    position1 = stage5_root1_zero ? 8'd0 : stage5_descriptor.last_position - stage5_exponent1;
    position2 = stage5_root2_zero ? 8'd0 : stage5_descriptor.last_position - stage5_exponent2;
    value1 = stage5_double ? gf_mul(stage5_numerator, stage5_sigma1_inverse) : stage5_syndrome0;

    if (stage5_descriptor.malformed) begin
      correctable = 1'b0;
      errors = 2'd0;
    end else if (stage5_all_zero) begin
      correctable = 1'b1;
      errors = 2'd0;
    end else if (!stage5_double) begin
      correctable = stage5_syndrome0 != 8'h00 && stage5_single_fits && inside1;
      errors = 2'd1;
    end else begin
      correctable = !stage5_sigma1_zero && stage5_solvable && inside1 && inside2;
      errors = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage5_valid) begin
      entry_kind <= stage5_descriptor.kind;
      entry_packet_last <= stage5_descriptor.packet_last;
      entry_bad <= stage5_descriptor.kind == EVENT_ROW && !correctable;
      entry_errors <= (stage5_descriptor.kind == EVENT_ROW && correctable) ? errors : 2'd0;
      entry_position1 <= position1;
      entry_value1 <= value1;
      entry_position2 <= position2;
      entry_value2 <= value1 ^ stage5_syndrome0;
      entry_info_rows <= stage5_descriptor.info_rows;
      entry_last_count <= stage5_descriptor.last_count;
      entry_total_rows <= stage5_descriptor.total_rows;
    end
  end

endmodule
