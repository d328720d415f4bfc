// Acquisition testbench

`timescale 1ps / 1ps

module acquisition_tb;

  logic        clk = 1'b0;
  logic        sample_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic [31:0] tdata = '0;
  logic        tvalid = 1'b0;
  logic        tready;
  logic        start = 1'b0;
  logic        raw_valid;
  logic [11:0] raw_count;
  logic [31:0] raw_sample;
  logic        raw_done;
  logic        acq_rd_en;
  logic [10:0] acq_rd_addr;
  logic [31:0] acq_rd_data;
  logic [1:0]  slot_full;
  logic [31:0] fft_rd_data;
  logic        done;
  logic        found;
  logic [1:0]  mode;
  logic [10:0] timing;
  logic [15:0] frac_angle;

  always #4717 clk = !clk;
  always #40690 sample_clk = !sample_clk;

  capture u_capture (
    .sample_clk      (sample_clk),
    .sample_rst_n    (sample_rst_n),
    .core_rst_n_port (rst_n),
    .s_axis_tdata    (tdata),
    .s_axis_tvalid   (tvalid),
    .s_axis_tready   (tready),
    .s_axis_tlast    (1'b0),
    .s_axis_tuser    (4'd0),
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .capture_mode    (2'd1),
    .symbol_tag      (4'd0),
    .raw_valid       (raw_valid),
    .raw_count       (raw_count),
    .raw_sample      (raw_sample),
    .raw_done        (raw_done),
    .acq_rd_en       (acq_rd_en),
    .acq_rd_addr     (acq_rd_addr),
    .acq_rd_data     (acq_rd_data),
    .slot_full       (slot_full),
    .slot_release    (2'b00),
    .fft_rd_en       (1'b0),
    .fft_rd_slot     (1'b0),
    .fft_rd_addr     (10'd0),
    .fft_rd_data     (fft_rd_data)
  );

  acquisition u_acquisition (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .raw_valid   (raw_valid),
    .raw_count   (raw_count),
    .raw_sample  (raw_sample),
    .acq_rd_en   (acq_rd_en),
    .acq_rd_addr (acq_rd_addr),
    .acq_rd_data (acq_rd_data),
    .done        (done),
    .found       (found),
    .mode        (mode),
    .timing      (timing),
    .frac_angle  (frac_angle)
  );

  logic [31:0] samples [4096];
  string       file_name;
  int          expected_found;
  int          expected_mode;
  int          expected_timing;
  int          expected_angle;
  int          symbol_length;
  int          timing_error;
  int          angle_error;
  int          errors = 0;
  int          raw_seen = 0;

  // Count the raw strobes against the samples sent
  always @(posedge clk) begin
    if (raw_valid) begin
      if (raw_count != raw_seen[11:0] || raw_sample != samples[raw_seen]) begin
        $display("acquisition_tb: ERROR raw sample %0d reads %08x at count %0d", raw_seen, raw_sample, raw_count);
        errors++;
      end
      raw_seen++;
    end
  end

  initial begin
    if (!$value$plusargs("samples=%s", file_name)) begin
      $fatal(1, "acquisition_tb: +samples=FILE is required");
    end
    void'($value$plusargs("expected_found=%d", expected_found));
    void'($value$plusargs("expected_mode=%d", expected_mode));
    void'($value$plusargs("expected_timing=%d", expected_timing));
    void'($value$plusargs("expected_angle=%d", expected_angle));
    $readmemh(file_name, samples);
    $display("acquisition_tb: %s, expecting found %0d mode %0d timing %0d angle %0d",
             file_name, expected_found, expected_mode, expected_timing, expected_angle);

    // Release both resets
    repeat (5) @(posedge sample_clk);
    rst_n = 1'b1;
    sample_rst_n = 1'b1;
    repeat (4) @(posedge sample_clk);

    // Start the capture and the correlator together
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;

    // Send the raw band at full rate, as tready allows
    @(posedge sample_clk);
    for (int i = 0; i < 4096; i++) begin
      tdata  <= samples[i];
      tvalid <= 1'b1;
      @(posedge sample_clk);
      while (!tready) @(posedge sample_clk);
      if (i % 1024 == 1023) begin
        $display("acquisition_tb: %0d samples sent", i + 1);
      end
    end
    tvalid <= 1'b0;

    // Wait for the decision
    fork
      begin
        wait (done);
      end
      begin
        repeat (100000) @(posedge clk);
        $display("acquisition_tb: ERROR no done");
        errors++;
      end
    join_any
    @(posedge clk);

    $display("acquisition_tb: found %0d mode %0d timing %0d frac_angle %0d, raw_done %0d",
             found, mode, timing, $signed(frac_angle), raw_done);

    // Check the decision against the generated signal
    if (raw_seen != 4096 || !raw_done) begin
      $display("acquisition_tb: ERROR %0d raw strobes", raw_seen);
      errors++;
    end
    if (found != expected_found[0]) begin
      $display("acquisition_tb: ERROR found");
      errors++;
    end
    if (expected_found != 0) begin
      symbol_length = expected_mode == 2 ? 960 : expected_mode == 3 ? 800 : 1280;
      timing_error = (int'(timing) - expected_timing + symbol_length) % symbol_length;
      if (timing_error > symbol_length / 2) begin
        timing_error = symbol_length - timing_error;
      end
      angle_error = int'($signed(frac_angle)) - expected_angle;
      if (angle_error < 0) begin
        angle_error = -angle_error;
      end
      if (mode != expected_mode[1:0]) begin
        $display("acquisition_tb: ERROR mode");
        errors++;
      end
      if (timing_error > 4) begin
        $display("acquisition_tb: ERROR timing off by %0d", timing_error);
        errors++;
      end
      if (angle_error * 20 > (expected_angle < 0 ? -expected_angle : expected_angle)) begin
        $display("acquisition_tb: ERROR angle off by %0d", angle_error);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("acquisition_tb: PASS");
    end else begin
      $fatal(1, "acquisition_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
