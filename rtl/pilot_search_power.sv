// Serial bin power

module pilot_search_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        bin_valid,
  input  logic [31:0] bin_data,
  output logic        busy,
  output logic        power_valid,
  output logic [31:0] power
);

  logic        quadrature_phase;
  logic        finishing;
  logic [3:0]  bit_count;
  logic [15:0] multiplicand;
  logic [15:0] quadrature_magnitude;
  logic [31:0] product;
  logic [31:0] in_phase_square;
  logic [16:0] partial_sum;

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  // Add the multiplicand under the low product bit, then shift right
  assign partial_sum = {1'b0, product[31:16]} + (product[0] ? {1'b0, multiplicand} : 17'd0);

  // Square I, then Q, one multiplier bit per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      quadrature_phase <= 1'b0;
      finishing <= 1'b0;
      bit_count <= '0;
      power_valid <= 1'b0;
    end else begin
      power_valid <= 1'b0;
      finishing <= 1'b0;
      if (flush) begin
        busy <= 1'b0;
      end else if (bin_valid) begin
        busy <= 1'b1;
        quadrature_phase <= 1'b0;
        bit_count <= '0;
      end else if (finishing) begin
        busy <= 1'b0;
        power_valid <= 1'b1;
      end else if (busy) begin
        bit_count <= bit_count + 4'd1;
        if (bit_count == 4'd15) begin
          quadrature_phase <= 1'b1;
          finishing <= quadrature_phase;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      multiplicand <= magnitude(bin_data[31:16]);
      product <= {16'd0, magnitude(bin_data[31:16])};
      quadrature_magnitude <= magnitude(bin_data[15:0]);
    end else if (busy && !finishing && bit_count == 4'd15 && !quadrature_phase) begin
      in_phase_square <= {partial_sum, product[15:1]};
      multiplicand <= quadrature_magnitude;
      product <= {16'd0, quadrature_magnitude};
    end else if (busy && !finishing) begin
      product <= {partial_sum, product[15:1]};
    end
    if (finishing) begin
      power <= in_phase_square + product;
    end
  end

endmodule
