// Testbench package

`timescale 1ns/1ps

package drm_tb_pkg;

  // Register map
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CONTROL       = 8'h01;
  localparam logic [7:0] REG_STATUS        = 8'h02;
  localparam logic [7:0] REG_RESULT        = 8'h03;
  localparam logic [7:0] REG_TIMING        = 8'h04;
  localparam logic [7:0] REG_SERVICE       = 8'h05;
  localparam logic [7:0] REG_DEC_STEPS     = 8'h06;
  localparam logic [7:0] REG_DEC_CYCLES    = 8'h07;
  localparam logic [7:0] REG_TABLE_INDEX   = 8'h08;
  localparam logic [7:0] REG_TABLE_LOW     = 8'h09;
  localparam logic [7:0] REG_TABLE_HIGH    = 8'h0A;
  localparam logic [7:0] REG_ECC_DOUBLE    = 8'h0B;
  localparam logic [7:0] REG_ECC_CORRECTED = 8'h0C;
  localparam logic [7:0] REG_ECC_INJECT    = 8'h0D;

  localparam logic [31:0] ID_VALUE = 32'h4452_4D01;

  localparam int STATE_CAPTURE = 2;

  localparam int EVENT_BLOCK_DONE = 1;
  localparam int EVENT_SCAN_DONE = 2;
  localparam int EVENT_ECC_ERROR = 3;

  localparam int RAW_SAMPLES = 4096;
  localparam int SYMBOL_SAMPLES = 1024;

  // Symbol and useful lengths of modes A to D
  localparam int SYMBOL_LENGTH[4] = '{1280, 1280, 960, 800};
  localparam int USEFUL_LENGTH[4] = '{1152, 1024, 704, 448};

  typedef struct {
    logic [31:0] word0;
    logic [31:0] word1;
    int          kind;
    realtime     time_ns;
  } event_t;

  longint expected[string];
  int errors;

  // Record a failed check
  function automatic void fail(string message);
    errors++;
    $display("[%0.0f ns] FAIL %s", $realtime, message);
  endfunction

  // Read a case's expect.txt into the expected table
  function automatic void load_expect(string name);
    int fd;
    int count;
    string key;
    longint value;
    fd = $fopen({"tests/cases/", name, "/expect.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open expect.txt of ", name});
      return;
    end
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%s %d\n", key, value);
      if (count == 2) expected[{name, ".", key}] = value;
    end
    $fclose(fd);
  endfunction

  function automatic longint expect_value(string name, string key);
    if (!expected.exists({name, ".", key})) begin
      fail({"no expected value ", key, " for case ", name});
      return 0;
    end
    return expected[{name, ".", key}];
  endfunction

  // Mixer word -round((angle / 2^16 + offset) 2^24 / Tu), halves rounded up
  function automatic int mixer_word(int angle, int offset, int useful);
    longint numerator;
    longint quotient;
    numerator = 512 * (65536 * longint'(offset) + angle) + useful;
    quotient = numerator / (2 * useful);
    if (quotient * 2 * useful > numerator) quotient--;
    return -int'(quotient);
  endfunction

  function automatic int circular_difference(int value, int reference, int modulus);
    int difference;
    difference = (value - reference) % modulus;
    if (difference < 0) difference += modulus;
    if (difference > modulus / 2) difference -= modulus;
    return difference;
  endfunction

endpackage
