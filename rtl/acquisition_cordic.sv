// Vectoring CORDIC

module acquisition_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [29:0] x_in,
  input  logic signed [29:0] y_in,
  output logic               done,
  output logic [15:0]        angle
);

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    ROTATE
  } state_t;

  state_t             state;
  logic [4:0]         count;
  logic signed [29:0] x_wide;
  logic signed [29:0] y_wide;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [19:0]        z;
  logic [19:0]        arctangent;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic               headroom;
  logic signed [19:0] x_start;
  logic signed [19:0] y_start;

  // Angles atan(2^-i) with a full turn as 2^20
  always_comb begin
    case (count[3:0])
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

  assign x_shifted = x >>> count[3:0];
  assign y_shifted = y >>> count[3:0];

  // Both words still have three equal top bits
  assign headroom = (x_wide[29:27] == 3'b000 || x_wide[29:27] == 3'b111)
                 && (y_wide[29:27] == 3'b000 || y_wide[29:27] == 3'b111);

  // Keep the top 18 bits, with two bits of growth for the CORDIC gain
  assign x_start = {{2{x_wide[29]}}, x_wide[29:12]};
  assign y_start = {{2{y_wide[29]}}, y_wide[29:12]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 5'd0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          count <= 5'd0;
          if (start) begin
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          count <= count + 5'd1;
          if (!headroom || count == 5'd28) begin
            count <= 5'd0;
            state <= ROTATE;
          end
        end
        default: begin
          count <= count + 5'd1;
          if (count == 5'd16) begin
            done  <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Normalize, fold into the right half-plane, then rotate onto the x axis
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        x_wide <= x_in;
        y_wide <= y_in;
      end
      NORMALIZE: begin
        if (headroom && count != 5'd28) begin
          x_wide <= x_wide <<< 1;
          y_wide <= y_wide <<< 1;
        end else if (x_start < 0) begin
          x <= -x_start;
          y <= -y_start;
          z <= 20'h80000;
        end else begin
          x <= x_start;
          y <= y_start;
          z <= 20'd0;
        end
      end
      default: begin
        if (count != 5'd16) begin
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
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= 16'd0;
    end else if (state == ROTATE && count == 5'd16) begin
      angle <= z[19:4] + {15'd0, z[3]};
    end
  end

endmodule
