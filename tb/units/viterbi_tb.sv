// Viterbi decoder unit testbench

`timescale 1ns / 1ps

module viterbi_tb;
  import drm_scanner_pkg::*;

  // Generators of b3 down to b0
  localparam logic [27:0] GENERATOR = {7'o133, 7'o145, 7'o171, 7'o133};
  localparam int TIMEOUT = 4000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        block = 1'b0;
  logic        dec_rd_en;
  logic [9:0]  dec_rd_addr;
  logic [15:0] dec_rd_data;
  logic        done;
  logic        crc_ok;
  logic [63:0] data_bits;
  logic [15:0] steps;
  logic [15:0] cycles;

  logic [15:0] deint_ram [1024];
  logic [15:0] read_stage;
  logic        block_sdc;
  int          read_count;
  int          read_errors;
  int          failures = 0;
  int          checks = 0;

  // Transmitted block
  bit          input_bit [78];
  bit          sent_data [72];
  bit [15:0]   step_word [78];

  // Reference decoder result
  bit          ref_bit [78];
  bit          ref_crc_ok;

  always #4.717 clk = ~clk;

  viterbi u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .block       (block),
    .dec_rd_en   (dec_rd_en),
    .dec_rd_addr (dec_rd_addr),
    .dec_rd_data (dec_rd_data),
    .done        (done),
    .crc_ok      (crc_ok),
    .data_bits   (data_bits),
    .steps       (steps),
    .cycles      (cycles)
  );

  // Answer the read port two cycles after the address
  always_ff @(posedge clk) begin
    if (dec_rd_en) begin
      read_stage <= deint_ram[dec_rd_addr];
    end
    dec_rd_data <= read_stage;
  end

  // Check every read address against the block. A read seen with start belongs
  // to the block that start ends.
  always @(posedge clk) begin
    if (dec_rd_en && !start) begin
      read_count <= read_count + 1;
      if (block_sdc ? (dec_rd_addr < 10'd128 || dec_rd_addr > 10'd189) : (dec_rd_addr > 10'd77)) begin
        read_errors <= read_errors + 1;
      end
    end
  end

  function automatic int data_length(bit sdc);
    return sdc ? 40 : 64;
  endfunction

  function automatic int crc_length(bit sdc);
    return sdc ? 16 : 8;
  endfunction

  function automatic int step_count(bit sdc);
    return data_length(sdc) + crc_length(sdc) + 6;
  endfunction

  // Run the CRC register over the first length bits, first bit first, from all ones
  function automatic bit [15:0] crc_register(bit sdc, bit data [72], int length);
    bit [15:0] register;
    bit        feedback;
    register = sdc ? 16'hFFFF : 16'h00FF;
    for (int i = 0; i < length; i++) begin
      feedback = register[crc_length(sdc) - 1] ^ data[i];
      register = register << 1;
      if (feedback) begin
        register = register ^ (sdc ? 16'h1021 : 16'h001D);
      end
      if (!sdc) begin
        register[15:8] = 8'h00;
      end
    end
    return register;
  endfunction

  // Check the bench CRC on the ASCII string 123456789. The published check values
  // are 0x4B for CRC-8/SAE-J1850, whose output is inverted, and 0x29B1 for
  // CRC-16/IBM-3740.
  task automatic check_crc_model;
    bit [71:0] text;
    bit        data [72];
    bit [15:0] crc8;
    bit [15:0] crc16;
    text = "123456789";
    for (int i = 0; i < 72; i++) begin
      data[i] = text[71 - i];
    end
    crc8 = crc_register(1'b0, data, 72);
    crc16 = crc_register(1'b1, data, 72);
    checks++;
    if (crc8 == 16'h00B4 && crc16 == 16'h29B1) begin
      $display("PASS crc model: CRC-8 %h, CRC-16 %h", crc8[7:0], crc16);
    end else begin
      failures++;
      $display("FAIL crc model: CRC-8 %h (expected b4), CRC-16 %h (expected 29b1)", crc8[7:0], crc16);
    end
  endtask

  // Build the input bits: data, inverted CRC highest power first, zero tail
  task automatic build_block(bit sdc, bit bad_crc);
    bit [15:0] register;
    for (int i = 0; i < 72; i++) begin
      sent_data[i] = (i < data_length(sdc)) ? 1'($urandom) : 1'b0;
    end
    register = crc_register(sdc, sent_data, data_length(sdc));
    if (bad_crc) begin
      register = register ^ (16'd1 << ($urandom % crc_length(sdc)));
    end
    for (int i = 0; i < 78; i++) begin
      input_bit[i] = 1'b0;
    end
    for (int i = 0; i < data_length(sdc); i++) begin
      input_bit[i] = sent_data[i];
    end
    for (int i = 0; i < crc_length(sdc); i++) begin
      input_bit[data_length(sdc) + i] = ~register[crc_length(sdc) - 1 - i];
    end
  endtask

  function automatic bit kept(bit sdc, int step, int output_index);
    if (sdc) begin
      return output_index < 2;
    end
    return output_index == 0 || (output_index == 1 && step % 3 != 1);
  endfunction

  // Soft value of a code bit: 0 clean, 1 weakened, 2 flipped
  function automatic bit [2:0] soft_value(bit code_bit, int damage);
    bit [2:0] value;
    case (damage)
      1: value = 3'd4 + 3'($urandom % 2);
      2: value = 3'($urandom % 3);
      default: value = 3'd6 + 3'($urandom % 2);
    endcase
    return code_bit ? value : ~value;
  endfunction

  // Encode, puncture, damage and store the block in the deinterleaver model.
  // A kept bit is flipped, weakened or erased with the given rates in per mille.
  // Every state starts at metric 0 and traceback starts from the best state, so
  // both ends of a block are weakly protected. A block that must decode correctly
  // is damaged only margin steps away from either end.
  task automatic send_block(bit sdc, int flip_rate, int weak_rate, int erase_rate, int flip_limit, int margin);
    bit [5:0] state;
    bit [6:0] window;
    bit       code_bit;
    int       base;
    int       draw;
    int       flips;
    int       damage;
    bit [3:0] field;
    base = sdc ? 128 : 0;
    state = '0;
    flips = 0;
    for (int k = 0; k < step_count(sdc); k++) begin
      window = {input_bit[k], state};
      step_word[k] = '0;
      for (int b = 0; b < 4; b++) begin
        code_bit = ^(window & GENERATOR[7*b +: 7]);
        if (kept(sdc, k, b)) begin
          draw = (k < margin || k >= step_count(sdc) - margin) ? 500 : $urandom % 1000;
          if (draw < flip_rate && flips < flip_limit) begin
            damage = 2;
            flips++;
          end else if (draw < flip_rate + weak_rate) begin
            damage = 1;
          end else begin
            damage = 0;
          end
          if (draw >= 1000 - erase_rate) begin
            field = 4'h0;
          end else begin
            field = {1'b1, soft_value(code_bit, damage)};
          end
          step_word[k][4*b +: 4] = field;
        end
      end
      deint_ram[base + k] = step_word[k];
      state = window[6:1];
    end
  endtask

  // Reference decoder with unbounded metrics and the same tie rules
  task automatic reference_decode(bit sdc);
    int        metric [64];
    int        metric_next [64];
    bit        decision [78][64];
    int        cost;
    int        candidate [2];
    bit [6:0]  window;
    bit [3:0]  field;
    int        best;
    bit [5:0]  state;
    bit [15:0] register;
    bit        decoded_data [72];
    for (int s = 0; s < 64; s++) begin
      metric[s] = 0;
    end
    for (int k = 0; k < step_count(sdc); k++) begin
      for (int t = 0; t < 64; t++) begin
        for (int d = 0; d < 2; d++) begin
          window = {6'(t), 1'(d)};
          cost = 0;
          for (int b = 0; b < 4; b++) begin
            field = step_word[k][4*b +: 4];
            if (field[3]) begin
              cost += (^(window & GENERATOR[7*b +: 7])) ? 7 - int'(field[2:0]) : int'(field[2:0]);
            end
          end
          candidate[d] = metric[{t[4:0], 1'(d)}] + cost;
        end
        decision[k][t] = candidate[1] < candidate[0];
        metric_next[t] = decision[k][t] ? candidate[1] : candidate[0];
      end
      metric = metric_next;
    end
    best = 0;
    for (int s = 1; s < 64; s++) begin
      if (metric[s] < metric[best]) begin
        best = s;
      end
    end
    state = 6'(best);
    for (int k = step_count(sdc) - 1; k >= 0; k--) begin
      ref_bit[k] = state[5];
      state = {state[4:0], decision[k][state]};
    end
    for (int i = 0; i < 72; i++) begin
      decoded_data[i] = ref_bit[i];
    end
    register = crc_register(sdc, decoded_data, data_length(sdc));
    ref_crc_ok = 1'b1;
    for (int i = 0; i < crc_length(sdc); i++) begin
      if (ref_bit[data_length(sdc) + i] != ~register[crc_length(sdc) - 1 - i]) begin
        ref_crc_ok = 1'b0;
      end
    end
  endtask

  // Start the block, wait for done and compare the results. A nonzero
  // interrupt starts the other block first and restarts after that many cycles.
  task automatic run_block(string name, bit sdc, bit expect_sent, bit expect_crc, int interrupt);
    int         wait_cycles;
    int         expected_cycles;
    bit [63:0]  sent_word;
    bit [63:0]  reference_word;
    bit         ok;
    bit         finished;
    sent_word = '0;
    reference_word = '0;
    for (int i = 0; i < data_length(sdc); i++) begin
      sent_word[i] = sent_data[i];
      reference_word[i] = ref_bit[i];
    end
    expected_cycles = (ACS_UNITS == 64) ? step_count(sdc) : 2 * step_count(sdc);

    if (interrupt > 0) begin
      @(negedge clk);
      block = !sdc;
      block_sdc = !sdc;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat (interrupt - 1) @(negedge clk);
    end else begin
      @(negedge clk);
    end

    block = sdc;
    block_sdc = sdc;
    read_count = 0;
    read_errors = 0;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    block = 1'b0;
    wait_cycles = 0;
    while (!done && wait_cycles < TIMEOUT) begin
      @(negedge clk);
      wait_cycles++;
    end

    finished = done;
    ok = finished;
    ok &= data_bits == reference_word;
    ok &= crc_ok == ref_crc_ok;
    ok &= steps == 16'(step_count(sdc));
    ok &= cycles == 16'(expected_cycles);
    ok &= read_count == step_count(sdc) && read_errors == 0;
    if (expect_sent) begin
      ok &= data_bits == sent_word && crc_ok == expect_crc;
    end
    @(negedge clk);
    ok &= !done;

    checks++;
    if (ok) begin
      $display("PASS %s: %0d cycles to done, steps %0d, forward cycles %0d, crc_ok %0d",
               name, wait_cycles, steps, cycles, crc_ok);
    end else begin
      failures++;
      $display("FAIL %s: done %0d, crc_ok %0d (reference %0d), steps %0d, cycles %0d (expected %0d), reads %0d, bad reads %0d",
               name, finished, crc_ok, ref_crc_ok, steps, cycles, expected_cycles, read_count, read_errors);
      $display("     data_bits %h, reference %h, sent %h", data_bits, reference_word, sent_word);
    end
  endtask

  task automatic test_block(string name, bit sdc, bit bad_crc, int flip_rate, int weak_rate, int erase_rate,
                            int flip_limit, bit expect_sent);
    build_block(sdc, bad_crc);
    send_block(sdc, flip_rate, weak_rate, erase_rate, flip_limit, expect_sent ? 16 : 0);
    reference_decode(sdc);
    run_block(name, sdc, expect_sent, !bad_crc, 0);
  endtask

  initial begin
    int seed;
    int restart_cycles [4];
    restart_cycles = (ACS_UNITS == 64) ? '{5, 120, 180, 260} : '{60, 200, 260, 340};
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("viterbi_tb: ACS_UNITS %0d, seed %0d", ACS_UNITS, seed);

    for (int a = 0; a < 1024; a++) begin
      deint_ram[a] = 16'($urandom);
    end
    check_crc_model();

    // Release reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Clean blocks
    for (int n = 0; n < 4; n++) begin
      test_block($sformatf("fac clean %0d", n), 1'b0, 1'b0, 0, 0, 0, 0, 1'b1);
      test_block($sformatf("sdc clean %0d", n), 1'b1, 1'b0, 0, 0, 0, 0, 1'b1);
    end

    // Correctable damage: one flip at most, weakened bits and erasures
    for (int n = 0; n < 8; n++) begin
      test_block($sformatf("fac damaged %0d", n), 1'b0, 1'b0, 20, 100, 30, 1, 1'b1);
      test_block($sformatf("sdc damaged %0d", n), 1'b1, 1'b0, 20, 100, 30, 1, 1'b1);
    end

    // Wrong check bits must fail the CRC with the data intact
    for (int n = 0; n < 3; n++) begin
      test_block($sformatf("fac bad crc %0d", n), 1'b0, 1'b1, 0, 50, 0, 0, 1'b1);
      test_block($sformatf("sdc bad crc %0d", n), 1'b1, 1'b1, 0, 50, 0, 0, 1'b1);
    end

    // Heavy noise, compared with the reference decoder only
    for (int n = 0; n < 6; n++) begin
      test_block($sformatf("fac noisy %0d", n), 1'b0, 1'b0, 60, 150, 50, 1000, 1'b0);
      test_block($sformatf("sdc noisy %0d", n), 1'b1, 1'b0, 60, 150, 50, 1000, 1'b0);
    end

    // Invert every kept bit
    build_block(1'b0, 1'b0);
    send_block(1'b0, 1000, 0, 0, 1000, 0);
    reference_decode(1'b0);
    run_block("fac inverted", 1'b0, 1'b0, 1'b0, 0);

    // Restart in each phase of a running block: forward, search, traceback, CRC
    foreach (restart_cycles[n]) begin
      build_block(1'b0, 1'b0);
      send_block(1'b0, 0, 0, 0, 0, 0);
      build_block(1'b1, 1'b0);
      send_block(1'b1, 20, 100, 30, 1, 16);
      reference_decode(1'b1);
      run_block($sformatf("sdc after restart at %0d", restart_cycles[n]), 1'b1, 1'b1, 1'b1, restart_cycles[n]);
    end

    if (failures == 0) begin
      $display("PASS viterbi_tb: %0d of %0d checks", checks, checks);
    end else begin
      $display("FAIL viterbi_tb: %0d of %0d checks failed", failures, checks);
      $fatal(1);
    end
    $finish;
  end

endmodule
