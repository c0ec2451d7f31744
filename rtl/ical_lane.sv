// ============================================================================
// ical_lane.sv    Crosstalk lane for one neighbor channel
// ============================================================================

module ical_lane #(
  parameter int REACH = 1,
  parameter int LANE  = 0
) (
  input  logic         clk,
  // Pulse widths of the neighbors are not used.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [113:0] neighbor_word,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [16:0]  xtalk_low,
  input  logic [16:0]  xtalk_high,
  input  logic [16:0]  bloom_low,
  input  logic [16:0]  bloom_high,
  // Only the kernel of this lane's class is read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0]  kernel_q,
  // verilator lint_on UNUSEDSIGNAL
  output logic         bloom,
  output logic [25:0]  product
);

  // --------------------------------------------------------------------------
  // Kernel class
  // --------------------------------------------------------------------------

  // Lanes 0 to 2R-1 serve column k at -1, +1, -2, +2 and so on. The adjacent
  // columns follow, each with offsets -(R-1) to +(R-1) in ascending order.
  function automatic int kernel_class();
    int offset;
    if (LANE < 2 * REACH) begin
      return (LANE < 2) ? 0 : 1;
    end
    if (LANE < 4 * REACH - 1) begin
      offset = LANE - 2 * REACH - (REACH - 1);
    end else begin
      offset = LANE - (4 * REACH - 1) - (REACH - 1);
    end
    return (offset == 0) ? 2 : 3;
  endfunction

  localparam int KERNEL = kernel_class();

  // --------------------------------------------------------------------------
  // Stage 1: range windows
  // --------------------------------------------------------------------------

  logic [2:0][11:0] masked_intensity;
  logic [2:0]       echo_blooms;

  for (genvar echo = 0; echo < 3; echo++) begin : g_echo
    logic [15:0] echo_range;
    logic [11:0] echo_intensity;
    logic        echo_saturated;
    logic        echo_valid;
    logic        in_xtalk;
    logic        in_bloom;

    assign echo_range     = neighbor_word[echo*38 +: 16];
    assign echo_intensity = neighbor_word[echo*38+16 +: 12];
    assign echo_saturated = neighbor_word[echo*38+36];
    assign echo_valid     = neighbor_word[echo*38+37];

    assign in_xtalk = ({1'b1, echo_range} >= xtalk_low) && ({1'b0, echo_range} <= xtalk_high);
    assign in_bloom = ({1'b1, echo_range} >= bloom_low) && ({1'b0, echo_range} <= bloom_high);

    assign masked_intensity[echo] = (echo_valid && in_xtalk) ? echo_intensity : 12'd0;
    assign echo_blooms[echo]      = echo_valid && echo_saturated && in_bloom;
  end

  logic [2:0][11:0] intensity_s1;
  logic [11:0]      kernel_s1;

  always_ff @(posedge clk) begin
    intensity_s1 <= masked_intensity;
    bloom        <= |echo_blooms;
  end

  // Lanes of one class load the same kernel, and keep holds one register in
  // each lane so that a merged register does not feed every lane's recoder.
  (* keep *)
  always_ff @(posedge clk) begin
    kernel_s1 <= kernel_q[KERNEL*12 +: 12];
  end

  // --------------------------------------------------------------------------
  // Stage 2: in-window sum, recoded kernel
  // --------------------------------------------------------------------------

  logic [13:0] intensity_sum_s2;

  always_ff @(posedge clk) begin
    intensity_sum_s2 <= 14'(intensity_s1[0]) + 14'(intensity_s1[1]) + 14'(intensity_s1[2]);
  end

  // --------------------------------------------------------------------------
  // Stage 3: partial products
  // --------------------------------------------------------------------------

  logic [25:0] partial_sum;
  logic [25:0] partial_carry;
  logic [25:0] partial_sum_s3;
  logic [25:0] partial_carry_s3;

  // The kernel is recoded and registered inside, at the edge that loads the sum.
  ical_booth_rows #(
    .MULTIPLICAND_WIDTH (14),
    .MULTIPLIER_WIDTH   (12),
    .CONTROL_COPIES     (2)
  ) u_multiply (
    .clk          (clk),
    .multiplier   (kernel_s1),
    .sum_in       ('0),
    .carry_in     ('0),
    .multiplicand (intensity_sum_s2),
    .sum          (partial_sum),
    .carry        (partial_carry)
  );

  always_ff @(posedge clk) begin
    partial_sum_s3   <= partial_sum;
    partial_carry_s3 <= partial_carry;
  end

  // --------------------------------------------------------------------------
  // Stage 4: product
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    product <= partial_sum_s3 + partial_carry_s3;
  end

endmodule
