// FFT butterfly addresses

module fft_address (
  input  logic [3:0] stage,
  input  logic [8:0] index,
  output logic [9:0] upper_addr,
  output logic [9:0] lower_addr,
  output logic [8:0] twiddle
);

  logic [9:0] span;
  logic [9:0] low_mask;
  logic [9:0] wide_index;

  assign span = 10'd1 << stage;
  assign low_mask = span - 10'd1;
  assign wide_index = {1'b0, index};

  // Insert a zero at bit position stage
  assign upper_addr = (wide_index & low_mask) | ((wide_index & ~low_mask) << 1);
  assign lower_addr = upper_addr | span;

  // Keep the low stage bits of the index as the top twiddle bits
  assign twiddle = 9'(index << (4'd9 - stage));

endmodule
