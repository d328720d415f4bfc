// Pilot search unit testbench

`timescale 1ns / 1ps

module pilot_search_tb;

  localparam int POINTS = 1024;
  localparam int DATA_LEVEL = 1000;
  localparam int PILOT_LEVEL = 4000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [1:0]  mode = 2'd0;
  logic        bin_rd_en;
  logic [9:0]  bin_rd_addr;
  logic [31:0] bin_rd_data;
  logic        done;
  logic        found;
  logic [9:0]  int_offset;
  logic [2:0]  occupancy;

  always #4.717 clk = ~clk;

  pilot_search dut (.*);

  // Bin read model with two cycles of latency
  logic [31:0] spectrum [POINTS];
  logic [31:0] bin_stage;
  int          reads;

  always_ff @(posedge clk) begin
    bin_stage <= bin_rd_en ? spectrum[bin_rd_addr] : 32'hdead_beef;
    bin_rd_data <= bin_stage;
    if (bin_rd_en) begin
      reads <= reads + 1;
    end
  end

  // Carrier ranges and pilots of the four modes
  int first_carrier [4][6] = '{'{2, 2, -102, -114, -98, -110},
                               '{1, 1, -91, -103, -87, -99},
                               '{0, 0, 0, -69, 0, -67},
                               '{0, 0, 0, -44, 0, -43}};
  int last_carrier [4][6] = '{'{102, 114, 102, 114, 314, 350},
                              '{91, 103, 91, 103, 279, 311},
                              '{0, 0, 0, 69, 0, 213},
                              '{0, 0, 0, 44, 0, 135}};
  int pilots [4][3] = '{'{18, 54, 72}, '{16, 48, 64}, '{11, 33, 44}, '{7, 21, 28}};
  int comb_spacing [4] = '{20, 6, 4, 3};

  function automatic logic [31:0] bin_word(input int re, input int im);
    return {16'(re), 16'(im)};
  endfunction

  function automatic int noise(input int level);
    return int'($urandom_range(2 * level)) - level;
  endfunction

  // Build one symbol: QPSK data, boosted pilots and a low noise floor
  task automatic build_signal(input int signal_mode, input int signal_occupancy, input int offset);
    for (int k = 0; k < POINTS; k++) begin
      spectrum[k] = bin_word(noise(20), noise(20));
    end
    for (int carrier = first_carrier[signal_mode][signal_occupancy];
         carrier <= last_carrier[signal_mode][signal_occupancy]; carrier++) begin
      if (carrier == 0 || (signal_mode == 0 && (carrier == 1 || carrier == -1))) begin
        continue;
      end
      spectrum[(carrier + offset) & 1023] = bin_word($urandom_range(1) ? DATA_LEVEL : -DATA_LEVEL,
                                                 $urandom_range(1) ? DATA_LEVEL : -DATA_LEVEL);
    end
    for (int p = 0; p < 3; p++) begin
      spectrum[(pilots[signal_mode][p] + offset) & 1023] = bin_word(PILOT_LEVEL, 0);
    end
  endtask

  // Fill every bin with roughly Gaussian noise
  task automatic build_noise(input int level);
    for (int k = 0; k < POINTS; k++) begin
      spectrum[k] = bin_word(noise(level) + noise(level) + noise(level), noise(level) + noise(level) + noise(level));
    end
  endtask

  function automatic longint bin_power(input int carrier);
    logic [31:0] word;
    longint re;
    longint im;
    word = spectrum[carrier & 1023];
    re = longint'($signed(word[31:16]));
    im = longint'($signed(word[15:0]));
    return re * re + im * im;
  endfunction

  function automatic longint range_power(input int first, input int last);
    longint sum = 0;
    for (int carrier = first; carrier <= last; carrier++) begin
      sum += bin_power(carrier);
    end
    return sum;
  endfunction

  // Reference decision for the spectrum now in the model
  task automatic reference(input int signal_mode, output int best_offset, output bit best_found,
                           output int best_occupancy);
    longint best_sum;
    longint best_score;
    longint narrow_sum;
    int     narrow_first;
    int     narrow_last;
    int     narrow_occupancy;
    int     covered_first;
    int     covered_last;
    int     candidates [$];

    for (int offset = -32; offset <= 32; offset++) begin
      longint sum = 0;
      longint score = 0;
      for (int p = 0; p < 3; p++) begin
        int carrier = pilots[signal_mode][p] + offset;
        sum += bin_power(carrier);
        score += 4 * bin_power(carrier) - bin_power(carrier - comb_spacing[signal_mode])
                 - bin_power(carrier + comb_spacing[signal_mode]);
      end
      if (offset == -32 || score > best_score) begin
        best_sum = sum;
        best_score = score;
        best_offset = offset;
      end
    end

    narrow_occupancy = signal_mode < 2 ? 0 : 3;
    narrow_first = first_carrier[signal_mode][narrow_occupancy];
    narrow_last = last_carrier[signal_mode][narrow_occupancy];
    narrow_sum = range_power(narrow_first + best_offset, narrow_last + best_offset);
    best_found = best_sum * longint'(narrow_last - narrow_first + 1) > 4 * narrow_sum;

    candidates = signal_mode < 2 ? '{1, 2, 3, 4, 5} : '{5};
    best_occupancy = narrow_occupancy;
    covered_first = narrow_first;
    covered_last = narrow_last;
    foreach (candidates[i]) begin
      int     first = first_carrier[signal_mode][candidates[i]];
      int     last = last_carrier[signal_mode][candidates[i]];
      int     outer_first;
      int     outer_last;
      longint outer_sum;
      if (first < covered_first) begin
        outer_first = first;
        outer_last = covered_first - 1;
      end else begin
        outer_first = covered_last + 1;
        outer_last = last;
      end
      outer_sum = range_power(outer_first + best_offset, outer_last + best_offset);
      if (4 * longint'(narrow_last - narrow_first + 1) * outer_sum >=
          longint'(outer_last - outer_first + 1) * narrow_sum) begin
        best_occupancy = candidates[i];
      end
      covered_first = first < covered_first ? first : covered_first;
      covered_last = last > covered_last ? last : covered_last;
    end
  endtask

  int failures = 0;

  // Run one search and check it against the expected and the reference result
  task automatic search(input string name, input int signal_mode, input bit expect_found,
                        input int expect_offset, input int expect_occupancy, input int restart_after = 0);
    int cycles;
    int model_offset;
    bit model_found;
    int model_occupancy;
    bit pass;

    reference(signal_mode, model_offset, model_found, model_occupancy);

    // Begin in another mode when a restart is asked for
    if (restart_after > 0) begin
      @(negedge clk);
      mode = 2'(3 - signal_mode);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat (restart_after) begin
        @(negedge clk);
        if (done) begin
          $display("FAIL %s: done before the restart", name);
          failures++;
        end
      end
    end

    @(negedge clk);
    mode = 2'(signal_mode);
    start = 1'b1;
    reads = 0;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
    end

    pass = found == expect_found && found == model_found && occupancy == 3'(model_occupancy);
    pass &= $signed(int_offset) == model_offset;
    if (expect_found) begin
      pass &= $signed(int_offset) == expect_offset && $signed(int_offset) == model_offset;
      pass &= occupancy == 3'(expect_occupancy);
    end
    $display("%s %s: found %0d offset %0d occupancy %0d (model %0d %0d %0d), %0d reads, %0d cycles",
             pass ? "PASS" : "FAIL", name, found, $signed(int_offset), occupancy, model_found, model_offset,
             model_occupancy, reads, cycles);
    if (!pass) begin
      failures++;
    end
  endtask

  initial begin
    void'($urandom(20240));
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    build_signal(0, 2, -7);
    search("mode A occupancy 2 offset -7", 0, 1, -7, 2);
    build_signal(0, 5, 13);
    search("mode A occupancy 5 offset 13", 0, 1, 13, 5);
    build_signal(3, 3, -7);
    search("mode D occupancy 3 offset -7", 3, 1, -7, 3);
    build_signal(3, 5, 13);
    search("mode D occupancy 5 offset 13", 3, 1, 13, 5);
    build_signal(0, 0, -32);
    search("mode A occupancy 0 offset -32", 0, 1, -32, 0);
    build_signal(1, 1, 5);
    search("mode B occupancy 1 offset 5", 1, 1, 5, 1);
    build_signal(1, 3, -20);
    search("mode B occupancy 3 offset -20", 1, 1, -20, 3);
    build_signal(1, 4, 0);
    search("mode B occupancy 4 offset 0", 1, 1, 0, 4);
    build_signal(2, 5, 32);
    search("mode C occupancy 5 offset 32", 2, 1, 32, 5);
    build_signal(1, 5, -3);
    search("mode B occupancy 5 offset -3, restarted", 1, 1, -3, 5, 300);
    // Check noise against the model only, because noise passes the pilot test and is rejected by acquisition
    build_noise(600);
    search("noise only, mode A", 0, 1, 27, 5);
    build_noise(600);
    search("noise only, mode D", 3, 1, 12, 5);

    if (failures == 0) begin
      $display("PASS pilot_search_tb: 12 searches");
    end else begin
      $display("FAIL pilot_search_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL pilot_search_tb: timeout");
    $finish;
  end

endmodule
