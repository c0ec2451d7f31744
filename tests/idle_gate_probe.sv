// ============================================================================
// idle_gate_probe.sv    Input clock gate enable beside the case player
// ============================================================================

`timescale 1ns/1ps

// Compiled as a second top level beside stim_harness. The enable is sampled
// at the falling edge, where the gate's latch takes it for the next rising
// edge, so "GATE n 1" means that edge n + 1 clocks the tracker.
module idle_gate_probe;

  logic gate_last;

  initial gate_last = 1'bx;

  always @(negedge stim_harness.clk) begin
    if (stim_harness.released) begin
      if (stim_harness.dut.u_input.input_gate_enable !== gate_last)
        $display("GATE %0d %b", stim_harness.edge_now, stim_harness.dut.u_input.input_gate_enable);
      gate_last = stim_harness.dut.u_input.input_gate_enable;

      // Swap request from the register block, taken by the tracker next edge
      if (stim_harness.dut.swap_request !== 1'b0)
        $display("SWAP %0d %b", stim_harness.edge_now, stim_harness.dut.swap_request);
    end
  end

endmodule
