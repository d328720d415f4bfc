// Serial scaled comparison

module pilot_search_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [39:0] left_value,
  input  logic [9:0]  left_scale,
  input  logic [39:0] right_value,
  input  logic [9:0]  right_scale,
  output logic        done,
  output logic        greater,
  output logic        not_less
);

  // Both products are below 2^50
  localparam int PRODUCT_BITS = 50;

  logic       busy;
  logic [5:0] bit_index;
  logic       less;

  // Stream both values in, lowest bit first
  logic left_bit;
  logic right_bit;

  assign left_bit = (bit_index < 6'd40) && left_value[bit_index];
  assign right_bit = (bit_index < 6'd40) && right_value[bit_index];

  // Multiply each stream by its scale, one product bit per cycle
  logic [9:0]  left_partial;
  logic [9:0]  right_partial;
  logic [10:0] left_sum;
  logic [10:0] right_sum;

  assign left_sum = {1'b0, left_partial} + (left_bit ? {1'b0, left_scale} : 11'd0);
  assign right_sum = {1'b0, right_partial} + (right_bit ? {1'b0, right_scale} : 11'd0);

  // Let the highest differing product bit decide
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      bit_index <= '0;
      left_partial <= '0;
      right_partial <= '0;
      greater <= 1'b0;
      less <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        bit_index <= '0;
        left_partial <= '0;
        right_partial <= '0;
        greater <= 1'b0;
        less <= 1'b0;
      end else if (busy) begin
        bit_index <= bit_index + 6'd1;
        left_partial <= left_sum[10:1];
        right_partial <= right_sum[10:1];
        if (left_sum[0] != right_sum[0]) begin
          greater <= left_sum[0];
          less <= right_sum[0];
        end
        if (bit_index == 6'(PRODUCT_BITS - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign not_less = !less;

endmodule
