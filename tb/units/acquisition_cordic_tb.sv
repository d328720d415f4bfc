// CORDIC angle testbench

`timescale 1ns / 1ps

module acquisition_cordic_tb;

  localparam int  INPUTS = 4096;
  localparam real PI = 3.14159265358979;

  // Sixteen rotations on 20-bit words and a 20-bit angle table stay within about 1.6 LSB of the ideal angle
  localparam real TOLERANCE = 2.0;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic signed [17:0] x_in = '0;
  logic signed [17:0] y_in = '0;
  logic               done;
  logic [15:0]        angle;

  int  errors = 0;
  int  seed = 1;
  real worst = 0.0;
  real square_sum = 0.0;

  always #5 clk = !clk;

  acquisition_cordic dut (
    .clk   (clk),
    .rst_n (rst_n),
    .start (start),
    .x_in  (x_in),
    .y_in  (y_in),
    .done  (done),
    .angle (angle)
  );

  // Ideal angle in LSB, 32,768 for pi
  function automatic real ideal_angle(int x, int y);
    return $atan2(real'(y), real'(x)) / PI * 32768.0;
  endfunction

  // Angle error wrapped to half a turn
  function automatic real angle_error(logic [15:0] value, int x, int y);
    real difference;
    difference = real'($signed(value)) - ideal_angle(x, y);
    if (difference > 32768.0) difference -= 65536.0;
    if (difference < -32768.0) difference += 65536.0;
    return difference;
  endfunction

  task automatic measure(int x, int y);
    real error;
    @(negedge clk);
    x_in = 18'(x);
    y_in = 18'(y);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    for (int cycle = 0; cycle < 40 && !done; cycle++) @(negedge clk);
    if (!done) begin
      errors++;
      $display("acquisition_cordic_tb: ERROR no done for (%0d, %0d)", x, y);
      return;
    end
    error = angle_error(angle, x, y);
    square_sum += error * error;
    if ((error < 0.0 ? -error : error) > worst) worst = (error < 0.0 ? -error : error);
    if (error > TOLERANCE || error < -TOLERANCE) begin
      if (errors < 10)
        $display("acquisition_cordic_tb: ERROR (%0d, %0d) gives %0d, ideal %0.2f", x, y, $signed(angle),
                 ideal_angle(x, y));
      errors++;
    end
  endtask

  initial begin
    int  x;
    int  y;
    real phase;
    real magnitude;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Axes and diagonals
    $display("acquisition_cordic_tb: axes and diagonals");
    measure(65536, 0);
    measure(-65536, 0);
    measure(0, 65536);
    measure(0, -65536);
    measure(70000, 70000);
    measure(-70000, 70000);
    measure(-70000, -70000);
    measure(70000, -70000);

    // Random inputs as the acquisition normalizes them, largest part 2^15 to 2^17
    $display("acquisition_cordic_tb: %0d random inputs", INPUTS);
    for (int index = 0; index < INPUTS; index++) begin
      do begin
        phase = (real'($urandom) / 4294967296.0 * 2.0 - 1.0) * PI;
        magnitude = 32768.0 + real'($urandom) / 4294967296.0 * 98303.0;
        x = int'($rtoi(magnitude * $cos(phase) + (magnitude * $cos(phase) < 0.0 ? -0.5 : 0.5)));
        y = int'($rtoi(magnitude * $sin(phase) + (magnitude * $sin(phase) < 0.0 ? -0.5 : 0.5)));
      end while ((x < 0 ? -x : x) < 32768 && (y < 0 ? -y : y) < 32768 || (x < 0 ? -x : x) > 131071 ||
                 (y < 0 ? -y : y) > 131071);
      measure(x, y);
    end

    $display("acquisition_cordic_tb: worst error %0.2f LSB, RMS %0.2f LSB, limit %0.1f", worst,
             $sqrt(square_sum / real'(INPUTS + 8)), TOLERANCE);
    if (errors == 0) begin
      $display("acquisition_cordic_tb: PASS");
    end else begin
      $fatal(1, "acquisition_cordic_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
