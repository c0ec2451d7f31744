// ============================================================================
// ical_reduce.sv    Crosstalk sum, corrected intensity and class
// ============================================================================

module ical_reduce #(
  parameter  int REACH = 1,
  localparam int LANES = 6 * REACH - 2
) (
  input  logic                clk,
  // Pulse width and valid are not used here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [37:0]         iss_word,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0]         xtalk_window,
  input  logic [15:0]         bloom_window,
  output logic [16:0]         xtalk_low,
  output logic [16:0]         xtalk_high,
  output logic [16:0]         bloom_low,
  output logic [16:0]         bloom_high,
  input  logic [LANES-1:0]    lane_bloom,
  input  logic [LANES*26-1:0] lane_product,
  output logic [11:0]         intensity_corrected,
  output logic [1:0]          return_class
);

  localparam int SUM_WIDTH = 26 + $clog2(LANES);

  // --------------------------------------------------------------------------
  // Window bounds around the target's range
  // --------------------------------------------------------------------------

  // The bounds are formed once here, so the target range has few loads. The
  // low bounds are offset by 2^16 and never wrap, so a lane compares them
  // with its echo range plus 2^16 and needs no clamp.
  logic [15:0] target_range;

  assign target_range = iss_word[15:0];

  assign xtalk_high = {1'b0, target_range} + {1'b0, xtalk_window};
  assign xtalk_low  = {1'b1, target_range} - {1'b0, xtalk_window};
  assign bloom_high = {1'b0, target_range} + {1'b0, bloom_window};
  assign bloom_low  = {1'b1, target_range} - {1'b0, bloom_window};

  // --------------------------------------------------------------------------
  // Target delay line
  // --------------------------------------------------------------------------

  logic [5:1][11:0] target_intensity;
  logic [5:1]       target_saturated;
  logic [5:2]       bloom_any;

  always_ff @(posedge clk) begin
    target_intensity[1] <= iss_word[27:16];
    target_saturated[1] <= iss_word[36];
    bloom_any[2]        <= |lane_bloom;
    for (int stage = 2; stage <= 5; stage++) begin
      target_intensity[stage] <= target_intensity[stage-1];
      target_saturated[stage] <= target_saturated[stage-1];
    end
    for (int stage = 3; stage <= 5; stage++) begin
      bloom_any[stage] <= bloom_any[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: lane sum in carry-save form
  // --------------------------------------------------------------------------

  logic [LANES*SUM_WIDTH-1:0] lane_rows;
  logic [SUM_WIDTH-1:0]       lane_sum;
  logic [SUM_WIDTH-1:0]       lane_carry;
  logic [SUM_WIDTH-1:0]       lane_sum_s5;
  logic [SUM_WIDTH-1:0]       lane_carry_s5;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_row
    assign lane_rows[lane*SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'(lane_product[lane*26 +: 26]);
  end

  ical_csa_tree #(
    .ROWS  (LANES),
    .WIDTH (SUM_WIDTH)
  ) u_tree (
    .rows  (lane_rows),
    .sum   (lane_sum),
    .carry (lane_carry)
  );

  always_ff @(posedge clk) begin
    lane_sum_s5   <= lane_sum;
    lane_carry_s5 <= lane_carry;
  end

  // --------------------------------------------------------------------------
  // Stage 6: correction and subtraction
  // --------------------------------------------------------------------------

  // Ic and the class leave unregistered, because ical_recal recodes Ic for
  // its Ic x F multiplier before the edge that ends this stage.

  // The division by 4096 drops the low twelve bits of the sum.
  // verilator lint_off UNUSEDSIGNAL
  logic [SUM_WIDTH-1:0]    crosstalk_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [SUM_WIDTH-13:0]   correction;
  logic [SUM_WIDTH-12:0]   difference;
  logic                    corrected;

  assign crosstalk_sum = lane_sum_s5 + lane_carry_s5;
  assign correction    = crosstalk_sum[SUM_WIDTH-1:12];
  assign difference    = (SUM_WIDTH-11)'(target_intensity[5]) - {1'b0, correction};
  assign corrected     = |correction;

  assign intensity_corrected = difference[SUM_WIDTH-12] ? 12'd0 : difference[11:0];
  assign return_class        = target_saturated[5] ? 2'd3
                             : bloom_any[5]        ? 2'd2
                             : corrected           ? 2'd1
                             : 2'd0;

endmodule
