// Equalizer carrier range table

module equalizer_range
  import drm_scanner_pkg::*;
(
  input  logic [1:0] mode,
  input  logic [2:0] occupancy,
  output logic [9:0] range_low,       // lowest carrier, signed, always a pilot position
  output logic [7:0] last_entry,      // gain_ram entry of the highest carrier
  output logic [2:0] low_position,    // pattern position of entry 0
  output logic [2:0] period,          // pattern period in symbols
  output logic [1:0] spacing_log2,    // carriers between pilot positions, log2
  output logic [4:0] stride,          // carriers between gain references of one symbol
  output logic [6:0] pilot_first,
  output logic [6:0] pilot_second,
  output logic [6:0] pilot_third
);

  logic wide;

  // Map other occupancy codes of modes C and D to the nearer of 3 and 5
  assign wide = (occupancy >= 3'd4);

  always_comb begin
    range_low = '0;
    last_entry = '0;
    low_position = '0;
    period = 3'd3;
    spacing_log2 = 2'd0;
    stride = 5'd3;
    pilot_first = 7'd7;
    pilot_second = 7'd21;
    pilot_third = 7'd28;

    case (mode)
      MODE_A: begin
        period = 3'd5;
        spacing_log2 = 2'd2;
        stride = 5'd20;
        pilot_first = 7'd18;
        pilot_second = 7'd54;
        pilot_third = 7'd72;
        case (occupancy)
          3'd0: begin range_low = 10'sd2;    last_entry = 8'd25;  low_position = 3'd0; end
          3'd1: begin range_low = 10'sd2;    last_entry = 8'd28;  low_position = 3'd0; end
          3'd2: begin range_low = -10'sd102; last_entry = 8'd51;  low_position = 3'd4; end
          3'd3: begin range_low = -10'sd114; last_entry = 8'd57;  low_position = 3'd1; end
          3'd4: begin range_low = -10'sd98;  last_entry = 8'd103; low_position = 3'd0; end
          default: begin range_low = -10'sd110; last_entry = 8'd115; low_position = 3'd2; end
        endcase
      end

      MODE_B: begin
        period = 3'd3;
        spacing_log2 = 2'd1;
        stride = 5'd6;
        pilot_first = 7'd16;
        pilot_second = 7'd48;
        pilot_third = 7'd64;
        case (occupancy)
          3'd0: begin range_low = 10'sd1;    last_entry = 8'd45;  low_position = 3'd0; end
          3'd1: begin range_low = 10'sd1;    last_entry = 8'd51;  low_position = 3'd0; end
          3'd2: begin range_low = -10'sd91;  last_entry = 8'd91;  low_position = 3'd2; end
          3'd3: begin range_low = -10'sd103; last_entry = 8'd103; low_position = 3'd2; end
          3'd4: begin range_low = -10'sd87;  last_entry = 8'd183; low_position = 3'd1; end
          default: begin range_low = -10'sd99; last_entry = 8'd205; low_position = 3'd1; end
        endcase
      end

      MODE_C: begin
        period = 3'd2;
        spacing_log2 = 2'd1;
        stride = 5'd4;
        pilot_first = 7'd11;
        pilot_second = 7'd33;
        pilot_third = 7'd44;
        if (wide) begin
          range_low = -10'sd67;
          last_entry = 8'd140;
          low_position = 3'd0;
        end else begin
          range_low = -10'sd69;
          last_entry = 8'd69;
          low_position = 3'd1;
        end
      end

      default: begin
        if (wide) begin
          range_low = -10'sd43;
          last_entry = 8'd178;
          low_position = 3'd1;
        end else begin
          range_low = -10'sd44;
          last_entry = 8'd88;
          low_position = 3'd0;
        end
      end
    endcase
  end

endmodule
