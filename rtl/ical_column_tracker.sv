// ============================================================================
// ical_column_tracker.sv    Beat checks, column sequence, flush and pages
// ============================================================================

module ical_column_tracker #(
  parameter int REACH = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  // Copies of beat_valid: bit 0 clears quiet[9:0], bit 1 quiet[19:10]
  input  logic [1:0]  quiet_clear,
  input  logic [6:0]  beat_channel,
  input  logic [1:0]  beat_echo,
  input  logic        beat_column,
  input  logic        beat_frame,
  input  logic        beat_empty,
  input  logic        scrubbing,
  input  logic        buffer_full,
  input  logic [19:0] flush_time,
  input  logic        swap_request,

  output logic        store,
  output logic [5:0]  store_bank,
  output logic [7:0]  store_addr,

  output logic        pass_start,
  output logic [1:0]  pass_slot,
  output logic        pass_target_real,
  output logic        pass_prev_valid,
  output logic        pass_next_valid,
  output logic        pass_frame,
  output logic        pass_page,
  output logic        pipe_clock_en,

  output logic        ev_column,
  output logic        ev_stored,
  output logic        ev_drop_protocol,
  output logic        ev_drop_overflow,
  output logic        ev_drop_reset,
  output logic        ev_early,
  output logic        ev_flush,
  output logic        st_flush,
  output logic        st_pass,
  output logic        st_column_open,
  output logic        page_active,
  output logic        page_pending,
  output logic        clock_request
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // Timer values count edges from the trigger register, two before the
  // pass's first read. The last read of a pass is 383 edges after its first,
  // its output beat 3*(REACH+1) + 10 edges later, and the pipe clock runs
  // two edges beyond that.
  localparam int          PASS_CYCLES = 3 * (128 + REACH + 1);
  localparam int          PASS_END    = PASS_CYCLES + 2;
  localparam int          PIPE_END    = 383 + 3 * (REACH + 1) + 10 + 2 + 2;
  localparam logic [8:0]  MIN_PERIOD  = 9'd420;
  localparam logic [8:0]  FLUSH_STEP  = 9'(PASS_CYCLES - 1);
  localparam logic [19:0] MIN_FLUSH   = 20'd420;
  localparam logic [19:0] QUIET_MAX   = '1;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic        column_open;
  logic        has_previous;
  logic [6:0]  last_channel;
  logic [1:0]  last_echo;

  logic [1:0]  sequence_number;
  logic [1:0]  held;
  logic        real_new;
  logic        real_old;
  logic        frame_new;
  logic        frame_old;
  logic        link_new;
  logic        link_old;

  logic [8:0]  period;
  logic [19:0] quiet;
  logic [19:0] flush_limit;
  logic        flush_active;
  logic [1:0]  flush_phase;
  logic [8:0]  flush_count;

  logic [8:0]  pass_timer;

  // --------------------------------------------------------------------------
  // Flush schedule
  // --------------------------------------------------------------------------

  logic       flush_due;
  logic       virtual_due;
  logic       flush_end;
  logic       flushing;
  logic [1:0] held_now;
  logic       timeout;
  logic [20:0] quiet_next;
  logic [19:0] quiet_step;

  assign flush_due   = flush_active & (flush_count == 9'd0);
  assign virtual_due = flush_due & (flush_phase != 2'd3);
  assign flush_end   = flush_due & (flush_phase == 2'd3);
  assign flushing    = flush_active & ~flush_end;
  assign held_now    = flush_end ? 2'd0 : held;
  assign quiet_next  = {1'b0, quiet} + 21'd1;
  assign quiet_step  = (quiet != QUIET_MAX) ? quiet_next[19:0] : quiet;
  assign timeout     = ~beat_valid & (held != 2'd0) & ~flush_active & (quiet_next >= {1'b0, flush_limit});

  // --------------------------------------------------------------------------
  // Beat checks
  // --------------------------------------------------------------------------

  logic format_error;
  logic order_kept;
  logic early;
  logic format_passed;
  logic early_drop;
  logic checked;
  logic accept;
  logic column_start;
  logic want_store;
  logic drop_protocol;
  logic drop_overflow;
  logic drop_reset;

  assign format_error = (beat_echo == 2'd3) | (beat_empty & ~beat_column) | (beat_column & ~beat_empty & (beat_echo != 2'd0));
  assign early        = beat_column & (held_now != 2'd0) & (period < MIN_PERIOD);

  always_comb begin
    if (has_previous) begin
      order_kept = ((beat_channel == last_channel) & (beat_echo == last_echo + 2'd1)) | ((beat_channel > last_channel) & (beat_echo == 2'd0));
    end else begin
      order_kept = beat_echo == 2'd0;
    end
  end

  assign drop_reset    = beat_valid & scrubbing;
  assign format_passed = beat_valid & ~scrubbing & ~format_error;
  assign early_drop    = format_passed & early;
  assign checked       = format_passed & ~early;
  assign accept        = checked & (beat_column | (column_open & order_kept));
  assign column_start  = accept & beat_column;
  assign want_store    = accept & ~(beat_column & beat_empty);
  assign store         = want_store & ~buffer_full;
  assign drop_overflow = want_store & buffer_full;
  assign drop_protocol = (beat_valid & ~scrubbing & format_error) | (checked & ~beat_column & ~(column_open & order_kept));

  // --------------------------------------------------------------------------
  // New columns
  // --------------------------------------------------------------------------

  // A real column in a flush takes the newest virtual column's place. On an
  // edge where a virtual column is due, it is that column, trigger included.
  logic       replace;
  logic       new_real;
  logic       new_virtual;
  logic       new_column;
  logic       trigger;
  logic       link;
  logic [1:0] store_slot;

  assign replace     = column_start & flushing & ~virtual_due;
  assign new_real    = column_start & ~replace;
  assign new_virtual = timeout | (virtual_due & ~column_start);
  assign new_column  = new_real | new_virtual;
  assign trigger     = new_column & (held_now == 2'd2);
  assign link        = new_real & (held_now != 2'd0) & ~flushing;

  // --------------------------------------------------------------------------
  // Store address
  // --------------------------------------------------------------------------

  function automatic logic [1:0] mod3(input logic [7:0] value);
    logic [1:0] remainder;
    remainder = 2'd0;
    for (int i = 7; i >= 0; i--) begin
      case ({remainder, value[i]})
        3'b000:  remainder = 2'd0;
        3'b001:  remainder = 2'd1;
        3'b010:  remainder = 2'd2;
        3'b011:  remainder = 2'd0;
        3'b100:  remainder = 2'd1;
        default: remainder = 2'd2;
      endcase
    end
    return remainder;
  endfunction

  logic [1:0] bank_in_group;

  assign store_slot    = new_real ? sequence_number + 2'd1 : sequence_number;
  assign bank_in_group = mod3({1'b0, beat_channel} + {6'd0, beat_echo});
  assign store_addr    = {store_slot[1], beat_channel};

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      store_bank[b] = (store_slot[0] == (b >= 3)) & (bank_in_group == 2'(b % 3));
    end
  end

  // --------------------------------------------------------------------------
  // Open column and order state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_open  <= 1'b0;
      has_previous <= 1'b0;
      last_channel <= '0;
      last_echo    <= '0;
    end else begin
      if (column_start) begin
        column_open <= 1'b1;
      end else if (early_drop | timeout) begin
        column_open <= 1'b0;
      end

      if (store) begin
        has_previous <= 1'b1;
        last_channel <= beat_channel;
        last_echo    <= beat_echo;
      end else if (column_start) begin
        has_previous <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column history
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= '0;
      held            <= '0;
      real_new        <= 1'b0;
      real_old        <= 1'b0;
      frame_new       <= 1'b0;
      frame_old       <= 1'b0;
      link_new        <= 1'b0;
      link_old        <= 1'b0;
    end else if (new_column) begin
      sequence_number <= sequence_number + 2'd1;
      held            <= (held_now == 2'd2) ? 2'd2 : held_now + 2'd1;
      real_old        <= real_new;
      frame_old       <= frame_new;
      link_old        <= link_new;
      real_new        <= new_real;
      frame_new       <= new_real & beat_frame;
      link_new        <= link;
    end else if (replace) begin
      real_new        <= 1'b1;
      frame_new       <= beat_frame;
      link_new        <= 1'b0;
    end else if (flush_end) begin
      held            <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Period, quiet time and flush
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period       <= MIN_PERIOD;
      quiet        <= '0;
      flush_limit  <= MIN_FLUSH;
      flush_active <= 1'b0;
      flush_phase  <= '0;
      flush_count  <= '0;
    end else begin
      if (column_start) begin
        period <= 9'd1;
      end else if (period != MIN_PERIOD) begin
        period <= period + 9'd1;
      end

      // quiet_clear holds beat_valid in two copies, one for each half
      quiet[9:0]   <= quiet_clear[0] ? 10'd0 : quiet_step[9:0];
      quiet[19:10] <= quiet_clear[1] ? 10'd0 : quiet_step[19:10];

      flush_limit <= (flush_time < MIN_FLUSH) ? MIN_FLUSH : flush_time;

      if (timeout) begin
        flush_active <= 1'b1;
        flush_phase  <= 2'd0;
        flush_count  <= 9'd1;
      end else if (flush_active) begin
        if (column_start | flush_end) begin
          flush_active <= 1'b0;
        end else if (flush_count == FLUSH_STEP) begin
          flush_count <= '0;
          flush_phase <= flush_phase + 2'd1;
        end else begin
          flush_count <= flush_count + 9'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pages and pass parameters
  // --------------------------------------------------------------------------

  logic swap_now;

  assign swap_now = trigger & frame_old & page_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_active      <= 1'b0;
      page_pending     <= 1'b0;
      pass_start       <= 1'b0;
      pass_slot        <= '0;
      pass_target_real <= 1'b0;
      pass_prev_valid  <= 1'b0;
      pass_next_valid  <= 1'b0;
      pass_frame       <= 1'b0;
      pass_page        <= 1'b0;
    end else begin
      // A request in the cycle that applies a pending swap merges with it
      if (swap_now) begin
        page_active  <= ~page_active;
        page_pending <= 1'b0;
      end else if (swap_request) begin
        page_pending <= 1'b1;
      end

      pass_start <= trigger;
      if (trigger) begin
        pass_slot        <= sequence_number - 2'd1;
        pass_target_real <= real_old;
        pass_prev_valid  <= link_old;
        pass_next_valid  <= link_new;
        pass_frame       <= frame_old;
        pass_page        <= page_active ^ swap_now;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass timer and pipe clock enable
  // --------------------------------------------------------------------------

  logic [8:0] timer_next;

  always_comb begin
    if (trigger) begin
      timer_next = '0;
    end else if (pass_timer == 9'(PIPE_END)) begin
      timer_next = pass_timer;
    end else begin
      timer_next = pass_timer + 9'd1;
    end
  end

  // The pipe clock runs through reset and one edge after it, so that every
  // register behind it sees a clock edge while its reset is asserted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_timer    <= 9'(PIPE_END - 1);
      pipe_clock_en <= 1'b1;
      st_pass       <= 1'b0;
    end else begin
      pass_timer    <= timer_next;
      pipe_clock_en <= timer_next != 9'(PIPE_END);
      st_pass       <= timer_next < 9'(PASS_END);
    end
  end

  // --------------------------------------------------------------------------
  // Events and status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_column        <= 1'b0;
      ev_stored        <= 1'b0;
      ev_drop_protocol <= 1'b0;
      ev_drop_overflow <= 1'b0;
      ev_drop_reset    <= 1'b0;
      ev_early         <= 1'b0;
      ev_flush         <= 1'b0;
    end else begin
      ev_column        <= column_start;
      ev_stored        <= store;
      ev_drop_protocol <= drop_protocol;
      ev_drop_overflow <= drop_overflow;
      ev_drop_reset    <= drop_reset;
      ev_early         <= early_drop;
      ev_flush         <= timeout;
    end
  end

  assign st_flush       = flushing;
  assign st_column_open = column_open;

  // --------------------------------------------------------------------------
  // Clock request
  // --------------------------------------------------------------------------

  // Without a beat, every register here holds its value once nothing is
  // held, no pass runs and the event pulses have ended. A flush and the
  // period count run only while a column is held. The quiet count is the
  // exception: it matters only while a column is held, and the beat that
  // opens one clears it.
  assign clock_request = (held != 2'd0) | pipe_clock_en | swap_request |
                         ev_column | ev_stored | ev_drop_protocol | ev_drop_overflow | ev_drop_reset | ev_early | ev_flush;

endmodule
