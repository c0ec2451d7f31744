// ============================================================================
// cuillin_ical_tb.sv    Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module cuillin_ical_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CFG_PERIOD      = 20.0;
  localparam real CFG_PHASE       = 3.1;
  localparam real CFG_SKEW        = 1.0;
  localparam int  RESET_CYCLES    = 16;
  localparam int  ACCESS_TIMEOUT  = 3000;
  localparam int  WATCHDOG_MARGIN = 5000;
  localparam int  FULL_COLUMN     = 384;
  localparam int  CONTEXT_LINES   = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic        in_valid;
  logic [63:0] in_data;
  logic        out_valid;
  logic [63:0] out_data;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  cuillin_ical dut (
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
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================

  typedef struct {
    int          at;
    logic [63:0] data;
  } beat_t;

  typedef struct {
    int          at;
    int          length;
  } reset_t;

  typedef struct {
    int          at;
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    int          line;
  } access_t;

  beat_t   beats[$];
  beat_t   expected[$];
  reset_t  core_resets[$];
  reset_t  cfg_resets[$];
  access_t accesses[$];
  int      end_edge;
  string   test_name;

  function automatic int field_count(string line);
    int  count;
    bit  in_word;
    byte character;
    count = 0;
    in_word = 1'b0;
    for (int i = 0; i < line.len(); i++) begin
      character = line[i];
      if (character == " " || character == "\t" || character == "\n" || character == "\r")
        in_word = 1'b0;
      else if (!in_word) begin
        in_word = 1'b1;
        count++;
      end
    end
    return count;
  endfunction

  task automatic load_case(string path, bit stimulus);
    int          fd;
    int          line_number;
    int          last_edge;
    int          last_beat;
    int          fields;
    string       line;
    string       kind;
    logic [63:0] value[4];
    beat_t       beat;
    reset_t      reset;
    access_t     access;

    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    line_number = 0;
    last_edge = -1;
    last_beat = -1;

    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      line_number++;
      kind = "";
      fields = field_count(line);
      if (fields > 0)
        void'($sscanf(line, "%s %h %h %h %h", kind, value[0], value[1], value[2], value[3]));
      if (fields == 0 || kind[0] == "#")
        continue;

      if (stimulus && kind == "B" && fields == 3) begin
        beat.at = int'(value[0]);
        beat.data = value[1];
        if (beat.at <= last_beat)
          fail($sformatf("%s:%0d: two beats at one edge or beats out of order", path, line_number));
        last_beat = beat.at;
        beats.push_back(beat);
      end else if (stimulus && (kind == "W" && fields == 4 || kind == "R" && fields == 5)) begin
        access.at = int'(value[0]);
        access.write = kind == "W";
        access.addr = value[1][11:0];
        access.data = value[2][31:0];
        access.mask = access.write ? 32'h0 : value[3][31:0];
        access.line = line_number;
        accesses.push_back(access);
      end else if (stimulus && (kind == "C" || kind == "F") && fields == 3) begin
        reset.at = int'(value[0]);
        reset.length = int'(value[1]);
        if (kind == "C" && reset.length < 4 || kind == "F" && reset.length < 12)
          fail($sformatf("%s:%0d: reset too short", path, line_number));
        if (kind == "C")
          core_resets.push_back(reset);
        else
          cfg_resets.push_back(reset);
      end else if (stimulus && kind == "E" && fields == 2) begin
        end_edge = int'(value[0]);
      end else if (!stimulus && kind == "O" && fields == 3) begin
        beat.at = int'(value[0]);
        beat.data = value[1];
        if (beat.at <= last_beat)
          fail($sformatf("%s:%0d: two outputs at one edge or outputs out of order", path, line_number));
        last_beat = beat.at;
        expected.push_back(beat);
      end else begin
        fail($sformatf("%s:%0d: cannot read '%s'", path, line_number, kind));
      end

      if (int'(value[0]) < last_edge)
        fail($sformatf("%s:%0d: edges out of order", path, line_number));
      last_edge = int'(value[0]);
    end
    $fclose(fd);
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int edge_now;
  bit released;
  bit finished;

  task automatic fail(string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s", reason);
      $fatal(1, "run %s stopped at edge %0d", test_name, edge_now);
    end
  endtask

  function automatic string decode(logic [63:0] data);
    return $sformatf("range %h refl %h class %0d channel %0d echo %0d cs %0b fs %0b upper %h",
                     data[15:0], data[31:16], data[33:32], data[40:34], data[42:41], data[43], data[44], data[63:45]);
  endfunction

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

  // Started off phase so that no cfg_clk edge meets a clk edge at time zero
  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Beats, resets and output checks on clk
  // ==========================================================================

  int          beat_index;
  int          core_reset_index;
  int          cfg_reset_index;
  int          expected_index;
  int          output_count;
  logic [63:0] filler;
  beat_t       seen[$];

  // Column figures
  int column_beats;
  int column_first;
  int column_last;
  int column_cycles;
  int full_columns;

  // Longest stretch without a beat in or out
  int  quiet_from;
  int  quiet_best;
  int  quiet_best_from;

  task automatic drive(int upcoming);
    // Input beat for the next edge; in_data carries a filler pattern when idle
    if (beat_index < beats.size() && beats[beat_index].at == upcoming) begin
      in_valid = 1'b1;
      in_data = beats[beat_index].data;
      beat_index++;
    end else begin
      filler = {filler[62:0], filler[63] ^ filler[62] ^ filler[60] ^ filler[59]};
      in_valid = 1'b0;
      in_data = filler;
    end

    // Core reset, as sampled at the next edge
    if (core_reset_index < core_resets.size()) begin
      if (core_resets[core_reset_index].at == upcoming)
        rst_n = 1'b0;
      if (core_resets[core_reset_index].at + core_resets[core_reset_index].length == upcoming) begin
        rst_n = 1'b1;
        core_reset_index++;
      end
    end

    // Configuration reset, just after the edge that has passed
    if (cfg_reset_index < cfg_resets.size()) begin
      if (cfg_resets[cfg_reset_index].at == upcoming - 1)
        cfg_rst_n = 1'b0;
      if (cfg_resets[cfg_reset_index].at + cfg_resets[cfg_reset_index].length == upcoming - 1) begin
        cfg_rst_n = 1'b1;
        cfg_reset_index++;
      end
    end
  endtask

  task automatic show_context(int at);
    int first;
    first = seen.size() > CONTEXT_LINES ? seen.size() - CONTEXT_LINES : 0;
    for (int i = first; i < seen.size(); i++)
      $display("  seen      edge %0d  %h  %s", seen[i].at, seen[i].data, decode(seen[i].data));
    for (int i = expected_index; i < expected.size() && i < expected_index + CONTEXT_LINES; i++)
      $display("  expected  edge %0d  %h  %s", expected[i].at, expected[i].data, decode(expected[i].data));
    if (out_valid === 1'b1)
      $display("  got       edge %0d  %h  %s", at, out_data, decode(out_data));
  endtask

  task automatic close_column();
    if (column_beats == FULL_COLUMN) begin
      full_columns++;
      if (column_last - column_first + 1 > column_cycles)
        column_cycles = column_last - column_first + 1;
    end
    column_beats = 0;
  endtask

  task automatic check_output(int at);
    beat_t got;

    if ($isunknown(out_valid)) begin
      $display("  out_valid is %b at edge %0d", out_valid, at);
      fail($sformatf("out_valid unknown at edge %0d", at));
    end

    if (out_valid) begin
      if ($isunknown(out_data)) begin
        show_context(at);
        fail($sformatf("out_data unknown with out_valid at edge %0d", at));
      end
      if (expected_index >= expected.size()) begin
        show_context(at);
        fail($sformatf("extra output beat at edge %0d: %s", at, decode(out_data)));
      end
      if (expected[expected_index].at != at) begin
        show_context(at);
        fail($sformatf("output beat at edge %0d, next expected at edge %0d", at, expected[expected_index].at));
      end
      if (expected[expected_index].data !== out_data) begin
        show_context(at);
        fail($sformatf("output mismatch at edge %0d: expected %h got %h", at, expected[expected_index].data, out_data));
      end

      got.at = at;
      got.data = out_data;
      seen.push_back(got);
      if (seen.size() > CONTEXT_LINES)
        void'(seen.pop_front());
      expected_index++;
      output_count++;

      if (out_data[43]) begin
        close_column();
        column_first = at;
      end
      column_beats++;
      column_last = at;
    end else if (expected_index < expected.size() && expected[expected_index].at == at) begin
      show_context(at);
      fail($sformatf("missing output beat at edge %0d: expected %h  %s", at, expected[expected_index].data,
                     decode(expected[expected_index].data)));
    end
  endtask

  task automatic track_quiet(int at);
    if (beat_index == 0 || in_valid === 1'b1 || out_valid === 1'b1 || rst_n !== 1'b1)
      quiet_from = at + 1;
    else if (at - quiet_from + 1 > quiet_best) begin
      quiet_best = at - quiet_from + 1;
      quiet_best_from = quiet_from;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = 64'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    filler = 64'h9E37_79B9_7F4A_7C15;
    edge_now = -1;
    end_edge = -1;
    released = 1'b0;
    finished = 1'b0;
    beat_index = 0;
    core_reset_index = 0;
    cfg_reset_index = 0;
    expected_index = 0;
    output_count = 0;
    column_beats = 0;
    column_first = 0;
    column_last = 0;
    column_cycles = 0;
    full_columns = 0;
    quiet_from = 0;
    quiet_best = 0;
    quiet_best_from = 0;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    load_case({"tests/cases/", test_name, ".stim"}, 1'b1);
    load_case({"tests/cases/", test_name, ".exp"}, 1'b0);
    if (end_edge < 0)
      fail($sformatf("%s.stim has no end", test_name));
    $display("case %s: %0d beats, %0d accesses, %0d core resets, %0d configuration resets, %0d outputs, end at edge %0d",
             test_name, beats.size(), accesses.size(), core_resets.size(), cfg_resets.size(), expected.size(), end_edge);

    // Initial reset with both clocks running
    repeat (RESET_CYCLES) @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    released = 1'b1;
    drive(0);

    forever begin
      @(posedge clk);
      edge_now++;
      #(clk_period / 4.0);
      check_output(edge_now);
      track_quiet(edge_now);
      if (edge_now == end_edge)
        finish_run();
      drive(edge_now + 1);
    end
  end

  // ==========================================================================
  // Register port host on cfg_clk
  // ==========================================================================

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_REQUEST,
    HOST_HOLD,
    HOST_RELEASE
  } host_state_t;

  host_state_t host_state;
  int          access_index;
  int          access_timer;
  int          access_cycles;
  int          access_longest;
  int          hold_cycles;
  int          access_done;
  int          access_abandoned;
  int          reads_checked;
  int          cfg_reset_cycles;

  task automatic start_access();
    if (access_index < accesses.size() && accesses[access_index].at <= edge_now && cfg_rst_n === 1'b1) begin
      reg_write = accesses[access_index].write;
      reg_addr = accesses[access_index].addr;
      reg_wdata = accesses[access_index].write ? accesses[access_index].data : filler[31:0];
      reg_req = 1'b1;
      access_timer = 0;
      access_cycles = 0;
      host_state = HOST_REQUEST;
    end
  endtask

  task automatic check_read(bit first);
    access_t access;
    access = accesses[access_index];
    if (access.write)
      return;
    if ($isunknown(reg_rdata & access.mask) || ((reg_rdata ^ access.data) & access.mask) != 32'h0) begin
      $display("  read of %h (stimulus line %0d, due at edge %0d) at edge %0d", access.addr, access.line, access.at, edge_now);
      $display("  expected %h mask %h got %h", access.data, access.mask, reg_rdata);
      fail($sformatf("register read mismatch at %h: expected %h mask %h got %h", access.addr, access.data, access.mask, reg_rdata));
    end
    if (first) begin
      reads_checked++;
      if (!access.mask[0])
        $display("read %h at edge %0d: %h, checked under mask %h", access.addr, edge_now, reg_rdata, access.mask);
    end
  endtask

  // The request is held a few cycles past the acknowledge, as a slow host
  // would, so that reg_ack and reg_rdata must stay put meanwhile.
  task automatic release_request();
    if (hold_cycles > 0) begin
      hold_cycles--;
    end else begin
      reg_req = 1'b0;
      access_timer = 0;
      host_state = HOST_RELEASE;
    end
  endtask

  task automatic abandon_access();
    reg_req = 1'b0;
    access_abandoned++;
    access_index++;
    host_state = HOST_IDLE;
  endtask

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'h0;
    reg_wdata = 32'h0;
    host_state = HOST_IDLE;
    access_index = 0;
    access_timer = 0;
    hold_cycles = 0;
    access_cycles = 0;
    access_longest = 0;
    access_done = 0;
    access_abandoned = 0;
    reads_checked = 0;
    cfg_reset_cycles = 0;
    wait (released);

    // Outputs are sampled and inputs driven just after each cfg_clk edge
    forever begin
      @(posedge cfg_clk);
      #(CFG_SKEW);

      if ($isunknown(reg_ack))
        fail($sformatf("reg_ack unknown near edge %0d", edge_now));
      cfg_reset_cycles = cfg_rst_n === 1'b1 ? 0 : cfg_reset_cycles + 1;
      if (host_state != HOST_IDLE)
        access_cycles++;
      if (cfg_reset_cycles > 2 && reg_ack === 1'b1)
        fail($sformatf("reg_ack high during the configuration reset near edge %0d", edge_now));

      case (host_state)
        HOST_IDLE: begin
          start_access();
        end

        HOST_REQUEST: begin
          if (cfg_rst_n !== 1'b1) begin
            abandon_access();
          end else if (reg_ack === 1'b1) begin
            check_read(1'b1);
            hold_cycles = access_index % 3;
            host_state = HOST_HOLD;
            release_request();
          end else if (++access_timer > ACCESS_TIMEOUT) begin
            fail($sformatf("no acknowledge for access to %h (stimulus line %0d) after %0d cfg_clk cycles",
                           accesses[access_index].addr, accesses[access_index].line, ACCESS_TIMEOUT));
          end
        end

        HOST_HOLD: begin
          if (cfg_rst_n !== 1'b1) begin
            abandon_access();
          end else begin
            check_read(1'b0);
            release_request();
          end
        end

        HOST_RELEASE: begin
          if (cfg_rst_n !== 1'b1) begin
            reg_req = 1'b0;
            access_done++;
            access_index++;
            host_state = HOST_IDLE;
          end else if (reg_ack === 1'b0) begin
            if (access_cycles > access_longest)
              access_longest = access_cycles;
            access_done++;
            access_index++;
            host_state = HOST_IDLE;
            start_access();
          end else if (++access_timer > ACCESS_TIMEOUT) begin
            fail($sformatf("reg_ack stays high after the request fell (stimulus line %0d)", accesses[access_index].line));
          end
        end

        default: fail("register host in an unknown state");
      endcase
    end
  end

  // ==========================================================================
  // Four-phase protocol
  // ==========================================================================

  // The host moves reg_req only after a cfg_clk edge, never with it, so these
  // see the request as the port sampled it.
  always @(posedge reg_ack) begin
    if (released && cfg_rst_n === 1'b1 && reg_req !== 1'b1)
      fail($sformatf("reg_ack rose without a request near edge %0d", edge_now));
  end

  always @(negedge reg_ack) begin
    if (released && cfg_rst_n === 1'b1 && reg_req === 1'b1)
      fail($sformatf("reg_ack fell while reg_req was high near edge %0d", edge_now));
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run();
    close_column();
    if (expected_index < expected.size()) begin
      show_context(edge_now);
      fail($sformatf("%0d expected output beats missing at the end, next at edge %0d",
                     expected.size() - expected_index, expected[expected_index].at));
    end
    if (access_index < accesses.size() || host_state != HOST_IDLE)
      fail($sformatf("%0d register accesses not completed at the end, next from stimulus line %0d",
                     accesses.size() - access_index, accesses[access_index].line));
    if (beat_index < beats.size())
      fail($sformatf("%0d beats after the end", beats.size() - beat_index));

    $display("outputs %0d, full columns %0d, accesses %0d (%0d reads checked, %0d abandoned), edges %0d",
             output_count, full_columns, access_done + access_abandoned, reads_checked, access_abandoned, end_edge + 1);
    $display("longest access %0d cfg_clk cycles, longest quiet stretch edges %0d to %0d",
             access_longest, quiet_best_from, quiet_best_from + quiet_best - 1);
    $display("FIGURE cycles %0d", end_edge + 1);
    $display("FIGURE output_beats %0d", output_count);
    if (full_columns > 0)
      $display("FIGURE column_cycles %0d", column_cycles);
    $display("FIGURE quiet_start_ns %0.1f", (RESET_CYCLES + 0.5 + quiet_best_from) * clk_period);
    $display("FIGURE quiet_end_ns %0.1f", (RESET_CYCLES + 0.5 + quiet_best_from + quiet_best) * clk_period);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (released);
    #((end_edge + WATCHDOG_MARGIN) * clk_period);
    fail($sformatf("watchdog: the run did not end by edge %0d", end_edge + WATCHDOG_MARGIN));
  end

endmodule
