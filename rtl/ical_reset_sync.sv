// ============================================================================
// ical_reset_sync.sv    Reset synchronizer, assertion and release
// ============================================================================

module ical_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Assertion is synchronized too, so that no register or SRAM input changes
  // away from a clock edge when the reset arrives. The clock must run.
  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  // Scan controls the reset pins directly from the port
  assign rst_sync_n = test_mode ? rst_async_n : stage2;

endmodule
