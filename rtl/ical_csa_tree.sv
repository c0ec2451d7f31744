// ============================================================================
// ical_csa_tree.sv    Carry-save adder tree of full-adder rows
// ============================================================================

module ical_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // --------------------------------------------------------------------------
  // Tree shape
  // --------------------------------------------------------------------------

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // --------------------------------------------------------------------------
  // 3:2 compressor levels
  // --------------------------------------------------------------------------

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_input
      for (genvar index = 0; index < ROWS; index++) begin : g_row
        assign row[index] = rows[index*WIDTH +: WIDTH];
      end
    end else begin : g_compress
      localparam int IN_COUNT = rows_after(level - 1);
      localparam int GROUPS   = IN_COUNT / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a        = g_level[level-1].row[3*group];
        assign b        = g_level[level-1].row[3*group+1];
        assign c        = g_level[level-1].row[3*group+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                        | (a[WIDTH-2:0] & c[WIDTH-2:0])
                        | (b[WIDTH-2:0] & c[WIDTH-2:0]);

        assign row[2*group]   = a ^ b ^ c;
        assign row[2*group+1] = {majority, 1'b0};
      end

      for (genvar index = 0; index < IN_COUNT % 3; index++) begin : g_pass
        assign row[2*GROUPS+index] = g_level[level-1].row[3*GROUPS+index];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result pair
  // --------------------------------------------------------------------------

  assign sum = g_level[LEVELS].row[0];

  if (rows_after(LEVELS) > 1) begin : g_carry
    assign carry = g_level[LEVELS].row[1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
