// ============================================================================
// ical_regs.sv    Register file, status and event counters
// ============================================================================

module ical_regs #(
  parameter int REACH = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic        acc_start,
  input  logic        acc_write,
  input  logic [11:0] acc_addr,
  input  logic [15:0] acc_counter_select,
  input  logic [19:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,

  output logic        table_req,
  input  logic        table_done,
  input  logic [31:0] table_rdata,

  input  logic        ev_column,
  input  logic        ev_stored,
  input  logic        ev_beat_out,
  input  logic        ev_drop_protocol,
  input  logic        ev_drop_overflow,
  input  logic        ev_drop_reset,
  input  logic        ev_early,
  input  logic        ev_flush,
  input  logic [4:0]  wbuf_level,
  input  logic        st_scrub,
  input  logic        st_flush,
  input  logic        st_pass,
  input  logic        st_column_open,
  input  logic        page_active,
  input  logic        page_pending,

  output logic        swap_request,
  output logic [15:0] xtalk_window,
  output logic [15:0] bloom_window,
  output logic [19:0] flush_time,
  output logic [5:0]  out_exponent
);

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_PAGE         = 12'h001;
  localparam logic [11:0] ADDR_XTALK_WINDOW = 12'h002;
  localparam logic [11:0] ADDR_BLOOM_WINDOW = 12'h003;
  localparam logic [11:0] ADDR_FLUSH_TIME   = 12'h004;
  localparam logic [11:0] ADDR_OUT_EXPONENT = 12'h005;
  localparam logic [11:0] ADDR_STATUS       = 12'h006;
  localparam logic [11:0] ADDR_WBUF_PEAK    = 12'h018;

  localparam logic [31:0] ID_VALUE = {28'h1CA1_000, 4'(REACH)};

  localparam int COUNTERS = 8;

  logic table_hit;
  logic counter_hit;
  logic register_write;

  // Pulse-width 0x100-0x13F, gain 0x200-0x2FF, kernel 0x400-0x5FF
  assign table_hit = (acc_addr[11:6] == 6'b0001_00)
                   | (acc_addr[11:8] == 4'b0010)
                   | (acc_addr[11:9] == 3'b010);

  assign counter_hit    = (acc_addr[11:3] == 9'b0000_0001_0);
  assign register_write = acc_start & acc_write & ~table_hit;

  // --------------------------------------------------------------------------
  // Access completion
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done  <= 1'b0;
      table_req <= 1'b0;
    end else begin
      acc_done  <= (acc_start & ~table_hit) | table_done;
      table_req <= acc_start & table_hit;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      xtalk_window <= 16'h0010;
      bloom_window <= 16'h0010;
      flush_time   <= 20'h01000;
      out_exponent <= 6'h20;
    end else if (register_write) begin
      if (acc_addr == ADDR_XTALK_WINDOW) begin
        xtalk_window <= acc_wdata[15:0];
      end
      if (acc_addr == ADDR_BLOOM_WINDOW) begin
        bloom_window <= acc_wdata[15:0];
      end
      if (acc_addr == ADDR_FLUSH_TIME) begin
        flush_time <= acc_wdata[19:0];
      end
      if (acc_addr == ADDR_OUT_EXPONENT) begin
        out_exponent <= acc_wdata[5:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Page swap request
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_request <= 1'b0;
    end else begin
      swap_request <= register_write & (acc_addr == ADDR_PAGE) & acc_wdata[0];
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  logic [COUNTERS-1:0] counter_event;
  logic [15:0]         counter [COUNTERS];

  // Same order as the addresses 0x010 to 0x017
  assign counter_event = {ev_flush,
                          ev_early,
                          ev_drop_reset,
                          ev_drop_overflow,
                          ev_drop_protocol,
                          ev_beat_out,
                          ev_stored,
                          ev_column};

  // A write clears the counter and wins over an event in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= 16'd0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (register_write & counter_hit & (acc_addr[2:0] == 3'(i))) begin
          counter[i] <= 16'd0;
        end else if (counter_event[i] & (counter[i] != 16'hFFFF)) begin
          counter[i] <= counter[i] + 16'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write-buffer peak
  // --------------------------------------------------------------------------

  logic [4:0] wbuf_peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wbuf_peak <= 5'd0;
    end else if (wbuf_level > wbuf_peak) begin
      wbuf_peak <= wbuf_level;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [15:0] counter_value;
  logic [31:0] read_value;

  always_comb begin
    counter_value = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      counter_value[7:0]  = counter_value[7:0]  | (counter[i][7:0]  & {8{acc_counter_select[i]}});
      counter_value[15:8] = counter_value[15:8] | (counter[i][15:8] & {8{acc_counter_select[8+i]}});
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (counter_hit) begin
      read_value = {16'd0, counter_value};
    end else begin
      case (acc_addr)
        ADDR_ID           : read_value = ID_VALUE;
        ADDR_PAGE         : read_value = {30'd0, page_active, page_pending};
        ADDR_XTALK_WINDOW : read_value = {16'd0, xtalk_window};
        ADDR_BLOOM_WINDOW : read_value = {16'd0, bloom_window};
        ADDR_FLUSH_TIME   : read_value = {12'd0, flush_time};
        ADDR_OUT_EXPONENT : read_value = {26'd0, out_exponent};
        ADDR_STATUS       : read_value = {28'd0, st_column_open, st_pass, st_flush, st_scrub};
        ADDR_WBUF_PEAK    : read_value = {27'd0, wbuf_peak};
        default           : read_value = 32'd0;
      endcase
    end
  end

  // Table read data is zero outside table_done, and read_value is zero for a
  // table address, so the two are merged without a select on table_done
  always_ff @(posedge clk) begin
    if (table_done | acc_start) begin
      acc_rdata <= table_rdata | read_value;
    end
  end

endmodule
