// ============================================================================
// mutant_108.sv    Pulse-width column decode, check harness
// ============================================================================

`ifdef GATE_MODEL

// Latch open while CLK is low, as the kit's integrated clock gate
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule

`elsif CHECK

// ----------------------------------------------------------------------------
// Check
// ----------------------------------------------------------------------------

module check (
  input         clk,
  input         rst_n,
  input         cfg_rst_n,
  input         scan_en,
  input         pipe_read,
  input  [6:0]  pipe_channel,
  input         pipe_page,
  input  [63:0] pw_select,
  input         host_req,
  input         host_write,
  input  [10:0] host_addr,
  input  [31:0] host_wdata,
  input  [47:0] kernel_rdata,
  input  [31:0] gain_rdata
);
  wire trigger;

  miter u_miter (
    .in_clk                    (clk),
    .in_rst_n                  (rst_n),
    .in_cfg_rst_n              (cfg_rst_n),
    .in_scan_en                (scan_en),
    .in_pipe_read              (pipe_read),
    .in_pipe_channel           (pipe_channel),
    .in_pipe_page              (pipe_page),
    .in_pw_select              (pw_select),
    .in_host_req               (host_req),
    .in_host_write             (host_write),
    .in_host_addr              (host_addr),
    .in_host_wdata             (host_wdata),
    .\in_u_kernel.u_data.rdata (kernel_rdata),
    .\in_u_gain.u_data.rdata   (gain_rdata),
    .trigger                   (trigger)
  );

  // Values before each step, so that a rising step sees what the edge samples
  reg        started = 1'b0;
  reg        clk_before;
  reg        req_before;
  reg        read_before;
  reg [2:0]  column_before;
  reg [2:0]  column_at_req;
  reg [1:0]  edges_after_req;
  reg [1:0]  reads_in_row;
  wire       rising;

  // Both copies start in one state, with the core reset asserted
  initial assume (!trigger);
  initial assume (!rst_n);
  initial assume (edges_after_req == 2'd0);
  initial assume (reads_in_row == 2'd0);

  assign rising = started & clk & !clk_before;

  always @($global_clock) begin
    started       <= 1'b1;
    clk_before    <= clk;
    req_before    <= host_req;
    read_before   <= pipe_read;
    column_before <= host_addr[2:0];

    if (rising) begin
      if (req_before) begin
        edges_after_req <= 2'd1;
        column_at_req   <= column_before;
      end else if (edges_after_req != 2'd0) begin
        edges_after_req <= (edges_after_req == 2'd2) ? 2'd0 : edges_after_req + 2'd1;
      end

      reads_in_row <= read_before ? ((reads_in_row == 2'd2) ? 2'd2 : reads_in_row + 2'd1) : 2'd0;
    end
  end

  // The core clock runs
  always @($global_clock)
    if (started)
      assume (clk != clk_before);

  // Functional mode holds scan_en at 0 (interface, section 1)
  always @*
    assume (!scan_en);

  // The two edges after a request sample the address of that request, as
  // the register port holds it through the access. The address_hold tasks
  // check this on the register path.
  always @*
    if (rising && !req_before && edges_after_req != 2'd0)
      assume (column_before == column_at_req);

  // A pipeline read never keeps a table access waiting for more than two
  // cycles (interface, section 5)
  always @*
    if (rising && reads_in_row == 2'd2)
      assume (!read_before);

  always @*
    assert (!trigger);
endmodule

`elsif STABLE_CHECK

// ----------------------------------------------------------------------------
// Address hold of the register port
// ----------------------------------------------------------------------------

module stable_check (
  input         clk,
  input         cfg_clk,
  input         rst_n,
  input         cfg_rst_n,
  input         reg_req,
  input         reg_write,
  input  [11:0] reg_addr,
  input  [31:0] reg_wdata,
  input         core_ready,
  input         pipe_read,
  input  [6:0]  pipe_channel,
  input         pipe_page,
  input  [63:0] pw_select,
  input  [31:0] free_inputs,
  input  [47:0] kernel_rdata,
  input  [31:0] gain_rdata
);
  wire        table_req;
  wire [11:0] acc_addr;
  wire        core_rst_n;
  wire        reg_ack;

  register_path u_path (
    .clk                       (clk),
    .cfg_clk                   (cfg_clk),
    .rst_n                     (rst_n),
    .cfg_rst_n                 (cfg_rst_n),
    .reg_req                   (reg_req),
    .reg_write                 (reg_write),
    .reg_addr                  (reg_addr),
    .reg_wdata                 (reg_wdata),
    .core_ready                (core_ready),
    .pipe_read                 (pipe_read),
    .pipe_channel              (pipe_channel),
    .pipe_page                 (pipe_page),
    .pw_select                 (pw_select),
    .free_inputs               (free_inputs),
    .\u_tables.u_kernel.u_data.rdata (kernel_rdata),
    .\u_tables.u_gain.u_data.rdata   (gain_rdata),
    .table_req                 (table_req),
    .acc_addr                  (acc_addr),
    .core_rst_n                (core_rst_n),
    .reg_ack                   (reg_ack)
  );

  reg        started = 1'b0;
  reg        clk_before;
  reg        req_before;
  reg [2:0]  column_before;
  reg [2:0]  column_at_req;
  reg [1:0]  edges_after_req;
  wire       rising;

  assign rising = started & clk & !clk_before;

  always @($global_clock) begin
    started       <= 1'b1;
    clk_before    <= clk;
    req_before    <= table_req;
    column_before <= acc_addr[2:0];

    if (rising) begin
      if (req_before) begin
        edges_after_req <= 2'd1;
        column_at_req   <= column_before;
      end else if (edges_after_req != 2'd0) begin
        edges_after_req <= (edges_after_req == 2'd2) ? 2'd0 : edges_after_req + 2'd1;
      end
    end
  end

  reg        read_before;
  reg [1:0]  reads_in_row;

  always @($global_clock) begin
    read_before <= pipe_read;
    if (rising)
      reads_in_row <= read_before ? ((reads_in_row == 2'd2) ? 2'd2 : reads_in_row + 2'd1) : 2'd0;
  end

  // The core clock runs, and both resets start asserted
  always @($global_clock)
    if (started)
      assume (clk != clk_before);

  // cfg_clk (20 ns) keeps each level for at least two core half periods
  // (3.635 ns each), at any phase to clk
  reg       cfg_clk_before;
  reg [1:0] cfg_level_steps;

  always @($global_clock) begin
    cfg_clk_before  <= cfg_clk;
    cfg_level_steps <= (cfg_clk != cfg_clk_before) ? 2'd1 : ((cfg_level_steps == 2'd2) ? 2'd2 : cfg_level_steps + 2'd1);
  end

  always @*
    if (started && cfg_clk != cfg_clk_before)
      assume (cfg_level_steps == 2'd2);

  // The host drives the port just after rising cfg_clk edges and keeps the
  // four-phase handshake (interface, section 4.1). It drops a request during
  // a configuration reset.
  reg        host_req_before;
  reg        host_write_before;
  reg [11:0] host_addr_before;
  reg [31:0] host_wdata_before;
  reg        ack_before;
  wire       cfg_rising;

  assign cfg_rising = started & cfg_clk & !cfg_clk_before;

  always @($global_clock) begin
    host_req_before   <= reg_req;
    host_write_before <= reg_write;
    host_addr_before  <= reg_addr;
    host_wdata_before <= reg_wdata;
    ack_before        <= reg_ack;
  end

  always @*
    if (started) begin
      if (!cfg_rising)
        assume (reg_req == host_req_before && reg_write == host_write_before &&
                reg_addr == host_addr_before && reg_wdata == host_wdata_before);
      if (reg_req && !host_req_before)
        assume (!ack_before);
      if (host_req_before && !ack_before && cfg_rst_n)
        assume (reg_req && reg_write == host_write_before &&
                reg_addr == host_addr_before && reg_wdata == host_wdata_before);
    end

  initial assume (!reg_req);

`ifdef LONG_CONFIGURATION_RESET
  // Not granted by the specification, which gives no shortest configuration
  // reset: a reset of at least twelve core cycles, as the testbench applies
  reg [4:0] cfg_low_steps;

  always @($global_clock)
    cfg_low_steps <= cfg_rst_n ? 5'd0 : ((cfg_low_steps == 5'd24) ? 5'd24 : cfg_low_steps + 5'd1);

  always @*
    if (started && cfg_rst_n && cfg_low_steps != 5'd0)
      assume (cfg_low_steps == 5'd24);
`endif

  // A pipeline read never keeps a table access waiting for more than two
  // cycles (interface, section 5)
  always @*
    if (rising && reads_in_row == 2'd2)
      assume (!read_before);

  // The core stops being ready only for the scrub that a core reset starts
  // (specification, section 5.2)
  reg ready_before;

  always @($global_clock)
    ready_before <= core_ready;

  always @*
    if (started && ready_before && !core_ready)
      assume (!core_rst_n);

  initial assume (!rst_n);
  initial assume (!cfg_rst_n);
  initial assume (edges_after_req == 2'd0);
  initial assume (reads_in_row == 2'd0);

  always @*
    if (rising && !req_before && edges_after_req != 2'd0)
      assert (column_before == column_at_req);
endmodule

`else

// ----------------------------------------------------------------------------
// Cell and macro models
// ----------------------------------------------------------------------------

(* blackbox *)
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
endmodule

// The kit's SRAM model acts only at clock edges with A_MEN high, so a macro
// is replaced by a record of its last enabled access. Its read data comes
// from outside and is shared by both copies.
(* blackbox *)
module sram_read_data_48 (
  output [47:0] rdata
);
endmodule

(* blackbox *)
module sram_read_data_32 (
  output [31:0] rdata
);
endmodule

module ical_sram_256x48 (
  input         clk,
  input         enable,
  input         write,
  input  [7:0]  addr,
  input  [47:0] wdata,
  input  [47:0] wmask,
  output [47:0] rdata
);
  reg        access_toggle;
  reg        access_write;
  reg [7:0]  access_addr;
  reg [47:0] access_wdata;
  reg [47:0] access_wmask;

  always @(posedge clk)
    if (enable) begin
      access_toggle <= ~access_toggle;
      access_write  <= write;
      access_addr   <= addr;
      access_wdata  <= wdata;
      access_wmask  <= wmask;
    end

  sram_read_data_48 u_data (.rdata(rdata));
endmodule

module ical_sram_256x32 (
  input         clk,
  input         enable,
  input         write,
  input  [7:0]  addr,
  input  [31:0] wdata,
  input  [31:0] wmask,
  output [31:0] rdata
);
  reg        access_toggle;
  reg        access_write;
  reg [7:0]  access_addr;
  reg [31:0] access_wdata;
  reg [31:0] access_wmask;

  always @(posedge clk)
    if (enable) begin
      access_toggle <= ~access_toggle;
      access_write  <= write;
      access_addr   <= addr;
      access_wdata  <= wdata;
      access_wmask  <= wmask;
    end

  sram_read_data_32 u_data (.rdata(rdata));
endmodule

// ----------------------------------------------------------------------------
// Register path
// ----------------------------------------------------------------------------

// The register port, registers and tables, connected as at the top level.
// Everything that the rest of the block drives is left free.
module register_path (
  input         clk,
  input         cfg_clk,
  input         rst_n,
  input         cfg_rst_n,
  input         reg_req,
  input         reg_write,
  input  [11:0] reg_addr,
  input  [31:0] reg_wdata,
  input         core_ready,
  input         pipe_read,
  input  [6:0]  pipe_channel,
  input         pipe_page,
  input  [63:0] pw_select,
  input  [31:0] free_inputs,
  output        table_req,
  output [11:0] acc_addr,
  output        core_rst_n,
  output        reg_ack
);
  wire        cfg_rst_sync_n;
  wire        cfg_rst_core_n;
  wire        acc_start;
  wire        acc_write;
  wire [15:0] acc_counter_select;
  wire [31:0] acc_wdata;
  wire        acc_done;
  wire [31:0] acc_rdata;
  wire        table_done;
  wire [31:0] table_rdata;
  wire [31:0] reg_rdata;
  wire [47:0] kernel_q;
  wire [31:0] gain_q;
  wire [11:0] pw_q;
  wire        swap_request;
  wire [15:0] xtalk_window;
  wire [15:0] bloom_window;
  wire [19:0] flush_time;
  wire [5:0]  out_exponent;

  ical_reset_sync u_core_reset (.clk(clk), .rst_async_n(rst_n), .test_mode(1'b0), .rst_sync_n(core_rst_n));
  ical_reset_sync u_cfg_reset (.clk(cfg_clk), .rst_async_n(cfg_rst_n), .test_mode(1'b0), .rst_sync_n(cfg_rst_sync_n));
  ical_reset_sync u_cfg_core_reset (.clk(clk), .rst_async_n(cfg_rst_n), .test_mode(1'b0), .rst_sync_n(cfg_rst_core_n));

  ical_tables u_tables (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cfg_rst_n    (cfg_rst_core_n),
    .scan_en      (1'b0),
    .pipe_read    (pipe_read),
    .pipe_channel (pipe_channel),
    .pipe_page    (pipe_page),
    .kernel_q     (kernel_q),
    .gain_q       (gain_q),
    .pw_select    (pw_select),
    .pw_q         (pw_q),
    .host_req     (table_req),
    .host_write   (acc_write),
    .host_addr    (acc_addr[10:0]),
    .host_wdata   (acc_wdata),
    .host_done    (table_done),
    .host_rdata   (table_rdata)
  );

  ical_regs u_regs (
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
    .ev_column          (free_inputs[0]),
    .ev_stored          (free_inputs[1]),
    .ev_beat_out        (free_inputs[2]),
    .ev_drop_protocol   (free_inputs[3]),
    .ev_drop_overflow   (free_inputs[4]),
    .ev_drop_reset      (free_inputs[5]),
    .ev_early           (free_inputs[6]),
    .ev_flush           (free_inputs[7]),
    .wbuf_level         (free_inputs[12:8]),
    .st_scrub           (free_inputs[13]),
    .st_flush           (free_inputs[14]),
    .st_pass            (free_inputs[15]),
    .st_column_open     (free_inputs[16]),
    .page_active        (free_inputs[17]),
    .page_pending       (free_inputs[18]),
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
endmodule


`endif
