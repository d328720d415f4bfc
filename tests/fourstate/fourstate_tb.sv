// Four-state reset check

`timescale 1ns/1ps

module fourstate_tb;

  logic        core_clk = 1'b0;
  logic        sample_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        s_axis_sample_tready;
  logic        fe_valid;
  logic [3:0]  fe_tag;
  logic [1:0]  fe_mode;
  logic [10:0] fe_timing;
  logic [23:0] fe_mixer_freq;
  logic [15:0] fe_rate;
  logic [31:0] m_axis_event_tdata;
  logic        m_axis_event_tvalid;
  logic        m_axis_event_tlast;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [9:0]  scan_out;
  int          errors;

  always #4.717 core_clk = ~core_clk;
  always #40.69 sample_clk = ~sample_clk;
  always #20.0 ring_clk = ~ring_clk;

  drm_scanner dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .sample_clk           (sample_clk),
    .sample_rst_n         (sample_rst_n),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .s_axis_sample_tdata  (32'd0),
    .s_axis_sample_tvalid (1'b0),
    .s_axis_sample_tready (s_axis_sample_tready),
    .s_axis_sample_tlast  (1'b0),
    .s_axis_sample_tuser  (4'd0),
    .fe_valid             (fe_valid),
    .fe_tag               (fe_tag),
    .fe_mode              (fe_mode),
    .fe_timing            (fe_timing),
    .fe_mixer_freq        (fe_mixer_freq),
    .fe_rate              (fe_rate),
    .m_axis_event_tdata   (m_axis_event_tdata),
    .m_axis_event_tvalid  (m_axis_event_tvalid),
    .m_axis_event_tlast   (m_axis_event_tlast),
    .m_axis_event_tready  (1'b1),
    .ring_in_data         (8'd0),
    .ring_in_frame        (1'b0),
    .ring_out_data        (ring_out_data),
    .ring_out_frame       (ring_out_frame),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              (10'd0),
    .scan_out             (scan_out)
  );

  // Check each control output for X or Z
  task automatic check(string name, logic [9:0] value);
    if ($isunknown(value)) begin
      errors++;
      $display("FAIL %s is %b at %0.1f ns", name, value, $realtime);
    end
  endtask

  initial begin
    $display("fourstate: resets asserted");
    #1000;
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("fourstate: resets released, running 200 core cycles");
    repeat (200) begin
      @(posedge core_clk);
      #1;
      check("s_axis_sample_tready", {9'd0, s_axis_sample_tready});
      check("fe_valid", {9'd0, fe_valid});
      check("m_axis_event_tvalid", {9'd0, m_axis_event_tvalid});
      check("m_axis_event_tlast", {9'd0, m_axis_event_tlast});
      check("ring_out_frame", {9'd0, ring_out_frame});
      check("scan_out", scan_out);
    end
    if (errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL (%0d unknown values)", errors);
    $finish;
  end

endmodule
