// Corrections testbench

`timescale 1ps / 1ps

module corrections_tb;

  logic        clk = 1'b0;
  logic        sample_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic        start = 1'b0;
  logic [3:0]  tag = '0;
  logic [1:0]  mode = '0;
  logic [10:0] timing = '0;
  logic [15:0] frac_angle = '0;
  logic [9:0]  int_offset = '0;
  logic        done;
  logic        fe_valid;
  logic [3:0]  fe_tag;
  logic [1:0]  fe_mode;
  logic [10:0] fe_timing;
  logic [23:0] fe_mixer_freq;
  logic [15:0] fe_rate;

  always #4717 clk = !clk;
  always #40690 sample_clk = !sample_clk;

  corrections dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .tag           (tag),
    .mode          (mode),
    .timing        (timing),
    .frac_angle    (frac_angle),
    .int_offset    (int_offset),
    .done          (done),
    .sample_clk    (sample_clk),
    .sample_rst_n  (sample_rst_n),
    .fe_valid      (fe_valid),
    .fe_tag        (fe_tag),
    .fe_mode       (fe_mode),
    .fe_timing     (fe_timing),
    .fe_mixer_freq (fe_mixer_freq),
    .fe_rate       (fe_rate)
  );

  int errors = 0;
  int strobes = 0;
  int dones = 0;
  logic [23:0] expected_mixer;
  logic [15:0] expected_rate;

  task automatic error(input string text);
    $display("corrections_tb: ERROR %s", text);
    errors++;
  endtask

  // Count strobes, which must last one sample_clk cycle
  always @(posedge sample_clk) begin
    if (fe_valid) begin
      strobes++;
    end
  end

  always @(posedge clk) begin
    if (done) begin
      dones++;
    end
  end

  // Work out the words the front end must see
  task automatic expect_words();
    int useful;
    real exact;
    useful = mode == 2'd0 ? 1152 : mode == 2'd1 ? 1024 : mode == 2'd2 ? 704 : 448;
    expected_rate = mode == 2'd0 ? 16'h4800 : mode == 2'd1 ? 16'h4000 : mode == 2'd2 ? 16'h2C00 : 16'h1C00;
    exact = -(real'($signed(frac_angle)) / 65536.0 + real'($signed(int_offset))) * 16777216.0 / real'(useful);
    expected_mixer = 24'($rtoi(exact >= 0.0 ? exact + 0.5 : exact - 0.5));
  endtask

  task automatic check_words(input string label);
    int difference;
    difference = int'($signed(fe_mixer_freq - expected_mixer));
    if (fe_tag != tag || fe_mode != mode || fe_timing != timing || fe_rate != expected_rate
        || difference > 1 || difference < -1) begin
      error($sformatf("%s: words %0d %0d %0d %06x %04x, expected %0d %0d %0d %06x %04x", label,
                      fe_tag, fe_mode, fe_timing, fe_mixer_freq, fe_rate,
                      tag, mode, timing, expected_mixer, expected_rate));
    end
  endtask

  // Request a correction and wait for done
  task automatic correct(input logic [3:0] new_tag, input logic [1:0] new_mode, input logic [10:0] new_timing,
                         input logic [15:0] new_angle, input logic [9:0] new_offset);
    int strobes_before;
    int dones_before;
    strobes_before = strobes;
    dones_before = dones;
    @(posedge clk);
    tag        <= new_tag;
    mode       <= new_mode;
    timing     <= new_timing;
    frac_angle <= new_angle;
    int_offset <= new_offset;
    start      <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    expect_words();
    for (int i = 0; i < 20000 && dones == dones_before; i++) begin
      @(posedge clk);
    end
    if (dones == dones_before) error("no done");
    repeat (2) @(posedge sample_clk);
    if (strobes != strobes_before + 1) error($sformatf("%0d strobes for one correction", strobes - strobes_before));
    check_words("correction");
  endtask

  initial begin
    repeat (5) @(posedge sample_clk);
    if (fe_valid || fe_mixer_freq != 0 || fe_rate != 0) error("words not 0 in reset");
    rst_n = 1'b1;
    sample_rst_n = 1'b1;
    repeat (4) @(posedge sample_clk);

    // Coarse and fine corrections in every mode
    correct(4'd1, 2'd1, 11'd123, 16'd13107, 10'd0);
    for (int i = 0; i < 40; i++) begin
      correct(4'(i % 15 + 1), 2'(i % 4), 11'($urandom_range(0, 1279)), 16'($urandom()),
              10'($signed($urandom_range(0, 64)) - 32));
    end
    correct(4'd3, 2'd3, 11'd799, 16'h8000, 10'h3E0);
    correct(4'd4, 2'd0, 11'd0, 16'h7FFF, 10'd32);
    $display("corrections_tb: %0d corrections checked", dones);

    // Sample reset while the request is up: words read 0, the correction arrives after release
    fork
      correct(4'd7, 2'd2, 11'd500, 16'hF000, 10'd5);
      begin
        repeat (31) @(posedge clk);
        #100;
        sample_rst_n = 1'b0;
        #1;
        if (fe_valid || fe_tag != 0 || fe_mixer_freq != 0) error("words not 0 in sample reset");
        #400000;
        sample_rst_n = 1'b1;
      end
    join
    repeat (20) @(posedge sample_clk);
    check_words("after sample reset");
    $display("corrections_tb: correction delivered after a sample reset");

    // Core reset during the transfer: the words stay, the next correction works
    @(posedge clk);
    tag <= 4'd8;
    mode <= 2'd0;
    timing <= 11'd42;
    frac_angle <= 16'd100;
    int_offset <= 10'd1;
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    expect_words();
    repeat (40) @(posedge clk);
    rst_n = 1'b0;
    repeat (30) @(posedge sample_clk);
    if (fe_tag != 4'd7 && fe_tag != 4'd8) error("words changed by core reset");
    rst_n = 1'b1;
    repeat (4) @(posedge sample_clk);
    correct(4'd9, 2'd1, 11'd1000, 16'hC000, 10'h3FF);
    $display("corrections_tb: correction after a core reset checked");

    if (errors == 0) begin
      $display("corrections_tb: PASS");
    end else begin
      $fatal(1, "corrections_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
