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

  input  logic [63:0] pw_select,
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

  // The address is decoded on the request edge and held in flops, so that the
  // register port's address flops drive no table logic. The address stays
  // stable until the access is done.
  logic        host_kernel;
  logic        host_gain;
  logic        host_width;
  logic [7:0]  width_row;
  logic [7:0]  width_column;
  logic [63:0] width_select;

  always_ff @(posedge clk) begin
    if (host_req) begin
      host_kernel  <= host_addr[10];
      host_gain    <= host_addr[9] & ~host_addr[10];
      host_width   <= ~host_addr[9] & ~host_addr[10];
      width_row    <= (~host_addr[9] & ~host_addr[10]) ? 8'd1 << host_addr[5:3] : 8'd0;
      width_column <= 8'd1 << host_addr[2:0];
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_width_select
    assign width_select[i] = width_row[i / 8] & width_column[i % 8];
  end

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

  // A host SRAM access issues only without a pipeline read, so the address
  // is selected by the host term and pipe_read drives the load enable alone
  always_ff @(posedge clk) begin
    if (host_issue & host_kernel) begin
      kernel_addr <= host_addr[8:1];
    end else if (pipe_read) begin
      kernel_addr <= {pipe_page, pipe_channel};
    end
  end

  always_ff @(posedge clk) begin
    if (host_issue & host_gain) begin
      gain_addr <= host_addr[7:0];
    end else if (pipe_read) begin
      gain_addr <= {pipe_page, pipe_channel};
    end
  end

  // Kernel half-words go to both halves, and the bit mask picks one
  always_ff @(posedge clk_tables) begin
    if (host_pending & host_kernel) begin
      kernel_wdata <= {host_wdata[23:0], host_wdata[23:0]};
    end
  end

  // One mask register for each 12 mask pins, kept apart in synthesis
  logic [3:0] kernel_upper;

  for (genvar copy = 0; copy < 4; copy++) begin : g_kernel_upper
    (* keep *)
    always_ff @(posedge clk_tables) begin
      if (host_pending & host_kernel) begin
        kernel_upper[copy] <= host_addr[0];
      end
    end
  end

  assign kernel_mask = {{12{kernel_upper[3]}}, {12{kernel_upper[2]}}, {12{~kernel_upper[1]}}, {12{~kernel_upper[0]}}};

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

  localparam int WIDTH_COPIES = 5;

  logic [11:0] width_table [64];
  logic [WIDTH_COPIES-1:0][11:0] width_wdata;
  logic        width_write;

  // Write data is taken on the request edge in copies, each feeding a group
  // of entries, because one register cannot drive all 64 of them
  for (genvar copy = 0; copy < WIDTH_COPIES; copy++) begin : g_width_wdata
    (* keep *)
    always_ff @(posedge clk) begin
      if (host_req) begin
        width_wdata[copy] <= host_wdata[11:0];
      end
    end
  end

  assign width_write = host_issue & host_write;

  for (genvar i = 0; i < 64; i++) begin : g_width
    localparam int COPY = i * WIDTH_COPIES / 64;

    always_ff @(posedge clk_tables or negedge cfg_rst_n) begin
      if (!cfg_rst_n) begin
        width_table[i] <= 12'h800;
      end else if (width_write & width_select[i]) begin
        width_table[i] <= width_wdata[COPY];
      end
    end
  end

  // Both reads are one-hot selects
  always_comb begin
    pw_q = '0;
    for (int i = 0; i < 64; i++) begin
      pw_q = pw_q | (width_table[i] & {12{pw_select[i]}});
    end
  end

  // The host read takes the selected word of each row of eight entries into
  // a register with host_stage2, after any write of the same access, and
  // merges the rows in the last cycle. The table's spread over the die then
  // stays out of the read data path.
  logic [7:0][11:0] width_row_word;
  logic [7:0][11:0] width_row_q;
  logic [11:0]      width_host_q;

  always_comb begin
    width_row_word = '0;
    for (int i = 0; i < 64; i++) begin
      width_row_word[i / 8] = width_row_word[i / 8] | (width_table[i] & {12{width_select[i]}});
    end
  end

  always_ff @(posedge clk_tables) begin
    if (host_stage2) begin
      width_row_q <= width_row_word;
    end
  end

  always_comb begin
    width_host_q = '0;
    for (int row = 0; row < 8; row++) begin
      width_host_q = width_host_q | width_row_q[row];
    end
  end

  // --------------------------------------------------------------------------
  // Host read data
  // --------------------------------------------------------------------------

  // The sources are selected by flags that are set only while host_done is
  // high, so host_rdata is zero in every other cycle. Each flag covers at most
  // twelve bits.
  logic [1:0] read_kernel_low;
  logic [1:0] read_kernel_high;
  logic [2:0] read_gain;
  logic       read_width;

  for (genvar slice = 0; slice < 2; slice++) begin : g_read_kernel
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_kernel_low[slice]  <= 1'b0;
        read_kernel_high[slice] <= 1'b0;
      end else begin
        read_kernel_low[slice]  <= host_stage2 & host_kernel & ~host_addr[0];
        read_kernel_high[slice] <= host_stage2 & host_kernel & host_addr[0];
      end
    end
  end

  for (genvar slice = 0; slice < 3; slice++) begin : g_read_gain
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_gain[slice] <= 1'b0;
      end else begin
        read_gain[slice] <= host_stage2 & host_gain;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_width <= 1'b0;
    end else begin
      read_width <= host_stage2 & host_width;
    end
  end

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      host_rdata[b] = read_gain[b / 12] & host_gain_q[b];
      if (b < 24) begin
        host_rdata[b] = host_rdata[b]
                      | (read_kernel_low[b / 12] & host_kernel_q[b])
                      | (read_kernel_high[b / 12] & host_kernel_q[b + 24]);
      end
      if (b < 12) begin
        host_rdata[b] = host_rdata[b] | (read_width & width_host_q[b]);
      end
    end
  end

endmodule
