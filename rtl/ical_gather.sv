// ============================================================================
// ical_gather.sv    Pass read schedule, sliding window and issue
// ============================================================================

module ical_gather #(
  parameter  int REACH = 1,
  localparam int LANES = 6 * REACH - 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   pass_start,
  input  logic [1:0]             pass_slot,
  input  logic                   pass_target_real,
  input  logic                   pass_prev_valid,
  input  logic                   pass_next_valid,
  input  logic                   pass_frame,
  input  logic                   pass_page,

  output logic [17:0]            busy_ahead,
  output logic                   rq_group,
  output logic                   rq_target_read,
  output logic [2:0]             rq_target_bank,
  output logic [7:0]             rq_target_addr,
  output logic                   rq_adjacent_read,
  output logic                   rq_adjacent_write,
  output logic [7:0]             rq_adjacent_addr,
  input  logic [227:0]           capture_word,

  output logic                   iss_valid,
  output logic [37:0]            iss_word,
  output logic [63:0]            iss_width_select,
  output logic [6:0]             iss_channel,
  output logic [1:0]             iss_echo,
  output logic                   iss_first,
  output logic                   iss_frame,
  output logic [LANES*114-1:0]   nb_word,

  output logic                   pipe_read,
  output logic [6:0]             pipe_channel,
  output logic                   pipe_page
);

  localparam int         SIDE      = 2 * REACH + 1;
  localparam int         ADJACENT  = 2 * REACH - 1;
  localparam logic [7:0] LAST_STEP = 8'(128 + REACH);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [2:0] rotate_up(input logic [2:0] value);
    return {value[1:0], value[2]};
  endfunction

  function automatic logic [2:0] rotate_down(input logic [2:0] value);
    return {value[0], value[2:1]};
  endfunction

  function automatic logic [37:0] bank_word(input logic [227:0] words, input logic group, input logic [2:0] index);
    logic [37:0] word;
    word = '0;
    for (int i = 0; i < 3; i++) begin
      word = word | ({38{index[i] & ~group}} & words[i*38 +: 38]);
      word = word | ({38{index[i] & group}} & words[(i+3)*38 +: 38]);
    end
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Read schedule
  // --------------------------------------------------------------------------

  // These registers describe the access two edges ahead. A pass's first
  // access is decoded from the idle values while pass_start is high, one
  // cycle before the gated clock delivers its first edge. The tracker holds
  // the pass parameters until the next trigger, which comes on the edge that
  // decodes the next pass's first access at the earliest.
  logic       read_active;
  logic [7:0] read_step;
  logic [1:0] read_echo;
  logic [2:0] read_bank;
  logic [2:0] read_phase;

  logic       go;
  logic       last;
  logic       adjacent_half;
  logic [6:0] adjacent_channel;
  logic       target_read;
  logic       adjacent_access;

  assign go               = read_active | pass_start;
  assign last             = (read_step == LAST_STEP) & (read_echo == 2'd2);
  assign target_read      = go & (read_step < 8'd128);
  assign adjacent_access  = go & (read_step != 8'd0) & (read_step <= 8'd128);
  assign adjacent_channel = read_step[6:0] - 7'd1;

  // Upper bit of slot k+1 in cycle 1, of slot k-1 otherwise
  assign adjacent_half = (read_echo == 2'd1) ? (pass_slot[1] ^ pass_slot[0]) : (pass_slot[1] ^ ~pass_slot[0]);

  // --------------------------------------------------------------------------
  // Busy banks for the write buffer
  // --------------------------------------------------------------------------

  // The write buffer chooses its drains a cycle before they reach the pins,
  // so it is told the banks of the access after next from a register. The
  // pass's first access is known only from pass_start in that cycle.
  logic            next_active;
  logic [7:0]      next_step;
  logic [1:0]      next_echo;
  logic [2:0]      next_bank;
  logic [2:0]      next_phase;
  logic [5:0]      busy_next;
  logic [2:0][5:0] busy_registered;
  logic [5:0]      busy_first;

  always_comb begin
    next_active = go & ~last;
    next_step   = read_step;
    next_echo   = read_echo;
    next_bank   = read_bank;
    next_phase  = read_phase;
    if (last) begin
      next_step  = '0;
      next_echo  = '0;
      next_bank  = 3'b001;
      next_phase = 3'b001;
    end else if (read_echo == 2'd2) begin
      next_step  = read_step + 8'd1;
      next_echo  = '0;
      next_bank  = rotate_down(read_bank);
      next_phase = rotate_up(read_phase);
    end else begin
      next_echo  = read_echo + 2'd1;
      next_bank  = rotate_up(read_bank);
    end
  end

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      if (pass_slot[0] == (b >= 3)) begin
        busy_next[b] = next_active & (next_step < 8'd128) & next_bank[b % 3];
      end else begin
        busy_next[b] = next_active & (next_step != 8'd0) & (next_step <= 8'd128);
      end
    end
  end

  // One copy for each third of the write buffer's entries
  assign busy_first = pass_slot[0] ? 6'b001000 : 6'b000001;

  for (genvar copy = 0; copy < 3; copy++) begin : g_busy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_registered[copy] <= '0;
      end else begin
        busy_registered[copy] <= busy_next;
      end
    end

    assign busy_ahead[copy*6 +: 6] = busy_registered[copy] | ({6{pass_start}} & busy_first);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_step   <= '0;
      read_echo   <= '0;
      read_bank   <= 3'b001;
      read_phase  <= 3'b001;
    end else if (go) begin
      read_active <= next_active;
      read_step   <= next_step;
      read_echo   <= next_echo;
      read_bank   <= next_bank;
      read_phase  <= next_phase;
    end
  end

  // --------------------------------------------------------------------------
  // Frame-store requests and window control
  // --------------------------------------------------------------------------

  // Registered one edge ahead of the access that they describe; the window
  // acts on the same edge as the access.
  logic       window_go;
  logic       window_first;
  logic [7:0] window_step;
  logic [1:0] window_echo;
  logic [2:0] window_phase;
  logic       window_real;
  logic       window_prev;
  logic       window_next;
  logic       window_frame;
  logic       window_page;
  logic       load_target;
  logic       load_next;
  logic       issue_step;
  logic       table_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_target_read    <= 1'b0;
      rq_target_bank    <= '0;
      rq_target_addr    <= '0;
      rq_adjacent_read  <= 1'b0;
      rq_adjacent_write <= 1'b0;
      rq_adjacent_addr  <= '0;
      window_go         <= 1'b0;
      window_first      <= 1'b0;
      window_step       <= '0;
      window_echo       <= '0;
      window_phase      <= 3'b001;
      window_real       <= 1'b0;
      window_prev       <= 1'b0;
      window_next       <= 1'b0;
      window_frame      <= 1'b0;
      window_page       <= 1'b0;
      load_target       <= 1'b0;
      load_next         <= 1'b0;
      issue_step        <= 1'b0;
      table_step        <= 1'b0;
    end else begin
      rq_target_read    <= target_read;
      rq_target_bank    <= read_bank;
      rq_target_addr    <= {pass_slot[1], read_step[6:0]};
      rq_adjacent_read  <= adjacent_access & (read_echo != 2'd2);
      rq_adjacent_write <= adjacent_access & (read_echo == 2'd2);
      rq_adjacent_addr  <= {adjacent_half, adjacent_channel};
      window_go         <= go;
      window_first      <= go & ~read_active;
      window_step       <= read_step;
      window_echo       <= read_echo;
      window_phase      <= read_phase;
      load_target       <= (read_step >= 8'd1) & (read_step <= 8'd128);
      load_next         <= (read_step >= 8'd2) & (read_step <= 8'd129);
      issue_step        <= (read_step >= 8'(REACH + 1)) & (read_step <= LAST_STEP);
      table_step        <= (read_step >= 8'(REACH)) & (read_step <= 8'(127 + REACH));
      if (go & ~read_active) begin
        window_real  <= pass_target_real;
        window_prev  <= pass_prev_valid;
        window_next  <= pass_next_valid;
        window_frame <= pass_frame;
        window_page  <= pass_page;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sliding windows
  // --------------------------------------------------------------------------

  // Index d holds offset d - REACH in the target column and d - (REACH - 1)
  // in the adjacent columns. The stage holds column k-1's newest channel,
  // which is captured two cycles before the shift.
  logic [36:0] side_data  [SIDE][3];
  logic [2:0]  side_valid [SIDE];
  logic [36:0] prev_data  [ADJACENT][3];
  logic [2:0]  prev_valid [ADJACENT];
  logic [36:0] next_data  [ADJACENT][3];
  logic [2:0]  next_valid [ADJACENT];
  logic [36:0] stage_data [3];
  logic [2:0]  stage_valid;

  logic       shift;
  logic       load_echo2;
  logic       load_stage;
  logic       target_group;
  logic       window_group;
  logic [2:0] phase_down;
  logic [2:0] phase_up;

  assign shift        = window_go & (window_echo == 2'd0);
  assign load_echo2   = window_go & (window_echo == 2'd1);
  assign load_stage   = window_go & (window_echo == 2'd2);
  assign target_group = window_group;
  assign phase_down   = rotate_down(window_phase);
  assign phase_up     = rotate_up(window_phase);

  // The window reads the capture word through its own copy of rq_group,
  // which also drives the frame store
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_group     <= 1'b0;
      window_group <= 1'b0;
    end else begin
      rq_group     <= pass_slot[0];
      window_group <= pass_slot[0];
    end
  end

  logic [37:0] side_in  [3];
  logic [37:0] next_in  [3];
  logic [37:0] stage_in [3];

  assign side_in[0]  = bank_word(capture_word, target_group, phase_down);
  assign side_in[1]  = bank_word(capture_word, target_group, window_phase);
  assign side_in[2]  = bank_word(capture_word, target_group, phase_up);
  assign next_in[0]  = bank_word(capture_word, ~target_group, phase_up);
  assign next_in[1]  = bank_word(capture_word, ~target_group, phase_down);
  assign next_in[2]  = bank_word(capture_word, ~target_group, window_phase);
  assign stage_in[0] = bank_word(capture_word, ~target_group, phase_down);
  assign stage_in[1] = bank_word(capture_word, ~target_group, window_phase);
  assign stage_in[2] = bank_word(capture_word, ~target_group, phase_up);

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int e = 0; e < 3; e++) begin
        for (int d = 0; d < SIDE - 1; d++) begin
          side_data[d][e] <= side_data[d+1][e];
        end
        for (int o = 0; o < ADJACENT - 1; o++) begin
          prev_data[o][e] <= prev_data[o+1][e];
          next_data[o][e] <= next_data[o+1][e];
        end
        prev_data[ADJACENT-1][e] <= stage_data[e];
        next_data[ADJACENT-1][e] <= next_in[e][36:0];
      end
      side_data[SIDE-1][0] <= side_in[0][36:0];
      side_data[SIDE-1][1] <= side_in[1][36:0];
    end

    if (load_echo2) begin
      side_data[SIDE-1][2] <= side_in[2][36:0];
    end

    if (load_stage) begin
      for (int e = 0; e < 3; e++) begin
        stage_data[e] <= stage_in[e][36:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < SIDE; d++) begin
        side_valid[d] <= '0;
      end
      for (int o = 0; o < ADJACENT; o++) begin
        prev_valid[o] <= '0;
        next_valid[o] <= '0;
      end
      stage_valid <= '0;
    end else begin
      if (shift) begin
        for (int d = 0; d < SIDE - 1; d++) begin
          side_valid[d] <= side_valid[d+1] & {3{~window_first}};
        end
        side_valid[SIDE-1][0] <= side_in[0][37] & load_target & window_real;
        side_valid[SIDE-1][1] <= side_in[1][37] & load_target & window_real;

        for (int o = 0; o < ADJACENT - 1; o++) begin
          prev_valid[o] <= prev_valid[o+1] & {3{~window_first}};
          next_valid[o] <= next_valid[o+1] & {3{~window_first}};
        end
        prev_valid[ADJACENT-1] <= stage_valid & {3{~window_first}};
        for (int e = 0; e < 3; e++) begin
          next_valid[ADJACENT-1][e] <= next_in[e][37] & load_next & window_next;
        end
      end

      if (load_echo2) begin
        side_valid[SIDE-1][2] <= side_in[2][37] & load_target & window_real;
      end

      if (load_stage) begin
        for (int e = 0; e < 3; e++) begin
          stage_valid[e] <= stage_in[e][37] & load_target & window_prev;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Newest target channel, echo 2
  // --------------------------------------------------------------------------

  // Echo 2 of channel c+REACH is captured on the issue edge of (c,0), so in
  // that cycle its lane takes the capture flop directly.
  localparam int BYPASS_COPIES = 7;

  logic [BYPASS_COPIES-1:0] bypass;
  logic                     bypass_group;
  logic [2:0]               bypass_index;
  logic                     bypass_enable;
  logic [37:0]              bypass_in;
  logic [37:0]              bypass_word;
  logic [37:0]              window_word;
  logic [37:0]              newest_echo2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_group  <= 1'b0;
      bypass_index  <= '0;
      bypass_enable <= 1'b0;
    end else begin
      if (shift) begin
        bypass_group  <= target_group;
        bypass_index  <= phase_up;
        bypass_enable <= load_target & window_real;
      end
    end
  end

  // One select register for each six bits of the lane word
  for (genvar copy = 0; copy < BYPASS_COPIES; copy++) begin : g_bypass
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bypass[copy] <= 1'b0;
      end else begin
        bypass[copy] <= shift;
      end
    end
  end

  assign bypass_in   = bank_word(capture_word, bypass_group, bypass_index);
  assign bypass_word = {bypass_in[37] & bypass_enable, bypass_in[36:0]};
  assign window_word = {side_valid[SIDE-1][2], side_data[SIDE-1][2]};

  always_comb begin
    for (int b = 0; b < 38; b++) begin
      newest_echo2[b] = bypass[b * BYPASS_COPIES / 38] ? bypass_word[b] : window_word[b];
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  logic        issue;
  logic        seen;
  logic        iss_page;
  logic [37:0] target_word;

  assign issue = window_go & issue_step;

  // On the shift edge the target is still one place up
  always_comb begin
    if (window_echo == 2'd0) begin
      target_word = {side_valid[REACH+1][0], side_data[REACH+1][0]};
    end else begin
      target_word = {side_valid[REACH][window_echo], side_data[REACH][window_echo]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iss_valid   <= 1'b0;
      iss_first   <= 1'b0;
      iss_frame   <= 1'b0;
      iss_page    <= 1'b0;
      iss_channel <= '0;
      iss_echo    <= '0;
      seen        <= 1'b0;
    end else begin
      iss_valid <= issue;
      iss_first <= issue & target_word[37] & ~seen;
      if (window_first) begin
        seen      <= 1'b0;
        iss_frame <= window_frame;
        iss_page  <= window_page;
      end else if (issue & target_word[37]) begin
        seen <= 1'b1;
      end
      if (issue) begin
        iss_channel <= 7'(window_step - 8'(REACH + 1));
        iss_echo    <= window_echo;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      iss_word <= target_word;
    end
  end

  // The pulse-width entry of the issued word, one-hot over page and width
  // div 8, follows iss_page and iss_word edge for edge. It is decoded from
  // their next values, so the table is read through one AND-OR level.
  logic       width_page;
  logic [4:0] width_index;

  assign width_page  = window_first ? window_page : iss_page;
  assign width_index = issue ? target_word[35:31] : iss_word[35:31];

  always_ff @(posedge clk) begin
    iss_width_select <= 64'd1 << {width_page, width_index};
  end

  // --------------------------------------------------------------------------
  // Neighbor lanes
  // --------------------------------------------------------------------------

  always_comb begin
    for (int d = 1; d <= REACH; d++) begin
      for (int e = 0; e < 3; e++) begin
        nb_word[((2*(d-1))*3 + e)*38 +: 38] = {side_valid[REACH-d][e], side_data[REACH-d][e]};
        nb_word[((2*(d-1)+1)*3 + e)*38 +: 38] = {side_valid[REACH+d][e], side_data[REACH+d][e]};
      end
    end
    nb_word[((2*REACH-1)*3 + 2)*38 +: 38] = newest_echo2;

    for (int o = 0; o < ADJACENT; o++) begin
      for (int e = 0; e < 3; e++) begin
        nb_word[((2*REACH+o)*3 + e)*38 +: 38] = {prev_valid[o][e], prev_data[o][e]};
        nb_word[((4*REACH-1+o)*3 + e)*38 +: 38] = {next_valid[o][e], next_data[o][e]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table reads
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_read    <= 1'b0;
      pipe_channel <= '0;
      pipe_page    <= 1'b0;
    end else begin
      pipe_read <= shift & table_step;
      if (shift & table_step) begin
        pipe_channel <= 7'(window_step - 8'(REACH));
        pipe_page    <= window_page;
      end
    end
  end

endmodule
