// Deinterleaver address of a coded bit

module demapper_address (
  input  logic       sdc_block,
  input  logic [7:0] coded_bit,
  output logic [9:0] address,
  output logic       output_select
);

  logic [4:0] puncture_period;
  logic [2:0] puncture_offset;
  logic [6:0] step;

  // Divide by five as (x * 205) >> 10, which is exact for the 130 FAC bits
  assign puncture_period = 5'((16'(coded_bit) * 16'd205) >> 10);
  assign puncture_offset = 3'(coded_bit - 8'(puncture_period) * 8'd5);

  // Map the coded bit through the puncturing of its block
  always_comb begin
    if (sdc_block) begin
      step = coded_bit[7:1];
      output_select = coded_bit[0];
    end else begin
      step = 7'(puncture_period) * 7'd3;
      output_select = (puncture_offset == 3'd1) || (puncture_offset == 3'd4);
      case (puncture_offset)
        3'd2: step = step + 7'd1;
        3'd3: step = step + 7'd2;
        3'd4: step = step + 7'd2;
        default: begin
        end
      endcase
    end
  end

  assign address = {2'b00, sdc_block, step};

endmodule
