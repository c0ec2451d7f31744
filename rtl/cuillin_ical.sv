// ============================================================================
// cuillin_ical.sv    Cuillin-ICAL top level
// ============================================================================

module cuillin_ical #(
  parameter int REACH = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        in_valid,
  input  logic [63:0] in_data,

  output logic        out_valid,
  output logic [63:0] out_data,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  // Scan chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  localparam int LANES = 6 * REACH - 2;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic cfg_rst_sync_n;
  logic cfg_rst_core_n;

  ical_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  ical_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_async_n (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (cfg_rst_sync_n)
  );

  ical_reset_sync u_cfg_core_reset (
    .clk         (clk),
    .rst_async_n (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (cfg_rst_core_n)
  );

  // --------------------------------------------------------------------------
  // Pipeline clock
  // --------------------------------------------------------------------------

  logic pipe_clock_en;
  logic pipe_gate_enable;
  logic clk_pipe;

  // The gate also opens during a core reset, so that the pipeline's reset
  // flops are cleared even where the reset has no falling edge, as in a
  // simulation that starts with it low
  assign pipe_gate_enable = pipe_clock_en | ~core_rst_n;

  ical_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_pipe)
  );

  // --------------------------------------------------------------------------
  // Input, column tracker and write buffer
  // --------------------------------------------------------------------------

  logic [19:0] flush_time;
  logic        swap_request;
  logic        scrubbing;
  logic [17:0] busy_ahead;
  logic [1:0]  drain_valid;
  logic [11:0] drain_bank;
  logic [15:0] drain_addr;
  logic [73:0] drain_word;
  logic        pass_start;
  logic [1:0]  pass_slot;
  logic        pass_target_real;
  logic        pass_prev_valid;
  logic        pass_next_valid;
  logic        pass_frame;
  logic        pass_page;
  logic        ev_column;
  logic        ev_stored;
  logic        ev_drop_protocol;
  logic        ev_drop_overflow;
  logic        ev_drop_reset;
  logic        ev_early;
  logic        ev_flush;
  logic [4:0]  wbuf_level;
  logic        st_scrub;
  logic        st_flush;
  logic        st_pass;
  logic        st_column_open;
  logic        page_active;
  logic        page_pending;
  logic        core_ready;

  ical_input #(
    .REACH (REACH)
  ) u_input (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .flush_time       (flush_time),
    .swap_request     (swap_request),
    .scrubbing        (scrubbing),
    .busy_ahead       (busy_ahead),
    .drain_valid      (drain_valid),
    .drain_bank       (drain_bank),
    .drain_addr       (drain_addr),
    .drain_word       (drain_word),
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
    .wbuf_level       (wbuf_level),
    .st_scrub         (st_scrub),
    .st_flush         (st_flush),
    .st_pass          (st_pass),
    .st_column_open   (st_column_open),
    .page_active      (page_active),
    .page_pending     (page_pending),
    .core_ready       (core_ready)
  );

  // --------------------------------------------------------------------------
  // Frame store
  // --------------------------------------------------------------------------

  logic         rq_group;
  logic         rq_target_read;
  logic [2:0]   rq_target_bank;
  logic [7:0]   rq_target_addr;
  logic         rq_adjacent_read;
  logic         rq_adjacent_write;
  logic [7:0]   rq_adjacent_addr;
  logic [227:0] capture_word;

  ical_frame_store u_frame_store (
    .clk               (clk),
    .clk_pipe          (clk_pipe),
    .rst_n             (core_rst_n),
    .rq_group          (rq_group),
    .rq_target_read    (rq_target_read),
    .rq_target_bank    (rq_target_bank),
    .rq_target_addr    (rq_target_addr),
    .rq_adjacent_read  (rq_adjacent_read),
    .rq_adjacent_write (rq_adjacent_write),
    .rq_adjacent_addr  (rq_adjacent_addr),
    .drain_valid       (drain_valid),
    .drain_bank        (drain_bank),
    .drain_addr        (drain_addr),
    .drain_word        (drain_word),
    .capture_word      (capture_word),
    .scrubbing         (scrubbing)
  );

  // --------------------------------------------------------------------------
  // Gather
  // --------------------------------------------------------------------------

  logic                 iss_valid;
  logic [37:0]          iss_word;
  logic [63:0]          iss_width_select;
  logic [6:0]           iss_channel;
  logic [1:0]           iss_echo;
  logic                 iss_first;
  logic                 iss_frame;
  logic [LANES*114-1:0] nb_word;
  logic                 pipe_read;
  logic [6:0]           pipe_channel;
  logic                 pipe_page;

  ical_gather #(
    .REACH (REACH)
  ) u_gather (
    .clk               (clk_pipe),
    .rst_n             (core_rst_n),
    .pass_start        (pass_start),
    .pass_slot         (pass_slot),
    .pass_target_real  (pass_target_real),
    .pass_prev_valid   (pass_prev_valid),
    .pass_next_valid   (pass_next_valid),
    .pass_frame        (pass_frame),
    .pass_page         (pass_page),
    .busy_ahead        (busy_ahead),
    .rq_group          (rq_group),
    .rq_target_read    (rq_target_read),
    .rq_target_bank    (rq_target_bank),
    .rq_target_addr    (rq_target_addr),
    .rq_adjacent_read  (rq_adjacent_read),
    .rq_adjacent_write (rq_adjacent_write),
    .rq_adjacent_addr  (rq_adjacent_addr),
    .capture_word      (capture_word),
    .iss_valid         (iss_valid),
    .iss_word          (iss_word),
    .iss_width_select  (iss_width_select),
    .iss_channel       (iss_channel),
    .iss_echo          (iss_echo),
    .iss_first         (iss_first),
    .iss_frame         (iss_frame),
    .nb_word           (nb_word),
    .pipe_read         (pipe_read),
    .pipe_channel      (pipe_channel),
    .pipe_page         (pipe_page)
  );

  // --------------------------------------------------------------------------
  // Crosstalk lanes and reduction
  // --------------------------------------------------------------------------

  logic [47:0]         kernel_q;
  logic [31:0]         gain_q;
  logic [15:0]         xtalk_window;
  logic [15:0]         bloom_window;
  logic [16:0]         xtalk_low;
  logic [16:0]         xtalk_high;
  logic [16:0]         bloom_low;
  logic [16:0]         bloom_high;
  logic [LANES-1:0]    lane_bloom;
  logic [LANES*26-1:0] lane_product;
  logic [11:0]         intensity_corrected;
  logic [1:0]          return_class;

  for (genvar j = 0; j < LANES; j++) begin : u_lane
    ical_lane #(
      .REACH (REACH),
      .LANE  (j)
    ) u_lane (
      .clk           (clk_pipe),
      .neighbor_word (nb_word[j*114 +: 114]),
      .xtalk_low     (xtalk_low),
      .xtalk_high    (xtalk_high),
      .bloom_low     (bloom_low),
      .bloom_high    (bloom_high),
      .kernel_q      (kernel_q),
      .bloom         (lane_bloom[j]),
      .product       (lane_product[j*26 +: 26])
    );
  end

  ical_reduce #(
    .REACH (REACH)
  ) u_reduce (
    .clk                 (clk_pipe),
    .iss_word            (iss_word),
    .xtalk_window        (xtalk_window),
    .bloom_window        (bloom_window),
    .xtalk_low           (xtalk_low),
    .xtalk_high          (xtalk_high),
    .bloom_low           (bloom_low),
    .bloom_high          (bloom_high),
    .lane_bloom          (lane_bloom),
    .lane_product        (lane_product),
    .intensity_corrected (intensity_corrected),
    .return_class        (return_class)
  );

  // --------------------------------------------------------------------------
  // Recalibration and output register
  // --------------------------------------------------------------------------

  logic [11:0] pw_q;
  logic [5:0]  out_exponent;
  logic        ev_beat_out;

  ical_recal u_recal (
    .clk                 (clk_pipe),
    .rst_n               (core_rst_n),
    .iss_valid           (iss_valid),
    .iss_word            (iss_word),
    .iss_channel         (iss_channel),
    .iss_echo            (iss_echo),
    .iss_first           (iss_first),
    .iss_frame           (iss_frame),
    .gain_q              (gain_q),
    .pw_q                (pw_q),
    .out_exponent        (out_exponent),
    .intensity_corrected (intensity_corrected),
    .return_class        (return_class),
    .out_valid           (out_valid),
    .out_data            (out_data),
    .ev_beat_out         (ev_beat_out)
  );

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------

  logic        acc_start;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [15:0] acc_counter_select;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        table_req;
  logic        table_done;
  logic [31:0] table_rdata;

  ical_tables u_tables (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cfg_rst_n    (cfg_rst_core_n),
    .scan_en      (scan_en),
    .pipe_read    (pipe_read),
    .pipe_channel (pipe_channel),
    .pipe_page    (pipe_page),
    .kernel_q     (kernel_q),
    .gain_q       (gain_q),
    .pw_select    (iss_width_select),
    .pw_q         (pw_q),
    .host_req     (table_req),
    .host_write   (acc_write),
    .host_addr    (acc_addr[10:0]),
    .host_wdata   (acc_wdata),
    .host_done    (table_done),
    .host_rdata   (table_rdata)
  );

  // --------------------------------------------------------------------------
  // Registers and register port
  // --------------------------------------------------------------------------

  ical_regs #(
    .REACH (REACH)
  ) u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .cfg_rst_n          (cfg_rst_core_n),
    .acc_start          (acc_start),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_counter_select (acc_counter_select),
    .acc_wdata          (acc_wdata[19:0]),
    .acc_done           (acc_done),
    .acc_rdata          (acc_rdata),
    .table_req          (table_req),
    .table_done         (table_done),
    .table_rdata        (table_rdata),
    .ev_column          (ev_column),
    .ev_stored          (ev_stored),
    .ev_beat_out        (ev_beat_out),
    .ev_drop_protocol   (ev_drop_protocol),
    .ev_drop_overflow   (ev_drop_overflow),
    .ev_drop_reset      (ev_drop_reset),
    .ev_early           (ev_early),
    .ev_flush           (ev_flush),
    .wbuf_level         (wbuf_level),
    .st_scrub           (st_scrub),
    .st_flush           (st_flush),
    .st_pass            (st_pass),
    .st_column_open     (st_column_open),
    .page_active        (page_active),
    .page_pending       (page_pending),
    .swap_request       (swap_request),
    .xtalk_window       (xtalk_window),
    .bloom_window       (bloom_window),
    .flush_time         (flush_time),
    .out_exponent       (out_exponent)
  );

  ical_reg_port u_reg_port (
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_sync_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .clk                (clk),
    .cfg_rst_core_n     (cfg_rst_core_n),
    .core_ready         (core_ready),
    .acc_start          (acc_start),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_counter_select (acc_counter_select),
    .acc_wdata          (acc_wdata),
    .acc_done           (acc_done),
    .acc_rdata          (acc_rdata)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  assign scan_out = 8'd0;

endmodule
