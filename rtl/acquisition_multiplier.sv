// Shared complex multiplier

module acquisition_multiplier (
  input  logic               clk,
  input  logic               power,
  input  logic signed [12:0] a_re,
  input  logic signed [12:0] a_im,
  input  logic signed [12:0] b_re,
  input  logic signed [12:0] b_im,
  output logic signed [21:0] lane_re,
  output logic signed [21:0] lane_im
);

  logic signed [12:0] x [4];
  logic signed [12:0] y [4];
  logic signed [25:0] product [4];
  logic signed [26:0] sum_first;
  logic signed [26:0] sum_second;
  logic [2:0]         power_stage;

  // Route the operands: a conj(b), or the four squares of a and b
  always_ff @(posedge clk) begin
    x[0] <= a_re;
    y[0] <= power ? a_re : b_re;
    x[1] <= a_im;
    y[1] <= power ? a_im : b_im;
    x[2] <= power ? b_re : a_im;
    y[2] <= b_re;
    x[3] <= power ? b_im : a_re;
    y[3] <= b_im;
  end

  // Multiply
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      product[i] <= x[i] * y[i];
    end
  end

  // Add pairs with the rounding constant of the later shift
  always_ff @(posedge clk) begin
    if (power_stage[1]) begin
      sum_first  <= 27'(product[0]) + 27'(product[1]) + 27'sd16;
      sum_second <= 27'(product[2]) + 27'(product[3]) + 27'sd16;
    end else begin
      sum_first  <= 27'(product[0]) + 27'(product[1]) + 27'sd8;
      sum_second <= 27'(product[2]) - 27'(product[3]) + 27'sd8;
    end
  end

  // Drop the low bits. Round each square on its own, so that a term added to a running sum
  // is removed exactly when it leaves the window.
  always_ff @(posedge clk) begin
    if (power_stage[2]) begin
      lane_re <= 22'(sum_first >>> 5) - 22'(sum_second >>> 5);
    end else begin
      lane_re <= 22'(sum_first >>> 4);
    end
    lane_im <= 22'(sum_second >>> 4);
  end

  always_ff @(posedge clk) begin
    power_stage <= {power_stage[1:0], power};
  end

endmodule
