// Ring node testbench

`timescale 1ns / 1ps

module ring_node_tb;

  logic        ring_clk = 1'b0;
  logic        clk = 1'b0;
  logic        ring_rst_port_n = 1'b0;
  logic        core_rst_port_n = 1'b0;
  logic        ring_rst_n;
  logic        rst_n;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        scan_start;
  logic        scan_abort;
  logic [7:0]  channel;
  logic        latch_req;
  logic [7:0]  latch_index;
  logic        latch_done = 1'b0;
  logic [40:0] latch_data = '0;
  logic        latch_single = 1'b0;
  logic        latch_double = 1'b0;
  logic [17:0] ecc_inject;
  logic        inject_clear = 1'b0;
  logic        busy = 1'b1;
  logic        table_ready = 1'b1;
  logic [3:0]  state = 4'd6;
  logic        found = 1'b1;
  logic        fac_ok = 1'b0;
  logic        sdc_ok = 1'b1;
  logic [1:0]  mode = 2'd2;
  logic [2:0]  occupancy = 3'd5;
  logic [4:0]  snr_db = 5'd17;
  logic [9:0]  int_offset = 10'h3F9;
  logic [10:0] timing = 11'd1234;
  logic [15:0] frac_angle = 16'hC123;
  logic [23:0] service_id = 24'h123456;
  logic [15:0] dec_steps = 16'd78;
  logic [15:0] dec_cycles = 16'd79;

  always #20 ring_clk = !ring_clk;
  always #4.717 clk = !clk;

  reset_sync u_ring_reset_sync (.clk(ring_clk), .rst_n_in(ring_rst_port_n), .test_mode(1'b0),
                                .rst_n_out(ring_rst_n));
  reset_sync u_core_reset_sync (.clk(clk), .rst_n_in(core_rst_port_n), .test_mode(1'b0),
                                .rst_n_out(rst_n));

  ring_node dut (
    .core_rst_n_port (core_rst_port_n),
    .*
  );

  int errors = 0;
  int starts = 0;
  int aborts = 0;
  int latches = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Log both ring ports on every rising edge
  int cycle = 0;
  logic [8:0] in_log [int];
  logic [8:0] out_log [int];

  always @(posedge ring_clk) begin
    in_log[cycle]  = {ring_in_frame, ring_in_data};
    out_log[cycle] = {ring_out_frame, ring_out_data};
    cycle++;
  end

  // Count control pulses and answer table latches
  always @(posedge clk) begin
    if (scan_start) starts++;
    if (scan_abort) aborts++;
    if (inject_clear) inject_clear <= 1'b0;
    latch_done <= 1'b0;
    if (latch_req) begin
      latches++;
      latch_data   <= {1'b1, 8'(latch_index), 32'hC0DE_0000 | 32'(latch_index)};
      latch_single <= latch_index[0];
      latch_double <= latch_index[1];
      latch_done   <= 1'b1;
    end
  end

  function automatic logic same(input logic [7:0] actual [$], input logic [7:0] expected [$]);
    if (actual.size() != expected.size()) return 1'b0;
    foreach (actual[i]) begin
      if (actual[i] !== expected[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Drive one frame followed by idle cycles
  task automatic drive(input logic [7:0] bytes [$], input int idle, output int first_cycle);
    @(negedge ring_clk);
    first_cycle = cycle;
    foreach (bytes[i]) begin
      ring_in_frame = 1'b1;
      ring_in_data  = bytes[i];
      @(negedge ring_clk);
    end
    ring_in_frame = 1'b0;
    ring_in_data  = 8'h00;
    repeat (idle - 1) @(negedge ring_clk);
  endtask

  // Take what left the node for a frame driven at first_cycle
  task automatic collect(input int first_cycle, input int length, output logic [7:0] reply [$]);
    while (cycle <= first_cycle + 9 + length) @(negedge ring_clk);
    reply = {};
    check(!out_log[first_cycle + 7][8], "frame begins exactly 8 cycles later");
    for (int i = 0; i < length; i++) begin
      check(out_log[first_cycle + 8 + i][8], "frame bit delayed by 8 cycles");
      reply.push_back(out_log[first_cycle + 8 + i][7:0]);
    end
    check(!out_log[first_cycle + 8 + length][8], "frame ends 8 cycles later");
  endtask

  task automatic send(input logic [7:0] bytes [$], output logic [7:0] reply [$]);
    int first_cycle;
    drive(bytes, 1, first_cycle);
    collect(first_cycle, bytes.size(), reply);
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value, output logic [7:0] status);
    logic [7:0] reply [$];
    send('{8'h00, 8'h05, address, 8'hAA, 8'hBB, 8'hCC, 8'hDD, 8'h40}, reply);
    check(reply[0] == 8'hFF && reply[1] == 8'h05 && reply[2] == address, "read header forwarded");
    value  = {reply[3], reply[4], reply[5], reply[6]};
    status = reply[7];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value, output logic [7:0] status);
    logic [7:0] reply [$];
    send('{8'h00, 8'h81, address, value[31:24], value[23:16], value[15:8], value[7:0], 8'h00}, reply);
    check(reply[0] == 8'hFF && reply[1] == 8'h81 && reply[2] == address &&
          {reply[3], reply[4], reply[5], reply[6]} == value, "write forwarded unchanged");
    status = reply[7];
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    logic [7:0]  status;
    ring_read(address, value, status);
    check(status == 8'h41, $sformatf("%s read status %h", name, status));
    check(value == expected, $sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] value, input string name);
    logic [7:0] status;
    ring_write(address, value, status);
    check(status == 8'h01, $sformatf("%s write status %h", name, status));
  endtask

  initial begin
    logic [7:0]  reply [$];
    logic [7:0]  status;
    logic [31:0] value;
    int          release_cycle;

    $display("ring_node_tb: reset, zeros for 8 cycles after release");
    ring_in_data = 8'h55;
    repeat (6) @(negedge ring_clk);
    core_rst_port_n = 1'b1;
    ring_rst_port_n = 1'b1;
    while (!ring_rst_n) @(posedge ring_clk);
    release_cycle = cycle;
    repeat (12) @(negedge ring_clk);
    for (int i = 0; i < 8; i++) begin
      check(out_log[release_cycle + i] == 9'h000, $sformatf("output zero %0d cycles after reset", i));
    end
    check(out_log[release_cycle + 9] == 9'h055, "bytes outside frames pass unchanged");
    ring_in_data = 8'h00;

    $display("ring_node_tb: pass-through packet");
    send('{8'h03, 8'h85, 8'h01, 8'h11, 8'h22, 8'h33, 8'h44, 8'h00}, reply);
    check(same(reply, '{8'h02, 8'h85, 8'h01, 8'h11, 8'h22, 8'h33, 8'h44, 8'h00}), "hop decremented only");
    check(starts == 0, "no access for another node");

    $display("ring_node_tb: register reads");
    expect_read(8'h00, 32'h4452_4D01, "ID");
    expect_read(8'h02, 32'h0000_0563, "STATUS");
    expect_read(8'h03, {6'd0, 10'h3F9, 6'd0, 5'd17, 3'd5, 2'd2}, "RESULT");
    expect_read(8'h04, {16'hC123, 5'd0, 11'd1234}, "TIMING");
    expect_read(8'h05, 32'h0012_3456, "SERVICE");
    expect_read(8'h06, 32'd78, "DEC_STEPS");
    expect_read(8'h07, 32'd79, "DEC_CYCLES");
    expect_read(8'h0B, 32'd0, "ECC_DOUBLE");
    expect_read(8'h0C, 32'd0, "ECC_CORRECTED");
    expect_read(8'h3C, 32'd0, "unused address");

    $display("ring_node_tb: register writes");
    expect_write(8'h01, 32'h0000_2A01, "CONTROL start");
    check(starts == 1 && channel == 8'h2A, "START pulse and CHANNEL");
    expect_read(8'h01, 32'h0000_2A00, "CONTROL");
    expect_write(8'h01, 32'h0000_2A02, "CONTROL abort");
    check(aborts == 1 && starts == 1, "ABORT pulse");
    expect_write(8'h00, 32'hFFFF_FFFF, "ID");
    expect_read(8'h00, 32'h4452_4D01, "ID after write");

    $display("ring_node_tb: table latch");
    expect_write(8'h08, 32'h0000_0003, "TABLE_INDEX");
    check(latches == 1, "one latch request");
    expect_read(8'h08, 32'h0000_0003, "TABLE_INDEX");
    expect_read(8'h09, 32'hC0DE_0003, "TABLE_LOW");
    expect_read(8'h0A, {1'b1, 1'b1, 1'b1, 20'd0, 9'h103}, "TABLE_HIGH");

    $display("ring_node_tb: ECC_INJECT");
    expect_write(8'h0D, 32'hFFFF_FFFF, "ECC_INJECT");
    check(ecc_inject == 18'h33F3F, "armed flips");
    expect_read(8'h0D, 32'h0003_3F3F, "ECC_INJECT");
    @(posedge clk);
    inject_clear <= 1'b1;
    repeat (3) @(posedge clk);
    expect_read(8'h0D, 32'h0000_3F3F, "ECC_INJECT after use");

    $display("ring_node_tb: frames of the wrong length");
    send('{8'h00, 8'h81, 8'h01, 8'h00, 8'h00, 8'h77, 8'h01, 8'h00, 8'h00}, reply);
    check(same(reply, '{8'hFF, 8'h81, 8'h01, 8'h00, 8'h00, 8'h77, 8'h01, 8'h00, 8'h00}), "9-byte frame unchanged");
    send('{8'h00, 8'h81, 8'h01, 8'h00, 8'h00, 8'h66, 8'h01}, reply);
    check(same(reply, '{8'hFF, 8'h81, 8'h01, 8'h00, 8'h00, 8'h66, 8'h01}), "7-byte frame unchanged");
    send('{8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, reply);
    check({reply[3], reply[4], reply[5], reply[6], reply[7]} == 40'd0, "12-byte read frame unchanged");
    check(starts == 1 && channel == 8'h2A, "no access from bad frames");

    $display("ring_node_tb: packets too close together");
    for (int gap = 1; gap <= 9; gap++) begin
      logic [7:0] second [$];
      int first_cycle;
      int second_cycle;
      drive('{8'h00, 8'h81, 8'h01, 8'h00, 8'h00, 8'h10, 8'h00, 8'h00}, gap, first_cycle);
      drive('{8'h00, 8'h81, 8'h01, 8'h00, 8'h00, 8'h20 + 8'(gap), 8'h00, 8'h00}, 1, second_cycle);
      collect(first_cycle, 8, reply);
      collect(second_cycle, 8, second);
      repeat (12) @(negedge ring_clk);
      check(reply[7] == 8'h01, $sformatf("first packet done, gap %0d", gap));
      if (gap < 8) begin
        check(second[7] == 8'h02, $sformatf("second packet error at gap %0d", gap));
        check(channel == 8'h10, $sformatf("second packet not performed at gap %0d", gap));
      end else begin
        check(second[7] == 8'h01, $sformatf("second packet done at gap %0d", gap));
        check(channel == 8'h20 + 8'(gap), $sformatf("second packet performed at gap %0d", gap));
      end
    end
    for (int gap = 1; gap <= 9; gap++) begin
      logic [7:0] second [$];
      int first_cycle;
      int second_cycle;
      drive('{8'h00, 8'h05, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, gap, first_cycle);
      drive('{8'h00, 8'h05, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, 1, second_cycle);
      collect(first_cycle, 8, reply);
      collect(second_cycle, 8, second);
      repeat (12) @(negedge ring_clk);
      check(reply[7] == 8'h01 && {reply[3], reply[4], reply[5], reply[6]} == 32'h4452_4D01,
            $sformatf("first read done, gap %0d", gap));
      check(second[7] == ((gap < 8) ? 8'h02 : 8'h01), $sformatf("second read status at gap %0d", gap));
      if (gap >= 8) begin
        check({second[3], second[4], second[5], second[6]} == 32'h4452_4D01,
              $sformatf("second read value at gap %0d", gap));
      end
    end

    $display("ring_node_tb: core in reset");
    core_rst_port_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_read(8'h00, value, status);
    check(status == 8'h42, $sformatf("read in core reset reports error, status %h", status));
    ring_write(8'h01, 32'h0000_3301, status);
    check(status == 8'h02, "write in core reset reports error");
    send('{8'h02, 8'h05, 8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h00}, reply);
    check(same(reply, '{8'h01, 8'h05, 8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h00}), "packets pass during core reset");
    core_rst_port_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    check(channel == 8'h00 && starts == 1, "core registers back at reset values");
    expect_read(8'h00, 32'h4452_4D01, "ID after core reset");

    // Assert the core reset while a read is on its way to the core
    $display("ring_node_tb: core reset during a read");
    fork
      ring_read(8'h00, value, status);
      begin
        repeat (3) @(negedge ring_clk);
        #5 core_rst_port_n = 1'b0;
      end
    join
    check(status == 8'h42, $sformatf("read cut by core reset reports error, status %h", status));
    repeat (10) @(negedge ring_clk);
    core_rst_port_n = 1'b1;
    repeat (12) @(negedge ring_clk);
    expect_read(8'h00, 32'h4452_4D01, "ID after the cut read");

    $display("ring_node_tb: ring reset");
    expect_write(8'h01, 32'h0000_4400, "CONTROL");
    ring_rst_port_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_port_n = 1'b1;
    repeat (12) @(negedge ring_clk);
    expect_read(8'h01, 32'h0000_4400, "CONTROL kept over a ring reset");

    if (errors == 0) begin
      $display("ring_node_tb: PASS");
    end else begin
      $display("ring_node_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
