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

  // Sign handling of the radix-4 partial products: each 14-bit row enters with its sign bit
  // inverted, and this constant takes off 2^13 at every row offset of two products
  localparam logic [26:0] SIGN_OFFSET = 27'(-2 * 8192 * 5461);

  logic               power_operands;
  logic               power_sums;
  logic signed [12:0] multiplicand [4];
  logic signed [12:0] multiplier [4];
  logic signed [26:0] sum_first;
  logic signed [26:0] sum_second;
  logic [3:0]         negate;

  // Route and register the operands: a conj(b) as re and im, or |a|^2 and |b|^2
  always_ff @(posedge clk) begin
    power_operands  <= power;
    power_sums      <= power_operands;
    multiplicand[0] <= a_re;
    multiplier[0]   <= power ? a_re : b_re;
    multiplicand[1] <= a_im;
    multiplier[1]   <= power ? a_im : b_im;
    multiplicand[2] <= power ? b_re : a_im;
    multiplier[2]   <= b_re;
    multiplicand[3] <= power ? b_im : a_re;
    multiplier[3]   <= b_im;
    negate          <= {!power, 3'b000};
  end

  // Form the Booth rows of every product. A product is negated by inverting its digit signs.
  logic [26:0] row [4][8];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [14:0] digits;
      digits = {multiplier[p][12], multiplier[p], 1'b0};
      row[p][7] = '0;
      for (int i = 0; i < 7; i++) begin
        logic        one;
        logic        two;
        logic        minus;
        logic [13:0] partial;
        one   = digits[2*i+1] ^ digits[2*i];
        two   = (digits[2*i+2] && !digits[2*i+1] && !digits[2*i])
             || (!digits[2*i+2] && digits[2*i+1] && digits[2*i]);
        minus = digits[2*i+2] ^ negate[p];
        if (one) begin
          partial = {multiplicand[p][12], multiplicand[p]};
        end else if (two) begin
          partial = {multiplicand[p], 1'b0};
        end else begin
          partial = '0;
        end
        partial = partial ^ {14{minus}};
        row[p][i] = 27'({!partial[13], partial[12:0]}) << (2 * i);
        row[p][7][2*i] = minus;
      end
    end
  end

  // Add the rows of each product, with the rounding constant of the later shift in the first
  // product of each pair
  logic [26:0] rounding;
  logic [26:0] product [4];

  assign rounding = SIGN_OFFSET + (power_operands ? 27'd16 : 27'd8);

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      product[p] <= row[p][0] + row[p][1] + row[p][2] + row[p][3] + row[p][4] + row[p][5] + row[p][6]
                  + row[p][7] + (p % 2 == 0 ? rounding : 27'd0);
    end
  end

  assign sum_first = signed'(product[0] + product[1]);
  assign sum_second = signed'(product[2] + product[3]);

  // Drop the low bits. Round each square on its own, so that a term added to a running sum
  // is removed exactly when it leaves the window.
  always_ff @(posedge clk) begin
    if (power_sums) begin
      lane_re <= 22'(sum_first >>> 5) - 22'(sum_second >>> 5);
    end else begin
      lane_re <= 22'(sum_first >>> 4);
    end
    lane_im <= 22'(sum_second >>> 4);
  end

endmodule
