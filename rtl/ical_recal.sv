// ============================================================================
// ical_recal.sv    Range, gain and pulse-width scaling into binary16
// ============================================================================

module ical_recal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        iss_valid,
  // Intensity and saturated are taken by the reduction.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [37:0] iss_word,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [6:0]  iss_channel,
  input  logic [1:0]  iss_echo,
  input  logic        iss_first,
  input  logic        iss_frame,
  input  logic [31:0] gain_q,
  input  logic [11:0] pw_q,
  input  logic [5:0]  out_exponent,
  input  logic [11:0] intensity_corrected,
  input  logic [1:0]  return_class,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        ev_beat_out
);

  // Each Booth multiplier is recoded and registered inside ical_booth_rows,
  // at the edge that loads its multiplicand here.

  // --------------------------------------------------------------------------
  // Beat fields and valid pipeline
  // --------------------------------------------------------------------------

  logic [9:1][10:0] tag;
  logic [9:1]       valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 9; stage++) begin
        valid[stage] <= 1'b0;
      end
    end else begin
      valid[1] <= iss_valid && iss_word[37];
      for (int stage = 2; stage <= 9; stage++) begin
        valid[stage] <= valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag[1] <= {iss_first && iss_frame, iss_first, iss_echo, iss_channel};
    for (int stage = 2; stage <= 9; stage++) begin
      tag[stage] <= tag[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: operands
  // --------------------------------------------------------------------------

  logic [15:0] target_range_s1;
  logic [15:0] range_offset_s1;
  logic [15:0] gain_s1;
  logic [11:0] pulse_width_s1;

  // The pulse-width word is registered before its Booth recoding, because
  // the table's 768 flops spread over the die and its read takes the cycle
  always_ff @(posedge clk) begin
    target_range_s1 <= iss_word[15:0];
    range_offset_s1 <= gain_q[31:16];
    gain_s1         <= gain_q[15:0];
    pulse_width_s1  <= pw_q;
  end

  // --------------------------------------------------------------------------
  // Stage 2: corrected range, recoded P
  // --------------------------------------------------------------------------

  logic [17:0]      offset_range;
  logic [15:0]      corrected_range;
  logic [9:2][15:0] range_corrected;
  logic [15:7]      square_high_multiplier_s2;
  logic [15:0]      gain_s2;

  assign offset_range    = {2'b00, target_range_s1} + {{2{range_offset_s1[15]}}, range_offset_s1};
  assign corrected_range = offset_range[17] ? 16'h0000
                         : offset_range[16] ? 16'hFFFF
                         : offset_range[15:0];

  // The digit registers of R2 and bit 0 of R2 load the same bits as this
  // line, and keep stops synthesis from merging them into one register.
  (* keep *)
  always_ff @(posedge clk) begin
    range_corrected[2] <= corrected_range;
    for (int stage = 3; stage <= 9; stage++) begin
      range_corrected[stage] <= range_corrected[stage-1];
    end
  end

  // The high digits of R2 are recoded from a register of their own, because
  // the corrected range register already feeds the low digits' rows.
  (* keep *)
  always_ff @(posedge clk) begin
    square_high_multiplier_s2 <= corrected_range[15:7];
  end

  always_ff @(posedge clk) begin
    gain_s2 <= gain_s1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: partial products of G x P, low digits of R2
  // --------------------------------------------------------------------------

  // Digits 0 to 3 settle bits 7:0 of R2, which are added here.
  logic [27:0] gain_sum;
  logic [27:0] gain_carry;
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] gain_low;
  // verilator lint_on UNUSEDSIGNAL
  logic [27:11] gain_sum_s3;
  logic [27:11] gain_carry_s3;
  logic         gain_low_carry_s3;
  logic [31:0]  square_sum;
  logic [31:0]  square_carry;
  logic [8:0]   square_low;
  logic [31:8]  square_sum_s3;
  logic [31:8]  square_carry_s3;
  logic [8:0]   square_low_s3;

  ical_booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (12),
    .CONTROL_COPIES     (2)
  ) u_gain_multiply (
    .clk          (clk),
    .multiplier   (pulse_width_s1),
    .sum_in       ('0),
    .carry_in     ('0),
    .multiplicand (gain_s2),
    .sum          (gain_sum),
    .carry        (gain_carry)
  );

  // The bits below 2^11 are truncated, so only their carry is kept.
  assign gain_low = {1'b0, gain_sum[10:0]} + {1'b0, gain_carry[10:0]};

  ical_booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (16),
    .FIRST_DIGIT        (0),
    .LAST_DIGIT         (3),
    .CONTROL_COPIES     (3)
  ) u_square_low (
    .clk          (clk),
    .multiplier   (corrected_range),
    .sum_in       ('0),
    .carry_in     ('0),
    .multiplicand (range_corrected[2]),
    .sum          (square_sum),
    .carry        (square_carry)
  );

  assign square_low = {1'b0, square_sum[7:0]} + {1'b0, square_carry[7:0]};

  always_ff @(posedge clk) begin
    gain_sum_s3       <= gain_sum[27:11];
    gain_carry_s3     <= gain_carry[27:11];
    gain_low_carry_s3 <= gain_low[11];
    square_sum_s3     <= square_sum[31:8];
    square_carry_s3   <= square_carry[31:8];
    square_low_s3     <= square_low;
  end

  // --------------------------------------------------------------------------
  // Stage 4: high digits of R2
  // --------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]      square_sum_final;
  logic [31:0]      square_carry_final;
  logic [24:0]      square_high;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0][31:0] range_square_s4;
  // verilator lint_off UNUSEDSIGNAL
  logic [17:0]      scale_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [16:0]      scale;
  logic [16:13]     scale_high_s4;

  // GP goes straight into F's digit recoding, which registers it at the edge
  // that loads R2
  assign scale_sum = {gain_sum_s3, 1'b1} + {gain_carry_s3, gain_low_carry_s3};
  assign scale     = scale_sum[17:1];

  ical_booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (16),
    .FIRST_DIGIT        (4),
    .LAST_DIGIT         (8),
    .ACCUMULATE         (1'b1),
    .SIGN_CONSTANT      (1'b0),
    .CONTROL_COPIES     (6)
  ) u_square_high (
    .clk          (clk),
    .multiplier   ({square_high_multiplier_s2, 7'd0}),
    .sum_in       ({square_sum_s3, 8'd0}),
    .carry_in     ({square_carry_s3, 8'd0}),
    .multiplicand (range_corrected[3]),
    .sum          (square_sum_final),
    .carry        (square_carry_final)
  );

  assign square_high = {square_sum_final[31:8], 1'b1} + {square_carry_final[31:8], square_low_s3[8]};

  // R2 is held in two copies, one for each group of F's low rows.
  for (genvar copy = 0; copy < 2; copy++) begin : g_square_copy
    (* keep *)
    always_ff @(posedge clk) begin
      range_square_s4[copy] <= {square_high[24:1], square_low_s3[7:0]};
    end
  end

  always_ff @(posedge clk) begin
    scale_high_s4 <= scale[16:13];
  end

  // --------------------------------------------------------------------------
  // Stage 5: low digits of F
  // --------------------------------------------------------------------------

  // Digits 0 to 6 settle bits 13:0 of the product. F drops bits 11:0, so
  // bits 13:12 and the carry out of bit 13 are kept, and the last stage
  // adds bits 48:14.
  logic [48:0]  factor_sum;
  logic [48:0]  factor_carry;
  // verilator lint_off UNUSEDSIGNAL
  logic [14:0]  factor_low;
  // verilator lint_on UNUSEDSIGNAL
  logic [48:14] factor_sum_s5;
  logic [48:14] factor_carry_s5;
  logic [14:12] factor_low_s5;
  logic [31:0]  range_square_s5;

  ical_booth_rows #(
    .MULTIPLICAND_WIDTH  (32),
    .MULTIPLIER_WIDTH    (17),
    .FIRST_DIGIT         (0),
    .LAST_DIGIT          (6),
    .CONTROL_COPIES      (4),
    .MULTIPLICAND_COPIES (2)
  ) u_factor_low (
    .clk          (clk),
    .multiplier   (scale),
    .sum_in       ('0),
    .carry_in     ('0),
    .multiplicand (range_square_s4),
    .sum          (factor_sum),
    .carry        (factor_carry)
  );

  assign factor_low = {1'b0, factor_sum[13:0]} + {1'b0, factor_carry[13:0]};

  always_ff @(posedge clk) begin
    factor_sum_s5   <= factor_sum[48:14];
    factor_carry_s5 <= factor_carry[48:14];
    factor_low_s5   <= factor_low[14:12];
    range_square_s5 <= range_square_s4[1];
  end

  // --------------------------------------------------------------------------
  // Stage 6: high digits of F
  // --------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  logic [48:0]      factor_sum_final;
  logic [48:0]      factor_carry_final;
  logic [35:0]      factor_high;
  // verilator lint_on UNUSEDSIGNAL
  logic [36:0]      factor_s6;
  logic [9:6][1:0]  return_class_pipe;

  ical_booth_rows #(
    .MULTIPLICAND_WIDTH (32),
    .MULTIPLIER_WIDTH   (17),
    .FIRST_DIGIT        (7),
    .LAST_DIGIT         (8),
    .ACCUMULATE         (1'b1),
    .SIGN_CONSTANT      (1'b0),
    .CONTROL_COPIES     (4)
  ) u_factor_high (
    .clk          (clk),
    .multiplier   ({scale_high_s4, 13'd0}),
    .sum_in       ({factor_sum_s5, 14'd0}),
    .carry_in     ({factor_carry_s5, 14'd0}),
    .multiplicand (range_square_s5),
    .sum          (factor_sum_final),
    .carry        (factor_carry_final)
  );

  // The low bit pair adds the carry out of bit 13.
  assign factor_high = {factor_sum_final[48:14], 1'b1} + {factor_carry_final[48:14], factor_low_s5[14]};

  always_ff @(posedge clk) begin
    factor_s6            <= {factor_high[35:1], factor_low_s5[13:12]};
    return_class_pipe[6] <= return_class;
  end

  // --------------------------------------------------------------------------
  // Stage 7: partial products of Q, low half added
  // --------------------------------------------------------------------------

  logic [48:0]  scaled_sum;
  logic [48:0]  scaled_carry;
  logic [24:0]  scaled_low;
  logic [48:24] scaled_sum_s7;
  logic [48:24] scaled_carry_s7;
  logic [24:0]  scaled_low_s7;

  ical_booth_rows #(
    .MULTIPLICAND_WIDTH (37),
    .MULTIPLIER_WIDTH   (12),
    .CONTROL_COPIES     (8)
  ) u_scale_multiply (
    .clk          (clk),
    .multiplier   (intensity_corrected),
    .sum_in       ('0),
    .carry_in     ('0),
    .multiplicand (factor_s6),
    .sum          (scaled_sum),
    .carry        (scaled_carry)
  );

  assign scaled_low = {1'b0, scaled_sum[23:0]} + {1'b0, scaled_carry[23:0]};

  always_ff @(posedge clk) begin
    scaled_sum_s7        <= scaled_sum[48:24];
    scaled_carry_s7      <= scaled_carry[48:24];
    scaled_low_s7        <= scaled_low;
    return_class_pipe[7] <= return_class_pipe[6];
    return_class_pipe[8] <= return_class_pipe[7];
    return_class_pipe[9] <= return_class_pipe[8];
  end

  // --------------------------------------------------------------------------
  // Stage 8: Q
  // --------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  logic [25:0] scaled_high;
  // verilator lint_on UNUSEDSIGNAL
  logic [48:0] scaled_s8;

  assign scaled_high = {scaled_sum_s7, 1'b1} + {scaled_carry_s7, scaled_low_s7[24]};

  always_ff @(posedge clk) begin
    scaled_s8 <= {scaled_high[25:1], scaled_low_s7[23:0]};
  end

  // --------------------------------------------------------------------------
  // Stage 9: leading one and normalization
  // --------------------------------------------------------------------------

  logic        nonzero;
  logic [5:0]  position;
  logic [10:0] significand;
  logic        guard;
  logic        sticky;
  logic        nonzero_s9;
  logic [10:0] significand_s9;
  logic        guard_s9;
  logic        sticky_s9;
  logic [7:0]  exponent_s9;

  ical_normalize #(
    .WIDTH       (49),
    .SIGNIFICAND (11)
  ) u_normalize (
    .value       (scaled_s8),
    .nonzero     (nonzero),
    .position    (position),
    .significand (significand),
    .guard       (guard),
    .sticky      (sticky)
  );

  always_ff @(posedge clk) begin
    nonzero_s9     <= nonzero;
    significand_s9 <= significand;
    guard_s9       <= guard;
    sticky_s9      <= sticky;
    exponent_s9    <= 8'(position) - 8'(out_exponent) + 8'd15;
  end

  // --------------------------------------------------------------------------
  // Stage 10: rounding, range limits and packing
  // --------------------------------------------------------------------------

  logic        round_up;
  // Bit 10 is the hidden leading one.
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] rounded;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]  biased_exponent;
  logic        flush;
  logic        saturate;
  logic [15:0] reflectivity;
  logic [44:0] beat;

  assign round_up        = guard_s9 && (sticky_s9 || significand_s9[0]);
  assign rounded         = {1'b0, significand_s9} + 12'(round_up);
  assign biased_exponent = exponent_s9 + 8'(rounded[11]);

  assign flush    = !nonzero_s9 || biased_exponent[7] || (biased_exponent == 8'd0);
  assign saturate = (biased_exponent >= 8'd31);

  // The fraction is rounded[9:0] also when rounding carries out, because
  // 2048 leaves those bits zero.
  assign reflectivity = flush    ? 16'h0000
                      : saturate ? 16'h7BFF
                      : {1'b0, biased_exponent[4:0], rounded[9:0]};

  assign beat = {tag[9], return_class_pipe[9], reflectivity, range_corrected[9]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= valid[9];
      out_data  <= {19'd0, beat};
    end
  end

  assign ev_beat_out = out_valid;

endmodule
