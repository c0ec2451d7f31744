// ============================================================================
// ical_tables.sv    Kernel, gain and pulse-width tables
// ============================================================================

module ical_tables (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        scan_en,

  input  logic        pipe_read,
  input  logic [6:0]  pipe_channel,
  input  logic        pipe_page,
  output logic [47:0] kernel_q,
  output logic [31:0] gain_q,

  input  logic [4:0]  pw_index,
  input  logic        pw_page,
  output logic [11:0] pw_q,

  input  logic        host_req,
  input  logic        host_write,
  input  logic [10:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic [31:0] host_rdata
);

  // --------------------------------------------------------------------------
  // Host access decode
  // --------------------------------------------------------------------------

  logic host_kernel;
  logic host_gain;
  logic host_width;

  assign host_kernel = host_addr[10];
  assign host_gain   = host_addr[9] & ~host_addr[10];
  assign host_width  = ~host_addr[9] & ~host_addr[10];

  // --------------------------------------------------------------------------
  // Access control
  // --------------------------------------------------------------------------

  logic host_pending;
  logic host_issue;
  logic host_stage1;
  logic host_stage2;
  logic read_stage1;
  logic read_stage2;

  // A pipeline read takes both SRAMs, so a host SRAM access waits for a
  // cycle without one. Pulse-width entries live in flops and never wait.
  assign host_issue = host_pending & (host_width | ~pipe_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_stage1  <= 1'b0;
      host_stage2  <= 1'b0;
      host_done    <= 1'b0;
      read_stage1  <= 1'b0;
      read_stage2  <= 1'b0;
    end else begin
      if (host_req) begin
        host_pending <= 1'b1;
      end else if (host_issue) begin
        host_pending <= 1'b0;
      end
      host_stage1 <= host_issue;
      host_stage2 <= host_stage1;
      host_done   <= host_stage2;
      read_stage1 <= pipe_read;
      read_stage2 <= read_stage1;
    end
  end

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------

  logic table_clock_en;
  logic clk_tables;

  // The clock also runs during a configuration reset, so that the
  // pulse-width flops are cleared even where the reset has no falling edge,
  // as in a simulation that starts with it low
  assign table_clock_en = read_stage1 | read_stage2 | host_pending | host_stage1 | host_stage2 | ~cfg_rst_n;

  ical_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (table_clock_en),
    .test_enable (scan_en),
    .gated_clk   (clk_tables)
  );

  // --------------------------------------------------------------------------
  // SRAM request registers
  // --------------------------------------------------------------------------

  logic        kernel_enable;
  logic        kernel_write;
  logic [7:0]  kernel_addr;
  logic [47:0] kernel_wdata;
  logic [47:0] kernel_mask;
  logic [47:0] kernel_rdata;
  logic        gain_enable;
  logic        gain_write;
  logic [7:0]  gain_addr;
  logic [31:0] gain_wdata;
  logic [31:0] gain_rdata;

  // Request registers run on the free clock because they sample pipe_read
  // in the same cycle that it arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_enable <= 1'b0;
      kernel_write  <= 1'b0;
      gain_enable   <= 1'b0;
      gain_write    <= 1'b0;
    end else begin
      kernel_enable <= pipe_read | (host_issue & host_kernel);
      kernel_write  <= host_issue & host_kernel & host_write;
      gain_enable   <= pipe_read | (host_issue & host_gain);
      gain_write    <= host_issue & host_gain & host_write;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_read) begin
      kernel_addr <= {pipe_page, pipe_channel};
    end else if (host_issue & host_kernel) begin
      kernel_addr <= host_addr[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_read) begin
      gain_addr <= {pipe_page, pipe_channel};
    end else if (host_issue & host_gain) begin
      gain_addr <= host_addr[7:0];
    end
  end

  // Kernel half-words go to both halves, and the bit mask picks one
  always_ff @(posedge clk_tables) begin
    if (host_pending & host_kernel) begin
      kernel_wdata <= {host_wdata[23:0], host_wdata[23:0]};
      kernel_mask  <= {{24{host_addr[0]}}, {24{~host_addr[0]}}};
    end
  end

  always_ff @(posedge clk_tables) begin
    if (host_pending & host_gain) begin
      gain_wdata <= host_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------

  ical_sram_256x48 u_kernel (
    .clk    (clk_tables),
    .enable (kernel_enable),
    .write  (kernel_write),
    .addr   (kernel_addr),
    .wdata  (kernel_wdata),
    .wmask  (kernel_mask),
    .rdata  (kernel_rdata)
  );

  ical_sram_256x32 u_gain (
    .clk    (clk_tables),
    .enable (gain_enable),
    .write  (gain_write),
    .addr   (gain_addr),
    .wdata  (gain_wdata),
    .wmask  ({32{1'b1}}),
    .rdata  (gain_rdata)
  );

  // --------------------------------------------------------------------------
  // Output capture
  // --------------------------------------------------------------------------

  logic [47:0] host_kernel_q;
  logic [31:0] host_gain_q;

  // Capture at the macro pins and nothing else, because the SRAM access
  // leaves little more than a nanosecond of the period
  always_ff @(posedge clk_tables) begin
    if (read_stage2) begin
      kernel_q <= kernel_rdata;
      gain_q   <= gain_rdata;
    end
  end

  always_ff @(posedge clk_tables) begin
    if (host_stage2 & host_kernel) begin
      host_kernel_q <= kernel_rdata;
    end
  end

  always_ff @(posedge clk_tables) begin
    if (host_stage2 & host_gain) begin
      host_gain_q <= gain_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Pulse-width table
  // --------------------------------------------------------------------------

  logic [11:0] width_table [64];

  always_ff @(posedge clk_tables or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      for (int i = 0; i < 64; i++) begin
        width_table[i] <= 12'h800;
      end
    end else if (host_issue & host_width & host_write) begin
      width_table[host_addr[5:0]] <= host_wdata[11:0];
    end
  end

  assign pw_q = width_table[{pw_page, pw_index}];

  // --------------------------------------------------------------------------
  // Host read data
  // --------------------------------------------------------------------------

  always_comb begin
    if (host_kernel) begin
      host_rdata = {8'd0, host_addr[0] ? host_kernel_q[47:24] : host_kernel_q[23:0]};
    end else if (host_gain) begin
      host_rdata = host_gain_q;
    end else begin
      host_rdata = {20'd0, width_table[host_addr[5:0]]};
    end
  end

endmodule
