// ============================================================================
// ical_booth_rows.sv    Radix-4 Booth partial products in carry-save form
// ============================================================================

// The multiplier is recoded and registered here, at the edge that loads the
// parent's multiplicand, so the product follows one cycle later. Each digit
// register has CONTROL_COPIES copies, one for each slice of the row, and the
// parent may pass MULTIPLICAND_COPIES register copies of the multiplicand,
// one for each group of rows, to keep every register within 16 loads. A
// product can be split over two stages, the second taking the first stage's
// pair through sum_in and carry_in.

module ical_booth_rows #(
  parameter int MULTIPLICAND_WIDTH  = 16,
  parameter int MULTIPLIER_WIDTH    = 12,
  parameter int FIRST_DIGIT         = 0,
  parameter int LAST_DIGIT          = MULTIPLIER_WIDTH / 2,
  parameter bit ACCUMULATE          = 1'b0,
  parameter bit SIGN_CONSTANT       = 1'b1,
  parameter int CONTROL_COPIES      = 1,
  parameter int MULTIPLICAND_COPIES = 1,
  parameter int WIDTH               = MULTIPLICAND_WIDTH + MULTIPLIER_WIDTH
) (
  input  logic                                            clk,
  // Digits outside FIRST_DIGIT to LAST_DIGIT leave multiplier bits unread,
  // and a stage without ACCUMULATE leaves sum_in and carry_in open.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [MULTIPLIER_WIDTH-1:0]                     multiplier,
  input  logic [WIDTH-1:0]                                sum_in,
  input  logic [WIDTH-1:0]                                carry_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [MULTIPLICAND_COPIES*MULTIPLICAND_WIDTH-1:0] multiplicand,
  output logic [WIDTH-1:0]                                sum,
  output logic [WIDTH-1:0]                                carry
);

  localparam int MAGNITUDE_WIDTH = MULTIPLICAND_WIDTH + 1;
  localparam int TOP_DIGIT       = MULTIPLIER_WIDTH / 2;
  localparam int DIGITS          = LAST_DIGIT - FIRST_DIGIT + 1;
  localparam int EXTENDED_WIDTH  = 2 * LAST_DIGIT + 3;
  localparam int PLACED_WIDTH    = WIDTH + MAGNITUDE_WIDTH + 2 * LAST_DIGIT + 1;

  // The top digit of an unsigned multiplier is never negative. Any other
  // last digit's negate bit shares the constant row when that position is
  // below the constant's lowest set bit, else it takes a row of its own.
  localparam bit LAST_NEGATE  = (LAST_DIGIT < TOP_DIGIT);
  localparam bit NEGATE_ROW   = LAST_NEGATE && (2 * LAST_DIGIT >= MAGNITUDE_WIDTH + 2 * FIRST_DIGIT);
  localparam bit CONSTANT_ROW = SIGN_CONSTANT || (LAST_NEGATE && !NEGATE_ROW);
  localparam int ROWS         = DIGITS + (CONSTANT_ROW ? 1 : 0) + (NEGATE_ROW ? 1 : 0) + (ACCUMULATE ? 2 : 0);

  // --------------------------------------------------------------------------
  // Sign-extension constant
  // --------------------------------------------------------------------------

  // Each row carries its inverted sign at bit MAGNITUDE_WIDTH, so the sum of
  // -2^(MAGNITUDE_WIDTH + 2i) over the rows restores the sign extension. The
  // stage with SIGN_CONSTANT adds it for its own digits and all above them,
  // and the sum is taken modulo 2^WIDTH.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int digit = FIRST_DIGIT; digit <= TOP_DIGIT; digit++) begin
      if (SIGN_CONSTANT && MAGNITUDE_WIDTH + 2 * digit < WIDTH) begin
        value = value - (WIDTH'(1) << (MAGNITUDE_WIDTH + 2 * digit));
      end
    end
    return value;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_EXTENSION = sign_constant();

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  logic [EXTENDED_WIDTH-1:0]     multiplier_extended;
  // verilator lint_on UNUSEDSIGNAL
  logic [MULTIPLICAND_WIDTH+1:0] multiplicand_extended [MULTIPLICAND_COPIES];

  assign multiplier_extended = EXTENDED_WIDTH'({multiplier, 1'b0});

  for (genvar copy = 0; copy < MULTIPLICAND_COPIES; copy++) begin : g_multiplicand
    assign multiplicand_extended[copy] = {1'b0, multiplicand[copy*MULTIPLICAND_WIDTH +: MULTIPLICAND_WIDTH], 1'b0};
  end

  // --------------------------------------------------------------------------
  // Digit rows
  // --------------------------------------------------------------------------

  logic [ROWS*WIDTH-1:0] rows;
  logic [DIGITS-1:0]     negate;

  for (genvar digit = FIRST_DIGIT; digit <= LAST_DIGIT; digit++) begin : g_digit
    localparam int INDEX = digit - FIRST_DIGIT;
    localparam int GROUP = INDEX * MULTIPLICAND_COPIES / DIGITS;

    // The top digit is 0 or 1 for an even multiplier width and 0 to 2 for
    // an odd one, so it needs fewer registers.
    localparam bit TOP      = (digit == TOP_DIGIT);
    localparam bit HAS_TWO  = !(TOP && (MULTIPLIER_WIDTH % 2 == 0));
    localparam bit HAS_SIGN = !TOP;

    logic [2:0]                  triple;
    logic                        one_next;
    // The top digit leaves these unread.
    // verilator lint_off UNUSEDSIGNAL
    logic                        two_next;
    logic                        negate_next;
    // verilator lint_on UNUSEDSIGNAL
    logic [CONTROL_COPIES-1:0]   select_one;
    logic [CONTROL_COPIES-1:0]   select_two;
    logic [CONTROL_COPIES-1:0]   select_negate;
    logic [MAGNITUDE_WIDTH-1:0]  signed_bits;
    logic [MAGNITUDE_WIDTH:0]    row_bits;
    logic [WIDTH-1:0]            placed;
    logic [WIDTH-1:0]            carry_bit;

    // Recoding
    assign triple      = multiplier_extended[2*digit +: 3];
    assign one_next    = triple[1] ^ triple[0];
    assign two_next    = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign negate_next = triple[2] & ~(triple[1] & triple[0]);

    // Digit registers, one copy for each slice, kept apart in synthesis
    for (genvar copy = 0; copy < CONTROL_COPIES; copy++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk) begin
        select_one[copy] <= one_next;
      end

      if (HAS_TWO) begin : g_two
        (* keep *)
        always_ff @(posedge clk) begin
          select_two[copy] <= two_next;
        end
      end else begin : g_no_two
        assign select_two[copy] = 1'b0;
      end

      if (HAS_SIGN) begin : g_sign
        (* keep *)
        always_ff @(posedge clk) begin
          select_negate[copy] <= negate_next;
        end
      end else begin : g_no_sign
        assign select_negate[copy] = 1'b0;
      end
    end

    assign negate[INDEX] = select_negate[CONTROL_COPIES-1];

    // Signed multiple of the multiplicand, one slice for each copy
    for (genvar bit_index = 0; bit_index < MAGNITUDE_WIDTH; bit_index++) begin : g_bit
      localparam int COPY = bit_index * CONTROL_COPIES / MAGNITUDE_WIDTH;

      assign signed_bits[bit_index] = ((select_one[COPY] & multiplicand_extended[GROUP][bit_index+1])
                                    |  (select_two[COPY] & multiplicand_extended[GROUP][bit_index]))
                                    ^ select_negate[COPY];
    end

    assign row_bits = {~negate[INDEX], signed_bits};
    assign placed   = WIDTH'(PLACED_WIDTH'(row_bits) << (2 * digit));

    // Negate bit of the previous digit, placed in this row's free low bits
    if (INDEX > 0) begin : g_previous_negate
      assign carry_bit = WIDTH'(negate[INDEX-1]) << (2 * digit - 2);
    end else begin : g_no_previous_negate
      assign carry_bit = '0;
    end

    assign rows[INDEX*WIDTH +: WIDTH] = placed | carry_bit;
  end

  // --------------------------------------------------------------------------
  // Constant, last negate bit and accumulated pair
  // --------------------------------------------------------------------------

  if (NEGATE_ROW) begin : g_negate_row
    if (SIGN_CONSTANT) begin : g_constant
      assign rows[DIGITS*WIDTH +: WIDTH] = SIGN_EXTENSION;
    end
    assign rows[(ROWS-1-(ACCUMULATE ? 2 : 0))*WIDTH +: WIDTH] = WIDTH'(negate[DIGITS-1]) << (2 * LAST_DIGIT);
  end else if (CONSTANT_ROW && LAST_NEGATE) begin : g_shared_row
    assign rows[DIGITS*WIDTH +: WIDTH] = SIGN_EXTENSION | (WIDTH'(negate[DIGITS-1]) << (2 * LAST_DIGIT));
  end else if (CONSTANT_ROW) begin : g_constant_row
    assign rows[DIGITS*WIDTH +: WIDTH] = SIGN_EXTENSION;
  end

  if (ACCUMULATE) begin : g_accumulate
    assign rows[(ROWS-2)*WIDTH +: WIDTH] = sum_in;
    assign rows[(ROWS-1)*WIDTH +: WIDTH] = carry_in;
  end

  // --------------------------------------------------------------------------
  // Reduction
  // --------------------------------------------------------------------------

  ical_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
