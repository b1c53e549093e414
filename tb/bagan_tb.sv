// Bagan-SPU top-level testbench
module bagan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bagan_pkg::*;
  import bagan_tb_pkg::*;

  // register map
  localparam logic [13:0] ADDRESS_ID = 14'h0000;
  localparam logic [13:0] ADDRESS_MODE = 14'h0004;
  localparam logic [13:0] ADDRESS_ORIGIN = 14'h0008;
  localparam logic [13:0] ADDRESS_STATUS = 14'h000C;
  localparam logic [13:0] ADDRESS_EVENTS = 14'h0010;
  localparam logic [13:0] ADDRESS_IRQ_ENABLE = 14'h0014;
  localparam logic [13:0] ADDRESS_COEF = 14'h2000;
  localparam logic [31:0] ID_VALUE = 32'hBA6A_5011;
  localparam logic [31:0] ORIGIN_MASK = 32'h0000_0707;
  localparam logic [31:0] TOP_SLICE_MASK = 32'h03FF_FFFF;

  // minimum reset lengths, in cycles of each clock, and the core edges that the logic needs
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 8;
  localparam int CORE_RESET_NEEDED = 3;

  // limits
  localparam int MAX_CFG = 8192;
  localparam int STREAM_TIMEOUT = 20000;
  localparam int STATUS_POLLS = 400;
  localparam realtime RUN_LIMIT = 1ms;
  localparam int IDLE_LIMIT = 50000;

  // Resets change this long after their own rising edge, like a flop output,
  // so that no process can see the new value on that edge.
  localparam realtime CLOCK_TO_OUTPUT = 50ps;

  // frame 0 writes
  localparam int WRITE_ALL = 0;
  localparam int WRITE_REGISTERS = 1;
  localparam int WRITE_NONE = 2;

  // reset in the middle of a pass
  localparam int CUT_NONE = 0;
  localparam int CUT_CORE = 1;
  localparam int CUT_FAB = 2;
  localparam int CUT_BOTH = 3;

  // words no case uses (phase indices stop at 5)
  localparam int PROBE_BANK = 0;
  localparam int PROBE_WORD = 63;
  localparam int TARGET_BANK = 3;
  localparam int TARGET_WORD = 57;
  localparam int SWEEP_REPEATS = 3;
  localparam int EVENT_SWEEP_CYCLES = 12;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  // scan held off
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // input stream
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic [23:0] s_axis_tdata;

  // output stream
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic [95:0] m_axis_tdata;

  // host port
  logic hsel;
  logic [13:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;

  // the master alone on the bus, its hready the block's own hreadyout
  logic host_hsel;
  logic [13:0] host_haddr;
  logic [1:0] host_htrans;
  logic host_hwrite;
  logic [2:0] host_hsize;
  logic [31:0] host_hwdata;

  // a bus shared with a second slave, which drives hready outside the block's data phases
  logic bus_hsel;
  logic [13:0] bus_haddr;
  logic [1:0] bus_htrans;
  logic bus_hwrite;
  logic [2:0] bus_hsize;
  logic [31:0] bus_hwdata;
  logic bus_hready;
  bit bus_shared = 1'b0;

  assign hsel = bus_shared ? bus_hsel : host_hsel;
  assign haddr = bus_shared ? bus_haddr : host_haddr;
  assign htrans = bus_shared ? bus_htrans : host_htrans;
  assign hwrite = bus_shared ? bus_hwrite : host_hwrite;
  assign hsize = bus_shared ? bus_hsize : host_hsize;
  assign hwdata = bus_shared ? bus_hwdata : host_hwdata;
  assign hready = bus_shared ? bus_hready : hreadyout;

  bagan_spu dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdata  (s_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq)
  );

  bagan_tb_source source (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdata  (s_axis_tdata)
  );

  bagan_tb_sink sink (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdata  (m_axis_tdata)
  );

  bagan_tb_host host (
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .hsel      (host_hsel),
    .haddr     (host_haddr),
    .htrans    (host_htrans),
    .hwrite    (host_hwrite),
    .hsize     (host_hsize),
    .hwdata    (host_hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  bagan_tb_bus bus (
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .hsel      (bus_hsel),
    .haddr     (bus_haddr),
    .htrans    (bus_htrans),
    .hwrite    (bus_hwrite),
    .hsize     (bus_hsize),
    .hwdata    (bus_hwdata),
    .hready    (bus_hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  bagan_tb_input_rules rules (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast)
  );

  logic irq_allowed = 1'b0;

  bagan_tb_protocol protocol (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .irq_allowed   (irq_allowed)
  );

  // run settings
  string test_name = "";
  string case_dir = "tests/cases";
  string case_name = "";
  int seed = 1;
  real core_period_ns = 0.714;
  int errors = 0;
  longint core_cycle = 0;
  int unsigned random_state = 32'h2545_F491;
  int watched_transfers = 0;
  int idle_cycles = 0;
  int skipped_words = 0;

  // loaded case
  logic [55:0] cfg [MAX_CFG];
  int cfg_count = 0;
  int in_beats = 0;
  int out_beats = 0;
  int frame_mode [MAX_FRAMES];
  logic [31:0] frame_origin [MAX_FRAMES];

  // requests to the sweep and event-check processes
  bit sweep_request = 1'b0;
  int sweep_kind = 0;
  bit sweep_mode = 1'b0;
  bit events_request = 1'b0;
  string events_label = "";

  // pass control
  bit test_started = 1'b0;
  bit play_request = 1'b0;
  int play_frame0 = 0;
  int play_cut = 0;
  int play_cuts = 0;
  bit play_checkpoints = 1'b0;
  int cuts_left = 0;
  bit rewrite_done = 1'b0;
  bit last_release_fab = 1'b0;

  // Clock the core from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.714;
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Start the fabric clock at an odd phase, so the clocks never align
  initial begin
    #0.3137;
    forever begin
      #1.0;
      fab_clk = ~fab_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
  end

  // An interrupt may follow any event whose enable bit is set
  always @(posedge core_clk) begin
    if (|(rules.since_clear & host.irq_enable_shadow)) begin
      irq_allowed = 1'b1;
    end
  end

  // Stop a run that outlives its time, or in which nothing moves
  initial begin
    #(RUN_LIMIT);
    fail($sformatf("watchdog: the run passed %0t", RUN_LIMIT));
    finish_run();
  end

  always @(posedge core_clk) begin
    if ((s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready) ||
        host.transfers + bus.transfers != watched_transfers) begin
      watched_transfers = host.transfers + bus.transfers;
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    if (idle_cycles == IDLE_LIMIT) begin
      fail($sformatf("watchdog: no stream beat and no host transfer for %0d core cycles", IDLE_LIMIT));
      finish_run();
    end
  end

  // reporting

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0t] ERROR %s: %s", $realtime, test_name, message);
    end
  endtask

  task automatic note(input string message);
    $display("[%0t] %s: %s", $realtime, test_name, message);
  endtask

  function automatic int total_errors();
    return errors + sink.errors + host.errors + protocol.errors + bus.errors;
  endfunction

  task automatic finish_run();
    if (skipped_words > 0) begin
      note($sformatf("%0d coefficient words were already in the banks and not written again", skipped_words));
    end
    note($sformatf("%0d core cycles, %0d errors", core_cycle, total_errors()));
    $finish(0);
  endtask

  final begin
    if (total_errors() != 0 || test_name == "") begin
      $error("%0d mismatches in %s", total_errors(), test_name);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
  end

  // random numbers, xorshift
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int bound);
    return int'(random_next() % bound);
  endfunction

  function automatic string event_names(input logic [4:0] bits);
    string text;
    text = "";
    if (bits[SOF]) text = {text, " sof"};
    if (bits[ERR_SOF]) text = {text, " err_sof"};
    if (bits[ERR_ROW]) text = {text, " err_row"};
    if (bits[ERR_NARROW]) text = {text, " err_narrow"};
    if (bits[ERR_SHORT]) text = {text, " err_short"};
    if (text == "") text = " none";
    return text;
  endfunction

  // resets

  // Both resets from time zero, each released on its own edge
  task automatic power_on(input int core_cycles, input int fab_cycles);
    fork
      begin
        repeat (core_cycles) @(posedge core_clk);
        #(CLOCK_TO_OUTPUT);
        core_rst_n = 1'b1;
      end
      begin
        repeat (fab_cycles) @(posedge fab_clk);
        #(CLOCK_TO_OUTPUT);
        fab_rst_n = 1'b1;
      end
    join
    note($sformatf("resets released after %0d core and %0d fabric cycles", core_cycles, fab_cycles));
  endtask

  // The fabric registers return to their reset values
  task automatic forget_fabric_state();
    host.forget_registers();
    rules.forget();
    irq_allowed = 1'b0;
  endtask

  // Pulse one or both resets, leaving a reset of length 0 alone. A core reset
  // restarts the source at restart_at (when 0 or more) with beats below
  // restart_limit, and the sink too when restart_at is 0. With fab_now set the
  // caller has just passed a fabric rising edge, which the reset then follows.
  task automatic reset_pulse(input int core_cycles, input int fab_cycles, input int restart_at,
                             input int restart_limit, input bit fab_now);
    fork
      if (core_cycles > 0) begin
        @(posedge core_clk);
        #(CLOCK_TO_OUTPUT);
        core_rst_n = 1'b0;
        host.config_since_reset = 1'b0;
        @(negedge core_clk);
        if (restart_at == 0) begin
          sink.begin_pass(0);
        end
        if (restart_at >= 0) begin
          source.begin_pass(restart_at, restart_limit);
        end
        repeat (core_cycles) @(posedge core_clk);
        #(CLOCK_TO_OUTPUT);
        core_rst_n = 1'b1;
        last_release_fab = 1'b0;
      end
      if (fab_cycles > 0) begin
        if (!fab_now) begin
          @(posedge fab_clk);
        end
        #(CLOCK_TO_OUTPUT);
        fab_rst_n = 1'b0;
        forget_fabric_state();
        repeat (fab_cycles) @(posedge fab_clk);
        #(CLOCK_TO_OUTPUT);
        fab_rst_n = 1'b1;
        last_release_fab = 1'b1;
      end
    join
  endtask

  // host accesses

  function automatic logic [13:0] coef_address(input int bank, input int word, input int slice);
    return ADDRESS_COEF | 14'(bank << 11) | 14'(word << 5) | 14'(slice << 2);
  endfunction

  function automatic bit is_coef(input logic [15:0] address);
    return address[13] == 1'b1;
  endfunction

  task automatic raw_write(input logic [13:0] address, input logic [31:0] data, output int outcome);
    logic [31:0] unused;
    host.transfer(1'b1, address, 3'd2, NONSEQ, data, unused, outcome);
  endtask

  task automatic raw_read(input logic [13:0] address, output logic [31:0] data, output int outcome);
    host.transfer(1'b0, address, 3'd2, NONSEQ, '0, data, outcome);
  endtask

  task automatic register_write(input logic [13:0] address, input logic [31:0] data);
    int outcome;
    raw_write(address, data, outcome);
    if (outcome != OKAY) begin
      fail($sformatf("write %h to %h answered %s", data, address, host.outcome_name(outcome)));
    end
  endtask

  task automatic register_read(input logic [13:0] address, output logic [31:0] data);
    int outcome;
    raw_read(address, data, outcome);
    if (outcome != OKAY) begin
      fail($sformatf("read of %h answered %s", address, host.outcome_name(outcome)));
    end
  endtask

  task automatic expect_register(input logic [13:0] address, input logic [31:0] value, input string label);
    logic [31:0] data;
    register_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s: %h reads %h, expected %h", label, address, data, value));
    end
  endtask

  // Poll STATUS until the core is ready and no transfer is in flight. With
  // no MODE or ORIGIN write since the last reset, core_ready must wait for
  // the transfer that follows that reset, so it never reads 1 with cfg_busy.
  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      register_read(ADDRESS_STATUS, status);
      if (status[1:0] === 2'b11 && !host.config_since_reset) begin
        fail("STATUS reads core_ready while the transfer after the last reset is still in flight");
      end
      if (status[0] === 1'b1 && status[1] === 1'b0) begin
        break;
      end
      polls++;
      if (polls > STATUS_POLLS) begin
        fail($sformatf("STATUS stays %h: core not ready or configuration busy", status));
        break;
      end
    end
  endtask

  // Clear EVENTS and check that irq falls
  task automatic clear_events();
    logic [31:0] events;
    register_write(ADDRESS_EVENTS, 32'h1F);
    register_read(ADDRESS_EVENTS, events);
    repeat (2) @(posedge fab_clk);
    if (events[4:0] !== 5'd0) begin
      fail($sformatf("EVENTS reads %h after it was cleared", events));
    end
    if (irq !== 1'b0) begin
      fail("irq stays high after EVENTS was cleared");
    end
    rules.forget();
    rules.clear(5'h1F);
    irq_allowed = 1'b0;
  endtask

  // Write a whole coefficient word, slice 7 last
  task automatic write_word(input int bank, input int word, input logic [31:0] slices [8]);
    for (int s = 0; s < 8; s++) begin
      register_write(coef_address(bank, word, s), slices[s]);
    end
  endtask

  // Read a whole coefficient word
  task automatic read_word(input int bank, input int word, output logic [31:0] slices [8]);
    int outcome;
    for (int s = 0; s < 8; s++) begin
      raw_read(coef_address(bank, word, s), slices[s], outcome);
      if (outcome != OKAY) begin
        fail($sformatf("read of bank %0d word %0d slice %0d answered %s", bank, word, s,
                       host.outcome_name(outcome)));
      end
    end
  endtask

  // Compare some slices of a word with its shadow
  task automatic check_word(input int bank, input int word, input bit all_slices, input string label);
    logic [31:0] data;
    int outcome;
    if (!host.bank_known[bank][word]) begin
      return;
    end
    for (int s = 0; s < 8; s++) begin
      if (all_slices || s == 0 || s == 7) begin
        raw_read(coef_address(bank, word, s), data, outcome);
        if (outcome != OKAY || data !== host.bank_slice[bank][word][s]) begin
          fail($sformatf("%s: bank %0d word %0d slice %0d reads %h (%s), expected %h", label, bank, word, s,
                         data, host.outcome_name(outcome), host.bank_slice[bank][word][s]));
        end
      end
    end
  endtask

  // A word the bench can tell apart from every other
  function automatic void pattern_word(input int number, output logic [31:0] slices [8]);
    for (int s = 0; s < 8; s++) begin
      slices[s] = 32'h9E37_79B9 * (number + 1) ^ 32'h85EB_CA6B * (s + 3) ^ (seed << 8);
    end
    slices[7] &= TOP_SLICE_MASK;
  endfunction

  // cases

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Read one case's files
  task automatic load_case(input string name);
    string prefix;
    string alternate;
    logic [63:0] lengths [1];
    prefix = {case_dir, "/", name};
    case_name = name;
    if (!file_exists({prefix, ".in.hex"}) || !file_exists({prefix, ".out.hex"}) ||
        !file_exists({prefix, ".cfg.hex"}) || !file_exists({prefix, ".len.hex"})) begin
      fail($sformatf("case %s is missing one of its files in %s", name, case_dir));
      finish_run();
    end
    lengths[0] = '1;
    $readmemh({prefix, ".len.hex"}, lengths);
    in_beats = int'(lengths[0][63:32]);
    out_beats = int'(lengths[0][31:0]);
    if (in_beats <= 0 || in_beats > MAX_BEATS || out_beats < 0 || out_beats > MAX_BEATS) begin
      fail($sformatf("case %s: lengths %0d and %0d out of range", name, in_beats, out_beats));
      finish_run();
    end
    alternate = file_exists({prefix, ".alt.hex"}) ? {prefix, ".alt.hex"} : "";
    source.load({prefix, ".in.hex"}, in_beats);
    sink.load({prefix, ".out.hex"}, alternate, out_beats);
    if (source.beats[in_beats-1] === '1 || (out_beats > 0 && sink.expected[out_beats-1] === '1)) begin
      fail($sformatf("case %s: a hex file is shorter than its length line", name));
      finish_run();
    end

    // host writes end at the first unwritten line
    for (int i = 0; i < MAX_CFG; i++) begin
      cfg[i] = '1;
    end
    $readmemh({prefix, ".cfg.hex"}, cfg);
    cfg_count = 0;
    while (cfg_count < MAX_CFG && cfg[cfg_count] !== '1) begin
      cfg_count++;
    end
    note($sformatf("case %s: %0d input beats in %0d frames, %0d output beats, %0d host writes", name,
                   in_beats, source.frames, out_beats, cfg_count));
    if (alternate != "") begin
      note($sformatf("case %s has alternate output for a coefficient rewrite", name));
    end
  endtask

  function automatic int frame_length(input int frame);
    return source.frame_end(frame) - source.frame_start[frame];
  endfunction

  // Lines i to i+7 write a whole coefficient word that the bank already holds
  function automatic bit word_held(input int i);
    logic [15:0] address;
    logic [31:0] data;
    int bank;
    int word;
    if (i + 7 >= cfg_count || !is_coef(cfg[i][47:32]) || cfg[i][36:34] != 3'd0) begin
      return 1'b0;
    end
    bank = int'(cfg[i][44:43]);
    word = int'(cfg[i][42:37]);
    if (!host.bank_known[bank][word]) begin
      return 1'b0;
    end
    for (int s = 0; s < 8; s++) begin
      address = cfg[i + s][47:32];
      data = cfg[i + s][31:0];
      if (s == 7) begin
        data &= TOP_SLICE_MASK;
      end
      if (cfg[i + s][55:48] != cfg[i][55:48] || address != 16'(coef_address(bank, word, s)) ||
          data !== host.bank_slice[bank][word][s]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // MODE and ORIGIN as the case's writes leave them at the start of `frame`
  function automatic void case_registers(input int frame, output logic [1:0] mode, output logic [31:0] origin);
    mode = 2'd0;
    origin = '0;
    for (int i = 0; i < cfg_count; i++) begin
      if (int'(cfg[i][55:48]) <= frame && cfg[i][45:32] == ADDRESS_MODE && cfg[i][1:0] != 2'd3) begin
        mode = cfg[i][1:0];
      end else if (int'(cfg[i][55:48]) <= frame && cfg[i][45:32] == ADDRESS_ORIGIN) begin
        origin = cfg[i][31:0] & ORIGIN_MASK;
      end
    end
  endfunction

  // Do the host writes tagged for `frame`. Frame 0 starts from the reset
  // values of MODE and ORIGIN, as it did when the case was written.
  task automatic configure_frame(input int frame, input int what);
    logic [15:0] address;
    logic [31:0] data;
    logic [1:0] mode;
    logic [31:0] origin;
    int written;
    written = 0;
    if (frame == 0 && what == WRITE_NONE) begin
      case_registers(0, mode, origin);
      if (host.mode_shadow != mode || host.origin_shadow != origin) begin
        fail($sformatf("frame 0 needs MODE %0d ORIGIN %h but the registers hold %0d and %h", mode, origin,
                       host.mode_shadow, host.origin_shadow));
      end
    end else if (frame == 0) begin
      if (host.mode_shadow != 2'd0) begin
        register_write(ADDRESS_MODE, 32'h0);
        written++;
      end
      if (host.origin_shadow != 32'h0) begin
        register_write(ADDRESS_ORIGIN, 32'h0);
        written++;
      end
    end
    for (int i = 0; i < cfg_count; i++) begin
      address = cfg[i][47:32];
      data = cfg[i][31:0];
      if (int'(cfg[i][55:48]) == frame && what == WRITE_ALL && word_held(i)) begin
        skipped_words++;
        i += 7;
      end else if (int'(cfg[i][55:48]) == frame && what != WRITE_NONE && !(what == WRITE_REGISTERS && is_coef(address))) begin
        register_write(address[13:0], data);
        written++;
      end
    end
    if (written > 0) begin
      wait_core_ready();
    end
    if (frame < MAX_FRAMES) begin
      frame_mode[frame] = host.mode_shadow;
      frame_origin[frame] = host.origin_shadow;
    end
  endtask

  // Configure frames 1 onwards, each before its first beat
  task automatic configure_later_frames(input bit early, input bit checkpoints);
    int threshold;
    for (int f = 1; f < source.frames; f++) begin
      threshold = early ? source.frame_start[f-1] + ((frame_length(f-1) < 16) ? frame_length(f-1) : 16)
                        : source.frame_start[f];
      while (source.accepted < threshold) begin
        @(posedge core_clk);
      end
      while (cuts_left > 0) begin
        @(posedge core_clk);
      end
      if (checkpoints) begin
        check_events($sformatf("before frame %0d", f));
      end
      configure_frame(f, WRITE_ALL);
      source.limit = source.frame_end(f);
    end
  endtask

  // Do the writes tagged 0xFF after the second output row of frame 0
  task automatic rewrite_during_frame();
    bit any;
    any = 1'b0;
    for (int i = 0; i < cfg_count; i++) begin
      if (cfg[i][55:48] == 8'hFF) begin
        any = 1'b1;
      end
    end
    if (!any) begin
      return;
    end
    while (sink.rows < 2 && sink.received < sink.count) begin
      @(posedge core_clk);
    end
    if (sink.rows < 2) begin
      fail("the output ended before the coefficient rewrite could start");
      return;
    end
    for (int i = 0; i < cfg_count; i++) begin
      if (cfg[i][55:48] == 8'hFF) begin
        register_write(cfg[i][45:32], cfg[i][31:0]);
      end
    end
    rewrite_done = 1'b1;
    note($sformatf("coefficients rewritten during frame 0 after output row %0d", sink.rows));
  endtask

  // Wait for every beat in and out
  task automatic wait_for_outputs();
    longint quiet;
    int seen_in;
    int seen_out;
    quiet = 0;
    seen_in = -1;
    seen_out = -1;
    while (source.next < source.count || sink.received < sink.count) begin
      @(posedge core_clk);
      if (source.accepted != seen_in || sink.received != seen_out) begin
        seen_in = source.accepted;
        seen_out = sink.received;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > STREAM_TIMEOUT) begin
        fail($sformatf("streams stopped: %0d of %0d beats in, %0d of %0d out", source.accepted,
                       source.count, sink.received, sink.count));
        finish_run();
      end
    end

    // no beat may follow the last one
    repeat (200) @(posedge core_clk);
  endtask

  // Play the loaded case once. The pass runs in the process below, because
  // the sign-off simulator copies a task's body into every call and the
  // bench builds far faster with one copy.
  task automatic play_case(input int frame0, input int cut, input int cuts, input bit checkpoints);
    play_frame0 = frame0;
    play_cut = cut;
    play_cuts = cuts;
    play_checkpoints = checkpoints;
    play_request = 1'b1;
    wait (play_request == 1'b0);
  endtask

  initial begin
    forever begin
      wait (play_request == 1'b1);
      run_pass(play_frame0, play_cut, play_cuts, play_checkpoints);
      play_request = 1'b0;
    end
  end

  // One pass of the loaded case, with optional resets in frame 0
  task automatic run_pass(input int frame0, input int cut, input int cuts, input bit checkpoints);
    longint started;
    started = core_cycle;
    rewrite_done = 1'b0;
    cuts_left = cuts;
    source.begin_pass(0, 0);
    sink.begin_pass(0);
    configure_frame(0, frame0);
    source.limit = source.frame_end(0);
    fork
      configure_later_frames(cut == CUT_NONE && !checkpoints, checkpoints);
      rewrite_during_frame();
      begin
        for (int i = 0; i < cuts; i++) begin
          cut_traffic(cut, i);
          cuts_left--;
        end
        wait_for_outputs();
      end
    join
    if (sink.use_alternate && sink.alternate_differs && !sink.switched) begin
      fail("the rewritten coefficient word never reached the output");
    end
    if (sink.use_alternate) begin
      note($sformatf("rows on old coefficients %0d, on new %0d", sink.old_rows, sink.new_rows));
    end
    note($sformatf("case %s passed through: %0d beats in, %0d out, %0d cycles", case_name, source.accepted,
                   sink.received, core_cycle - started));
  endtask

  // resets in traffic

  // Wait for traffic well inside frame 0
  task automatic wait_mid_frame(output bit found);
    int last_safe;
    last_safe = source.frame_end(0) - 12;
    while (sink.received < 2 && source.accepted < last_safe) begin
      @(posedge core_clk);
    end
    repeat (random_below(12)) @(posedge core_clk);
    found = source.accepted < last_safe && sink.received >= 2;
    if (!found) begin
      fail("frame 0 is too short to reset it in mid-traffic");
    end
  endtask

  // Write IRQ_EN again as the first access after a fabric reset, leaving MODE
  // and ORIGIN at their reset values as a frame after the reset expects
  task automatic restore_enables(input logic [4:0] enables, input bit first_cycle);
    int outcome;
    if (first_cycle && host.claimed) begin
      fail("the host port was busy when the reset ended");
    end
    raw_write(ADDRESS_IRQ_ENABLE, 32'(enables), outcome);
    if (outcome != OKAY) begin
      fail($sformatf("IRQ_EN write after a fabric reset answered %s", host.outcome_name(outcome)));
    end
    expect_register(ADDRESS_IRQ_ENABLE, 32'(enables), "IRQ_EN written right after a fabric reset");
    expect_register(ADDRESS_MODE, 32'h0, "MODE after a fabric reset");
    expect_register(ADDRESS_ORIGIN, 32'h0, "ORIGIN after a fabric reset");
    wait_core_ready();
  endtask

  task automatic write_mode_origin(input logic [1:0] mode, input logic [31:0] origin);
    register_write(ADDRESS_MODE, 32'(mode));
    register_write(ADDRESS_ORIGIN, origin);
    wait_core_ready();
  endtask

  // Read a bank word during or just after a core reset, expecting ERROR or the right data
  task automatic probe_read(input string label);
    logic [31:0] data;
    int outcome;
    raw_read(coef_address(PROBE_BANK, PROBE_WORD, 0), data, outcome);
    if (outcome == OKAY && data !== host.bank_slice[PROBE_BANK][PROBE_WORD][0]) begin
      fail($sformatf("%s: bank read gave %h, expected %h", label, data, host.bank_slice[PROBE_BANK][PROBE_WORD][0]));
    end else if (outcome != OKAY && outcome != ERROR) begin
      fail($sformatf("%s: bank read answered %s", label, host.outcome_name(outcome)));
    end
    note($sformatf("%s: bank read answered %s", label, host.outcome_name(outcome)));
  endtask

  // First expected output beat of frame `frame`
  function automatic int first_output(input int frame);
    int seen;
    seen = 0;
    for (int i = 0; i < sink.count; i++) begin
      if (sink.expected[i][97] === 1'b1) begin
        if (seen == frame) begin
          return i;
        end
        seen++;
      end
    end
    return sink.count;
  endfunction

  // Wait until frame 0 is in and out, with frame 1 not offered yet
  task automatic wait_frame_boundary(output bit found);
    found = source.frames >= 2;
    if (!found) begin
      fail("the case has no second frame to reset before");
      return;
    end
    while (source.accepted < source.frame_end(0) || sink.received < first_output(1)) begin
      @(posedge core_clk);
    end
    repeat (20) @(posedge core_clk);
  endtask

  // Reset in traffic. Resets 0 to 2 fall in mid-frame 0 (1 and 2 with the
  // output stalled, 2 only as long as the logic needs) and reset 3 between
  // frames 0 and 1. A core reset restarts the source, which holds the frame's
  // first beat with TUSER through the reset.
  task automatic cut_traffic(input int kind, input int index);
    bit found;
    int restart_at;
    int restart_frame;
    int length;
    logic [4:0] enables;
    restart_at = 0;
    restart_frame = 0;
    if (kind == CUT_CORE && index == 3) begin
      wait_frame_boundary(found);
      restart_at = source.frame_start[1];
      restart_frame = 1;
    end else begin
      wait_mid_frame(found);
    end
    if (!found) begin
      return;
    end
    enables = host.irq_enable_shadow;
    case (kind)

      // core reset alone
      CUT_CORE: begin
        clear_events();
        if (index == 1 || index == 2) begin
          sink.set_ready(READY_NEVER);
          repeat (60) @(posedge core_clk);
          note("output stalled for the next reset");
        end
        length = (index == 2) ? CORE_RESET_NEEDED : CORE_RESET_CYCLES;
        note($sformatf("core reset %0d of %0d edges at input beat %0d, output beat %0d", index, length,
                       source.accepted, sink.received));
        fork
          reset_pulse(length, 0, restart_at, source.frame_end(restart_frame), 1'b0);
          begin
            while (core_rst_n !== 1'b0) @(negedge core_clk);
            sink.set_ready(READY_ALWAYS);
            if (index == 1) begin
              repeat (3) @(posedge fab_clk);
              probe_read("bank read during a core reset");
            end else if (index == 0) begin
              while (core_rst_n !== 1'b1) @(posedge fab_clk);
              probe_read("bank read in the first cycle after a core reset");
            end
          end
        join
      end

      // fabric reset alone, the stream going on
      CUT_FAB: begin
        note($sformatf("fabric reset at input beat %0d, output beat %0d", source.accepted, sink.received));
        reset_pulse(0, FAB_RESET_CYCLES, -1, 0, 1'b0);
        restore_enables(enables, 1'b1);
      end

      // both resets, frame 0's registers written again
      CUT_BOTH: begin
        note($sformatf("both resets at input beat %0d, output beat %0d", source.accepted, sink.received));
        reset_pulse(CORE_RESET_CYCLES, FAB_RESET_CYCLES, 0, 0, 1'b0);
        restore_enables(enables, last_release_fab);
        configure_frame(0, WRITE_REGISTERS);
        source.limit = source.frame_end(0);
      end

      default: begin
      end
    endcase
  endtask

  // resets during a crossing

  // Hand a sweep to its process
  task automatic sweep_bank_write(input int kind);
    sweep_kind = kind;
    sweep_mode = 1'b0;
    sweep_request = 1'b1;
    wait (sweep_request == 1'b0);
  endtask

  task automatic sweep_mode_transfer(input int kind);
    sweep_kind = kind;
    sweep_mode = 1'b1;
    sweep_request = 1'b1;
    wait (sweep_request == 1'b0);
  endtask

  initial begin
    forever begin
      wait (sweep_request == 1'b1);
      if (sweep_mode) begin
        run_mode_sweep(sweep_kind);
      end else begin
        run_bank_sweep(sweep_kind);
      end
      sweep_request = 1'b0;
    end
  end

  // Reset in each cycle of a bank write: the word changes whole or not at all
  task automatic run_bank_sweep(input int kind);
    logic [31:0] old_word [8];
    logic [31:0] new_word [8];
    logic [31:0] read_back [8];
    logic [31:0] other [8];
    logic [4:0] enables;
    longint address_cycle;
    longint done_cycle;
    int span;
    int k;
    int phases;
    int outcome;
    int olds;
    int news;
    bit is_old;
    bit is_new;
    string label;
    label = "both";
    if (kind == CUT_CORE) begin
      label = "core";
    end else if (kind == CUT_FAB) begin
      label = "fabric";
    end
    enables = host.irq_enable_shadow;

    // neighbours and target get known words
    pattern_word(100, other);
    write_word(TARGET_BANK, TARGET_WORD - 1, other);
    pattern_word(101, other);
    write_word(TARGET_BANK - 1, TARGET_WORD, other);
    pattern_word(102, old_word);
    write_word(TARGET_BANK, TARGET_WORD, old_word);

    // time one uncut write
    pattern_word(103, new_word);
    for (int s = 0; s < 7; s++) begin
      register_write(coef_address(TARGET_BANK, TARGET_WORD, s), new_word[s]);
    end
    phases = host.address_phases;
    fork
      register_write(coef_address(TARGET_BANK, TARGET_WORD, 7), new_word[7]);
      begin
        while (host.address_phases == phases) @(posedge core_clk);
        address_cycle = core_cycle;
      end
    join
    done_cycle = core_cycle;
    span = int'(done_cycle - address_cycle);
    if (kind != CUT_CORE) begin
      span = int'(real'(span) * core_period_ns / 2.0) + 1;
    end
    note($sformatf("%s reset in each of %0d cycles of a bank write, %0d times each", label, span + 3, SWEEP_REPEATS));

    olds = 0;
    news = 0;
    for (int trial = 0; trial < SWEEP_REPEATS * (span + 3); trial++) begin
      k = trial / SWEEP_REPEATS;

      // start each repeat at another clock phase
      repeat (random_below(5)) @(posedge core_clk);
      old_word = new_word;
      pattern_word(200 + trial, new_word);
      for (int s = 0; s < 7; s++) begin
        register_write(coef_address(TARGET_BANK, TARGET_WORD, s), new_word[s]);
      end
      phases = host.address_phases;
      fork
        raw_write(coef_address(TARGET_BANK, TARGET_WORD, 7), new_word[7], outcome);
        begin
          if (kind == CUT_CORE) begin
            while (host.address_phases == phases) @(posedge core_clk);
            repeat (k) @(posedge core_clk);
            reset_pulse(CORE_RESET_CYCLES, 0, -1, 0, 1'b0);
          end else begin
            while (host.address_phases == phases) @(posedge fab_clk);
            repeat (k) @(posedge fab_clk);
            reset_pulse(kind == CUT_BOTH ? CORE_RESET_CYCLES : 0, FAB_RESET_CYCLES, -1, 0, 1'b1);
          end
        end
      join
      if (kind != CUT_CORE) begin
        restore_enables(enables, 1'b0);
      end else begin
        wait_core_ready();
      end

      // the target is the old word or the new one
      read_word(TARGET_BANK, TARGET_WORD, read_back);
      is_old = 1'b1;
      is_new = 1'b1;
      for (int s = 0; s < 8; s++) begin
        is_old &= read_back[s] === old_word[s];
        is_new &= read_back[s] === new_word[s];
      end
      if (!is_old && !is_new) begin
        fail($sformatf("%s reset %0d cycles into a bank write left a mixed word", label, k));
      end else if (outcome == OKAY && !is_new) begin
        fail($sformatf("%s reset %0d cycles into a bank write: OKAY but the word is old", label, k));
      end
      if (is_new) begin
        news++;
      end else begin
        olds++;
      end
      for (int s = 0; s < 8; s++) begin
        host.bank_slice[TARGET_BANK][TARGET_WORD][s] = is_new ? new_word[s] : old_word[s];
      end
      host.bank_known[TARGET_BANK][TARGET_WORD] = 1'b1;
      if (!is_new) begin
        new_word = old_word;
      end

      // nothing else changed
      check_word(TARGET_BANK, TARGET_WORD - 1, 1'b0, "neighbour word");
      check_word(TARGET_BANK - 1, TARGET_WORD, 1'b0, "same word of the next bank");
      check_word(0, 0, 1'b0, "bank 0 word 0");
      check_word(TARGET_BANK, 0, 1'b0, "word 0 of the target bank");
    end
    note($sformatf("%s reset sweep: %0d writes kept the old word, %0d took the new one", label, olds, news));

    // A core reset early in the write must stop it. A fabric reset may not,
    // once the request has left for the core.
    if (news == 0 || (olds == 0 && kind != CUT_FAB)) begin
      fail($sformatf("%s reset sweep never saw both outcomes", label));
    end
  endtask

  // Reset in each cycle of a MODE transfer
  task automatic run_mode_sweep(input int kind);
    logic [1:0] mode;
    logic [31:0] origin;
    logic [4:0] enables;
    int phases;
    int outcome;
    string label;
    label = "fabric";
    if (kind == CUT_CORE) begin
      label = "core";
    end
    mode = host.mode_shadow;
    origin = host.origin_shadow;
    enables = host.irq_enable_shadow;
    for (int k = 0; k < 14; k++) begin
      phases = host.address_phases;
      fork
        raw_write(ADDRESS_MODE, 32'((mode + 1) % 3), outcome);
        begin
          if (kind == CUT_CORE) begin
            while (host.address_phases == phases) @(posedge core_clk);
            repeat (2 * k) @(posedge core_clk);
            reset_pulse(CORE_RESET_CYCLES, 0, -1, 0, 1'b0);
          end else begin
            while (host.address_phases == phases) @(posedge fab_clk);
            repeat (k) @(posedge fab_clk);
            reset_pulse(0, FAB_RESET_CYCLES, -1, 0, 1'b0);
          end
        end
      join
      if (outcome != OKAY && !(kind == CUT_FAB && outcome == CUT)) begin
        fail($sformatf("MODE write %0d cycles before a %s reset answered %s", k, label, host.outcome_name(outcome)));
      end
      wait_core_ready();
      if (kind == CUT_CORE) begin
        expect_register(ADDRESS_MODE, 32'((mode + 1) % 3), "MODE after a core reset");
      end else begin
        restore_enables(enables, 1'b0);
      end
      write_mode_origin(mode, origin);
    end
    note($sformatf("%s reset in each cycle of a MODE transfer: registers and STATUS recovered", label));
  endtask

  // event checks

  // Hand an event check to its process
  task automatic check_events(input string label);
    events_label = label;
    events_request = 1'b1;
    wait (events_request == 1'b0);
  endtask

  initial begin
    forever begin
      wait (events_request == 1'b1);
      run_event_check(events_label);
      events_request = 1'b0;
    end
  end

  // Compare EVENTS and irq with the events the input rules predict, then clear
  task automatic run_event_check(input string label);
    logic [31:0] events;
    logic [4:0] expected;
    repeat (64) @(posedge core_clk);
    repeat (40) @(posedge fab_clk);
    expected = rules.pending;
    register_read(ADDRESS_EVENTS, events);
    @(posedge fab_clk);
    if (events[4:0] !== expected) begin
      fail($sformatf("%s: EVENTS has%s, expected%s", label, event_names(events[4:0]), event_names(expected)));
    end else begin
      note($sformatf("%s: events%s", label, event_names(expected)));
    end
    if (irq !== |(events[4:0] & host.irq_enable_shadow)) begin
      fail($sformatf("%s: irq is %b with EVENTS %h and IRQ_EN %h", label, irq, events[4:0], host.irq_enable_shadow));
    end
    clear_events();
  endtask

  // runs

  task automatic test_workload();
    int width;
    power_on(20, 10);
    load_case("workload");
    wait_core_ready();
    play_case(WRITE_ALL, CUT_NONE, 0, 1'b0);
    width = source.frame_width[0];
    $display("FIGURE row_cycles %0d", source.max_row_cycles);
    note($sformatf("%0d rows timed at width %0d, longest row %0d cycles", source.rows_timed, width,
                   source.max_row_cycles));
    if (source.rows_timed == 0) begin
      fail("no input row was timed");
    end else if (source.max_row_cycles > width / 2 + 8) begin
      fail($sformatf("an input row of %0d pixels took %0d cycles, more than %0d", width, source.max_row_cycles,
                     width / 2 + 8));
    end
  endtask

  task automatic test_modes();
    bit nona_then_bayer;
    string modes_seen;
    power_on(20, 10);
    load_case("modes");
    wait_core_ready();
    play_case(WRITE_ALL, CUT_NONE, 0, 1'b0);
    nona_then_bayer = 1'b0;
    modes_seen = "";
    for (int f = 0; f < source.frames; f++) begin
      modes_seen = {modes_seen, $sformatf(" %0d(%0d,%0d)", frame_mode[f], frame_origin[f][2:0], frame_origin[f][10:8])};
      if (f > 0 && source.frame_gap[f] != 0) begin
        fail($sformatf("frame %0d started %0d cycles after frame %0d ended, not straight after", f,
                       source.frame_gap[f], f - 1));
      end
      if (f > 0 && frame_mode[f-1] == 2 && frame_mode[f] == 0 && source.frame_gap[f] == 0) begin
        nona_then_bayer = 1'b1;
      end
    end
    note($sformatf("frame modes and origins:%s", modes_seen));
    if (!nona_then_bayer) begin
      fail("the case has no nona frame followed directly by a Bayer frame");
    end
  endtask

  task automatic test_stalls();
    int passes;
    power_on(20, 10);
    load_case("stalls");
    wait_core_ready();
    sink.schedule[0] = READY_WAIT_VALID;
    sink.schedule[1] = READY_ALIGNED;
    sink.schedule[2] = READY_DROPS;
    sink.schedule[3] = READY_TOGGLE;
    sink.schedule[4] = READY_ALIGNED;
    sink.schedule[5] = READY_LONG_HOLD;
    sink.schedule[6] = READY_RANDOM;
    sink.schedule[7] = READY_ALIGNED;
    sink.schedule[8] = READY_ROW_END;
    sink.schedule[9] = READY_ALWAYS;
    sink.set_schedule(10);
    source.set_gaps(GAP_NONE, 1'b1);
    play_case(WRITE_ALL, CUT_NONE, 0, 1'b0);
    passes = 1;
    while (sink.patterns_missing() > 0 && passes < 4) begin
      play_case(WRITE_REGISTERS, CUT_NONE, 0, 1'b0);
      passes++;
    end
    note($sformatf("%0d passes; rows per ready pattern: wait %0d, aligned %0d, drops %0d, toggle %0d, hold %0d, random %0d, row end %0d, always %0d; aligned stalls %0d",
                   passes, sink.pattern_rows[READY_WAIT_VALID], sink.pattern_rows[READY_ALIGNED],
                   sink.pattern_rows[READY_DROPS], sink.pattern_rows[READY_TOGGLE],
                   sink.pattern_rows[READY_LONG_HOLD], sink.pattern_rows[READY_RANDOM],
                   sink.pattern_rows[READY_ROW_END], sink.pattern_rows[READY_ALWAYS], sink.align_drops));
    note($sformatf("most input beats taken during one output stall: %0d", protocol.longest_stall_beats));
    if (sink.patterns_missing() > 0) begin
      fail($sformatf("%0d stall patterns or alignments never applied", sink.patterns_missing()));
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] probe [8];
    logic [31:0] events;
    power_on(20, 10);
    load_case("core_reset_after");
    wait_core_ready();
    pattern_word(7, probe);
    write_word(PROBE_BANK, PROBE_WORD, probe);
    register_write(ADDRESS_IRQ_ENABLE, 32'h1F);

    // three resets in frame 0 and one before frame 1, with no host write after them
    play_case(WRITE_ALL, CUT_CORE, 4, 1'b0);
    if (frame_mode[0] != 2 || frame_origin[0] != 32'h0101 || frame_mode[1] != 2 || frame_origin[1] != 32'h0101) begin
      fail("the case does not run in nona with origin (1,1) before and after the reset");
    end
    register_read(ADDRESS_EVENTS, events);
    if (events[4:0] !== 5'b00001) begin
      fail($sformatf("EVENTS has%s after the frame that followed the reset, expected sof", event_names(events[4:0])));
    end
    if (irq !== 1'b1) begin
      fail("irq is low although sof is enabled and set");
    end
    clear_events();

    // resets during crossings, then the case again
    sweep_bank_write(CUT_CORE);
    sweep_mode_transfer(CUT_CORE);
    play_case(WRITE_NONE, CUT_NONE, 0, 1'b0);
  endtask

  task automatic test_fab_reset();
    power_on(20, 10);
    load_case("fab_reset_after");
    wait_core_ready();
    register_write(ADDRESS_IRQ_ENABLE, 32'h1F);
    play_case(WRITE_ALL, CUT_FAB, 1, 1'b0);
    sweep_bank_write(CUT_FAB);
    sweep_mode_transfer(CUT_FAB);
    play_case(WRITE_REGISTERS, CUT_FAB, 1, 1'b0);
    sweep_frame_after_fab_reset();
  endtask

  // Start frame 1 in each core cycle just after a fabric reset ends. The
  // core masks its events until it sees the fabric settle, and an event
  // raised then must still reach EVENTS. Frame 1 runs in Bayer at origin 0,
  // the values that the fabric reset restores.
  task automatic sweep_frame_after_fab_reset();
    logic [4:0] enables;
    int first;
    enables = host.irq_enable_shadow;
    first = first_output(1);
    for (int k = 0; k < EVENT_SWEEP_CYCLES; k++) begin
      clear_events();
      source.begin_pass(source.frame_start[1], source.frame_start[1]);
      sink.begin_pass(first);
      fork
        reset_pulse(0, FAB_RESET_CYCLES, -1, 0, 1'b0);
        begin
          while (fab_rst_n !== 1'b0) @(posedge core_clk);
          while (fab_rst_n !== 1'b1) @(posedge core_clk);
          repeat (k) @(posedge core_clk);
          source.limit = source.frame_end(1);
        end
      join
      restore_enables(enables, 1'b0);
      wait_for_outputs();
      check_events($sformatf("frame 1 released %0d core cycles after a fabric reset", k));
    end
    note($sformatf("frame 1 started in each of %0d core cycles after a fabric reset", EVENT_SWEEP_CYCLES));
  endtask

  task automatic test_both_reset();
    power_on(CORE_RESET_CYCLES, FAB_RESET_CYCLES);
    load_case("both_reset_after");
    wait_core_ready();
    play_case(WRITE_ALL, CUT_NONE, 0, 1'b0);
    play_case(WRITE_REGISTERS, CUT_BOTH, 1, 1'b0);
    sweep_bank_write(CUT_BOTH);
    play_case(WRITE_REGISTERS, CUT_NONE, 0, 1'b0);
  endtask

  task automatic test_malformed();
    int base;
    int last_frame;
    int first_out;
    int frame_beats;
    int good_beats;
    power_on(20, 10);
    load_case("malformed");
    wait_core_ready();
    register_write(ADDRESS_IRQ_ENABLE, 32'h1E);
    play_case(WRITE_ALL, CUT_NONE, 0, 1'b1);
    check_events("after the last frame");

    // the last frame must be a good one to replay
    last_frame = source.frames - 1;
    first_out = -1;
    for (int i = 0; i < sink.count; i++) begin
      if (sink.expected[i][97] === 1'b1) begin
        first_out = i;
      end
    end
    frame_beats = frame_length(last_frame);
    good_beats = (source.frame_width[last_frame] - 4) / 2 * (source.frame_rows[last_frame] - 4);
    if (first_out < 0 || source.frame_rows[last_frame] < 5 || sink.count - first_out != good_beats) begin
      fail("the malformed case does not end with a good frame");
      return;
    end

    // three TUSER beats back to back: two err_sof one core cycle apart
    base = source.count;
    if (base + 3 + frame_beats > MAX_BEATS || sink.count + good_beats > MAX_BEATS) begin
      fail("no room to replay the last frame");
      return;
    end
    for (int i = 0; i < 3; i++) begin
      source.beats[base + i] = {4'b0010, 24'(random_next())};
    end
    for (int i = 0; i < frame_beats; i++) begin
      source.beats[base + 3 + i] = source.beats[source.frame_start[last_frame] + i];
    end
    for (int i = 0; i < good_beats; i++) begin
      sink.expected[sink.count + i] = sink.expected[first_out + i];
    end
    source.count = base + 3 + frame_beats;
    source.begin_pass(base, base + 3);
    sink.begin_pass(sink.count);
    sink.count = sink.count + good_beats;
    while (source.accepted < base + 3) begin
      @(posedge core_clk);
    end
    if (source.accept_cycle[base + 2] != source.accept_cycle[base + 1] + 1) begin
      fail("the two err_sof beats were not taken on consecutive core cycles");
    end
    if (rules.back_to_back[ERR_SOF] == 0) begin
      fail("no two err_sof events one core cycle apart");
    end
    check_events("after two err_sof events one core cycle apart");
    source.limit = source.count;
    wait_for_outputs();
    check_events("after the good frame replayed");
  endtask

  task automatic test_narrow();
    string names [3];
    names[0] = "narrow_bayer";
    names[1] = "narrow_quad";
    names[2] = "narrow_nona";
    power_on(20, 10);
    foreach (names[n]) begin
      load_case(names[n]);
      wait_core_ready();
      play_case(WRITE_ALL, CUT_NONE, 0, 1'b0);
      for (int f = 0; f < source.frames; f++) begin
        note($sformatf("frame %0d: mode %0d, width %0d, %0d rows, longest row %0d cycles", f, frame_mode[f],
                       source.frame_width[f], source.frame_rows[f], source.frame_row_cycles[f]));
      end
    end
  endtask

  task automatic test_host();
    logic [31:0] data;
    logic [31:0] word_a [8];
    logic [31:0] word_b [8];
    logic [31:0] word_c [8];
    logic [2:0] sizes [3];
    logic [13:0] addresses [4];
    int outcome;
    int words;
    power_on(20, 10);
    wait_core_ready();

    // reset values
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_MODE, 32'h0, "MODE after reset");
    expect_register(ADDRESS_ORIGIN, 32'h0, "ORIGIN after reset");
    expect_register(ADDRESS_STATUS, 32'h1, "STATUS after reset");
    expect_register(ADDRESS_EVENTS, 32'h0, "EVENTS after reset");
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_EN after reset");

    // read and write
    register_write(ADDRESS_MODE, 32'h1);
    expect_register(ADDRESS_MODE, 32'h1, "MODE written 1");
    register_write(ADDRESS_MODE, 32'h3);
    expect_register(ADDRESS_MODE, 32'h1, "MODE after a write of 3");
    register_write(ADDRESS_MODE, 32'hFFFF_FFFE);
    expect_register(ADDRESS_MODE, 32'h2, "MODE written FFFFFFFE");
    register_write(ADDRESS_ORIGIN, 32'hFFFF_FFFF);
    expect_register(ADDRESS_ORIGIN, ORIGIN_MASK, "ORIGIN written FFFFFFFF");
    register_write(ADDRESS_ORIGIN, 32'h0000_0305);
    expect_register(ADDRESS_ORIGIN, 32'h0000_0305, "ORIGIN written 305");
    register_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDRESS_IRQ_ENABLE, 32'h1F, "IRQ_EN written FFFFFFFF");
    register_write(ADDRESS_IRQ_ENABLE, 32'h0);
    register_write(ADDRESS_EVENTS, 32'h1F);
    expect_register(ADDRESS_EVENTS, 32'h0, "EVENTS after writing ones");
    wait_core_ready();

    // bad sizes, alignment and addresses
    sizes[0] = 3'd0;
    sizes[1] = 3'd1;
    sizes[2] = 3'd3;
    foreach (sizes[i]) begin
      host.transfer(1'b1, ADDRESS_MODE, sizes[i], NONSEQ, 32'h0, data, outcome);
      expect_refused(outcome, $sformatf("write with size %0d", sizes[i]));
      host.transfer(1'b0, ADDRESS_ID, sizes[i], NONSEQ, 32'h0, data, outcome);
      expect_refused(outcome, $sformatf("read with size %0d", sizes[i]));
    end
    host.transfer(1'b1, coef_address(1, 0, 0), 3'd0, NONSEQ, 32'h0, data, outcome);
    expect_refused(outcome, "bank write with size 0");
    expect_register(ADDRESS_MODE, 32'h2, "MODE after refused writes");
    addresses[0] = 14'h0005;
    addresses[1] = 14'h0006;
    addresses[2] = 14'h0012;
    addresses[3] = 14'h2003;
    foreach (addresses[i]) begin
      raw_read(addresses[i], data, outcome);
      expect_refused(outcome, $sformatf("unaligned read at %h", addresses[i]));
    end
    addresses[0] = 14'h0018;
    addresses[1] = 14'h001C;
    addresses[2] = 14'h0400;
    addresses[3] = 14'h1FFC;
    foreach (addresses[i]) begin
      raw_read(addresses[i], data, outcome);
      expect_refused(outcome, $sformatf("read at unmapped %h", addresses[i]));
      raw_write(addresses[i], 32'hFFFF_FFFF, outcome);
      expect_refused(outcome, $sformatf("write at unmapped %h", addresses[i]));
    end

    // an IDLE transfer changes nothing and gets OKAY at once
    host.transfer(1'b1, ADDRESS_MODE, 3'd2, IDLE, 32'h0, data, outcome);
    expect_outcome(outcome, OKAY, "IDLE transfer");
    if (host.last_wait_states != 0) begin
      fail($sformatf("IDLE transfer got %0d wait states", host.last_wait_states));
    end
    expect_register(ADDRESS_MODE, 32'h2, "MODE after an IDLE transfer");
    register_write(ADDRESS_MODE, 32'h0);
    register_write(ADDRESS_ORIGIN, 32'h0);
    wait_core_ready();
    note("register reads, writes and ERROR responses checked");

    // the case, with a coefficient rewrite during frame 0
    load_case("host_rewrite");
    play_case(WRITE_ALL, CUT_NONE, 0, 1'b0);
    if (!rewrite_done) begin
      fail("the case has no coefficient rewrite");
    end

    // every written word reads back
    words = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 64; word++) begin
        if (host.bank_known[bank][word]) begin
          check_word(bank, word, 1'b1, "read-back");
          words++;
        end
      end
    end
    note($sformatf("%0d coefficient words read back", words));

    // a word changes only on the write to slice 7
    pattern_word(1, word_a);
    pattern_word(2, word_b);
    write_word(1, 60, word_a);
    for (int s = 0; s < 7; s++) begin
      register_write(coef_address(1, 60, s), word_b[s]);
    end
    check_word(1, 60, 1'b1, "word before its slice 7");
    register_write(coef_address(1, 60, 7), word_b[7]);
    check_word(1, 60, 1'b1, "word after its slice 7");

    // irq follows EVENTS and IRQ_EN
    register_write(ADDRESS_IRQ_ENABLE, 32'h0);
    expect_register(ADDRESS_EVENTS, 32'h1, "EVENTS after a good case");
    repeat (4) @(posedge fab_clk);
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_EN 0");
    end
    register_write(ADDRESS_IRQ_ENABLE, 32'h1);
    repeat (4) @(posedge fab_clk);
    if (irq !== 1'b1) begin
      fail("irq low with sof set and enabled");
    end
    clear_events();

    // bank accesses during a long core reset answer ERROR and change nothing
    pattern_word(3, word_c);
    fork
      reset_pulse(200, 0, -1, 0, 1'b0);
      begin
        repeat (30) @(posedge core_clk);
        raw_read(coef_address(1, 60, 0), data, outcome);
        expect_refused(outcome, "bank read during a core reset");
        raw_write(coef_address(1, 60, 7), word_c[7], outcome);
        expect_refused(outcome, "bank write during a core reset");
        register_read(ADDRESS_STATUS, data);
        if (data[0] !== 1'b0) begin
          fail($sformatf("STATUS reads %h during a core reset", data));
        end
        register_write(ADDRESS_MODE, 32'h1);
      end
    join
    wait_core_ready();
    expect_register(ADDRESS_MODE, 32'h1, "MODE written during a core reset");
    check_word(1, 60, 1'b1, "word after a refused write");
    note("bank accesses during a core reset answered ERROR");
  endtask

  task automatic expect_outcome(input int outcome, input int wanted, input string label);
    if (outcome != wanted) begin
      fail($sformatf("%s answered %s, expected %s", label, host.outcome_name(outcome), host.outcome_name(wanted)));
    end
  endtask

  // A refused transfer ends with the two-cycle ERROR and no wait state before it
  task automatic expect_refused(input int outcome, input string label);
    expect_outcome(outcome, ERROR, label);
    if (outcome == ERROR && host.last_wait_states != 1) begin
      fail($sformatf("%s: the ERROR data phase took %0d cycles, not 2", label, host.last_wait_states + 1));
    end
  endtask

  // shared bus

  // COEF state as seen from the fabric side when a sequence is built
  localparam int CORE_UP = 0;
  localparam int CORE_DOWN = 1;
  localparam int CORE_UNSURE = 2;
  localparam int BUS_TRANSFERS = 512;
  localparam int COEF_WORDS = 3;

  // reference model of what the block holds
  logic [1:0] model_mode = 2'd0;
  logic [31:0] model_origin = '0;
  logic [4:0] model_irq_enable = '0;
  logic [31:0] model_bank [4][64][8];
  bit model_bank_known [4][64];
  logic [31:0] model_staging [4][8];
  bit model_staging_known [4][8];

  // expected outcome of each listed transfer, and of STATUS.core_ready where known
  int bus_core = CORE_UP;
  int bus_expect [BUS_TRANSFERS];
  int bus_ready_expect [BUS_TRANSFERS];
  bit bus_overflow = 1'b0;

  // requests to the sequence process
  bit bus_request = 1'b0;
  string bus_label = "";
  bit bus_check_waits = 1'b0;
  int bus_sequences = 0;
  int bus_last_count = 0;
  longint bus_release_cycle = 0;

  initial begin
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 8; s++) begin
        model_staging_known[b][s] = 1'b0;
      end
      for (int w = 0; w < 64; w++) begin
        model_bank_known[b][w] = 1'b0;
      end
    end
  end

  // The words each bank uses in this run
  function automatic int coef_word(input int bank, input int index);
    return 3 + 7 * bank + 19 * index;
  endfunction

  function automatic logic [13:0] register_address(input int index);
    return 14'(index << 2);
  endfunction

  // Outcome that the interface gives for one transfer
  function automatic int expected_outcome(input int target, input logic [13:0] address, input logic [2:0] size,
                                          input logic [1:0] kind);
    if (target != TARGET_BLOCK || !kind[1]) begin
      return OKAY;
    end
    if (size != 3'd2 || address[1:0] != 2'd0) begin
      return ERROR;
    end
    if (address[13]) begin
      return (bus_core == CORE_UP) ? OKAY : (bus_core == CORE_DOWN) ? ERROR : OKAY_OR_ERROR;
    end
    return (address < 14'h0018) ? OKAY : ERROR;
  endfunction

  // Add one transfer to the shared bus's list
  function automatic void bus_add(input int target, input bit write, input logic [13:0] address,
                                  input logic [31:0] data, input logic [2:0] size, input logic [1:0] kind,
                                  input int waits);
    int i;
    i = bus.count;
    if (i >= BUS_TRANSFERS) begin
      bus_overflow = 1'b1;
      return;
    end
    bus.target[i] = target;
    bus.write[i] = write;
    bus.address[i] = address;
    bus.data[i] = data;
    bus.size[i] = size;
    bus.kind[i] = kind;
    bus.other_waits[i] = waits;
    bus_expect[i] = expected_outcome(target, address, size, kind);
    bus_ready_expect[i] = -1;
    bus.count = i + 1;
  endfunction

  function automatic void block_write(input logic [13:0] address, input logic [31:0] data);
    bus_add(TARGET_BLOCK, 1'b1, address, data, 3'd2, NONSEQ, 0);
  endfunction

  function automatic void block_read(input logic [13:0] address);
    bus_add(TARGET_BLOCK, 1'b0, address, 32'h0, 3'd2, NONSEQ, 0);
  endfunction

  // A transfer to the second slave at an address that the block would take
  function automatic void other_transfer(input int waits);
    logic [13:0] address;
    address = random_below(2) == 0 ? register_address(random_below(6))
                                   : coef_address(random_below(4), coef_word(random_below(4), random_below(COEF_WORDS)),
                                                  random_below(8));
    bus_add(TARGET_OTHER, random_below(2) == 0, address, random_next(), 3'd2, NONSEQ, waits);
  endfunction

  function automatic void bus_idle();
    bus_add(TARGET_NONE, 1'b0, 14'(random_next()), 32'h0, 3'd2, IDLE, 0);
  endfunction

  // Random traffic to both slaves. Bank writes go out only while the core is up.
  function automatic void bus_random(input int transfers);
    int choice;
    int bank;
    int word;
    int slice;
    bit write;
    logic [13:0] address;
    for (int n = 0; n < transfers; n++) begin
      choice = random_below(100);
      write = random_below(2) == 0;
      bank = random_below(4);
      word = coef_word(bank, random_below(COEF_WORDS));
      slice = random_below(8);
      if (choice < 25) begin
        other_transfer(random_below(4));
      end else if (choice < 33) begin
        bus_idle();
      end else if (choice < 58) begin
        address = register_address(random_below(6));
        if (write) begin
          block_write(address, random_next());
        end else begin
          block_read(address);
        end
      end else if (choice < 83) begin
        if (write && bus_core == CORE_UP) begin
          block_write(coef_address(bank, word, slice), random_next());
        end else begin
          block_read(coef_address(bank, word, slice));
        end
      end else if (choice < 87) begin
        bus_add(TARGET_BLOCK, write, register_address(random_below(6)), random_next(), 3'(random_below(2)), NONSEQ, 0);
      end else if (choice < 90) begin
        bus_add(TARGET_BLOCK, write, coef_address(bank, word, slice) | 14'(1 + random_below(3)), random_next(), 3'd2,
                NONSEQ, 0);
      end else if (choice < 93) begin
        bus_add(TARGET_BLOCK, write, 14'h0018 + 14'(4 * random_below(2042)), random_next(), 3'd2, NONSEQ, 0);
      end else if (choice < 95) begin
        bus_add(TARGET_BLOCK, write, register_address(random_below(6)), random_next(), 3'd2, IDLE, 0);
      end else if (choice < 97) begin

        // an incrementing burst over MODE and ORIGIN
        bus_add(TARGET_BLOCK, write, register_address(1), random_next(), 3'd2, NONSEQ, 0);
        bus_add(TARGET_BLOCK, write, register_address(2), random_next(), 3'd2, SEQ, 0);
      end else begin

        // a burst over two slices of one word, with a BUSY cycle
        slice = random_below(7);
        write = write && bus_core == CORE_UP;
        bus_add(TARGET_BLOCK, write, coef_address(bank, word, slice), random_next(), 3'd2, NONSEQ, 0);
        bus_add(TARGET_BLOCK, write, coef_address(bank, word, slice + 1), random_next(), 3'd2, BUSY, 0);
        bus_add(TARGET_BLOCK, write, coef_address(bank, word, slice + 1), random_next(), 3'd2, SEQ, 0);
      end
    end
  endfunction

  // Read every register and every word of the run, with the second slave between
  function automatic void bus_read_all();
    for (int r = 0; r < 6; r++) begin
      block_read(register_address(r));
    end
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < COEF_WORDS; j++) begin
        for (int s = 0; s < 8; s++) begin
          block_read(coef_address(b, coef_word(b, j), s));
          if (random_below(6) == 0) begin
            other_transfer(random_below(3));
          end
        end
      end
    end
  endfunction

  // Apply one register write to the model
  function automatic void model_register_write(input logic [13:0] address, input logic [31:0] data);
    case (address)
      ADDRESS_MODE: begin
        if (data[1:0] != 2'd3) begin
          model_mode = data[1:0];
        end
      end
      ADDRESS_ORIGIN: model_origin = data & ORIGIN_MASK;
      ADDRESS_IRQ_ENABLE: model_irq_enable = data[4:0];
      default: begin
      end
    endcase
  endfunction

  function automatic logic [31:0] model_register_read(input logic [13:0] address);
    case (address)
      ADDRESS_ID: return ID_VALUE;
      ADDRESS_MODE: return 32'(model_mode);
      ADDRESS_ORIGIN: return model_origin;
      ADDRESS_IRQ_ENABLE: return 32'(model_irq_enable);
      default: return 32'h0;
    endcase
  endfunction

  // Apply one bank write that ended OKAY to the model
  function automatic void model_coef_write(input logic [13:0] address, input logic [31:0] data);
    int bank;
    int word;
    int slice;
    bit known;
    bank = int'(address[12:11]);
    word = int'(address[10:5]);
    slice = int'(address[4:2]);
    if (slice < 7) begin
      model_staging[bank][slice] = data;
      model_staging_known[bank][slice] = 1'b1;
      return;
    end
    known = 1'b1;
    for (int s = 0; s < 7; s++) begin
      model_bank[bank][word][s] = model_staging[bank][s];
      known &= model_staging_known[bank][s];
    end
    model_bank[bank][word][7] = data & TOP_SLICE_MASK;
    model_bank_known[bank][word] = known;
  endfunction

  task automatic model_fabric_reset();
    model_mode = 2'd0;
    model_origin = '0;
    model_irq_enable = '0;
  endtask

  // Run the listed transfers and check each against the model, in bus order
  task automatic bus_sequence(input string label, input bit check_waits);
    bus_label = label;
    bus_check_waits = check_waits;
    bus_request = 1'b1;
    wait (bus_request == 1'b0);
  endtask

  initial begin
    forever begin
      wait (bus_request == 1'b1);
      bus.run();
      check_bus_sequence(bus_label, bus_check_waits);
      bus_last_count = bus.count;
      bus.count = 0;
      bus_sequences++;
      bus_request = 1'b0;
    end
  end

  task automatic check_bus_sequence(input string label, input bit check_waits);
    logic [31:0] expected;
    logic [13:0] address;
    int outcome;
    int waits;
    int slice;
    int word;
    int bank;
    string what;
    if (bus_overflow) begin
      fail($sformatf("%s: more than %0d transfers listed", label, BUS_TRANSFERS));
      bus_overflow = 1'b0;
    end
    for (int i = 0; i < bus.count; i++) begin
      address = bus.address[i];
      outcome = bus.outcome[i];
      waits = bus.wait_states[i];
      what = $sformatf("%s: transfer %0d, %s %h", label, i, bus.write[i] ? "write to" : "read of", address);
      if (outcome == CUT || outcome == HUNG) begin
        fail($sformatf("%s %s", what, host.outcome_name(outcome)));
        continue;
      end

      // the second slave and idle cycles
      if (bus.target[i] != TARGET_BLOCK) begin
        if (bus.target[i] == TARGET_OTHER && waits != bus.other_waits[i]) begin
          fail($sformatf("%s on the second slave took %0d wait states, not %0d", what, waits, bus.other_waits[i]));
        end
        continue;
      end

      // response
      if (bus_expect[i] == OKAY_OR_ERROR ? (outcome != OKAY && outcome != ERROR) : outcome != bus_expect[i]) begin
        fail($sformatf("%s answered %s, expected %s", what, host.outcome_name(outcome),
                       bus_expect[i] == OKAY_OR_ERROR ? "OKAY or ERROR" : host.outcome_name(bus_expect[i])));
        continue;
      end
      if (!bus.kind[i][1]) begin
        if (check_waits && waits != 0) begin
          fail($sformatf("%s as %s took %0d wait states", what, bus.kind[i] == IDLE ? "IDLE" : "BUSY", waits));
        end
        continue;
      end
      if (outcome == ERROR) begin
        if (check_waits && !address[13] && waits != 1) begin
          fail($sformatf("%s: the ERROR data phase took %0d cycles, not 2", what, waits + 1));
        end
        continue;
      end

      // a register
      if (!address[13]) begin
        if (check_waits && waits != (bus.write[i] ? 0 : 1)) begin
          fail($sformatf("%s took %0d wait states", what, waits));
        end
        if (bus.write[i]) begin
          model_register_write(address, bus.data[i]);
        end else if (address == ADDRESS_STATUS) begin
          if (bus.read_data[i][31:2] !== '0 || $isunknown(bus.read_data[i][1:0]) ||
              (bus_ready_expect[i] >= 0 && bus.read_data[i][0] !== 1'(bus_ready_expect[i]))) begin
            fail($sformatf("%s reads %h%s", what, bus.read_data[i],
                           bus_ready_expect[i] == 0 ? ", expected core_ready 0" : ""));
          end
        end else begin
          expected = model_register_read(address);
          if (bus.read_data[i] !== expected) begin
            fail($sformatf("%s reads %h, expected %h", what, bus.read_data[i], expected));
            model_register_write(address, bus.read_data[i]);
          end
        end
        continue;
      end

      // a bank word
      if (check_waits && (waits < (bus.write[i] ? 5 : 6) || waits > (bus.write[i] ? 7 : 8))) begin
        fail($sformatf("%s took %0d wait states", what, waits));
      end
      bank = int'(address[12:11]);
      word = int'(address[10:5]);
      slice = int'(address[4:2]);
      if (bus.write[i]) begin
        model_coef_write(address, bus.data[i]);
      end else if (model_bank_known[bank][word] && bus.read_data[i] !== model_bank[bank][word][slice]) begin
        fail($sformatf("%s reads %h, expected %h", what, bus.read_data[i], model_bank[bank][word][slice]));

        // Take what the block holds, so that one lost write is reported once
        model_bank[bank][word][slice] = bus.read_data[i];
      end
    end
  endtask

  // Poll STATUS until the core is ready and the configuration transfer is done
  task automatic bus_wait_ready(input string label);
    int polls;
    polls = 0;
    forever begin
      block_read(ADDRESS_STATUS);
      bus_sequence(label, 1'b0);
      if (bus.read_data[0] === 32'h1) begin
        break;
      end
      polls++;
      if (polls > STATUS_POLLS) begin
        fail($sformatf("%s: STATUS stays %h", label, bus.read_data[0]));
        break;
      end
    end
  endtask

  // Give the registers other values than their reset values, put a new word
  // into one bank's staging slices and leave bank data in hrdata
  task automatic bus_prepare(input int bank, input int number);
    logic [31:0] slices [8];
    pattern_word(number, slices);
    bus_core = CORE_UP;
    block_write(ADDRESS_MODE, 32'(1 + random_below(2)));
    block_write(ADDRESS_ORIGIN, random_next());
    block_write(ADDRESS_IRQ_ENABLE, 32'(1 + random_below(31)));
    for (int s = 0; s < 7; s++) begin
      block_write(coef_address(bank, coef_word(bank, 0), s), slices[s]);
      if (random_below(3) == 0) begin
        other_transfer(random_below(3));
      end
    end
    block_read(coef_address(bank, coef_word(bank, 1), 3));
    bus_sequence($sformatf("before reset %0d", number), 1'b1);
  endtask

  // First transfers after the fabric comes out of reset, with the core up.
  // The list starts in the first cycle after the reset (edge FR + 1), after
  // `lead` transfers to the second slave or idle cycles.
  function automatic void fabric_first_list(input int bank, input int pattern, input int lead);
    case (lead)
      1: other_transfer(0);
      2: other_transfer(2);
      3: begin
        bus_idle();
        bus_idle();
      end
      default: begin
      end
    endcase
    case (pattern)
      0: begin
        block_write(ADDRESS_IRQ_ENABLE, 32'(1 + random_below(31)));
        block_read(ADDRESS_IRQ_ENABLE);
        block_read(ADDRESS_MODE);
      end
      1: begin
        block_read(ADDRESS_STATUS);
        bus_ready_expect[bus.count - 1] = 0;
        block_read(ADDRESS_ID);
        block_write(ADDRESS_ORIGIN, random_next());
        block_read(ADDRESS_ORIGIN);
      end
      default: begin
        block_write(coef_address(bank, coef_word(bank, 0), 7), random_next());
        block_read(coef_address(bank, coef_word(bank, 0), 7));
        block_read(coef_address(bank, coef_word(bank, 0), 0));
        block_write(ADDRESS_IRQ_ENABLE, 32'(1 + random_below(31)));
        block_read(ADDRESS_IRQ_ENABLE);
      end
    endcase
  endfunction

  // First transfers after the core comes out of reset, with bank accesses
  // refused until the fabric side sees the core up
  function automatic void core_first_list(input int bank, input int pattern);
    if (pattern == 0) begin
      block_write(ADDRESS_IRQ_ENABLE, 32'(1 + random_below(31)));
      block_read(ADDRESS_IRQ_ENABLE);
      block_read(coef_address(bank, coef_word(bank, 1), 2));
      block_read(ADDRESS_STATUS);
      bus_ready_expect[bus.count - 1] = 0;
    end else begin
      block_write(coef_address(bank, coef_word(bank, 0), 7), random_next());
      block_read(coef_address(bank, coef_word(bank, 0), 0));
      block_write(ADDRESS_ORIGIN, random_next());
      block_read(ADDRESS_ORIGIN);
      block_read(ADDRESS_STATUS);
      bus_ready_expect[bus.count - 1] = 0;
    end
  endfunction

  // Release the core reset just after a fabric edge, so that the next fabric
  // edge is the first one after both the pin and the core edge R
  task automatic release_core_aligned();
    @(posedge fab_clk);
    @(posedge core_clk);
    #(CLOCK_TO_OUTPUT);
    core_rst_n = 1'b1;
  endtask

  task automatic assert_core_reset();
    @(posedge core_clk);
    #(CLOCK_TO_OUTPUT);
    core_rst_n = 1'b0;
    host.config_since_reset = 1'b0;
  endtask

  task automatic assert_fabric_reset();
    @(posedge fab_clk);
    #(CLOCK_TO_OUTPUT);
    fab_rst_n = 1'b0;
    forget_fabric_state();
    model_fabric_reset();
  endtask

  task automatic release_fabric();
    #(CLOCK_TO_OUTPUT);
    fab_rst_n = 1'b1;
    bus_release_cycle = bus.cycle;
  endtask

  // Edge FR + k at which the first listed transfer to the block was taken
  function automatic int first_block_edge();
    for (int i = 0; i < bus_last_count; i++) begin
      if (bus.target[i] == TARGET_BLOCK) begin
        return int'(bus.taken_cycle[i] - bus_release_cycle) - 2;
      end
    end
    return -1;
  endfunction

  // Fabric reset alone, then transfers from the first cycle after it
  task automatic fabric_reset_trial(input int trial);
    int bank;
    int pattern;
    int lead;
    bank = trial % 4;
    pattern = trial % 3;
    lead = trial / 3;
    bus_prepare(bank, 300 + trial);
    assert_fabric_reset();
    repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
    release_fabric();
    bus_core = CORE_UP;
    fabric_first_list(bank, pattern, lead);
    bus_random(16);
    bus_sequence($sformatf("fabric reset %0d, pattern %0d after %0d leading transfers", trial, pattern, lead), 1'b0);
    if (trial < 3) begin
      note($sformatf("fabric reset %0d: the first block transfer was taken at edge FR + %0d", trial,
                     first_block_edge()));
    end
  endtask

  // Core reset alone in mid-traffic, then transfers from the first fabric
  // cycle after it
  task automatic core_reset_trial(input int trial);
    int bank;
    bank = 3 - trial;
    bus_prepare(bank, 400 + trial);
    bus_core = CORE_UNSURE;
    bus_random(60);
    fork
      bus_sequence($sformatf("traffic through core reset %0d", trial), 1'b0);
      begin
        repeat (10 + random_below(20)) @(posedge fab_clk);
        assert_core_reset();
      end
    join
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    bus_core = CORE_DOWN;
    core_first_list(bank, trial % 2);
    bus_core = CORE_UNSURE;
    bus_random(12);
    release_core_aligned();
    bus_sequence($sformatf("first cycles after core reset %0d", trial), 1'b0);
    bus_wait_ready($sformatf("core ready after core reset %0d", trial));
  endtask

  // Both resets, the fabric released first while the core stays in reset
  task automatic both_resets_fabric_first();
    bus_prepare(1, 500);
    fork
      assert_core_reset();
      assert_fabric_reset();
    join
    repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
    release_fabric();
    bus_core = CORE_DOWN;
    fabric_first_list(1, 0, 0);
    block_read(coef_address(1, coef_word(1, 1), 4));
    block_write(coef_address(1, coef_word(1, 0), 7), random_next());
    block_read(ADDRESS_STATUS);
    bus_ready_expect[bus.count - 1] = 0;
    bus_random(10);
    bus_sequence("first cycles after both resets, the fabric released first", 1'b0);
    bus_core = CORE_DOWN;
    core_first_list(1, 0);
    bus_core = CORE_UNSURE;
    bus_random(12);
    release_core_aligned();
    bus_sequence("first cycles after both resets, the core released last", 1'b0);
    bus_wait_ready("core ready after both resets");
  endtask

  // Both resets, the core released first and up before the fabric
  task automatic both_resets_core_first();
    bus_prepare(2, 501);
    fork
      assert_core_reset();
      assert_fabric_reset();
    join
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(CLOCK_TO_OUTPUT);
    core_rst_n = 1'b1;
    repeat (60) @(posedge core_clk);
    @(posedge fab_clk);
    release_fabric();
    bus_core = CORE_UP;
    fabric_first_list(2, 2, 0);
    bus_random(16);
    bus_sequence("first cycles after both resets, the core released first", 1'b0);
  endtask

  // A final check of every register and word, through mixed traffic
  task automatic bus_check_all(input string label);
    bus_core = CORE_UP;
    bus_read_all();
    bus_sequence(label, 1'b1);
  endtask

  task automatic test_ahb_reset();
    logic [31:0] slices [8];
    int trials;
    int first;
    bus_shared = 1'b1;
    bus.enabled = 1'b1;
    power_on(20, 10);
    bus_wait_ready("core ready after power-on");

    // program every word of the run, with the second slave between
    bus_core = CORE_UP;
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < COEF_WORDS; j++) begin
        pattern_word(16 * b + j, slices);
        for (int s = 0; s < 8; s++) begin
          block_write(coef_address(b, coef_word(b, j), s), slices[s]);
          if (random_below(4) == 0) begin
            other_transfer(random_below(4));
          end
        end
      end
    end
    bus_sequence("programming", 1'b1);
    bus_check_all("words programmed");
    note("shared bus: words programmed and read back");

    // mixed traffic on both slaves
    first = bus.transfers;
    for (int round = 0; round < 3; round++) begin
      bus_random(150);
      bus_sequence($sformatf("mixed traffic %0d", round), 1'b1);
    end
    bus_check_all("after mixed traffic");
    note($sformatf("shared bus: %0d transfers of mixed traffic checked", bus.transfers - first));

    // fabric reset alone
    trials = 12;
    for (int trial = 0; trial < trials; trial++) begin
      fabric_reset_trial(trial);
    end
    bus_check_all("after the fabric resets");
    note($sformatf("shared bus: %0d fabric resets, transfers from edge FR + 1 checked", trials));

    // core reset alone
    for (int trial = 0; trial < 2; trial++) begin
      core_reset_trial(trial);
    end
    bus_check_all("after the core resets");
    note("shared bus: core resets in traffic, transfers from the first fabric edge after each checked");

    // both resets, in each order of release
    both_resets_fabric_first();
    bus_check_all("after both resets, the fabric released first");
    both_resets_core_first();
    bus_check_all("after both resets, the core released first");
    note($sformatf("shared bus: both resets in each order checked, %0d sequences and %0d transfers in all",
                   bus_sequences, bus.transfers));
  endtask

  // main

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    source.seed(seed);
    sink.seed(seed);
    note($sformatf("seed %0d, core clock %0.3f ns, cases in %s", seed, core_period_ns, case_dir));

    test_started = 1'b1;
    if (!known_test(test_name)) begin
      fail($sformatf("unknown test '%s'", test_name));
      finish_run();
    end
  end

  function automatic bit known_test(input string name);
    return name == "workload" || name == "modes" || name == "stalls" || name == "core_reset" ||
           name == "fab_reset" || name == "both_reset" || name == "malformed" || name == "narrow" ||
           name == "host" || name == "ahb_reset";
  endfunction

  // Each run in a process of its own, for the same reason
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "modes") begin
      test_modes();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "stalls") begin
      test_stalls();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fab_reset") begin
      test_fab_reset();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "both_reset") begin
      test_both_reset();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "malformed") begin
      test_malformed();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "narrow") begin
      test_narrow();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "host") begin
      test_host();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ahb_reset") begin
      test_ahb_reset();
      finish_run();
    end
  end

endmodule
