// ============================================================================
// ical_reg_port.sv    Register port handshake across the clock domains
// ============================================================================

module ical_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        cfg_rst_core_n,
  input  logic        core_ready,
  output logic        acc_start,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [15:0] acc_counter_select,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  // --------------------------------------------------------------------------
  // Configuration side
  // --------------------------------------------------------------------------

  logic        command_write;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;
  logic        request_out;
  logic        ack_synced;
  logic        ack_out;
  logic [31:0] response;
  logic        launch;

  assign launch = reg_req & ~request_out & ~reg_ack & ~ack_synced;

  // The command is taken with the request and then held, so that it stays
  // stable for the core side whatever the host does after reg_ack
  always_ff @(posedge cfg_clk) begin
    if (~request_out & ~reg_ack) begin
      command_write <= reg_write;
      command_addr  <= reg_addr;
      command_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request_out <= 1'b0;
      reg_ack     <= 1'b0;
      reg_rdata   <= 32'd0;
    end else begin
      if (request_out & ack_synced) begin
        request_out <= 1'b0;
      end else if (launch) begin
        request_out <= 1'b1;
      end

      // A request withdrawn early gets no acknowledge
      if (request_out & ack_synced) begin
        reg_ack   <= reg_req;
        reg_rdata <= response;
      end else if (~reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  ical_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (ack_out),
    .q     (ack_synced)
  );

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic request_synced;
  logic request_new;
  logic pending;
  logic issued;
  logic start;

  ical_sync u_request_sync (
    .clk   (clk),
    .rst_n (cfg_rst_core_n),
    .d     (request_out),
    .q     (request_synced)
  );

  assign request_new = request_synced & ~pending & ~ack_out;
  assign start       = core_ready & (request_new | (pending & ~issued));

  always_ff @(posedge clk) begin
    if (request_new) begin
      acc_write <= command_write;
      acc_addr  <= command_addr;
      acc_wdata <= command_wdata;
    end
  end

  // The counter read select is decoded with the command, one copy for each
  // byte of the counter, because acc_addr is read in the cycle it is loaded
  (* keep *)
  always_ff @(posedge clk) begin
    if (request_new) begin
      acc_counter_select <= {2{8'd1 << command_addr[2:0]}};
    end
  end

  // An access cut short by a core reset loses core_ready before it is done,
  // and it is issued again once the core is ready
  always_ff @(posedge clk or negedge cfg_rst_core_n) begin
    if (!cfg_rst_core_n) begin
      pending   <= 1'b0;
      issued    <= 1'b0;
      acc_start <= 1'b0;
      ack_out   <= 1'b0;
    end else begin
      acc_start <= start;

      if (request_new) begin
        pending <= 1'b1;
      end else if (issued & acc_done) begin
        pending <= 1'b0;
      end

      if (start) begin
        issued <= 1'b1;
      end else if (issued & acc_done) begin
        issued <= 1'b0;
      end else if (issued & ~core_ready) begin
        issued <= 1'b0;
      end

      if (issued & acc_done) begin
        ack_out <= 1'b1;
      end else if (~request_synced) begin
        ack_out <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issued & acc_done) begin
      response <= acc_rdata;
    end
  end

endmodule
