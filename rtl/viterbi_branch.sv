// Branch metrics

module viterbi_branch (
  input  logic            clk,
  input  logic            load,
  input  logic            swap,
  input  logic [15:0]     word,
  output logic [7:0][4:0] branch
);

  logic [3:0][2:0] cost_zero;
  logic [3:0][2:0] cost_one;
  logic [7:0][4:0] branch_next;

  // Split the word into per-output costs
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      cost_zero[b] = word[4*b+3] ? word[4*b +: 3] : 3'd0;
      cost_one[b] = word[4*b+3] ? ~word[4*b +: 3] : 3'd0;
    end
  end

  // Sum the costs per expected pattern {b2, b1, b0}, where b3 repeats b0
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      branch_next[p] = 5'(p[0] ? cost_one[0] : cost_zero[0])
                     + 5'(p[1] ? cost_one[1] : cost_zero[1])
                     + 5'(p[2] ? cost_one[2] : cost_zero[2])
                     + 5'(p[0] ? cost_one[3] : cost_zero[3]);
    end
  end

  // Register the metrics, or swap complementary patterns for the second half of a step
  always_ff @(posedge clk) begin
    if (load) begin
      branch <= branch_next;
    end else if (swap) begin
      for (int p = 0; p < 8; p++) begin
        branch[p] <= branch[7-p];
      end
    end
  end

endmodule
