// ============================================================================
// scan_harness.sv    Shift-mode player for the scan-inserted netlist
// ============================================================================

`timescale 1ns/1ps

module scan_harness;

  localparam real PERIOD = 40.0;

  logic        clk;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  wire         out_valid;
  wire  [63:0] out_data;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  // Both clocks share one waveform, as the tester drives them in shift mode
  cuillin_ical dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .cfg_clk   (clk),
    .cfg_rst_n (1'b1),
    .in_valid  (1'b0),
    .in_data   (64'h0),
    .out_valid (out_valid),
    .out_data  (out_data),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (12'h0),
    .reg_wdata (32'h0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // Eight fresh pattern bits a cycle, one for each chain
  int          cycles;
  logic [31:0] pattern;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("HARNESS ERROR no +cycles=N given");
      $finish;
    end
    pattern = 32'hACE1_2468;
    scan_in = pattern[7:0];
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int step = 0; step < 8; step++)
        pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
      $display("SHIFT %0d %b %b", n, scan_out, pattern[7:0]);
      scan_in = pattern[7:0];
    end
    $display("HARNESS END %0d cycles", cycles);
    $finish;
  end

endmodule
