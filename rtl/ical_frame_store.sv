// ============================================================================
// ical_frame_store.sv    Six frame-store banks, arbitration and scrub
// ============================================================================

module ical_frame_store (
  input  logic         clk,
  input  logic         clk_pipe,
  input  logic         rst_n,

  input  logic         rq_group,
  input  logic         rq_target_read,
  input  logic [2:0]   rq_target_bank,
  input  logic [7:0]   rq_target_addr,
  input  logic         rq_adjacent_read,
  input  logic         rq_adjacent_write,
  input  logic [7:0]   rq_adjacent_addr,

  input  logic [1:0]   drain_valid,
  input  logic [11:0]  drain_bank,
  input  logic [15:0]  drain_addr,
  input  logic [73:0]  drain_word,

  output logic [227:0] capture_word,
  output logic         scrubbing
);

  localparam int BANKS = 6;

  // --------------------------------------------------------------------------
  // Scrub
  // --------------------------------------------------------------------------

  // The scrub state holds its first write through reset, so that address 0
  // is written at the first edge after release. Beats stay blocked one cycle
  // longer, until the last scrub write has been sampled.
  logic       scrub_active;
  logic [7:0] scrub_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_active <= 1'b1;
      scrub_addr   <= '0;
      scrubbing    <= 1'b1;
    end else begin
      scrubbing <= scrub_active;
      if (scrub_active) begin
        scrub_addr <= scrub_addr + 8'd1;
        if (scrub_addr == 8'hff) begin
          scrub_active <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank arbitration
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] enable;
  logic [BANKS-1:0] write;
  logic [7:0]       addr  [BANKS];
  logic [47:0]      wdata [BANKS];
  logic [47:0]      rdata [BANKS];

  // Accesses never meet on a bank: the pass owns its banks by schedule, the
  // write buffer drains only into distinct banks that the pass leaves free,
  // and the scrub runs while both are idle. The pins are a plain OR.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic own_group;
      logic target;
      logic adjacent;
      logic first_drain;
      logic second_drain;

      own_group    = rq_group == (b >= 3);
      target       = own_group & rq_target_read & rq_target_bank[b % 3];
      adjacent     = ~own_group & (rq_adjacent_read | rq_adjacent_write);
      first_drain  = drain_valid[0] & drain_bank[b];
      second_drain = drain_valid[1] & drain_bank[6 + b];

      enable[b] = scrub_active | target | adjacent | first_drain | second_drain;
      write[b]  = scrub_active | (adjacent & rq_adjacent_write) | first_drain | second_drain;

      addr[b] = ({8{scrub_active}} & scrub_addr)
              | ({8{target}} & rq_target_addr)
              | ({8{adjacent}} & rq_adjacent_addr)
              | ({8{first_drain}} & drain_addr[7:0])
              | ({8{second_drain}} & drain_addr[15:8]);

      wdata[b] = ({48{first_drain}} & {10'd0, 1'b1, drain_word[36:0]})
               | ({48{second_drain}} & {10'd0, 1'b1, drain_word[73:37]});
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  ical_sram_256x48 u_bank0 (
    .clk    (clk),
    .enable (enable[0]),
    .write  (write[0]),
    .addr   (addr[0]),
    .wdata  (wdata[0]),
    .wmask  ({48{1'b1}}),
    .rdata  (rdata[0])
  );

  ical_sram_256x48 u_bank1 (
    .clk    (clk),
    .enable (enable[1]),
    .write  (write[1]),
    .addr   (addr[1]),
    .wdata  (wdata[1]),
    .wmask  ({48{1'b1}}),
    .rdata  (rdata[1])
  );

  ical_sram_256x48 u_bank2 (
    .clk    (clk),
    .enable (enable[2]),
    .write  (write[2]),
    .addr   (addr[2]),
    .wdata  (wdata[2]),
    .wmask  ({48{1'b1}}),
    .rdata  (rdata[2])
  );

  ical_sram_256x48 u_bank3 (
    .clk    (clk),
    .enable (enable[3]),
    .write  (write[3]),
    .addr   (addr[3]),
    .wdata  (wdata[3]),
    .wmask  ({48{1'b1}}),
    .rdata  (rdata[3])
  );

  ical_sram_256x48 u_bank4 (
    .clk    (clk),
    .enable (enable[4]),
    .write  (write[4]),
    .addr   (addr[4]),
    .wdata  (wdata[4]),
    .wmask  ({48{1'b1}}),
    .rdata  (rdata[4])
  );

  ical_sram_256x48 u_bank5 (
    .clk    (clk),
    .enable (enable[5]),
    .write  (write[5]),
    .addr   (addr[5]),
    .wdata  (wdata[5]),
    .wmask  ({48{1'b1}}),
    .rdata  (rdata[5])
  );

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  // The capture flops take the macro pins with nothing in front, because the
  // macro's clock-to-output leaves about 1 ns. They run on the pipe clock,
  // which covers every read, and load each cycle: the macro holds its output
  // between reads, so this equals a load after each read.
  for (genvar b = 0; b < BANKS; b++) begin : g_capture
    always_ff @(posedge clk_pipe) begin
      capture_word[b*38 +: 38] <= rdata[b][37:0];
    end
  end

  // Bits 47:38 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] spare_bits [BANKS];
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      spare_bits[b] = rdata[b][47:38];
    end
  end

endmodule
