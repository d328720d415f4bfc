// Vectoring CORDIC

module acquisition_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [17:0] x_in,
  input  logic signed [17:0] y_in,
  output logic               done,
  output logic [15:0]        angle
);

  logic               rotating;
  logic [3:0]         count;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [19:0]        z;
  logic [19:0]        arctangent;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;

  // Angles atan(2^-i) with a full turn as 2^20
  always_comb begin
    case (count)
      4'd0:  arctangent = 20'd131072;
      4'd1:  arctangent = 20'd77376;
      4'd2:  arctangent = 20'd40884;
      4'd3:  arctangent = 20'd20753;
      4'd4:  arctangent = 20'd10417;
      4'd5:  arctangent = 20'd5213;
      4'd6:  arctangent = 20'd2607;
      4'd7:  arctangent = 20'd1304;
      4'd8:  arctangent = 20'd652;
      4'd9:  arctangent = 20'd326;
      4'd10: arctangent = 20'd163;
      4'd11: arctangent = 20'd81;
      4'd12: arctangent = 20'd41;
      4'd13: arctangent = 20'd20;
      4'd14: arctangent = 20'd10;
      default: arctangent = 20'd5;
    endcase
  end

  assign x_shifted = x >>> count;
  assign y_shifted = y >>> count;

  // Run sixteen rotations after a start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotating <= 1'b0;
      count    <= 4'd0;
      done     <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        rotating <= 1'b1;
        count    <= 4'd0;
      end else if (rotating) begin
        count <= count + 4'd1;
        if (count == 4'd15) begin
          rotating <= 1'b0;
          done     <= 1'b1;
        end
      end
    end
  end

  // Fold into the right half-plane, with two bits of growth for the CORDIC gain, then rotate
  // onto the x axis
  always_ff @(posedge clk) begin
    if (start) begin
      if (x_in < 0) begin
        x <= -20'(x_in);
        y <= -20'(y_in);
        z <= 20'h80000;
      end else begin
        x <= 20'(x_in);
        y <= 20'(y_in);
        z <= 20'd0;
      end
    end else if (rotating) begin
      if (y < 0) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - arctangent;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + arctangent;
      end
    end
  end

  assign angle = z[19:4] + {15'd0, z[3]};

endmodule
