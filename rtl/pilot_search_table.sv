// Pilot and occupancy constants

module pilot_search_table
  import drm_scanner_pkg::*;
(
  input  logic [1:0]        mode,
  input  logic [1:0]        pilot,
  input  logic [2:0]        candidate,
  output logic signed [9:0] pilot_carrier,
  output logic signed [9:0] comb_spacing,
  output logic signed [9:0] narrow_first,
  output logic [9:0]        narrow_count,
  output logic signed [9:0] outer_first,
  output logic [9:0]        outer_count,
  output logic [2:0]        outer_occupancy,
  output logic              last_candidate,
  output logic [2:0]        fallback_occupancy
);

  // Frequency pilots
  always_comb begin
    case (mode)
      MODE_A:  pilot_carrier = (pilot == 2'd0) ? 10'sd18 : (pilot == 2'd1) ? 10'sd54 : 10'sd72;
      MODE_B:  pilot_carrier = (pilot == 2'd0) ? 10'sd16 : (pilot == 2'd1) ? 10'sd48 : 10'sd64;
      MODE_C:  pilot_carrier = (pilot == 2'd0) ? 10'sd11 : (pilot == 2'd1) ? 10'sd33 : 10'sd44;
      default: pilot_carrier = (pilot == 2'd0) ? 10'sd7 : (pilot == 2'd1) ? 10'sd21 : 10'sd28;
    endcase
  end

  // Gain-reference spacing within one symbol
  always_comb begin
    case (mode)
      MODE_A:  comb_spacing = 10'sd20;
      MODE_B:  comb_spacing = 10'sd6;
      MODE_C:  comb_spacing = 10'sd4;
      default: comb_spacing = 10'sd3;
    endcase
  end

  // Narrowest range, the reference of every test
  always_comb begin
    case (mode)
      MODE_A: begin
        narrow_first = 10'sd2;
        narrow_count = 10'd101;
        fallback_occupancy = 3'd0;
      end
      MODE_B: begin
        narrow_first = 10'sd1;
        narrow_count = 10'd91;
        fallback_occupancy = 3'd0;
      end
      MODE_C: begin
        narrow_first = -10'sd69;
        narrow_count = 10'd139;
        fallback_occupancy = 3'd3;
      end
      default: begin
        narrow_first = -10'sd44;
        narrow_count = 10'd89;
        fallback_occupancy = 3'd3;
      end
    endcase
  end

  // Outer carriers of each wider occupancy, widest first
  always_comb begin
    outer_first = '0;
    outer_count = 10'd1;
    outer_occupancy = 3'd5;
    last_candidate = 1'b1;
    case (mode)
      MODE_A: begin
        last_candidate = (candidate == 3'd4);
        case (candidate)
          3'd0: begin outer_first = 10'sd315;  outer_count = 10'd36;  outer_occupancy = 3'd5; end
          3'd1: begin outer_first = 10'sd115;  outer_count = 10'd200; outer_occupancy = 3'd4; end
          3'd2: begin outer_first = -10'sd114; outer_count = 10'd12;  outer_occupancy = 3'd3; end
          3'd3: begin outer_first = -10'sd102; outer_count = 10'd104; outer_occupancy = 3'd2; end
          default: begin outer_first = 10'sd103; outer_count = 10'd12; outer_occupancy = 3'd1; end
        endcase
      end
      MODE_B: begin
        last_candidate = (candidate == 3'd4);
        case (candidate)
          3'd0: begin outer_first = 10'sd280;  outer_count = 10'd32;  outer_occupancy = 3'd5; end
          3'd1: begin outer_first = 10'sd104;  outer_count = 10'd176; outer_occupancy = 3'd4; end
          3'd2: begin outer_first = -10'sd103; outer_count = 10'd12;  outer_occupancy = 3'd3; end
          3'd3: begin outer_first = -10'sd91;  outer_count = 10'd92;  outer_occupancy = 3'd2; end
          default: begin outer_first = 10'sd92; outer_count = 10'd12; outer_occupancy = 3'd1; end
        endcase
      end
      MODE_C: begin
        outer_first = 10'sd70;
        outer_count = 10'd144;
      end
      default: begin
        outer_first = 10'sd45;
        outer_count = 10'd91;
      end
    endcase
  end

endmodule
