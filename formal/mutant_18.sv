// ============================================================================
// mutant_18.sv    Table gate test enable inverted, check harness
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
    .in_clk                   (clk),
    .in_rst_n                 (rst_n),
    .in_cfg_rst_n             (cfg_rst_n),
    .in_scan_en               (scan_en),
    .in_pipe_read             (pipe_read),
    .in_pipe_channel          (pipe_channel),
    .in_pipe_page             (pipe_page),
    .in_pw_select             (pw_select),
    .in_host_req              (host_req),
    .in_host_write            (host_write),
    .in_host_addr             (host_addr),
    .in_host_wdata            (host_wdata),
    .\in_u_kernel.u_data.rdata (kernel_rdata),
    .\in_u_gain.u_data.rdata   (gain_rdata),
    .trigger                  (trigger)
  );

  // Functional mode holds scan_en at 0 (interface, section 1)
  always @*
    assume (!scan_en);

  // Both copies start in one state, with the core reset asserted
  initial assume (!trigger);
  initial assume (!rst_n);

  // The core clock runs
  reg started = 1'b0;
  reg clk_before;

  always @($global_clock) begin
    started    <= 1'b1;
    clk_before <= clk;
    if (started)
      assume (clk != clk_before);
  end

  always @*
    assert (!trigger);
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

`endif
