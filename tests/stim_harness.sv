// ============================================================================
// stim_harness.sv    Case player with probes for measurement scripts
// ============================================================================

`timescale 1ns/1ps

module stim_harness #(
  parameter int REACH = 1
);

  localparam int  MAX_ITEMS     = 32768;
  localparam int  RESET_CYCLES  = 16;
  localparam real CFG_PERIOD    = 20.0;
  localparam real CFG_PHASE     = 3.1;
  localparam real CFG_SKEW      = 1.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic        in_valid;
  logic [63:0] in_data;
  wire         out_valid;
  wire  [63:0] out_data;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

`ifdef NETLIST
  cuillin_ical dut (
`else
  cuillin_ical #(
    .REACH (REACH)
  ) dut (
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Case file
  // ==========================================================================

  int          beat_at     [MAX_ITEMS];
  logic [63:0] beat_data   [MAX_ITEMS];
  int          access_at   [MAX_ITEMS];
  logic        access_write[MAX_ITEMS];
  logic [11:0] access_addr [MAX_ITEMS];
  logic [31:0] access_data [MAX_ITEMS];
  int          core_at     [64];
  int          core_length [64];
  int          cfg_at      [64];
  int          cfg_length  [64];
  int          beats;
  int          accesses;
  int          core_resets;
  int          cfg_resets;
  int          end_edge;

  task automatic load_case(string path);
    int          fd;
    int          count;
    string       line;
    byte         kind;
    logic [63:0] field [4];

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("HARNESS ERROR cannot open %s", path);
      $finish;
    end
    while ($fgets(line, fd) != 0) begin
      kind = line[0];
      count = $sscanf(line.substr(1, line.len() - 1), "%h %h %h %h", field[0], field[1], field[2], field[3]);
      if (kind == "#" || count < 1)
        continue;
      if (kind == "B") begin
        beat_at[beats] = int'(field[0]);
        beat_data[beats] = field[1];
        beats++;
      end else if (kind == "W" || kind == "R") begin
        access_at[accesses] = int'(field[0]);
        access_write[accesses] = kind == "W";
        access_addr[accesses] = field[1][11:0];
        access_data[accesses] = field[2][31:0];
        accesses++;
      end else if (kind == "C") begin
        core_at[core_resets] = int'(field[0]);
        core_length[core_resets] = int'(field[1]);
        core_resets++;
      end else if (kind == "F") begin
        cfg_at[cfg_resets] = int'(field[0]);
        cfg_length[cfg_resets] = int'(field[1]);
        cfg_resets++;
      end else if (kind == "E") begin
        end_edge = int'(field[0]);
      end else begin
        $display("HARNESS ERROR %s: cannot read '%s'", path, line);
        $finish;
      end
    end
    $fclose(fd);
    if (beats >= MAX_ITEMS || accesses >= MAX_ITEMS || core_resets >= 64 || cfg_resets >= 64) begin
      $display("HARNESS ERROR %s is longer than the harness holds", path);
      $finish;
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.27;
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Beats and resets on clk
  // ==========================================================================

  int    edge_now;
  int    beat_index;
  int    core_index;
  int    cfg_index;
  int    access_index;
  bit    released;
  string stim;
  int    dump_from;
  int    dump_to;
  string dump_file;

  task automatic drive(int upcoming);
    in_valid = 1'b0;
    in_data = 64'h0;
    if (beat_index < beats && beat_at[beat_index] == upcoming) begin
      in_valid = 1'b1;
      in_data = beat_data[beat_index];
      beat_index++;
    end

    if (core_index < core_resets) begin
      if (core_at[core_index] == upcoming)
        rst_n = 1'b0;
      if (core_at[core_index] + core_length[core_index] == upcoming) begin
        rst_n = 1'b1;
        core_index++;
      end
    end

    if (cfg_index < cfg_resets) begin
      if (cfg_at[cfg_index] == upcoming - 1)
        cfg_rst_n = 1'b0;
      if (cfg_at[cfg_index] + cfg_length[cfg_index] == upcoming - 1) begin
        cfg_rst_n = 1'b1;
        cfg_index++;
      end
    end
  endtask

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = 64'h0;
    edge_now = -1;
    end_edge = -1;
    released = 1'b0;
    if (!$value$plusargs("stim=%s", stim)) begin
      $display("HARNESS ERROR no +stim=FILE given");
      $finish;
    end
    load_case(stim);
`ifdef DUMP_WINDOW
    if (!$value$plusargs("dump_from=%d", dump_from) || !$value$plusargs("dump_to=%d", dump_to) ||
        !$value$plusargs("dump_file=%s", dump_file)) begin
      $display("HARNESS ERROR +dump_from, +dump_to and +dump_file are needed");
      $finish;
    end
`endif
    $display("HARNESS case %s: %0d beats, %0d accesses, end at edge %0d", stim, beats, accesses, end_edge);

    repeat (RESET_CYCLES) @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    released = 1'b1;
    drive(0);

    forever begin
      @(posedge clk);
      edge_now++;
`ifdef DUMP_WINDOW
      // Cell ports are dumped, because read_vcd annotates pins
      if (edge_now == dump_from) begin
        $dumpfile(dump_file);
        $dumpvars(2, dut);
      end
      if (edge_now == dump_to) begin
        $dumpall;
        $dumpflush;
        $display("HARNESS END window edges %0d to %0d", dump_from, dump_to);
        $finish;
      end
`endif
      #(clk_period / 4.0);
      if (edge_now == end_edge) begin
        $display("HARNESS END edge %0d beats %0d accesses %0d", edge_now, beat_index, access_index);
        $finish;
      end
      drive(edge_now + 1);
    end
  end

  // ==========================================================================
  // Register host on cfg_clk
  // ==========================================================================

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'h0;
    reg_wdata = 32'h0;
    access_index = 0;
    wait (released);

    forever begin
      @(posedge cfg_clk);
      #(CFG_SKEW);
      if (cfg_rst_n !== 1'b1) begin
        if (reg_req)
          access_index++;
        reg_req = 1'b0;
      end else if (!reg_req && reg_ack === 1'b0 && access_index < accesses && access_at[access_index] <= edge_now) begin
        reg_write = access_write[access_index];
        reg_addr = access_addr[access_index];
        reg_wdata = access_data[access_index];
        reg_req = 1'b1;
      end else if (reg_req && reg_ack === 1'b1) begin
        reg_req = 1'b0;
        access_index++;
      end
    end
  end

  // ==========================================================================
  // Probes
  // ==========================================================================

  // Beats taken at the last rising edge
  always @(negedge clk) begin
    if (released && out_valid === 1'b1)
      $display("BEAT %0d %h", edge_now, out_data);
  end

`ifdef PROBE_LATENCY
  wire [5:0]  bank_read;
  wire [7:0]  bank_addr  [6];
  wire [47:0] bank_dout  [6];

  assign bank_read[0] = dut.u_frame_store.u_bank0.u_sram.A_MEN & dut.u_frame_store.u_bank0.u_sram.A_REN & ~dut.u_frame_store.u_bank0.u_sram.A_WEN;
  assign bank_read[1] = dut.u_frame_store.u_bank1.u_sram.A_MEN & dut.u_frame_store.u_bank1.u_sram.A_REN & ~dut.u_frame_store.u_bank1.u_sram.A_WEN;
  assign bank_read[2] = dut.u_frame_store.u_bank2.u_sram.A_MEN & dut.u_frame_store.u_bank2.u_sram.A_REN & ~dut.u_frame_store.u_bank2.u_sram.A_WEN;
  assign bank_read[3] = dut.u_frame_store.u_bank3.u_sram.A_MEN & dut.u_frame_store.u_bank3.u_sram.A_REN & ~dut.u_frame_store.u_bank3.u_sram.A_WEN;
  assign bank_read[4] = dut.u_frame_store.u_bank4.u_sram.A_MEN & dut.u_frame_store.u_bank4.u_sram.A_REN & ~dut.u_frame_store.u_bank4.u_sram.A_WEN;
  assign bank_read[5] = dut.u_frame_store.u_bank5.u_sram.A_MEN & dut.u_frame_store.u_bank5.u_sram.A_REN & ~dut.u_frame_store.u_bank5.u_sram.A_WEN;

  assign bank_addr[0] = dut.u_frame_store.u_bank0.u_sram.A_ADDR;
  assign bank_addr[1] = dut.u_frame_store.u_bank1.u_sram.A_ADDR;
  assign bank_addr[2] = dut.u_frame_store.u_bank2.u_sram.A_ADDR;
  assign bank_addr[3] = dut.u_frame_store.u_bank3.u_sram.A_ADDR;
  assign bank_addr[4] = dut.u_frame_store.u_bank4.u_sram.A_ADDR;
  assign bank_addr[5] = dut.u_frame_store.u_bank5.u_sram.A_ADDR;

  assign bank_dout[0] = dut.u_frame_store.u_bank0.u_sram.A_DOUT;
  assign bank_dout[1] = dut.u_frame_store.u_bank1.u_sram.A_DOUT;
  assign bank_dout[2] = dut.u_frame_store.u_bank2.u_sram.A_DOUT;
  assign bank_dout[3] = dut.u_frame_store.u_bank3.u_sram.A_DOUT;
  assign bank_dout[4] = dut.u_frame_store.u_bank4.u_sram.A_DOUT;
  assign bank_dout[5] = dut.u_frame_store.u_bank5.u_sram.A_DOUT;

  // Pins are sampled at the falling edge, so they show what the next rising
  // edge takes. Each read is printed one cycle later with the word it gave.
  bit [5:0]   read_pending;
  int         read_edge [6];
  logic [7:0] read_addr [6];
  logic [1:0] read_slot [6];

  always @(negedge clk) begin
    if (released) begin
      for (int b = 0; b < 6; b++) begin
        if (read_pending[b])
          $display("READ %0d %0d %0d %0d %b", read_edge[b], b, read_addr[b], read_slot[b], bank_dout[b][37]);
        read_pending[b] = bank_read[b] === 1'b1;
        read_edge[b] = edge_now + 1;
        read_addr[b] = bank_addr[b];
        read_slot[b] = dut.pass_slot;
      end
      if (rst_n !== 1'b1)
        $display("RESET %0d", edge_now);
    end
  end
`endif

`ifdef PROBE_UNKNOWN
  task automatic check_known(string domain);
    if ($isunknown(out_valid))
      $display("UNKNOWN %s edge %0d out_valid %b", domain, edge_now, out_valid);
    if (out_valid === 1'b1 && $isunknown(out_data))
      $display("UNKNOWN %s edge %0d out_data %h", domain, edge_now, out_data);
    if ($isunknown(reg_ack))
      $display("UNKNOWN %s edge %0d reg_ack %b", domain, edge_now, reg_ack);
    if ($isunknown(scan_out))
      $display("UNKNOWN %s edge %0d scan_out %b", domain, edge_now, scan_out);
  endtask

  int checked;

  always @(negedge clk) begin
    if (released) begin
      check_known("clk");
      checked++;
    end
  end

  always @(negedge cfg_clk) begin
    if (released) begin
      check_known("cfg_clk");
      checked++;
    end
  end

  final $display("HARNESS CHECKED %0d samples", checked);
`endif

endmodule
