// ============================================================================
// ical_input.sv    Input register, column tracker and write buffer
// ============================================================================

module ical_input #(
  parameter int REACH = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [63:0] in_data,

  input  logic [19:0] flush_time,
  input  logic        swap_request,

  input  logic        scrubbing,
  input  logic [17:0] busy_ahead,
  output logic [1:0]  drain_valid,
  output logic [11:0] drain_bank,
  output logic [15:0] drain_addr,
  output logic [73:0] drain_word,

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
  output logic [4:0]  wbuf_level,
  output logic        st_scrub,
  output logic        st_flush,
  output logic        st_pass,
  output logic        st_column_open,
  output logic        page_active,
  output logic        page_pending,
  output logic        core_ready
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic             beat_valid;
  logic [1:0]       quiet_clear;
  logic [48:37]     beat;
  logic [1:0][43:0] store_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  // Two copies of the valid register clear the column tracker's quiet
  // counter, ten bits each, so that no copy drives more than 16 loads. Keep
  // holds them apart from beat_valid in synthesis.
  for (genvar copy = 0; copy < 2; copy++) begin : g_quiet_clear
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        quiet_clear[copy] <= 1'b0;
      end else begin
        quiet_clear[copy] <= in_valid;
      end
    end
  end

  // The write buffer takes word and channel from two copies of the input
  // register, one for each half of its entries. Keep holds the three
  // channel registers apart in synthesis.
  (* keep *)
  always_ff @(posedge clk) begin
    if (in_valid) begin
      beat <= in_data[48:37];
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_store_beat
    (* keep *)
    always_ff @(posedge clk) begin
      if (in_valid) begin
        store_beat[copy] <= in_data[43:0];
      end
    end
  end

  // Bits 63:49 are reserved and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] reserved_bits;
  assign reserved_bits = in_data[63:49];
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Tracker and write buffer clock
  // --------------------------------------------------------------------------

  // The input registers above stay on the free clock, so that a beat in any
  // cycle is taken. Their valid opens the gate for the edge after it.
  logic tracker_busy;
  logic buffer_busy;
  logic input_gate_enable;
  logic clk_input;

  assign input_gate_enable = beat_valid | tracker_busy | buffer_busy;

  ical_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (input_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

  // --------------------------------------------------------------------------
  // Column tracker
  // --------------------------------------------------------------------------

  logic       store;
  logic [5:0] store_bank;
  // The channel bits equal beat[43:37] and are taken from the copies instead
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] store_addr;
  // verilator lint_on UNUSEDSIGNAL
  logic       buffer_full;

  ical_column_tracker #(
    .REACH (REACH)
  ) u_tracker (
    .clk              (clk_input),
    .rst_n            (rst_n),
    .beat_valid       (beat_valid),
    .quiet_clear      (quiet_clear),
    .beat_channel     (beat[43:37]),
    .beat_echo        (beat[45:44]),
    .beat_column      (beat[46]),
    .beat_frame       (beat[47]),
    .beat_empty       (beat[48]),
    .scrubbing        (scrubbing),
    .buffer_full      (buffer_full),
    .flush_time       (flush_time),
    .swap_request     (swap_request),
    .store            (store),
    .store_bank       (store_bank),
    .store_addr       (store_addr),
    .pass_start       (pass_start),
    .pass_slot        (pass_slot),
    .pass_target_real (pass_target_real),
    .pass_prev_valid  (pass_prev_valid),
    .pass_next_valid  (pass_next_valid),
    .pass_frame       (pass_frame),
    .pass_page        (pass_page),
    .pipe_clock_en    (pipe_clock_en),
    .ev_column        (ev_column),
    .ev_stored        (ev_stored),
    .ev_drop_protocol (ev_drop_protocol),
    .ev_drop_overflow (ev_drop_overflow),
    .ev_drop_reset    (ev_drop_reset),
    .ev_early         (ev_early),
    .ev_flush         (ev_flush),
    .st_flush         (st_flush),
    .st_pass          (st_pass),
    .st_column_open   (st_column_open),
    .page_active      (page_active),
    .page_pending     (page_pending),
    .clock_request    (tracker_busy)
  );

  // --------------------------------------------------------------------------
  // Write buffer
  // --------------------------------------------------------------------------

  ical_write_buffer u_write_buffer (
    .clk         (clk_input),
    .rst_n       (rst_n),
    .push        (store),
    .push_word   ({store_beat[1][36:0], store_beat[0][36:0]}),
    .push_bank   (store_bank),
    .push_addr   ({store_addr[7], store_beat[1][43:37], store_addr[7], store_beat[0][43:37]}),
    .busy_ahead  (busy_ahead),
    .full        (buffer_full),
    .level       (wbuf_level),
    .drain_valid (drain_valid),
    .drain_bank  (drain_bank),
    .drain_addr  (drain_addr),
    .drain_word  (drain_word),
    .clock_request (buffer_busy)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign st_scrub   = scrubbing;
  assign core_ready = ~scrubbing;

endmodule
