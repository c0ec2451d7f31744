// ============================================================================
// ical_write_buffer.sv    Frame-store write buffer, sixteen entries
// ============================================================================

module ical_write_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [73:0] push_word,
  input  logic [5:0]  push_bank,
  input  logic [15:0] push_addr,

  input  logic [17:0] busy_ahead,
  output logic        full,
  output logic [4:0]  level,

  output logic [1:0]  drain_valid,
  output logic [11:0] drain_bank,
  output logic [15:0] drain_addr,
  output logic [73:0] drain_word,
  output logic        clock_request
);

  localparam int ENTRIES = 16;
  localparam int HALF    = ENTRIES / 2;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0]      entry_valid;
  logic [36:0]             entry_word [ENTRIES];
  logic [ENTRIES-1:0][5:0] entry_bank;
  logic [7:0]              entry_addr [ENTRIES];

  // Copies of the valid flags and banks for the older-entry map, which reads
  // every other entry. Entries of the upper half read the upper copies.
  logic [ENTRIES-1:0]      valid_lower;
  logic [ENTRIES-1:0]      valid_upper;
  logic [ENTRIES-1:0][5:0] bank_upper;

  // entry_order[i][j], for i < j only, is set when entry i was written first
  logic [ENTRIES-1:0] entry_order [ENTRIES];
  logic [ENTRIES-1:0] older [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = entry_order[i][j];
        end else if (i > j) begin
          older[i][j] = ~entry_order[j][i];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] first_pick;
  logic [ENTRIES-1:0] second_pick;
  logic [5:0]         first_bank;

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------

  // When every entry is valid, a beat can still enter the entry that drains
  // on the same edge, which any eligible entry guarantees.
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] first_free;
  logic               all_valid;

  always_comb begin
    first_free = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        first_free = '0;
        first_free[i] = 1'b1;
      end
    end
  end

  assign all_valid = &entry_valid;
  assign full      = all_valid & ~|eligible;
  assign allocate  = {ENTRIES{push}} & (first_free | ({ENTRIES{all_valid}} & first_pick));

  // --------------------------------------------------------------------------
  // Drain selection
  // --------------------------------------------------------------------------

  // The oldest eligible entry drains first. The second drain is the oldest
  // eligible entry in another bank, which is an entry whose older eligible
  // entries all aim at one bank other than its own. Both are formed in
  // parallel from the older-entry map, which does not depend on busy banks.
  logic [5:0]         older_in_bank [ENTRIES];
  logic [5:0]         older_eligible [ENTRIES];
  logic [ENTRIES-1:0] several_banks;

  logic [5:0]         busy [ENTRIES];

  // Each third of the entries reads its own copy of the busy banks
  for (genvar i = 0; i < ENTRIES; i++) begin : g_busy
    assign busy[i] = busy_ahead[(i * 3 / ENTRIES) * 6 +: 6];
  end

  always_comb begin
    for (int i = 0; i < HALF; i++) begin
      older_in_bank[i] = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        older_in_bank[i] = older_in_bank[i] | (entry_bank[j] & {6{valid_lower[j] & older[j][i]}});
      end
    end
    for (int i = HALF; i < ENTRIES; i++) begin
      older_in_bank[i] = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        older_in_bank[i] = older_in_bank[i] | (bank_upper[j] & {6{valid_upper[j] & older[j][i]}});
      end
    end

    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i]       = entry_valid[i] & |(entry_bank[i] & ~busy[i]);
      older_eligible[i] = older_in_bank[i] & ~busy[i];
      several_banks[i]  = 1'b0;
      for (int b = 0; b < 6; b++) begin
        for (int c = 0; c < 6; c++) begin
          if (c > b) begin
            several_banks[i] = several_banks[i] | (older_eligible[i][b] & older_eligible[i][c]);
          end
        end
      end
      first_pick[i]  = eligible[i] & ~|older_eligible[i];
      second_pick[i] = eligible[i] & |older_eligible[i] & ~several_banks[i] & ~|(older_eligible[i] & entry_bank[i]);
    end
  end

  always_comb begin
    first_bank = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      first_bank = first_bank | (entry_bank[i] & {6{first_pick[i]}});
    end
  end

  // --------------------------------------------------------------------------
  // Drain registers
  // --------------------------------------------------------------------------

  logic [5:0]  second_bank;
  logic [7:0]  first_addr;
  logic [7:0]  second_addr;
  logic [36:0] first_word;
  logic [36:0] second_word;

  always_comb begin
    second_bank = '0;
    first_addr  = '0;
    second_addr = '0;
    first_word  = '0;
    second_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      second_bank = second_bank | (entry_bank[i] & {6{second_pick[i]}});
      first_addr  = first_addr  | (entry_addr[i] & {8{first_pick[i]}});
      second_addr = second_addr | (entry_addr[i] & {8{second_pick[i]}});
      first_word  = first_word  | (entry_word[i] & {37{first_pick[i]}});
      second_word = second_word | (entry_word[i] & {37{second_pick[i]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= '0;
      drain_bank  <= '0;
    end else begin
      drain_valid <= {|second_pick, |first_pick};
      drain_bank  <= {second_bank, first_bank};
    end
  end

  always_ff @(posedge clk) begin
    if (|first_pick) begin
      drain_addr[7:0]  <= first_addr;
      drain_word[36:0] <= first_word;
    end
    if (|second_pick) begin
      drain_addr[15:8]  <= second_addr;
      drain_word[73:37] <= second_word;
    end
  end

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------

  // Occupancy is counted from the entry flags a cycle late, to keep the
  // count off the drain selection path.
  logic [4:0] occupied;

  always_comb begin
    occupied = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      occupied = occupied + 5'(entry_valid[i]);
    end
  end

  logic [ENTRIES-1:0] valid_next;

  assign valid_next = (entry_valid & ~first_pick & ~second_pick) | allocate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else begin
      level <= occupied;
    end
  end

  // Keep holds the copies apart in synthesis
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      valid_lower <= '0;
      valid_upper <= '0;
    end else begin
      entry_valid <= valid_next;
      valid_lower <= valid_next;
      valid_upper <= valid_next;
    end
  end

  // Each half of the entries loads its own copy of the beat word and address
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (allocate[i]) begin
        entry_word[i] <= push_word[(i / HALF) * 37 +: 37];
        entry_addr[i] <= push_addr[(i / HALF) * 8 +: 8];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (allocate[i]) begin
        entry_bank[i] <= push_bank;
        bank_upper[i] <= push_bank;
      end
    end
  end

  // Every other entry is older than the one written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_order[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (j > i) begin
            if (allocate[j]) begin
              entry_order[i][j] <= 1'b1;
            end else if (allocate[i]) begin
              entry_order[i][j] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock request
  // --------------------------------------------------------------------------

  // With no entry and a zero level, only a push changes a register here. The
  // level stays above zero for the edge after the last drain beat.
  assign clock_request = (|entry_valid) | (level != 5'd0);

endmodule
