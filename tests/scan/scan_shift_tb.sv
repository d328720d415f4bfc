// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int MAX_CYCLES = 16384;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int                length [CHAINS];
  int                margin = 64;
  int                seed = 1;
  int                cycles;
  int                failures;
  int                registers;
  // Keep the bits in fixed arrays, because an unpacked array of queues collapses into one queue in Verilator 5
  bit                stimulus [CHAINS][MAX_CYCLES];
  bit                response [CHAINS][MAX_CYCLES];

  // Run all three clocks in phase at 25 MHz
  always #20 clk = ~clk;

  drm_scanner dut (
    .core_clk             (clk),
    .core_rst_n           (1'b1),
    .sample_clk           (clk),
    .sample_rst_n         (1'b1),
    .ring_clk             (clk),
    .ring_rst_n           (1'b1),
    .s_axis_sample_tdata  (32'd0),
    .s_axis_sample_tvalid (1'b0),
    .s_axis_sample_tready (),
    .s_axis_sample_tlast  (1'b0),
    .s_axis_sample_tuser  (4'd0),
    .fe_valid             (),
    .fe_tag               (),
    .fe_mode              (),
    .fe_timing            (),
    .fe_mixer_freq        (),
    .fe_rate              (),
    .m_axis_event_tdata   (),
    .m_axis_event_tvalid  (),
    .m_axis_event_tlast   (),
    .m_axis_event_tready  (1'b1),
    .ring_in_data         (8'd0),
    .ring_in_frame        (1'b0),
    .ring_out_data        (),
    .ring_out_frame       (),
    .scan_en              (1'b1),
    .test_mode            (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // Count mismatches of the response against the stimulus delayed by a given number of cycles
  function automatic int mismatches(int chain, int delay, output int first);
    first = -1;
    mismatches = 0;
    for (int bit_index = 0; bit_index < length[chain] + margin; bit_index++) begin
      if (bit_index + delay >= cycles) break;
      if (response[chain][bit_index + delay] != stimulus[chain][bit_index]) begin
        if (first < 0) first = bit_index;
        mismatches++;
      end
    end
  endfunction

  initial begin
    int unsigned state;
    int first;
    int errors;
    int measured;
    int value;
    int unused;

    // Read each chain length through a scalar, because $value$plusargs in Verilator 5 leaves an array element unwritten
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value <= 0)
        $fatal(1, "scan: no length given for chain %0d", chain);
      length[chain] = value;
    end
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("seed=%d", seed));

    // Draw a pattern of the chain length plus the margin for every chain
    cycles = 0;
    registers = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 * (chain + 1) + seed;
      for (int bit_index = 0; bit_index < length[chain] + margin; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[chain][bit_index] = state[31];
      end
      if (2 * length[chain] + margin > cycles) cycles = 2 * length[chain] + margin;
      registers += length[chain];
    end
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan: %0d cycles needed, the testbench holds %0d", cycles, MAX_CYCLES);
    $display("scan: shifting %0d chains with %0d registers, %0d cycles at 25 MHz",
             CHAINS, registers, cycles);

    // Shift on every chain at once, sampling before each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < length[chain] + margin ? stimulus[chain][cycle] : 1'b0;
      end
      if (cycle % 500 == 499) $display("scan: %0d of %0d cycles", cycle + 1, cycles);
    end

    // Compare each chain's output with its input, delayed by the chain length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, length[chain], first);
      if (errors == 0) begin
        $display("scan: chain %0d, %0d registers, %0d bits shifted through, pass",
                 chain, length[chain], length[chain] + margin);
        continue;
      end
      failures++;
      measured = -1;
      for (int delay = 0; delay <= length[chain] + margin && measured < 0; delay++) begin
        if (mismatches(chain, delay, unused) == 0) measured = delay;
      end
      if (measured < 0)
        $display("scan: chain %0d, %0d registers, FAIL: %0d of %0d bits differ from bit %0d on, no delay of the pattern matches",
                 chain, length[chain], errors, length[chain] + margin, first);
      else
        $display("scan: chain %0d, %0d registers, FAIL: %0d of %0d bits differ from bit %0d on, the chain shifts as %0d registers",
                 chain, length[chain], errors, length[chain] + margin, first, measured);
    end

    if (failures > 0)
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $display("SCAN PASS: %0d chains, %0d registers", CHAINS, registers);
    $finish;
  end

endmodule
