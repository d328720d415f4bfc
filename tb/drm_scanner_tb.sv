// drm_scanner testbench

`timescale 1ns/1ps

module drm_scanner_tb;
  import drm_tb_pkg::*;

  localparam real SAMPLE_PERIOD = 81.38;
  localparam real RING_PERIOD = 40.0;
  localparam real CORE_RESET_MIN = 400.0;
  localparam real SAMPLE_RESET_MIN = 400.0;
  localparam real RING_RESET_MIN = 200.0;
  localparam int  TABLE_CLEAR_CYCLES = 260;

  real    core_period = 9.434;
  string  test_name = "workload";
  real    watchdog_us = 3000.0;
  longint core_cycles;

  logic        core_clk = 1'b0;
  logic        sample_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic [31:0] s_axis_sample_tdata;
  logic        s_axis_sample_tvalid;
  logic        s_axis_sample_tready;
  logic        s_axis_sample_tlast;
  logic [3:0]  s_axis_sample_tuser;
  logic        fe_valid;
  logic [3:0]  fe_tag;
  logic [1:0]  fe_mode;
  logic [10:0] fe_timing;
  logic [23:0] fe_mixer_freq;
  logic [15:0] fe_rate;
  logic [31:0] m_axis_event_tdata;
  logic        m_axis_event_tvalid;
  logic        m_axis_event_tlast;
  logic        m_axis_event_tready;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [9:0]  scan_out;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #(SAMPLE_PERIOD / 2.0) sample_clk = ~sample_clk;
  end

  initial begin
    #7.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) core_cycles++;

  drm_scanner dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .sample_clk           (sample_clk),
    .sample_rst_n         (sample_rst_n),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .s_axis_sample_tdata  (s_axis_sample_tdata),
    .s_axis_sample_tvalid (s_axis_sample_tvalid),
    .s_axis_sample_tready (s_axis_sample_tready),
    .s_axis_sample_tlast  (s_axis_sample_tlast),
    .s_axis_sample_tuser  (s_axis_sample_tuser),
    .fe_valid             (fe_valid),
    .fe_tag               (fe_tag),
    .fe_mode              (fe_mode),
    .fe_timing            (fe_timing),
    .fe_mixer_freq        (fe_mixer_freq),
    .fe_rate              (fe_rate),
    .m_axis_event_tdata   (m_axis_event_tdata),
    .m_axis_event_tvalid  (m_axis_event_tvalid),
    .m_axis_event_tlast   (m_axis_event_tlast),
    .m_axis_event_tready  (m_axis_event_tready),
    .ring_in_data         (ring_in_data),
    .ring_in_frame        (ring_in_frame),
    .ring_out_data        (ring_out_data),
    .ring_out_frame       (ring_out_frame),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              (10'd0),
    .scan_out             (scan_out)
  );

  front_end fe (
    .sample_clk    (sample_clk),
    .sample_rst_n  (sample_rst_n),
    .core_rst_n    (core_rst_n),
    .tdata         (s_axis_sample_tdata),
    .tvalid        (s_axis_sample_tvalid),
    .tready        (s_axis_sample_tready),
    .tlast         (s_axis_sample_tlast),
    .tuser         (s_axis_sample_tuser),
    .fe_valid      (fe_valid),
    .fe_tag        (fe_tag),
    .fe_mode       (fe_mode),
    .fe_timing     (fe_timing),
    .fe_mixer_freq (fe_mixer_freq),
    .fe_rate       (fe_rate)
  );

  ring_master ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_data    (ring_in_data),
    .in_frame   (ring_in_frame),
    .out_data   (ring_out_data),
    .out_frame  (ring_out_frame)
  );

  event_monitor events (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tdata  (m_axis_event_tdata),
    .tvalid (m_axis_event_tvalid),
    .tlast  (m_axis_event_tlast),
    .tready (m_axis_event_tready)
  );

  // Service table as the bench expects it
  longint table_service [$];
  int     table_channel [$];
  int     last_snr;
  int     last_entry;
  longint last_service;
  int     entry_snr [int];
  int     entry_flags;
  longint scan_start_cycle;
  longint scan_cycles;

  function automatic int expected_entry(longint service, int channel);
    foreach (table_service[i]) if (table_service[i] == service && table_channel[i] == channel) return i;
    return table_service.size();
  endfunction

  // Register access shorthands
  task automatic read(input logic [7:0] address, output logic [31:0] value);
    ring.read_register(address, value);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] value);
    ring.write_register(address, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (value & mask)) fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under 0x%08h",
                                                       what, address, data, value, mask));
  endtask

  // Poll STATUS until a field matches
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      read(REG_STATUS, status);
      if ((status & mask) == value) return;
    end
    fail($sformatf("STATUS never reached %s (last 0x%08h)", what, status));
  endtask

  task automatic wait_table_ready();
    wait_status(32'h2, 32'h2, "TABLE_READY");
  endtask

  // Start a scan of a case and play its raw band
  task automatic run_start_scan(string name);
    int channel;
    fe.load(name);
    fe.new_scan();
    channel = expect_value(name, "channel");
    $display("[%0.0f ns] scan %s on channel 0x%02h", $realtime, name, channel);
    write(REG_CONTROL, channel << 8);
    write(REG_CONTROL, (channel << 8) | 1);
    wait_status(32'hF0, STATE_CAPTURE << 4, "capture");
    scan_start_cycle = core_cycles;
    fe.play_raw();
  endtask

  // Wait for the end of a scan and check its events, registers and table entry
  task automatic run_finish_scan(string name);
    event_t      taken [$];
    bit          found;
    bit          fac_ok;
    bit          sdc_ok;
    longint      service;
    int          entry;
    int          snr;
    int          mode;
    int          angle;
    int          offset;
    int          tolerance;
    logic [31:0] value;
    logic [31:0] word;
    int          channel;

    events.wait_for(EVENT_SCAN_DONE, taken);
    scan_cycles = core_cycles - scan_start_cycle;
    found = expect_value(name, "found") != 0;
    channel = expect_value(name, "channel");
    $display("[%0.0f ns] scan %s done after %0d core cycles, %0d raw samples and %0d symbols taken", $realtime, name,
             scan_cycles, fe.raw_accepted, fe.symbols_accepted);

    if (!found) begin
      if (taken.size() != 1) fail($sformatf("no-signal scan sent %0d events", taken.size()));
      if ((taken[$].word0 & 32'hFFF0_000F) != expect_value(name, "event_scan"))
        fail($sformatf("SCAN_DONE 0x%08h, expected 0x%08h", taken[$].word0, expect_value(name, "event_scan")));
      if (fe.raw_accepted != RAW_SAMPLES) fail($sformatf("%0d raw samples taken", fe.raw_accepted));
      expect_register(REG_STATUS, 32'h7F3, 32'h002, "status after a scan with no signal");
      return;
    end

    fac_ok = expect_value(name, "fac_crc_ok") != 0;
    sdc_ok = expect_value(name, "sdc_crc_ok") != 0;
    service = expect_value(name, "service_id");
    mode = expect_value(name, "mode");
    entry = expected_entry(service, channel);
    if (taken.size() != 3 || taken[0].kind != EVENT_BLOCK_DONE || taken[1].kind != EVENT_BLOCK_DONE) begin
      fail($sformatf("scan sent %0d events, expected BLOCK_DONE, BLOCK_DONE, SCAN_DONE", taken.size()));
      return;
    end
    if (fe.scan_strobes != 2) fail($sformatf("scan sent %0d corrections", fe.scan_strobes));

    // Block events
    if (taken[0].word0 != expect_value(name, "event_fac"))
      fail($sformatf("FAC BLOCK_DONE 0x%08h, expected 0x%08h", taken[0].word0, expect_value(name, "event_fac")));
    if (taken[0].word1[15:0] != expect_value(name, "fac_steps")) fail($sformatf("FAC steps %0d", taken[0].word1[15:0]));
    if (taken[1].word0 != expect_value(name, "event_sdc"))
      fail($sformatf("SDC BLOCK_DONE 0x%08h, expected 0x%08h", taken[1].word0, expect_value(name, "event_sdc")));
    if (taken[1].word1[15:0] != expect_value(name, "sdc_steps")) fail($sformatf("SDC steps %0d", taken[1].word1[15:0]));
    if (taken[0].word1[31:16] < taken[0].word1[15:0] / 2 || taken[1].word1[31:16] < taken[1].word1[15:0] / 2)
      fail("forward cycles fewer than half the trellis steps");

    // Scan event. A FAC that fails its CRC updates no entry, so the entry and service fields read 0.
    snr = taken[2].word1[28:24];
    word = expect_value(name, "event_scan") | (fac_ok ? entry << 4 : 0);
    if (taken[2].word0 != word)
      fail($sformatf("SCAN_DONE 0x%08h, expected 0x%08h", taken[2].word0, word));
    if (taken[2].word1[23:0] != (fac_ok ? service : 0) || taken[2].word1[31:29] != 0)
      fail($sformatf("SCAN_DONE word 1 0x%08h, service 0x%06h expected", taken[2].word1, fac_ok ? service : 0));
    if (snr < expect_value(name, "snr_min") || snr > expect_value(name, "snr_max"))
      fail($sformatf("SNR %0d dB outside %0d to %0d", snr, expect_value(name, "snr_min"), expect_value(name, "snr_max")));

    // Allow one step for sums that fall near a rounding boundary
    if (snr < expect_value(name, "snr_db") - 1 || snr > expect_value(name, "snr_db") + 1)
      fail($sformatf("SNR %0d dB, rounded reference value %0d dB", snr, expect_value(name, "snr_db")));
    $display("[%0.0f ns] scan %s: entry %0d, SNR %0d dB (model %0d dB), FAC %0d forward cycles, SDC %0d", $realtime, name,
             entry, snr, expect_value(name, "snr_db"), taken[0].word1[31:16], taken[1].word1[31:16]);

    // Result registers
    expect_register(REG_STATUS, 32'h7F3, {21'd0, sdc_ok, fac_ok, 1'b1, 8'h02}, "status after a scan");
    value = {6'd0, 10'(expect_value(name, "int_offset")), 6'd0, 5'(snr), 3'(expect_value(name, "occupancy")), 2'(mode)};
    expect_register(REG_RESULT, 32'hFFFF_FFFF, value, "result");
    read(REG_TIMING, value);
    if (value[10:0] != fe.strobe_timing || value[15:11] != 0) fail($sformatf("TIMING 0x%08h, strobe timing %0d", value, fe.strobe_timing));
    angle = $signed(value[31:16]);
    $display("[%0.0f ns] scan %s: symbol start %0d, fractional angle %0d", $realtime, name, value[10:0], angle);
    tolerance = 2 * USEFUL_LENGTH[mode] / 256 + 1;
    if (angle < expect_value(name, $sformatf("angle_low_%0d", value[10:0])) - tolerance ||
        angle > expect_value(name, $sformatf("angle_high_%0d", value[10:0])) + tolerance)
      fail($sformatf("fractional angle %0d outside the span at timing %0d", angle, value[10:0]));
    if (fe.strobe_mixer[0] != mixer_word(angle, 0, USEFUL_LENGTH[mode]))
      fail($sformatf("coarse mixer %0d, %0d from the fractional angle %0d", fe.strobe_mixer[0],
                     mixer_word(angle, 0, USEFUL_LENGTH[mode]), angle));
    offset = int'(expect_value(name, "int_offset"));
    if (fe.strobe_mixer[1] != mixer_word(angle, offset, USEFUL_LENGTH[mode]))
      fail($sformatf("fine mixer %0d, %0d from the fractional angle %0d and offset %0d", fe.strobe_mixer[1],
                     mixer_word(angle, offset, USEFUL_LENGTH[mode]), angle, offset));
    // Keep the service of the last FAC that passed its CRC
    if (fac_ok) last_service = service;
    expect_register(REG_SERVICE, 32'hFFFF_FFFF, 32'(last_service), "service");
    expect_register(REG_DEC_STEPS, 32'hFFFF, 32'(expect_value(name, "sdc_steps")), "decoder steps");
    expect_register(REG_DEC_CYCLES, 32'hFFFF, {16'd0, taken[1].word1[31:16]}, "decoder cycles");

    // Table entry
    if (fac_ok) begin
      if (entry == table_service.size()) begin
        table_service.push_back(service);
        table_channel.push_back(channel);
      end
      entry_snr[entry] = snr;
      check_entry(name, entry, snr, entry_flags);
    end
    last_snr = snr;
    last_entry = entry;
  endtask

  // Latch a table entry and compare it with the case
  task automatic check_entry(string name, int entry, int snr, int flags);
    logic [31:0] high;
    write(REG_TABLE_INDEX, entry);
    expect_register(REG_TABLE_INDEX, 32'hFF, entry, "table index");
    if (flags[1] == 0) expect_register(REG_TABLE_LOW, 32'hFFFF_FFFF, 32'(expect_value(name, "entry_low")), "table entry low");
    read(REG_TABLE_HIGH, high);
    if (!high[31]) fail($sformatf("TABLE_HIGH 0x%08h not latched", high));
    if (high[30:29] != flags[1:0]) fail($sformatf("TABLE_HIGH 0x%08h error flags, expected %0b", high, flags[1:0]));
    if (flags[1] == 0 && high[8:0] != (32'(expect_value(name, "entry_high")) | (snr << 3)))
      fail($sformatf("TABLE_HIGH 0x%08h, expected entry bits 0x%03h", high, expect_value(name, "entry_high") | (snr << 3)));
  endtask

  // Scan steps run in one worker, so that their bodies are elaborated once
  string scan_names [$];
  int    scan_steps [$];
  int    scan_tickets;
  int    scan_served;
  event  scan_step_posted;
  event  scan_step_done;

  task automatic scan_step(int step, string name);
    int ticket;
    ticket = ++scan_tickets;
    scan_names.push_back(name);
    scan_steps.push_back(step);
    ->scan_step_posted;
    while (scan_served < ticket) @(scan_step_done);
  endtask

  initial begin
    forever begin
      while (scan_names.size() == 0) @(scan_step_posted);
      if (scan_steps[0] == 0) run_start_scan(scan_names[0]);
      else run_finish_scan(scan_names[0]);
      void'(scan_names.pop_front());
      void'(scan_steps.pop_front());
      scan_served++;
      ->scan_step_done;
    end
  end

  task automatic start_scan(string name);
    scan_step(0, name);
  endtask

  task automatic finish_scan(string name);
    scan_step(1, name);
  endtask

  task automatic scan(string name);
    scan_step(0, name);
    scan_step(1, name);
  endtask

  // Scan a case again with the front end's window early in the guard interval and the fine symbols scaled
  task automatic scan_replay(string name, int advance, real gain);
    $display("[%0.0f ns] replay of %s, window %0d samples early, fine symbols scaled by %0.4f", $realtime, name,
             advance, gain);
    fe.fine_advance = advance;
    fe.fine_gain = gain;
    scan(name);
    fe.fine_advance = 0;
    fe.fine_gain = 1.0;
  endtask

  // Note the rising edges of the three clocks
  realtime last_rise [3] = '{-100.0, -100.0, -100.0};

  always @(posedge core_clk) last_rise[0] = $realtime;
  always @(posedge sample_clk) last_rise[1] = $realtime;
  always @(posedge ring_clk) last_rise[2] = $realtime;

  function automatic bit near_rising_edge();
    real periods [3];
    periods = '{core_period, SAMPLE_PERIOD, RING_PERIOD};
    foreach (periods[i])
      if ($realtime - last_rise[i] < 0.1 || last_rise[i] + periods[i] - $realtime < 0.1) return 1;
    return 0;
  endfunction

  // Assert resets for given lengths, each starting now. A start on a rising clock edge moves just past it, so that
  // a port that a reset changes between edges shows it.
  task automatic pulse_resets(real core_ns, real sample_ns, real ring_ns);
    while (near_rising_edge()) #0.25;
    fork
      if (core_ns > 0) begin
        core_rst_n = 1'b0;
        #(core_ns);
        core_rst_n = 1'b1;
      end
      if (sample_ns > 0) begin
        sample_rst_n = 1'b0;
        #(sample_ns);
        sample_rst_n = 1'b1;
      end
      if (ring_ns > 0) begin
        ring_rst_n = 1'b0;
        #(ring_ns);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // Check STATUS.TABLE_READY against the time since a core reset ended
  task automatic check_table_clear(realtime release_time);
    logic [31:0] status;
    realtime     window_start;
    realtime     window_end;
    bit          ready_seen;
    for (int poll = 0; poll < 20 && !ready_seen; poll++) begin
      read(REG_STATUS, status);
      window_end = ring.start_time - 5 * RING_PERIOD;
      window_start = window_end - 9 * RING_PERIOD;
      if (status[1] && window_end < release_time + (TABLE_CLEAR_CYCLES - 10) * core_period)
        fail($sformatf("TABLE_READY set %0.0f ns after core reset", window_end - release_time));
      if (!status[1] && window_start > release_time + (TABLE_CLEAR_CYCLES + 10) * core_period)
        fail($sformatf("TABLE_READY still clear %0.0f ns after core reset", window_start - release_time));
      ready_seen = status[1];
    end
    if (!ready_seen) fail("TABLE_READY never set after core reset");
  endtask

  // Tests

  task automatic test_workload();
    logic [31:0] steps;
    logic [31:0] cycles;
    scan("mode_a");
    $display("FIGURE cycles %0d", scan_cycles);
    read(REG_DEC_STEPS, steps);
    read(REG_DEC_CYCLES, cycles);
    if (cycles[15:0] == 0) fail("DEC_CYCLES is 0");
    else $display("FIGURE trellis_steps_per_kcycle %0d", 1000 * steps[15:0] / cycles[15:0]);
    scan("mode_b");
    check_entry("mode_a", 0, entry_snr[0], 0);
    check_entry("mode_b", 1, entry_snr[1], 0);
  endtask

  task automatic test_mode(string name);
    logic [31:0] status;
    start_scan(name);
    read(REG_STATUS, status);
    if (!status[0]) fail($sformatf("BUSY clear during a scan (STATUS 0x%08h)", status));
    write(REG_CONTROL, (expect_value(name, "channel") << 8) | 1);

    // Hold the event stream, then release it in random bursts
    $display("[%0.0f ns] event stream held", $realtime);
    events.ready_percent = 0;
    while (!(fe.scan_strobes == 2 && fe.pending.size() == 0)) @(posedge ring_clk);
    repeat (20000) @(posedge core_clk);
    $display("[%0.0f ns] event stream ready 15 percent of cycles", $realtime);
    events.ready_percent = 15;
    finish_scan(name);
    events.ready_percent = 100;

    ring.idle(200);
    if (events.events.size() != 0) fail("events after the scan ended; START while BUSY was not ignored");
    expect_register(REG_STATUS, 32'hF1, 32'h0, "idle after the scan");
  endtask

  // ABORT sweeps around the ends of gated units
  //
  // An ABORT in the cycle in which a gated unit finishes can leave its done, or a start, behind its stopped clock.
  // The bench places each ABORT in a chosen core_clk cycle from its own count of core_clk edges. The node raises its
  // request at the rising ring_clk edge 420 ns after a write is launched at a falling edge, and scan_abort follows
  // 3 core cycles later. A unit ends a fixed number of core cycles after the edge that takes a reference sample: the
  // first raw sample for the acquisition, and the last sample of the first symbol after a correction for the FFT.
  // Ring edges lie 4.24 core cycles apart, so the stream is held for a few sample cycles before the reference sample
  // until a ring edge gives the wanted cycle.
  localparam int     ACQUISITION_CYCLES = 65627;
  localparam int     FFT_CYCLES = 21634;
  localparam int     ABORT_CYCLES = 3;
  localparam longint ABORT_LEAD_PS = 420000;
  localparam longint RING_PS = 40000;
  localparam longint SAMPLE_PS = 81380;
  localparam int     HOLD_LIMIT = 64;
  localparam int     HOLD_FOREVER = 1 << 30;
  localparam int     SWEEP_SPAN = 16;
  localparam int     SWEEP_ATTEMPTS = 6;

  localparam int SWEEP_ACQUISITION = 0;
  localparam int SWEEP_PILOT = 1;
  localparam int SWEEP_ESTIMATE = 2;

  // The race lies this many cycles from the last ABORT that stops a scan before the unit's result is used. At the
  // end of acquisition it is the cycle before, whose ABORT leaves done set behind the closed gate.
  localparam int    RACE_FROM_BOUNDARY [3] = '{-1, 0, 0};
  localparam string SWEEP_NAME [3] = '{"the end of acquisition", "the FFT's end in the pilot search",
                                      "the FFT's end in the channel estimate"};

  // Outcome by landing cycle: -1 not covered, 0 stopped before the unit's result, 1 after it
  int sweep_late [3][2 * SWEEP_SPAN + 1];
  int sweep_attempts [3];

  // Core edge counts at the reference samples
  bit     raw_start_watch;
  longint raw_start_core;
  bit     symbol_end_watch;
  longint symbol_end_core;

  always @(posedge sample_clk) begin
    if (s_axis_sample_tvalid && s_axis_sample_tready) begin
      if (raw_start_watch && s_axis_sample_tuser == 4'd0) begin
        raw_start_core = core_cycles;
        raw_start_watch = 0;
      end
      if (symbol_end_watch && s_axis_sample_tuser != 4'd0 && s_axis_sample_tlast) begin
        symbol_end_core = core_cycles;
        symbol_end_watch = 0;
      end
    end
  end

  // Take the time through a variable, because Verilator truncates $realtime to whole ns in a product in a function
  function automatic longint time_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // The clocks step in whole picoseconds, so later edges follow exactly from the last one seen
  function automatic longint core_step_ps();
    return 2 * longint'(core_period * 500.0);
  endfunction

  function automatic longint core_count_at(longint at_ps);
    return core_cycles + (at_ps - longint'(last_rise[0] * 1000.0)) / core_step_ps();
  endfunction

  // Rising ring_clk edge at a core edge count, else the nearer of the two edges around it
  function automatic longint request_edge(longint count, output bit exact);
    longint core_edge_ps;
    longint ring_ps;
    longint after_ps;
    core_edge_ps = longint'(last_rise[0] * 1000.0) + (count - core_cycles) * core_step_ps();
    ring_ps = longint'(last_rise[2] * 1000.0);
    after_ps = ring_ps + ((core_edge_ps - ring_ps) / RING_PS + 1) * RING_PS;
    exact = core_count_at(after_ps) == count;
    if (exact || core_count_at(after_ps) - count <= count - core_count_at(after_ps - RING_PS)) return after_ps;
    return after_ps - RING_PS;
  endfunction

  // Next landing cycle, counted from the unit's expected end. The sweep steps up from the cycle before the expected
  // race to the first late cycle, or down from a late one, and then covers the race cycle and its neighbours. A
  // cycle outside the span means that the sweep is complete, or broken if a late ABORT precedes an early one.
  function automatic int sweep_target(int kind, output bit complete);
    int high_early;
    int low_late;
    int race;
    complete = 0;
    high_early = -SWEEP_SPAN - 1;
    low_late = SWEEP_SPAN + 1;
    for (int cycle = SWEEP_SPAN; cycle >= -SWEEP_SPAN; cycle--)
      if (sweep_late[kind][cycle + SWEEP_SPAN] == 1) low_late = cycle;
    for (int cycle = -SWEEP_SPAN; cycle <= SWEEP_SPAN; cycle++)
      if (sweep_late[kind][cycle + SWEEP_SPAN] == 0) high_early = cycle;
    if (high_early < -SWEEP_SPAN && low_late > SWEEP_SPAN) return RACE_FROM_BOUNDARY[kind] - 1;
    if (high_early < -SWEEP_SPAN) return low_late - 1;
    if (high_early > low_late) return SWEEP_SPAN + 1;
    if (low_late > high_early + 1 || low_late > SWEEP_SPAN) return high_early + 1;
    race = high_early + RACE_FROM_BOUNDARY[kind];
    for (int cycle = race - 1; cycle <= low_late; cycle++)
      if (cycle < -SWEEP_SPAN || sweep_late[kind][cycle + SWEEP_SPAN] < 0) return cycle;
    complete = 1;
    return SWEEP_SPAN + 1;
  endfunction

  function automatic bit sweep_open(int kind);
    int target;
    bit complete;
    target = sweep_target(kind, complete);
    return target >= -SWEEP_SPAN && target <= SWEEP_SPAN && sweep_attempts[kind] < SWEEP_ATTEMPTS;
  endfunction

  // Release the held stream at a falling sample_clk edge so that the reference sample, the given number of samples
  // on, lets some ring edge land the ABORT in the wanted cycle
  task automatic align_reference(int kind, int target, int samples, output int hold);
    longint now_ps;
    longint reference_ps;
    longint request_ps;
    int     latency;
    bit     exact;

    latency = kind == SWEEP_ACQUISITION ? ACQUISITION_CYCLES : FFT_CYCLES;
    @(negedge sample_clk);
    if (s_axis_sample_tvalid) fail("sample on the port while the stream is held");
    now_ps = time_ps();
    for (hold = 0; hold < HOLD_LIMIT; hold++) begin
      reference_ps = now_ps + SAMPLE_PS / 2 + (hold + samples) * SAMPLE_PS;
      request_ps = request_edge(core_count_at(reference_ps) + latency + target - ABORT_CYCLES, exact);
      if (exact) break;
    end
    if (hold == HOLD_LIMIT) hold = 0;
    fe.hold_cycles = hold;
  endtask

  // Launch the ABORT from the reference sample's core edge count and return the cycle it lands in
  task automatic launch_abort(int kind, longint reference, int target, output int landed);
    longint      request_ps;
    longint      launch_ps;
    int          latency;
    bit          exact;
    logic [7:0]  status;
    logic [31:0] data;

    latency = kind == SWEEP_ACQUISITION ? ACQUISITION_CYCLES : FFT_CYCLES;
    request_ps = request_edge(reference + latency + target - ABORT_CYCLES, exact);
    landed = int'(core_count_at(request_ps) + ABORT_CYCLES - reference - latency);
    launch_ps = request_ps - ABORT_LEAD_PS;
    #(real'(launch_ps - time_ps() - 10000) / 1000.0);
    @(negedge ring_clk);
    if (time_ps() != launch_ps) fail($sformatf("ABORT launched at %0d ps, %0d ps planned", time_ps(), launch_ps));
    ring.access(8'd0, 1'b1, REG_CONTROL, 32'h2, 8'd0, -1, status, data);
    if (status != 8'h01) fail($sformatf("ABORT returned status 0x%02h", status));
  endtask

  // Poll STATUS for as long as the longest unit runs after an ABORT
  task automatic wait_idle(string what, output bit idle);
    logic [31:0] status;
    for (int poll = 0; poll < 150; poll++) begin
      read(REG_STATUS, status);
      idle = (status & 32'hF1) == 0;
      if (idle) return;
      ring.idle(100);
    end
    fail($sformatf("STATUS never reached idle %s (last 0x%08h)", what, status));
  endtask

  task automatic take_raw_band(string after, output bit ok);
    while (fe.raw_accepted < RAW_SAMPLES && events.events.size() == 0) @(posedge ring_clk);
    ok = events.events.size() == 0;
    if (!ok) begin
      fail($sformatf("SCAN_DONE after %0d raw samples of the scan after %s", fe.raw_accepted, after));
      fe.flush();
    end
  endtask

  function automatic void note_landing(int kind, int landed, bit late);
    sweep_attempts[kind]++;
    if (landed < -SWEEP_SPAN || landed > SWEEP_SPAN)
      fail($sformatf("ABORT landed %0d cycles from %s, outside the sweep", landed, SWEEP_NAME[kind]));
    else
      sweep_late[kind][landed + SWEEP_SPAN] = late;
  endfunction

  // Abort a silent scan around the end of acquisition, or during its raw band once that sweep is complete. Each
  // found scan's ABORT is followed by one of these, which drains only if no unit is counted busy for good.
  task automatic abort_silent(string name, string after, output bit ok);
    int target;
    int hold;
    int landed;
    bit late;
    bit complete;

    if (!sweep_open(SWEEP_ACQUISITION)) begin
      start_scan(name);
      while (fe.raw_accepted < 1000 && events.events.size() == 0) @(posedge ring_clk);
      if (events.events.size() != 0)
        fail($sformatf("SCAN_DONE after %0d raw samples of the scan after %s", fe.raw_accepted, after));
      $display("[%0.0f ns] ABORT during the raw band", $realtime);
      write(REG_CONTROL, 32'h2);
      fe.flush();
      wait_status(32'hF1, 32'h0, {"idle after the ABORT of the scan after ", after});
      ok = errors == 0;
      return;
    end

    target = sweep_target(SWEEP_ACQUISITION, complete);
    fe.hold_cycles = HOLD_FOREVER;
    raw_start_watch = 1;
    start_scan(name);
    align_reference(SWEEP_ACQUISITION, target, 1, hold);
    take_raw_band(after, ok);
    if (!ok) return;
    launch_abort(SWEEP_ACQUISITION, raw_start_core, target, landed);
    fe.flush();
    wait_status(32'hF1, 32'h0, {"idle after the ABORT of the scan after ", after});
    ok = errors == 0;
    if (!ok) return;

    // Drop the SCAN_DONE of a scan that ended before the ABORT
    if (events.events.size() > 1 || (events.events.size() == 1 && events.events[0].kind != EVENT_SCAN_DONE))
      fail($sformatf("%0d events after an ABORT at the end of acquisition", events.events.size()));
    late = events.events.size() != 0;
    events.events.delete();
    $display("[%0.0f ns] ABORT in cycle %0d of %s, raw band held %0d samples: %0s", $realtime, landed,
             SWEEP_NAME[SWEEP_ACQUISITION], hold, late ? "SCAN_DONE sent" : "no event");
    note_landing(SWEEP_ACQUISITION, landed, late);
    ok = errors == 0;
  endtask

  // Abort a found scan around the end of the FFT of the first symbol after its coarse or fine correction. A later
  // ABORT finds the pilot search or the equalizer running, which keeps BUSY at 1 with STATE 0.
  task automatic abort_found(int kind, string name, string after, output bit ok);
    int          target;
    int          hold;
    int          landed;
    bit          idle;
    bit          complete;
    logic [31:0] status;

    target = sweep_target(kind, complete);
    start_scan(name);
    take_raw_band(after, ok);
    if (!ok) return;
    if (kind == SWEEP_ESTIMATE)
      while (!(fe.scan_strobes == 1 && fe.pending.size() == 0) && events.events.size() == 0) @(posedge ring_clk);
    fe.hold_cycles = HOLD_FOREVER;
    symbol_end_watch = 1;
    while (fe.scan_strobes < (kind == SWEEP_PILOT ? 1 : 2) && events.events.size() == 0) @(posedge ring_clk);
    if (events.events.size() != 0) begin
      fail($sformatf("%0d events before the correction of the scan after %s", events.events.size(), after));
      fe.hold_cycles = 0;
      ok = 0;
      return;
    end
    align_reference(kind, target, SYMBOL_SAMPLES, hold);
    while (symbol_end_watch) @(posedge ring_clk);
    launch_abort(kind, symbol_end_core, target, landed);
    read(REG_STATUS, status);
    if (status[7:4] != 0) fail($sformatf("STATE %0d after an ABORT", status[7:4]));
    $display("[%0.0f ns] ABORT in cycle %0d of %s, symbol held %0d samples: BUSY %0d", $realtime, landed,
             SWEEP_NAME[kind], hold, status[0]);
    note_landing(kind, landed, status[0]);
    fe.flush();
    wait_idle({"after an ABORT at ", SWEEP_NAME[kind]}, idle);
    ring.idle(50);
    if (events.events.size() != 0) fail("ABORT sent an event");
    ok = idle && errors == 0;
  endtask

  function automatic void report_sweep(int kind);
    int first;
    int last;
    int count;
    int race;
    bit complete;
    race = SWEEP_SPAN + 1;
    for (int cycle = -SWEEP_SPAN; cycle <= SWEEP_SPAN; cycle++) begin
      if (sweep_late[kind][cycle + SWEEP_SPAN] < 0) continue;
      if (count == 0) first = cycle;
      last = cycle;
      count++;
      if (sweep_late[kind][cycle + SWEEP_SPAN] == 0) race = cycle + RACE_FROM_BOUNDARY[kind];
    end
    $display("[%0.0f ns] ABORT sweep at %s: %0d attempts, %0d landing cycles from %0d to %0d, race in cycle %0d",
             $realtime, SWEEP_NAME[kind], sweep_attempts[kind], count, first, last, race);
    void'(sweep_target(kind, complete));
    if (!complete) fail($sformatf("ABORT sweep at %s missed the race cycle or a cycle next to it", SWEEP_NAME[kind]));
  endfunction

  // Sweep the three ends with silent scans between the found ones, so that a silent scan's ABORT follows each found
  // scan's. The scan after each ABORT, on another channel, must take its own raw samples.
  task automatic sweep_abort(output bit ok);
    int    kind;
    int    silent;
    string after;

    foreach (sweep_late[i, j]) sweep_late[i][j] = -1;
    abort_silent("nosignal", "an ABORT", ok);
    for (silent = 1; ok && silent < 4 * SWEEP_ATTEMPTS; silent++) begin
      kind = sweep_open(SWEEP_PILOT) ? SWEEP_PILOT : sweep_open(SWEEP_ESTIMATE) ? SWEEP_ESTIMATE : SWEEP_ACQUISITION;
      after = "an ABORT";
      if (kind != SWEEP_ACQUISITION) begin
        abort_found(kind, "mode_c", after, ok);
        if (!ok) return;
        after = {"an ABORT at ", SWEEP_NAME[kind]};
      end else if (!sweep_open(SWEEP_ACQUISITION)) begin
        break;
      end
      abort_silent(silent % 2 ? "quiet" : "nosignal", after, ok);
    end
    if (!ok) return;
    for (int sweep = 0; sweep < 3; sweep++) report_sweep(sweep);
    ok = errors == 0;
  endtask

  task automatic test_nosignal();
    bit ok;
    scan("nosignal");
    start_scan("mode_a");
    while (!(fe.raw_accepted >= 1000)) @(posedge ring_clk);
    write(REG_CONTROL, 32'h2);
    fe.flush();
    wait_status(32'hF1, 32'h0, "idle after ABORT");
    ring.idle(300);
    if (events.events.size() != 0) fail("ABORT sent an event");
    sweep_abort(ok);
    if (!ok) return;
    scan("nosignal");

    // Take weak noise, a few LSB at the correlator's 12 bits, as no signal too
    scan("quiet");
  endtask

  task automatic test_low_snr();
    scan("low_snr");

    // Weak data cells take every path metric past 256 and leave the last CRC bit to the traceback start
    scan("weak_cells");
  endtask

  task automatic test_ring_regs();
    logic [7:0]  status;
    logic [31:0] data;
    logic [8:0]  returned [$];
    logic [7:0]  bytes [$];
    int          first;
    int          second;
    int          third;
    logic [7:0]  unused [$] = '{8'h0E, 8'h0F, 8'h10, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hFF};

    $display("[%0.0f ns] identity and control", $realtime);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    write(REG_ID, 32'h1234_5678);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    write(REG_CONTROL, 32'h0000_5A00);
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_5A00, "CONTROL");
    expect_register(REG_STATUS, 32'hF3, 32'h02, "STATUS when idle");
    expect_register(REG_ECC_DOUBLE, 32'hFFFF_FFFF, 0, "ECC_DOUBLE");
    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, 0, "ECC_CORRECTED");
    write(REG_ECC_DOUBLE, 32'hFFFF_FFFF);
    write(REG_ECC_CORRECTED, 32'hFFFF_FFFF);
    expect_register(REG_ECC_DOUBLE, 32'hFFFF_FFFF, 0, "ECC_DOUBLE after a write");
    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, 0, "ECC_CORRECTED after a write");
    write(REG_ECC_INJECT, 32'hFFFF_FFFF);
    expect_register(REG_ECC_INJECT, 32'hFFFF_FFFF, 32'h0003_3F3F, "ECC_INJECT");
    write(REG_ECC_INJECT, 32'h0);
    expect_register(REG_ECC_INJECT, 32'hFFFF_FFFF, 32'h0, "ECC_INJECT cleared");

    $display("[%0.0f ns] unused addresses", $realtime);
    foreach (unused[i]) begin
      write(unused[i], 32'hA5A5_5A5A);
      expect_register(unused[i], 32'hFFFF_FFFF, 0, "unused address");
    end
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_5A00, "CONTROL after unused writes");

    $display("[%0.0f ns] table latch", $realtime);
    write(REG_TABLE_INDEX, 32'h0000_0107);
    expect_register(REG_TABLE_INDEX, 32'hFFFF_FFFF, 32'h07, "TABLE_INDEX");
    expect_register(REG_TABLE_LOW, 32'hFFFF_FFFF, 0, "empty entry low");
    expect_register(REG_TABLE_HIGH, 32'hFFFF_FFFF, 32'h8000_0000, "empty entry high");

    $display("[%0.0f ns] close packets", $realtime);
    for (int gap = 1; gap <= 8; gap++) begin
      first = ring.write_later(8'd0, REG_CONTROL, (32'h10 + gap) << 8, 8);
      second = ring.write_later(8'd0, REG_CONTROL, (32'h20 + gap) << 8, gap);
      ring.returned_status(first, status);
      if (status != 8'h01) fail($sformatf("first of two close writes returned 0x%02h", status));
      ring.returned_status(second, status);
      if (status != (gap < 8 ? 8'h02 : 8'h01)) fail($sformatf("write %0d idle cycles after a packet returned 0x%02h", gap, status));
      expect_register(REG_CONTROL, 32'hFFFF_FFFF, gap < 8 ? (32'h10 + gap) << 8 : (32'h20 + gap) << 8,
                      "CONTROL after close packets");
    end

    $display("[%0.0f ns] other nodes' packets as spacing", $realtime);
    first = ring.write_later(8'd0, REG_CONTROL, 32'h0000_4400, 8);
    second = ring.write_later(8'd1, REG_CONTROL, 32'h0000_5500, 1);
    third = ring.write_later(8'd0, REG_CONTROL, 32'h0000_6600, 1);
    ring.returned_status(first, status);
    ring.returned_status(second, status);
    if (status != 8'h00) fail($sformatf("packet for another node returned status 0x%02h", status));
    ring.returned_status(third, status);
    if (status != 8'h01) fail($sformatf("write after another node's packet returned 0x%02h", status));
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_6600, "CONTROL after spaced packets");

    $display("[%0.0f ns] hop forwarding and status bits", $realtime);
    ring.access(8'd2, 1'b1, REG_CONTROL, 32'h0000_7700, 8'h01, 8, status, data);
    ring.access(8'h80, 1'b0, REG_ID, 32'hDEAD_BEEF, 8'h42, 8, status, data);
    ring.access(8'd0, 1'b0, REG_ID, 32'hDEAD_BEEF, 8'h80, 8, status, data);
    if (status != 8'h81 || data != ID_VALUE) fail($sformatf("read with status 0x80 returned 0x%02h, 0x%08h", status, data));
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_6600, "CONTROL after passing packets");

    $display("[%0.0f ns] frames of wrong length", $realtime);
    for (int length = 1; length <= 16; length += (length < 9) ? 1 : 7) begin
      if (length == 8) continue;
      bytes = '{8'h00, 8'h80, REG_CONTROL, 8'h00, 8'h00, 8'h99, 8'h00, 8'h00, 8'h00, 8'h80, REG_CONTROL, 8'h00, 8'h00,
                8'h99, 8'h00, 8'h00};
      bytes = bytes[0:length - 1];
      ring.frame(bytes, 8, returned);
      foreach (returned[i]) begin
        if (!returned[i][8]) fail($sformatf("byte %0d of a %0d-byte frame lost its frame bit", i, length));
        if (returned[i][7:0] != (i == 0 ? bytes[i] - 8'd1 : bytes[i]))
          fail($sformatf("byte %0d of a %0d-byte frame returned as 0x%02h", i, length, returned[i][7:0]));
      end
      expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_6600, $sformatf("CONTROL after a %0d-byte frame", length));
    end
  endtask

  task automatic test_ecc();
    logic [31:0] value;
    event_t      taken [$];

    write(REG_ECC_INJECT, 32'h0001_0003);
    expect_register(REG_ECC_INJECT, 32'hFFFF_FFFF, 32'h0001_0003, "ECC_INJECT armed for one bit");
    entry_flags = 1;
    scan("mode_c");
    expect_register(REG_ECC_INJECT, 32'h0003_0000, 32'h0, "ECC_INJECT after the table write");
    check_entry("mode_c", last_entry, last_snr, 1);
    if (events.events.size() != 0) fail("event after reading a corrected entry");

    write(REG_ECC_INJECT, 32'h0003_1403);
    expect_register(REG_ECC_INJECT, 32'hFFFF_FFFF, 32'h0003_1403, "ECC_INJECT armed for two bits");
    entry_flags = 2;
    scan("mode_c");
    expect_register(REG_ECC_INJECT, 32'h0003_0000, 32'h0, "ECC_INJECT after the second table write");
    for (int reading = 0; reading < 2; reading++) begin
      if (reading > 0) check_entry("mode_c", last_entry, last_snr, 2);
      events.wait_for(EVENT_ECC_ERROR, taken);
      if (taken.size() != 1 || taken[0].word0[11:4] != last_entry)
        fail($sformatf("ECC_ERROR 0x%08h after %0d events, entry %0d expected", taken[0].word0, taken.size(), last_entry));
    end
    ring.idle(100);
    if (events.events.size() != 0) fail("more than one ECC_ERROR event for one read");
  endtask

  task automatic test_stale_tag();
    fe.stale_symbols = 1;
    scan("mode_b");
  endtask

  // Replay start_advantage with the window 85 samples early in the guard interval and the fine symbols 3 dB
  // down. The early window turns carrier k by 2 pi 85 k / 1,024, so carriers -3 and 3 on either side of the
  // unused carrier 0 lie 179 degrees apart and only their own gain references equalize them. The lower level
  // moves the cell scaling by one step.
  task automatic test_replay();
    scan_replay("start_advantage", 85, 0.7071);

    // Full-level cells on carrier 3 among weak ones, so that only carrier 3's own gain reference decodes the FAC
    scan_replay("carrier_three", 85, 1.0);
  endtask

  task automatic test_reset_core();
    logic [7:0]  status;
    logic [31:0] data;
    realtime     release_time;

    write(REG_TABLE_INDEX, 5);
    write(REG_ECC_INJECT, 32'h0001_0002);
    start_scan("mode_c");
    while (!(fe.scan_strobes >= 1 && fe.symbols_accepted >= 1)) @(posedge ring_clk);

    $display("[%0.0f ns] core reset during the coarse symbols", $realtime);
    fork
      pulse_resets(2000.0, 0, 0);
      begin
        ring.idle(4);
        ring.access(8'd2, 1'b1, REG_CONTROL, 32'h0000_4200, 8'd0, 0, status, data);
        ring.access(8'd0, 1'b0, REG_STATUS, 32'h0, 8'd0, 0, status, data);
        if (status != 8'h02) fail($sformatf("read during core reset returned status 0x%02h", status));
      end
    join
    release_time = $realtime;

    // Send a write in the first ring cycle after the reset
    @(negedge ring_clk);
    ring.access(8'd0, 1'b1, REG_CONTROL, 32'h0000_3C00, 8'd0, -1, status, data);
    $display("[%0.0f ns] write in the first ring cycle after core reset: status 0x%02h", $realtime, status);
    check_table_clear(release_time);
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, status == 8'h01 ? 32'h0000_3C00 : 32'h0, "CONTROL after core reset");
    expect_register(REG_STATUS, 32'h7F3, 32'h002, "STATUS after core reset");
    expect_register(REG_ECC_INJECT, 32'hFFFF_FFFF, 0, "ECC_INJECT after core reset");
    expect_register(REG_TABLE_INDEX, 32'hFFFF_FFFF, 0, "TABLE_INDEX after core reset");
    expect_register(REG_TABLE_HIGH, 32'h7FFF_FFFF, 0, "table after core reset");
    if (events.events.size() != 0) fail("event from a scan stopped by core reset");
    table_service.delete();
    table_channel.delete();
    scan("mode_c");

    $display("[%0.0f ns] core reset with the last event word on the stream", $realtime);
    pulse_resets(CORE_RESET_MIN, 0, 0);
    check_table_clear($realtime);
  endtask

  task automatic test_reset_sample();
    fe.repeat_allowed = 1;
    start_scan("mode_c");
    while (!(fe.raw_accepted >= 2000)) @(posedge ring_clk);
    $display("[%0.0f ns] sample reset during the raw band", $realtime);
    pulse_resets(0, 1000.0, 0);
    while (!(fe.scan_strobes == 2 && fe.symbols_accepted >= 3)) @(posedge ring_clk);
    $display("[%0.0f ns] sample reset during the fine symbols", $realtime);
    pulse_resets(0, 650.0, 0);
    finish_scan("mode_c");
  endtask

  task automatic test_reset_ring();
    logic [7:0]  bytes [$];
    logic [8:0]  returned [$];
    logic [31:0] value;
    bit          performed;

    start_scan("mode_c");
    while (!(fe.scan_strobes >= 1)) @(posedge ring_clk);
    $display("[%0.0f ns] ring reset during a write", $realtime);
    bytes = '{8'h00, 8'h80, REG_CONTROL, 8'h00, 8'h00, 8'h66, 8'h00, 8'h00};
    fork
      ring.frame(bytes, 8, returned);
      begin
        ring.idle(6);
        #13.0;
        pulse_resets(0, 0, 300.0);
      end
    join
    ring.idle(20);
    read(REG_CONTROL, value);
    if (value != 32'h0000_0800 && value != 32'h0000_6600) fail($sformatf("CONTROL 0x%08h after a lost write", value));

    $display("[%0.0f ns] write in the first ring cycle after ring reset", $realtime);
    ring.idle(10);
    @(negedge ring_clk);
    pulse_resets(0, 0, 8 * RING_PERIOD);
    bytes = '{8'h00, 8'h80, REG_CONTROL, 8'h00, 8'h00, 8'h77, 8'h00, 8'h00};
    ring.frame(bytes, -1, returned);
    performed = returned[0][8] && returned[7][8] && returned[7][7:0] == 8'h01;
    $display("[%0.0f ns] frame returned %0s", $realtime, performed ? "done" : "without access");
    if (!performed && returned[7][8] && returned[7][7:0] != 8'h00) fail("cut frame returned with a status bit");
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, performed ? 32'h0000_7700 : value, "CONTROL after the first write");
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after ring reset");
    finish_scan("mode_c");
  endtask

  // Resets at minimum length in each cycle of a ring access
  task automatic sweep_ring_access(bit core_reset);
    logic [7:0]  bytes [$];
    logic [8:0]  returned [$];
    logic [31:0] value;
    logic [31:0] previous;
    logic [7:0]  channel;
    realtime     release_time;

    for (int offset = 0; offset <= 18; offset++) begin
      read(REG_CONTROL, previous);
      channel = 8'(offset + 64 + (core_reset ? 32 : 0));
      bytes = '{8'h00, 8'h80, REG_CONTROL, 8'h00, 8'h00, channel, 8'h00, 8'h00};
      ring.idle(10);
      @(negedge ring_clk);
      fork
        ring.frame(bytes, -1, returned);
        begin
          ring.idle(offset);
          #($urandom_range(39));
          if (core_reset) pulse_resets(CORE_RESET_MIN, 0, 0);
          else pulse_resets(0, 0, RING_RESET_MIN);
          release_time = $realtime;
        end
      join
      ring.idle(24);
      if (core_reset) begin
        if (returned.size() != 8 || returned[0] != 9'h1FF || returned[7][7:0] == 8'h00)
          fail($sformatf("packet across core reset at cycle %0d returned 0x%03h ... 0x%03h", offset, returned[0], returned[7]));
        check_table_clear(release_time);
        read(REG_CONTROL, value);
        if (value != 0 && !(returned[7][7:0] == 8'h01 && value == {16'd0, channel, 8'd0}))
          fail($sformatf("CONTROL 0x%08h after core reset at cycle %0d (status 0x%02h)", value, offset, returned[7][7:0]));
      end else begin
        read(REG_CONTROL, value);
        if (value != previous && value != {16'd0, channel, 8'd0})
          fail($sformatf("CONTROL 0x%08h after ring reset at cycle %0d", value, offset));
      end
    end
  endtask

  // Resets at minimum length around the coarse correction
  task automatic sweep_correction(string name, int kind, int first, int last, realtime latency);
    realtime target;
    for (int offset = first; offset <= last; offset++) begin
      start_scan(name);
      while (!(fe.raw_accepted == RAW_SAMPLES)) @(posedge ring_clk);
      target = fe.raw_done_time + latency - offset * SAMPLE_PERIOD - (kind == 1 ? CORE_RESET_MIN / 2 : 0)
               - SAMPLE_PERIOD / 2.0 + $urandom_range(60) * 1.0;
      if (target > $realtime) #(target - $realtime);
      $display("[%0.0f ns] %0s reset %0d sample cycles before the expected correction", $realtime,
               kind == 0 ? "sample" : kind == 1 ? "core" : "every", offset);
      case (kind)
        0: pulse_resets(0, SAMPLE_RESET_MIN, 0);
        1: pulse_resets(CORE_RESET_MIN, 0, 0);
        default: pulse_resets(CORE_RESET_MIN, SAMPLE_RESET_MIN, RING_RESET_MIN);
      endcase
      ring.idle(30);
      if (kind == 0) begin
        for (int wait_cycles = 0; fe.scan_strobes == 0 && wait_cycles < 5000; wait_cycles++) @(posedge ring_clk);
        if (fe.scan_strobes == 0) fail($sformatf("correction not delivered after a sample reset %0d cycles before it", offset));
        write(REG_CONTROL, 32'h2);
        fe.flush();
        wait_status(32'hF1, 32'h0, "idle after ABORT");
      end else begin
        fe.flush();
        wait_table_ready();
      end
      ring.idle(50);
      if (events.events.size() != 0) fail("event from a stopped scan");
    end
  endtask

  task automatic test_reset_min();
    realtime latency;
    realtime release_time;
    int      delay;

    fe.repeat_allowed = 1;

    $display("[%0.0f ns] each reset alone and all together from a random cycle", $realtime);
    start_scan("mode_c");
    for (int kind = 0; kind < 4; kind++) begin
      delay = $urandom_range(4000);
      #(delay * 1.0);
      case (kind)
        0: pulse_resets(0, SAMPLE_RESET_MIN, 0);
        1: pulse_resets(0, 0, RING_RESET_MIN);
        2: pulse_resets(CORE_RESET_MIN, 0, 0);
        default: pulse_resets(CORE_RESET_MIN, SAMPLE_RESET_MIN, RING_RESET_MIN);
      endcase
      release_time = $realtime;
      ring.idle(12);
      expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after reset");
      if (kind >= 2) begin
        fe.flush();
        check_table_clear(release_time);
      end
    end
    table_service.delete();
    table_channel.delete();

    $display("[%0.0f ns] ring reset in each cycle of a ring access", $realtime);
    sweep_ring_access(0);
    $display("[%0.0f ns] core reset in each cycle of a ring access", $realtime);
    sweep_ring_access(1);

    $display("[%0.0f ns] reference capture for the correction latency", $realtime);
    start_scan("mode_c");
    while (fe.scan_strobes == 0) @(posedge ring_clk);
    latency = fe.strobe_time[0] - fe.raw_done_time;
    $display("[%0.0f ns] coarse correction %0.1f ns after the last raw sample", $realtime, latency);
    write(REG_CONTROL, 32'h2);
    fe.flush();
    wait_status(32'hF1, 32'h0, "idle after ABORT");
    sweep_correction("mode_c", 0, -1, 2, latency);
    sweep_correction("mode_c", 1, -1, 2, latency);
    sweep_correction("mode_c", 2, 0, 1, latency);

    $display("[%0.0f ns] scan after the resets", $realtime);
    table_service.delete();
    table_channel.delete();
    scan("mode_c");
  endtask

  // Watchdog
  initial begin
    logic [31:0] status;
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s did not finish within %0.0f us", test_name, watchdog_us));
    $display("front end: %0d raw samples and %0d symbols taken, %0d samples queued, %0d corrections in the scan",
             fe.raw_accepted, fe.symbols_accepted, fe.pending.size(), fe.scan_strobes);
    fork
      begin
        read(REG_STATUS, status);
        $display("STATUS 0x%08h, tready %0b", status, s_axis_sample_tready);
      end
      #5000;
    join_any
    $display("BENCH FAIL");
    $finish;
  end

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload":     watchdog_us = 7000.0;
      "mode_d":       watchdog_us = 5500.0;
      "nosignal":     watchdog_us = 2500.0;
      "ring_regs":    watchdog_us = 500.0;
      "ecc":          watchdog_us = 6000.0;
      "reset_core":   watchdog_us = 4500.0;
      "reset_min":    watchdog_us = 13000.0;
      "low_snr":      watchdog_us = 6500.0;
      default:        watchdog_us = 3500.0;
    endcase
    $display("[%0.0f ns] run %s, core clock %0.3f ns", $realtime, test_name, core_period);

    // Allow for the replays after the low_snr cases
    if (test_name == "low_snr") watchdog_us += 5500.0;

    // Allow for the ABORT sweeps of the nosignal run
    if (test_name == "nosignal") watchdog_us += 20000.0;

    #(CORE_RESET_MIN + 100.0);
    fork
      core_rst_n = 1'b1;
      #13.7 sample_rst_n = 1'b1;
      #27.1 ring_rst_n = 1'b1;
    join
    ring.idle(4);
    wait_table_ready();

    case (test_name)
      "workload":     test_workload();
      "mode_c":       test_mode("mode_c");
      "mode_d": begin
        test_mode("mode_d");

        // Scan a clean channel whose coarse symbol has pilots that shifts of 7 and -14 carriers tie
        scan("pilot_tie");
      end
      "nosignal":     test_nosignal();
      "ring_regs":    test_ring_regs();
      "ecc":          test_ecc();
      "stale_tag":    test_stale_tag();
      "reset_core":   test_reset_core();
      "reset_sample": test_reset_sample();
      "reset_ring":   test_reset_ring();
      "reset_min":    test_reset_min();
      "low_snr": begin
        test_low_snr();
        test_replay();
      end
      default:        fail({"unknown run ", test_name});
    endcase

    ring.idle(20);
    $display("[%0.0f ns] run %s finished with %0d errors, worst timing error %0d samples", $realtime, test_name, errors,
             fe.worst_timing_error);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
