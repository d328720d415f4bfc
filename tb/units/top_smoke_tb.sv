// Top-level smoke test

`timescale 1ns / 1ps

module top_smoke_tb;

  logic        core_clk = 1'b0;
  logic        sample_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [31:0] s_axis_sample_tdata = '0;
  logic        s_axis_sample_tvalid = 1'b0;
  logic        s_axis_sample_tready;
  logic        s_axis_sample_tlast = 1'b0;
  logic [3:0]  s_axis_sample_tuser = '0;
  logic        fe_valid;
  logic [3:0]  fe_tag;
  logic [1:0]  fe_mode;
  logic [10:0] fe_timing;
  logic [23:0] fe_mixer_freq;
  logic [15:0] fe_rate;
  logic [31:0] m_axis_event_tdata;
  logic        m_axis_event_tvalid;
  logic        m_axis_event_tlast;
  logic        m_axis_event_tready = 1'b1;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  always #4.717 core_clk = !core_clk;
  always #40.69 sample_clk = !sample_clk;
  always #20 ring_clk = !ring_clk;

  drm_scanner dut (.*);

  int errors = 0;
  int samples_sent = 0;
  int corrections = 0;
  logic [31:0] event_words [$];
  logic        event_last [$];

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Send Gaussian-like noise on the raw band
  always @(negedge sample_clk) begin
    if (s_axis_sample_tvalid && s_axis_sample_tready) begin
      samples_sent++;
    end
    if (!s_axis_sample_tvalid || s_axis_sample_tready) begin
      s_axis_sample_tdata <= {16'($signed(12'($urandom)) + $signed(12'($urandom))),
                              16'($signed(12'($urandom)) + $signed(12'($urandom)))};
    end
  end

  always @(posedge sample_clk) begin
    if (fe_valid) begin
      corrections++;
      $display("top_smoke_tb: correction tag %0d mode %0d", fe_tag, fe_mode);
    end
  end

  // Collect event words
  always @(posedge core_clk) begin
    if (m_axis_event_tvalid && m_axis_event_tready) begin
      event_words.push_back(m_axis_event_tdata);
      event_last.push_back(m_axis_event_tlast);
      $display("top_smoke_tb: event word %h tlast %0d", m_axis_event_tdata, m_axis_event_tlast);
    end
  end

  // Ring master with one node on the ring
  int ring_cycle = 0;
  logic [8:0] out_log [int];

  always @(posedge ring_clk) begin
    out_log[ring_cycle] = {ring_out_frame, ring_out_data};
    ring_cycle++;
  end

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data_in,
                             output logic [31:0] data_out, output logic [7:0] status);
    logic [7:0] bytes [8];
    int first_cycle;
    bytes = '{8'h00, {write, 7'h00}, address, data_in[31:24], data_in[23:16], data_in[15:8], data_in[7:0], 8'h00};
    @(negedge ring_clk);
    first_cycle = ring_cycle;
    foreach (bytes[i]) begin
      ring_in_frame = 1'b1;
      ring_in_data  = bytes[i];
      @(negedge ring_clk);
    end
    ring_in_frame = 1'b0;
    ring_in_data  = 8'h00;
    repeat (12) @(negedge ring_clk);
    check(out_log[first_cycle + 8] == 9'h1FF, "hop count forwarded as 0xFF");
    data_out = {out_log[first_cycle + 11][7:0], out_log[first_cycle + 12][7:0],
                out_log[first_cycle + 13][7:0], out_log[first_cycle + 14][7:0]};
    status = out_log[first_cycle + 15][7:0];
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] status;
    ring_access(1'b0, address, 32'd0, value, status);
    check(status == 8'h01, $sformatf("read of %h status %h", address, status));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [7:0]  status;
    logic [31:0] unused;
    ring_access(1'b1, address, value, unused, status);
    check(status == 8'h01, $sformatf("write of %h status %h", address, status));
  endtask

  initial begin
    logic [31:0] value;
    int          polls;

    $display("top_smoke_tb: reset");
    repeat (20) @(negedge ring_clk);
    core_rst_n   = 1'b1;
    sample_rst_n = 1'b1;
    ring_rst_n   = 1'b1;
    repeat (12) @(negedge ring_clk);

    ring_read(8'h00, value);
    $display("top_smoke_tb: ID %h", value);
    check(value == 32'h4452_4D01, "ID");

    ring_read(8'h02, value);
    $display("top_smoke_tb: STATUS %h", value);
    polls = 0;
    while (!value[1] && polls < 20) begin
      ring_read(8'h02, value);
      polls++;
    end
    $display("top_smoke_tb: STATUS %h after %0d polls", value, polls);
    check(value[1] == 1'b1 && value[0] == 1'b0 && value[7:4] == 4'd0, "table ready and idle");

    $display("top_smoke_tb: start a scan on channel 0x2C with noise input");
    s_axis_sample_tvalid = 1'b1;
    ring_write(8'h01, 32'h0000_2C01);
    ring_read(8'h02, value);
    $display("top_smoke_tb: STATUS %h", value);
    check(value[0] == 1'b1, "busy after START");

    fork
      begin
        while (event_words.size() < 2) @(posedge core_clk);
      end
      begin
        #5ms;
        check(1'b0, "no SCAN_DONE within 5 ms");
      end
    join_any
    disable fork;

    $display("top_smoke_tb: %0d samples sent, %0d corrections", samples_sent, corrections);
    if (event_words.size() >= 2) begin
      check(event_words[0][31:28] == 4'h2, "first event is SCAN_DONE");
      check(event_words[0][27:20] == 8'h2C, "event channel");
      check(event_words[0][0] == 1'b0, "found = 0");
      check(!event_last[0] && event_last[1], "tlast on word 1");
    end

    repeat (20) @(negedge ring_clk);
    ring_read(8'h02, value);
    $display("top_smoke_tb: STATUS %h", value);
    check(value[0] == 1'b0 && value[8] == 1'b0, "idle with FOUND = 0");
    check(corrections == 0, "no correction for noise");

    $display("top_smoke_tb: abort a scan");
    ring_write(8'h01, 32'h0000_2D01);
    ring_read(8'h02, value);
    check(value[0] == 1'b1 && value[7:4] == 4'd2, "scan in capture and acquisition");
    ring_write(8'h01, 32'h0000_2D02);
    ring_read(8'h02, value);
    $display("top_smoke_tb: STATUS %h", value);
    check(value[0] == 1'b0 && value[7:4] == 4'd0, "idle after ABORT");
    #400us;
    check(event_words.size() == 2, "no event from the aborted scan");

    $display("top_smoke_tb: START during the table clear");
    core_rst_n = 1'b0;
    #500ns;
    core_rst_n = 1'b1;
    ring_write(8'h01, 32'h0000_2E01);
    ring_read(8'h02, value);
    $display("top_smoke_tb: STATUS %h", value);
    polls = 0;
    while (value[7:4] != 4'd2 && polls < 20) begin
      ring_read(8'h02, value);
      polls++;
    end
    $display("top_smoke_tb: STATUS %h after %0d polls", value, polls);
    check(value[1:0] == 2'b11 && value[7:4] == 4'd2, "scan started once the table was clear");
    fork
      begin
        while (event_words.size() < 4) @(posedge core_clk);
      end
      begin
        #5ms;
        check(1'b0, "no second SCAN_DONE within 5 ms");
      end
    join_any
    disable fork;
    if (event_words.size() >= 4) begin
      check(event_words[2][31:20] == 12'h22E && event_words[2][0] == 1'b0, "second SCAN_DONE");
    end

    if (errors == 0) begin
      $display("top_smoke_tb: PASS");
    end else begin
      $display("top_smoke_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
