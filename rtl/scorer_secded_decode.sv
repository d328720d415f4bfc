// Table word SEC-DED decoder

module scorer_secded_decode (
  input  logic [47:0] code,
  output logic [40:0] data,
  output logic        single,
  output logic        double
);

  // Hamming position of each data bit, as in the encoder
  function automatic logic [40:0][5:0] positions();
    logic [40:0][5:0] result;
    int index;
    index = 0;
    for (int candidate = 3; candidate < 48; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        result[index] = 6'(candidate);
        index++;
      end
    end
    return result;
  endfunction

  localparam logic [40:0][5:0] POSITION = positions();

  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] recoded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  syndrome;
  logic        parity_error;
  logic        position_valid;

  scorer_secded_encode u_check (
    .data (code[40:0]),
    .code (recoded)
  );

  assign syndrome     = recoded[46:41] ^ code[46:41];
  assign parity_error = ^code;

  // Syndromes above 47 name no bit of the word, so they can only come from three or more flips
  assign position_valid = syndrome <= 6'd47;

  assign single = parity_error && position_valid;
  assign double = (!parity_error && syndrome != 6'd0) || (parity_error && !position_valid);

  // Correct the data bit that the syndrome names
  always_comb begin
    for (int i = 0; i < 41; i++) begin
      data[i] = code[i] ^ (parity_error && syndrome == POSITION[i]);
    end
  end

endmodule
