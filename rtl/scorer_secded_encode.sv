// Table word SEC-DED encoder

module scorer_secded_encode (
  input  logic [40:0] data,
  output logic [47:0] code
);

  // Codeword layout: [40:0] data, [46:41] Hamming check bits 0 to 5, [47] overall parity.
  // Data bit i takes the i-th Hamming position that is not a power of two (3, 5, 6, 7, 9, ..., 47),
  // and check bit j covers every data bit whose position has bit j set.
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

  logic [5:0] check;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      check[j] = 1'b0;
      for (int i = 0; i < 41; i++) begin
        if (POSITION[i][j]) begin
          check[j] = check[j] ^ data[i];
        end
      end
    end
  end

  assign code = {^{check, data}, check, data};

endmodule
