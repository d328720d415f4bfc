// Event output testbench

`timescale 1ns / 1ps

module event_out_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  channel = 8'h5A;
  logic        block_valid = 1'b0;
  logic        block_sdc = 1'b0;
  logic        block_crc_ok = 1'b0;
  logic [15:0] block_steps = '0;
  logic [15:0] block_cycles = '0;
  logic        block_ready;
  logic        scan_valid = 1'b0;
  logic        scan_found = 1'b0;
  logic        scan_fac_ok = 1'b0;
  logic        scan_sdc_ok = 1'b0;
  logic        scan_updated = 1'b0;
  logic [7:0]  scan_entry = '0;
  logic [1:0]  scan_mode = '0;
  logic [2:0]  scan_occupancy = '0;
  logic [23:0] scan_service_id = '0;
  logic [4:0]  scan_snr_db = '0;
  logic        scan_ready;
  logic        ecc_valid = 1'b0;
  logic [7:0]  ecc_index = '0;
  logic        ecc_ready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;

  localparam int EVENTS = 300;

  int errors = 0;
  int words_out = 0;
  int ready_percent = 50;
  logic [32:0] expected [$];

  always #5 clk = !clk;

  event_out dut (.*);

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Record each granted event in the order of its grant
  logic ecc_valid_before;
  logic block_valid_before;
  logic scan_valid_before;

  always @(posedge clk) begin
    ecc_valid_before   <= ecc_valid && !ecc_ready;
    block_valid_before <= block_valid && !block_ready;
    scan_valid_before  <= scan_valid && !scan_ready;
    check(int'(ecc_ready) + int'(block_ready) + int'(scan_ready) <= 1, "one grant at a time");
    if (ecc_ready) begin
      check(ecc_valid, "ECC ready without valid");
      expected.push_back({1'b1, 4'h3, channel, 8'd0, ecc_index, 4'd0});
    end
    if (block_ready) begin
      check(block_valid, "block ready without valid");
      check(!ecc_valid_before, "block granted ahead of a waiting ECC event");
      expected.push_back({1'b0, 4'h1, channel, 18'd0, block_sdc, block_crc_ok});
      expected.push_back({1'b1, block_cycles, block_steps});
    end
    if (scan_ready) begin
      check(scan_valid, "scan ready without valid");
      check(!ecc_valid_before && !block_valid_before, "scan granted ahead of a waiting event");
      expected.push_back({1'b0, 4'h2, channel, 3'd0, scan_occupancy, scan_mode, scan_entry,
                          scan_updated, scan_sdc_ok, scan_fac_ok, scan_found});
      expected.push_back({1'b1, 3'd0, scan_snr_db, scan_service_id});
    end
    check(dut.fill <= 5'd16, "FIFO over 16 words");
  end

  // Compare every word taken from the stream
  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      words_out++;
      if (expected.size() == 0) begin
        check(1'b0, "word with no event");
      end else begin
        check({m_axis_tlast, m_axis_tdata} == expected[0],
              $sformatf("word %h %h, expected %h", m_axis_tlast, m_axis_tdata, expected[0]));
        void'(expected.pop_front());
      end
    end
  end

  // Drive tready at random, on the falling edge
  always @(negedge clk) begin
    m_axis_tready <= ($urandom % 100) < ready_percent;
  end

  // Each producer holds its valid and data until the rising edge that takes its ready, as a registered
  // producer would, but drives on the falling edge
  initial begin
    wait (rst_n);
    for (int k = 0; k < EVENTS; k++) begin
      repeat ($urandom % 20) @(negedge clk);
      block_valid  <= 1'b1;
      block_sdc    <= 1'($urandom);
      block_crc_ok <= 1'($urandom);
      block_steps  <= 16'($urandom);
      block_cycles <= 16'($urandom);
      @(negedge clk);
      while (!block_ready) @(negedge clk);
      @(negedge clk);
      block_valid <= 1'b0;
    end
  end

  initial begin
    wait (rst_n);
    for (int k = 0; k < EVENTS; k++) begin
      repeat ($urandom % 25) @(negedge clk);
      scan_valid      <= 1'b1;
      scan_found      <= 1'($urandom);
      scan_fac_ok     <= 1'($urandom);
      scan_sdc_ok     <= 1'($urandom);
      scan_updated    <= 1'($urandom);
      scan_entry      <= 8'($urandom);
      scan_mode       <= 2'($urandom);
      scan_occupancy  <= 3'($urandom);
      scan_service_id <= 24'($urandom);
      scan_snr_db     <= 5'($urandom);
      @(negedge clk);
      while (!scan_ready) @(negedge clk);
      @(negedge clk);
      scan_valid <= 1'b0;
    end
  end

  initial begin
    wait (rst_n);
    for (int k = 0; k < EVENTS; k++) begin
      repeat ($urandom % 30) @(negedge clk);
      ecc_valid <= 1'b1;
      ecc_index <= 8'($urandom);
      @(negedge clk);
      while (!ecc_ready) @(negedge clk);
      @(negedge clk);
      ecc_valid <= 1'b0;
    end
  end

  initial begin
    $display("event_out_tb: reset");
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    $display("event_out_tb: random back-pressure");
    repeat (4000) @(posedge clk);

    $display("event_out_tb: stream stalled, FIFO fills");
    ready_percent = 0;
    repeat (500) @(posedge clk);
    check(dut.fill >= 5'd15, $sformatf("FIFO holds %0d words while stalled", dut.fill));
    check(!block_ready && !scan_ready, "no grant while full");

    $display("event_out_tb: stream open");
    ready_percent = 100;
    repeat (3000) @(posedge clk);
    ready_percent = 70;
    repeat (20000) @(posedge clk);
    check(block_valid == 1'b0 && scan_valid == 1'b0 && ecc_valid == 1'b0, "producers finished");
    check(expected.size() == 0, $sformatf("%0d words not delivered", expected.size()));
    check(words_out == EVENTS * 5, $sformatf("%0d words delivered", words_out));

    // Check that a reset drops tvalid at the next edge and not before
    $display("event_out_tb: reset drops tvalid at the next edge");
    ready_percent = 0;
    ecc_valid <= 1'b1;
    repeat (10) @(posedge clk);
    check(m_axis_tvalid, "tvalid before reset");
    #2 rst_n = 1'b0;
    #1 check(m_axis_tvalid, "tvalid holds between edges");
    @(posedge clk);
    #1 check(!m_axis_tvalid, "tvalid falls at the edge after reset");

    if (errors == 0) begin
      $display("event_out_tb: PASS, %0d words", words_out);
    end else begin
      $display("event_out_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
