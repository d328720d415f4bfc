// Equalizer shared multiplier

module equalizer_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [2:0]         issue_tag,
  input  logic signed [15:0] issue_a,
  input  logic signed [15:0] issue_b,
  output logic [2:0]         product_tag,
  output logic signed [31:0] product
);

  logic [2:0]         operand_tag;
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic [2:0]         partial_tag;
  logic signed [24:0] partial_low;
  logic signed [23:0] partial_high;

  // Register the operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_tag <= '0;
      partial_tag <= '0;
      product_tag <= '0;
    end else begin
      operand_tag <= issue_tag;
      partial_tag <= operand_tag;
      product_tag <= partial_tag;
    end
  end

  always_ff @(posedge clk) begin
    operand_a <= issue_a;
    operand_b <= issue_b;
  end

  // Form two 16x8 partial products to keep each stage short
  always_ff @(posedge clk) begin
    partial_low <= operand_a * $signed({1'b0, operand_b[7:0]});
    partial_high <= operand_a * $signed(operand_b[15:8]);
  end

  // Add the partial products
  always_ff @(posedge clk) begin
    product <= (32'(partial_high) <<< 8) + 32'(partial_low);
  end

endmodule
