// Front-end model

`timescale 1ns/1ps

module front_end
  import drm_tb_pkg::*;
(
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        core_rst_n,
  output logic [31:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output logic        tlast,
  output logic [3:0]  tuser,
  input  logic        fe_valid,
  input  logic [3:0]  fe_tag,
  input  logic [1:0]  fe_mode,
  input  logic [10:0] fe_timing,
  input  logic [23:0] fe_mixer_freq,
  input  logic [15:0] fe_rate
);

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  user;
    logic        last;
  } beat_t;

  logic [31:0] raw_words [RAW_SAMPLES];
  logic [31:0] coarse_words [2 * SYMBOL_SAMPLES];
  logic [31:0] fine_words [11 * SYMBOL_SAMPLES];
  beat_t       pending [$];

  string   case_name;
  int      scan_strobes;
  int      expected_tag = 1;
  logic [52:0] last_words;
  bit      repeat_allowed;
  bit      late_strobe_allowed;
  bit      stale_symbols;
  int      fine_advance;
  int      hold_cycles;
  real     fine_gain = 1.0;
  int      raw_accepted;
  int      symbols_accepted;
  realtime raw_done_time;
  realtime strobe_time [2];
  int      strobe_timing;
  int      strobe_mixer [2];
  int      worst_timing_error;

  int      core_low_edges;
  int      core_high_edges = 100;
  int      sample_high_edges = 100;
  int      sample_low_edges = 0;
  bit      sample_released = 0;
  bit      last_fe_valid;
  bit      words_held;
  logic [53:0] held_words;

  // Load a case
  task automatic load(string name);
    case_name = name;
    load_expect(name);
    $readmemh({"tests/cases/", name, "/raw.hex"}, raw_words);
    if (expect_value(name, "found") != 0) begin
      $readmemh({"tests/cases/", name, "/coarse.hex"}, coarse_words);
      $readmemh({"tests/cases/", name, "/fine.hex"}, fine_words);
    end
  endtask

  // Start the bookkeeping of a new scan
  task automatic new_scan();
    scan_strobes = 0;
    raw_accepted = 0;
    symbols_accepted = 0;
    late_strobe_allowed = 0;
  endtask

  // Queue the raw band
  task automatic play_raw();
    for (int i = 0; i < RAW_SAMPLES; i++) pending.push_back('{raw_words[i], 4'd0, 1'b0});
  endtask

  // Scale one part of a sample, rounding half away from zero
  function automatic logic [15:0] scaled(logic [15:0] part, real gain);
    real value;
    value = real'($signed(part)) * gain;
    return 16'($rtoi(value < 0.0 ? value - 0.5 : value + 0.5));
  endfunction

  // Queue one symbol from a word array. A fine symbol can start fine_advance samples early in the guard
  // interval, which rotates it, and can be scaled by fine_gain.
  task automatic queue_symbol(int source, int symbol, int tag);
    logic [31:0] word;
    for (int i = 0; i < SYMBOL_SAMPLES; i++) begin
      if (source == 0) begin
        word = coarse_words[symbol * SYMBOL_SAMPLES + i];
      end else begin
        word = fine_words[symbol * SYMBOL_SAMPLES + (i - fine_advance + SYMBOL_SAMPLES) % SYMBOL_SAMPLES];
        if (fine_gain != 1.0) word = {scaled(word[31:16], fine_gain), scaled(word[15:0], fine_gain)};
      end
      pending.push_back('{word, tag[3:0], i == SYMBOL_SAMPLES - 1});
    end
  endtask

  // Queue symbols that the block must discard: an old tag, a mixed tag and a short symbol
  task automatic queue_stale(int tag);
    int old_tag;
    old_tag = tag == 1 ? 15 : tag - 1;
    for (int i = 0; i < SYMBOL_SAMPLES; i++)
      pending.push_back('{$urandom, old_tag[3:0], i == SYMBOL_SAMPLES - 1});
    for (int i = 0; i < SYMBOL_SAMPLES; i++)
      pending.push_back('{$urandom, (i < SYMBOL_SAMPLES / 2) ? old_tag[3:0] : tag[3:0], i == SYMBOL_SAMPLES - 1});
    for (int i = 0; i < 600; i++)
      pending.push_back('{$urandom, tag[3:0], i == 599});
  endtask

  // Drop queued samples, keeping the one on the port
  task automatic flush();
    while (pending.size() > (tvalid ? 1 : 0)) void'(pending.pop_back());
  endtask

  function automatic logic [52:0] strobe_words();
    return {fe_tag, fe_mode, fe_timing, fe_mixer_freq, fe_rate};
  endfunction

  // Check a correction against the case
  task automatic take_strobe();
    int mode;
    int timing_error;
    int mixer;
    int mixer_expected;
    int low;
    int high;
    string kind;

    if (late_strobe_allowed) begin
      late_strobe_allowed = 0;
      $display("[%0.0f ns] front end: correction after core reset, tag %0d", $realtime, fe_tag);
      return;
    end
    if (repeat_allowed && scan_strobes > 0 && strobe_words() == last_words) begin
      $display("[%0.0f ns] front end: repeated correction, tag %0d", $realtime, fe_tag);
      return;
    end

    if (fe_tag != expected_tag) fail($sformatf("correction tag %0d, expected %0d", fe_tag, expected_tag));
    expected_tag = fe_tag == 15 ? 1 : fe_tag + 1;
    last_words = strobe_words();
    if (expect_value(case_name, "found") == 0) begin
      fail("correction sent for a band with no signal");
      return;
    end
    if (scan_strobes >= 2) begin
      fail("more than two corrections in one scan");
      return;
    end

    kind = scan_strobes == 0 ? "coarse" : "fine";
    mode = expect_value(case_name, "mode");
    mixer = $signed(fe_mixer_freq);
    mixer_expected = expect_value(case_name, scan_strobes == 0 ? "coarse_mixer" : "fine_mixer");
    timing_error = circular_difference(fe_timing, expect_value(case_name, "timing"), SYMBOL_LENGTH[mode]);
    $display("[%0.0f ns] front end: %s correction tag %0d mode %0d timing %0d (error %0d) mixer %0d (error %0d) rate 0x%04h",
             $realtime, kind, fe_tag, fe_mode, fe_timing, timing_error, mixer, mixer - mixer_expected, fe_rate);
    if (fe_mode != mode) fail($sformatf("%s correction mode %0d, expected %0d", kind, fe_mode, mode));
    if (fe_rate != expect_value(case_name, "rate")) fail($sformatf("%s correction rate 0x%04h", kind, fe_rate));
    if (scan_strobes == 0) begin
      low = expect_value(case_name, $sformatf("mixer_low_%0d", fe_timing)) - 2;
      high = expect_value(case_name, $sformatf("mixer_high_%0d", fe_timing)) + 2;
    end else begin
      low = strobe_mixer[0] + int'(expect_value(case_name, "fine_mixer") - expect_value(case_name, "coarse_mixer")) - 2;
      high = low + 4;
    end
    if (mixer < low || mixer > high)
      fail($sformatf("%s correction mixer %0d outside %0d to %0d", kind, mixer, low, high));
    if (timing_error > 8 || timing_error < -8) fail($sformatf("%s correction timing error %0d", kind, timing_error));
    if (scan_strobes == 1 && fe_timing != strobe_timing) fail("fine correction timing differs from the coarse one");
    if (timing_error < 0) timing_error = -timing_error;
    if (timing_error > worst_timing_error) worst_timing_error = timing_error;

    strobe_time[scan_strobes] = $realtime;
    strobe_mixer[scan_strobes] = mixer;
    strobe_timing = fe_timing;
    if (stale_symbols) queue_stale(fe_tag);
    if (scan_strobes == 0) begin
      for (int s = 0; s < expect_value(case_name, "coarse_symbols"); s++) queue_symbol(0, s, fe_tag);
    end else begin
      for (int s = 0; s < expect_value(case_name, "fine_symbols"); s++) queue_symbol(1, s, fe_tag);
    end
    scan_strobes++;
  endtask

  always @(negedge sample_rst_n) words_held = 0;

  // Check that the outputs change only at a rising sample_clk edge
  realtime sample_edge_time = -1.0;

  always @(posedge sample_clk) sample_edge_time = $realtime;

  always @(tready or fe_valid or fe_tag or fe_mode or fe_timing or fe_mixer_freq or fe_rate) begin
    if (sample_edge_time >= 0.0 && $realtime != sample_edge_time)
      fail($sformatf("tready or correction output changed %0.3f ns after a rising sample_clk edge",
                     $realtime - sample_edge_time));
  end

  // Note the correction words when a core reset starts
  always @(negedge core_rst_n) begin
    held_words = {fe_valid, strobe_words()};
    words_held = sample_rst_n;
    late_strobe_allowed = 1;
    expected_tag = 1;
    flush();
  end

  // Drive the stream and check the sample side. A sample reset reaches the outputs at the second edge after it
  // falls, so transfers at the first two edges are complete.
  always @(posedge sample_clk) begin
    bit reset_settled;
    bit held;
    reset_settled = !sample_rst_n && sample_low_edges >= 2;
    if (reset_settled) begin
      if (tready) fail("tready high 2 cycles into sample reset");
      if (fe_valid) fail("fe_valid high 2 cycles into sample reset");
      if (strobe_words() != '0) fail("correction words not 0 2 cycles into sample reset");
    end
    if (!core_rst_n && core_low_edges >= 3 && tready) fail("tready high 3 cycles into core reset");
    if (core_high_edges == 1 && tready) fail("tready high 1 cycle after core reset");
    if (sample_high_edges == 1 && tready) fail("tready high 1 cycle after sample reset");
    if (core_high_edges == 3 && sample_high_edges >= 4 && !tready) fail("tready low 3 cycles after core reset");
    if (!core_rst_n && sample_rst_n && words_held && !fe_valid && held_words[52:0] != strobe_words())
      fail("correction words changed during core reset");
    if (fe_valid) words_held = 0;

    if (fe_valid && (sample_rst_n || (sample_released && !reset_settled))) begin
      if (last_fe_valid) fail("fe_valid high for more than one cycle");
      else take_strobe();
    end
    last_fe_valid = fe_valid;

    if (tvalid && tready) begin
      if (reset_settled) fail("sample accepted 2 cycles into sample reset");
      if (!core_rst_n && core_low_edges >= 3) fail("sample accepted during core reset");
      if (pending[0].user == 0) begin
        raw_accepted++;
        if (raw_accepted == RAW_SAMPLES) raw_done_time = $realtime;
      end else if (pending[0].last) begin
        symbols_accepted++;
      end
      void'(pending.pop_front());
    end

    // Leave the stream idle for hold_cycles edges once the sample on the port is taken
    held = hold_cycles > 0 && !(tvalid && !tready);
    if (held) hold_cycles--;
    if (pending.size() != 0 && !held) begin
      tvalid <= 1'b1;
      tdata <= pending[0].data;
      tuser <= pending[0].user;
      tlast <= pending[0].last;
    end else begin
      tvalid <= 1'b0;
      tdata <= '0;
      tuser <= '0;
      tlast <= 1'b0;
    end

    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    core_high_edges = core_rst_n ? core_high_edges + 1 : 0;
    sample_high_edges = sample_rst_n ? sample_high_edges + 1 : 0;
    sample_low_edges = sample_rst_n ? 0 : sample_low_edges + 1;
    if (sample_rst_n) sample_released = 1;
  end

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tuser = '0;
    tlast = 1'b0;
  end

endmodule
