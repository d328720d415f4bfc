// FFT unit testbench

`timescale 1ns / 1ps

module fft_tb;

  localparam int POINTS = 1024;
  localparam int TOLERANCE = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        slot = 1'b0;
  logic        ring_rd_en;
  logic        ring_rd_slot;
  logic [9:0]  ring_rd_addr;
  logic [31:0] ring_rd_data;
  logic [1:0]  slot_release;
  logic        done;
  logic        ps_rd_en = 1'b0;
  logic [9:0]  ps_rd_addr = '0;
  logic        eq_rd_en = 1'b0;
  logic [9:0]  eq_rd_addr = '0;
  logic [31:0] bin_rd_data;

  always #4.717 clk = ~clk;

  fft dut (.*);

  // Ring read model with two cycles of latency
  logic [31:0] ring [2][POINTS];
  logic [31:0] ring_stage;

  always_ff @(posedge clk) begin
    if (ring_rd_en) begin
      ring_stage <= ring[ring_rd_slot][ring_rd_addr];
    end else begin
      ring_stage <= 'x;
    end
    ring_rd_data <= ring_stage;
  end

  // Count ring reads and releases
  int ring_reads;
  int releases [2];

  always_ff @(posedge clk) begin
    if (ring_rd_en) begin
      ring_reads <= ring_reads + 1;
    end
    if (slot_release[0]) begin
      releases[0] <= releases[0] + 1;
    end
    if (slot_release[1]) begin
      releases[1] <= releases[1] + 1;
    end
  end

  // Read one bin through either port
  task automatic read_bin(input int index, input bit use_equalizer_port, output logic [31:0] value);
    @(negedge clk);
    ps_rd_en = !use_equalizer_port;
    eq_rd_en = use_equalizer_port;
    ps_rd_addr = 10'(index);
    eq_rd_addr = 10'(index);
    @(negedge clk);
    ps_rd_en = 1'b0;
    eq_rd_en = 1'b0;
    ps_rd_addr = 10'(index + 511);
    eq_rd_addr = 10'(index + 77);
    @(negedge clk);
    value = bin_rd_data;
  endtask

  function automatic int difference(input logic [15:0] a, input logic [15:0] b);
    int delta;
    delta = int'($signed(a)) - int'($signed(b));
    return delta < 0 ? -delta : delta;
  endfunction

  string data_dir;
  int    cases;
  int    failures;
  int    worst_error;

  initial begin
    logic [31:0] expected [POINTS];
    logic [31:0] symbol [POINTS];
    logic [31:0] value;
    int          cycles;
    int          case_error;
    int          case_failures;

    if (!$value$plusargs("data=%s", data_dir)) begin
      data_dir = "build/fftps";
    end
    if (!$value$plusargs("cases=%d", cases)) begin
      cases = 7;
    end
    failures = 0;
    worst_error = 0;
    ring_reads = 0;
    releases[0] = 0;
    releases[1] = 0;

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int test = 0; test < cases; test++) begin
      $readmemh($sformatf("%s/fft_input_%0d.hex", data_dir, test), symbol);
      $readmemh($sformatf("%s/fft_expected_%0d.hex", data_dir, test), expected);

      // Fill the other slot with junk to catch a wrong slot
      for (int n = 0; n < POINTS; n++) begin
        ring[test % 2][n] = symbol[n];
        ring[1 - test % 2][n] = 32'(n) * 32'h9e37_79b1;
      end

      @(negedge clk);
      slot = 1'(test % 2);
      start = 1'b1;
      ring_reads = 0;
      releases[0] = 0;
      releases[1] = 0;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
      end

      if (ring_reads != POINTS || releases[test % 2] != 1 || releases[1 - test % 2] != 0) begin
        $display("FAIL case %0d: %0d ring reads, releases %0d/%0d", test, ring_reads, releases[0], releases[1]);
        failures++;
      end

      case_error = 0;
      case_failures = 0;
      for (int k = 0; k < POINTS; k++) begin
        int error;
        read_bin(k, k % 3 == 0, value);
        error = difference(value[31:16], expected[k][31:16]);
        if (difference(value[15:0], expected[k][15:0]) > error) begin
          error = difference(value[15:0], expected[k][15:0]);
        end
        if (error > case_error) begin
          case_error = error;
        end
        if (error > TOLERANCE) begin
          if (case_failures < 5) begin
            $display("FAIL case %0d bin %0d: got %h expected %h", test, k, value, expected[k]);
          end
          case_failures++;
        end
      end
      failures += case_failures;
      if (case_error > worst_error) begin
        worst_error = case_error;
      end
      $display("case %0d slot %0d: %0d cycles start to done, worst error %0d LSB, %0d bins out of tolerance",
               test, test % 2, cycles, case_error, case_failures);
    end

    if (failures == 0) begin
      $display("PASS fft_tb: %0d symbols, worst error %0d LSB", cases, worst_error);
    end else begin
      $display("FAIL fft_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL fft_tb: timeout");
    $finish;
  end

endmodule
