// Scorer unit testbench

`timescale 1ns / 1ps

module scorer_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        table_ready;
  logic        update_start = 1'b0;
  logic        fac_ok = 1'b0;
  logic        sdc_ok = 1'b0;
  logic [23:0] service_id = '0;
  logic [7:0]  channel = '0;
  logic [1:0]  mode = '0;
  logic [31:0] signal_sum = '0;
  logic [31:0] error_sum = '0;
  logic        update_done;
  logic [4:0]  snr_db;
  logic        table_updated;
  logic [7:0]  entry_index;
  logic        latch_req = 1'b0;
  logic [7:0]  latch_index = '0;
  logic        latch_done;
  logic [40:0] latch_data;
  logic        latch_single;
  logic        latch_double;
  logic [17:0] ecc_inject = '0;
  logic        inject_clear;
  logic        ecc_valid;
  logic [7:0]  ecc_index;
  logic        ecc_ready = 1'b0;
  logic        ecc_single;
  logic        ecc_double;

  int errors = 0;
  int ecc_events = 0;
  logic [7:0] last_ecc_index;
  logic auto_ecc_ready = 1'b1;

  always #5 clk = !clk;

  scorer dut (.*);

  // Stand-alone codec for the exhaustive checks
  logic [40:0] codec_data;
  logic [47:0] codec_code;
  logic [47:0] codec_received;
  logic [40:0] codec_corrected;
  logic        codec_single;
  logic        codec_double;

  scorer_secded_encode u_encode (.data(codec_data), .code(codec_code));
  scorer_secded_decode u_decode (.code(codec_received), .data(codec_corrected),
                                 .single(codec_single), .double(codec_double));

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Accept ECC events and count them
  always @(posedge clk) begin
    if (auto_ecc_ready) begin
      ecc_ready <= ecc_valid && !ecc_ready;
    end
    if (ecc_valid && ecc_ready) begin
      ecc_events++;
      last_ecc_index = ecc_index;
    end
  end

  function automatic int expected_snr(longint signal_value, longint error_value);
    real ratio;
    real decibel;
    if (error_value == 0) return 31;
    if (signal_value == 0) return 0;
    ratio = 2.0 * real'(signal_value) / real'(error_value);
    decibel = 10.0 * $log10(ratio);
    if (decibel < 0.0) return 0;
    if (decibel > 31.0) return 31;
    return int'($floor(decibel + 0.5));
  endfunction

  task automatic run_update(input logic fac, input logic [23:0] sid, input logic [7:0] chan,
                            input logic [31:0] signal_value, input logic [31:0] error_value,
                            input logic sdc);
    @(posedge clk);
    fac_ok       <= fac;
    sdc_ok       <= sdc;
    service_id   <= sid;
    channel      <= chan;
    mode         <= 2'd1;
    signal_sum   <= signal_value;
    error_sum    <= error_value;
    update_start <= 1'b1;
    @(posedge clk);
    update_start <= 1'b0;
    while (!update_done) @(posedge clk);
  endtask

  task automatic run_latch(input logic [7:0] index);
    @(posedge clk);
    latch_req   <= 1'b1;
    latch_index <= index;
    @(posedge clk);
    latch_req <= 1'b0;
    while (!latch_done) @(posedge clk);
  endtask

  function automatic logic [40:0] entry(input logic [23:0] sid, input logic [7:0] chan,
                                        input logic [4:0] snr, input logic sdc);
    return {sdc, snr, 2'd1, chan, sid, 1'b1};
  endfunction

  initial begin
    int cycles;
    int snr_checked;
    int snr_off;
    logic [40:0] words [4];

    // Check the codec on every single flip and on many double flips
    $display("scorer_tb: SEC-DED codec");
    words[0] = '0;
    words[1] = '1;
    words[2] = 41'h155_5555_5555;
    words[3] = 41'h0AB_CDEF_0123;
    for (int w = 0; w < 4; w++) begin
      codec_data = words[w];
      #1;
      codec_received = codec_code;
      #1;
      check(codec_corrected == words[w] && !codec_single && !codec_double, "clean word");
      for (int i = 0; i < 48; i++) begin
        codec_received = codec_code ^ (48'd1 << i);
        #1;
        check(codec_corrected == words[w] && codec_single && !codec_double,
              $sformatf("single flip %0d of word %0d", i, w));
      end
      for (int i = 0; i < 48; i++) begin
        for (int j = i + 1; j < 48; j++) begin
          codec_received = codec_code ^ (48'd1 << i) ^ (48'd1 << j);
          #1;
          check(!codec_single && codec_double, $sformatf("double flip %0d %0d of word %0d", i, j, w));
        end
      end
    end
    for (int k = 0; k < 200; k++) begin
      codec_data = {$urandom, $urandom};
      #1;
      codec_received = codec_code ^ (48'd1 << ($urandom % 48));
      #1;
      check(codec_corrected == codec_data && codec_single, "random single flip");
    end

    // Time the table clear
    $display("scorer_tb: table clear");
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    cycles = 0;
    while (!table_ready) begin
      @(posedge clk);
      cycles++;
    end
    $display("scorer_tb: table_ready after %0d cycles", cycles);
    check(cycles >= 256 && cycles <= 262, "table clear length");

    run_latch(8'd77);
    check(latch_data == '0 && !latch_single && !latch_double, "cleared entry");

    // SNR against 10 log10(2 S / E)
    $display("scorer_tb: SNR");
    snr_checked = 0;
    snr_off = 0;
    for (int k = 0; k < 60; k++) begin
      logic [31:0] signal_value;
      logic [31:0] error_value;
      signal_value = $urandom >> ($urandom % 28);
      error_value  = $urandom >> ($urandom % 28);
      if (k == 0) begin
        signal_value = 32'd1000;
        error_value  = 32'd0;
      end
      if (k == 1) begin
        signal_value = 32'd0;
        error_value  = 32'd5;
      end
      run_update(1'b0, 24'h0, 8'h0, signal_value, error_value, 1'b0);
      check(!table_updated, "no update without FAC");
      snr_checked++;
      if (int'(snr_db) != expected_snr(signal_value, error_value)) begin
        snr_off++;
        check(int'(snr_db) - expected_snr(signal_value, error_value) <= 1 &&
              expected_snr(signal_value, error_value) - int'(snr_db) <= 1,
              $sformatf("SNR of %0d / %0d is %0d, expected %0d", signal_value, error_value, snr_db,
                        expected_snr(signal_value, error_value)));
      end
    end
    $display("scorer_tb: %0d SNR values, %0d off by one dB", snr_checked, snr_off);

    // New service, same service, other channel
    $display("scorer_tb: table update rules");
    run_update(1'b1, 24'hABCDEF, 8'd12, 32'd1000, 32'd20, 1'b1);
    check(table_updated && entry_index == 8'd0, "first service in entry 0");
    run_latch(8'd0);
    check(latch_data == entry(24'hABCDEF, 8'd12, snr_db, 1'b1), "entry 0 content");
    run_update(1'b1, 24'hABCDEF, 8'd12, 32'd1000, 32'd500, 1'b0);
    check(table_updated && entry_index == 8'd0, "same service and channel reuses entry 0");
    run_update(1'b1, 24'hABCDEF, 8'd13, 32'd1000, 32'd500, 1'b0);
    check(table_updated && entry_index == 8'd1, "other channel takes entry 1");

    // Fill the table with higher SNR, so that entries 0 and 1 hold the lowest
    for (int k = 2; k < 256; k++) begin
      run_update(1'b1, 24'(k), 8'd1, 32'd1000 + 32'(k) * 32'd40, 32'd100, 1'b0);
      check(table_updated && entry_index == 8'(k), $sformatf("fill entry %0d", k));
    end
    run_update(1'b1, 24'h777777, 8'd1, 32'd10, 32'd1000, 1'b0);
    check(!table_updated, "full table keeps better entries");
    run_update(1'b1, 24'h777777, 8'd1, 32'd100000, 32'd10, 1'b0);
    check(table_updated && entry_index == 8'd0, "full table replaces the lowest SNR, lowest index first");

    // Single flip on the next write, corrected on read
    $display("scorer_tb: error injection");
    ecc_inject <= {2'b01, 2'b00, 6'd0, 2'b00, 6'd7};
    fork
      begin
        while (!inject_clear) @(posedge clk);
        ecc_inject[17:16] <= 2'b00;
      end
      run_update(1'b1, 24'h777777, 8'd1, 32'd1000, 32'd20, 1'b1);
    join
    check(table_updated && entry_index == 8'd0, "update with single flip");
    run_latch(8'd0);
    check(latch_single && !latch_double && latch_data == entry(24'h777777, 8'd1, snr_db, 1'b1),
          "single flip corrected on latch");

    // Double flip: latch raises an ECC event, held until ready
    ecc_inject <= {2'b11, 2'b00, 6'd45, 2'b00, 6'd3};
    fork
      begin
        while (!inject_clear) @(posedge clk);
        ecc_inject[17:16] <= 2'b00;
      end
      run_update(1'b1, 24'h000005, 8'd1, 32'd100000, 32'd10, 1'b1);
    join
    check(table_updated && entry_index == 8'd5, "update with double flip");
    auto_ecc_ready = 1'b0;
    ecc_ready <= 1'b0;
    run_latch(8'd5);
    check(latch_double && !latch_single, "double flip flagged on latch");
    repeat (2) @(posedge clk);
    check(ecc_valid && ecc_index == 8'd5, "ECC event raised for entry 5");
    repeat (20) @(posedge clk);
    check(ecc_valid, "ECC event held until ready");
    auto_ecc_ready = 1'b1;
    ecc_events = 0;
    repeat (3) @(posedge clk);
    check(ecc_events == 1 && last_ecc_index == 8'd5, "one ECC event taken");

    // The double-error entry counts as free and raises an event on the search
    ecc_events = 0;
    run_update(1'b1, 24'h999999, 8'd2, 32'd100000, 32'd10, 1'b0);
    repeat (3) @(posedge clk);
    check(table_updated && entry_index == 8'd5, "double-error entry reused");
    check(ecc_events == 1 && last_ecc_index == 8'd5, "search sends one ECC event");

    // A latch asked for during an update returns the updated entry. The index moves on after the request, and
    // the latch must still serve the entry named with it.
    $display("scorer_tb: latch during update");
    fork
      run_update(1'b1, 24'h999999, 8'd2, 32'd200, 32'd10, 1'b1);
      begin
        repeat (20) @(posedge clk);
        latch_req   <= 1'b1;
        latch_index <= 8'd5;
        @(posedge clk);
        latch_req   <= 1'b0;
        latch_index <= 8'd6;
      end
    join
    while (!latch_done) @(posedge clk);
    check(latch_data == entry(24'h999999, 8'd2, snr_db, 1'b1) && !latch_single && !latch_double,
          "latch served after the update");

    if (errors == 0) begin
      $display("scorer_tb: PASS");
    end else begin
      $display("scorer_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
