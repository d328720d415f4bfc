// FFT butterfly datapath

module fft_butterfly (
  input  logic        clk,
  input  logic [1:0]  slot,
  input  logic [8:0]  issue_twiddle,
  input  logic [31:0] ram_rdata,
  output logic [31:0] upper_result,
  output logic [31:0] lower_result
);

  logic signed [15:0] upper_re_early;
  logic signed [15:0] upper_im_early;
  logic signed [15:0] upper_re;
  logic signed [15:0] upper_im;
  logic signed [15:0] lower_re;
  logic signed [15:0] lower_im;
  logic [8:0]         twiddle_held;
  logic               cos_negative;

  // Capture the operand pair
  always_ff @(posedge clk) begin
    if (slot == 2'd2) begin
      upper_re_early <= ram_rdata[31:16];
      upper_im_early <= ram_rdata[15:0];
      upper_re <= upper_re_early;
      upper_im <= upper_im_early;
    end
    if (slot == 2'd3) begin
      lower_re <= ram_rdata[31:16];
      lower_im <= ram_rdata[15:0];
      twiddle_held <= issue_twiddle;
      cos_negative <= twiddle_held[8];
    end
  end

  // Index the cos or sin magnitude two cycles ahead of its product
  logic [8:0]  table_twiddle;
  logic [8:0]  cos_index;
  logic [8:0]  sin_index;
  logic [8:0]  table_index;
  logic [15:0] twiddle_magnitude;

  assign table_twiddle = slot[1] ? issue_twiddle : twiddle_held;
  assign cos_index = table_twiddle[8] ? 9'(10'd512 - 10'(table_twiddle)) : table_twiddle;
  assign sin_index = table_twiddle[8] ? table_twiddle - 9'd256 : 9'(10'd256 - 10'(table_twiddle));

  always_ff @(posedge clk) begin
    table_index <= slot[0] ? sin_index : cos_index;
  end

  fft_twiddle u_twiddle (
    .clk       (clk),
    .index     (table_index),
    .magnitude (twiddle_magnitude)
  );

  // Select the data factor a cycle ahead
  logic signed [15:0] factor;

  always_ff @(posedge clk) begin
    case (slot)
      2'd3: factor <= ram_rdata[31:16];
      2'd2: factor <= lower_re;
      default: factor <= lower_im;
    endcase
  end

  // Multiply in two halves of the twiddle to split the carry chains
  logic signed [24:0] partial_low;
  logic signed [24:0] partial_high;
  logic signed [32:0] product;

  always_ff @(posedge clk) begin
    partial_low <= factor * $signed({1'b0, twiddle_magnitude[7:0]});
    partial_high <= factor * $signed({1'b0, twiddle_magnitude[15:8]});
    product <= 33'(partial_high) * 33'sd256 + 33'(partial_low);
  end

  // Accumulate the real part, then the imaginary part
  logic signed [32:0] real_part;
  logic signed [32:0] imag_part;

  always_ff @(posedge clk) begin
    case (slot)
      2'd2: real_part <= twiddle_held[8] ? -product : product;
      2'd3: real_part <= real_part + product;
      2'd0: imag_part <= cos_negative ? -product : product;
      2'd1: imag_part <= imag_part - product;
    endcase
  end

  // Round halves to even, because rounding them up biases bin 0 by 2.5 LSB after ten stages.
  function automatic logic [15:0] halve(input logic signed [15:0] base, input logic signed [32:0] term);
    logic signed [34:0] total;
    logic signed [18:0] scaled;
    total = {{4{base[15]}}, base, 15'd0} + 35'(term);
    scaled = 19'((total + 35'sd32768) >>> 16);
    if (total[15:0] == 16'h8000) begin
      scaled[0] = 1'b0;
    end
    if (scaled > 19'sd32767) begin
      return 16'h7fff;
    end else if (scaled < -19'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (slot == 2'd2) begin
      upper_result <= {halve(upper_re, real_part), halve(upper_im, imag_part)};
      lower_result <= {halve(upper_re, -real_part), halve(upper_im, -imag_part)};
    end
  end

endmodule
