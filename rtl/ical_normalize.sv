// ============================================================================
// ical_normalize.sv    Leading-one detection and radix-8 normalization
// ============================================================================

module ical_normalize #(
  parameter int WIDTH       = 49,
  parameter int SIGNIFICAND = 11
) (
  input  logic [WIDTH-1:0]             value,
  output logic                         nonzero,
  output logic [$clog2(WIDTH)-1:0]     position,
  output logic [SIGNIFICAND-1:0]       significand,
  output logic                         guard,
  output logic                         sticky
);

  // The byte index is three bits wide, so WIDTH must not exceed 64.
  localparam int GROUPS = (WIDTH + 7) / 8;
  localparam int PADDED = 8 * GROUPS;

  // --------------------------------------------------------------------------
  // Leading one, by byte and within each byte
  // --------------------------------------------------------------------------

  logic [PADDED-1:0]   padded;
  logic [GROUPS-1:0]   group_nonzero;
  logic [2:0]          group_position [GROUPS];
  logic [2:0]          leading_group;
  logic [2:0]          leading_position;

  assign padded = PADDED'(value) << (PADDED - WIDTH);

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [7:0] byte_value;

    assign byte_value           = padded[8*group +: 8];
    assign group_nonzero[group] = |byte_value;

    always_comb begin
      group_position[group] = 3'd0;
      for (int bit_index = 1; bit_index < 8; bit_index++) begin
        if (byte_value[bit_index]) begin
          group_position[group] = 3'(bit_index);
        end
      end
    end
  end

  always_comb begin
    leading_group = 3'd0;
    for (int group = 1; group < GROUPS; group++) begin
      if (group_nonzero[group]) begin
        leading_group = 3'(group);
      end
    end
  end

  assign leading_position = group_position[leading_group];
  assign nonzero          = |group_nonzero;
  assign position         = $clog2(WIDTH)'({leading_group, leading_position} - (PADDED - WIDTH));

  // --------------------------------------------------------------------------
  // Shift by bytes, then by bits
  // --------------------------------------------------------------------------

  logic [2:0]        byte_shift;
  logic [2:0]        bit_shift;
  logic [PADDED-1:0] byte_aligned;
  logic [PADDED-1:0] normalized;

  assign byte_shift   = 3'(GROUPS - 1) - leading_group;
  assign bit_shift    = 3'd7 - leading_position;
  assign byte_aligned = padded << {byte_shift, 3'b000};
  assign normalized   = byte_aligned << bit_shift;

  assign significand = normalized[PADDED-1 -: SIGNIFICAND];
  assign guard       = normalized[PADDED-1-SIGNIFICAND];
  assign sticky      = |normalized[PADDED-2-SIGNIFICAND:0];

endmodule
