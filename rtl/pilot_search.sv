// Pilot search unit

module pilot_search
  import drm_scanner_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  mode,
  output logic        bin_rd_en,
  output logic [9:0]  bin_rd_addr,
  input  logic [31:0] bin_rd_data,
  output logic        done,
  output logic        found,
  output logic [9:0]  int_offset,
  output logic [2:0]  occupancy
);

  localparam int MAX_OFFSET = 32;
  localparam int PILOT_READS = 9 * (2 * MAX_OFFSET + 1);

  // Four times the mean carrier power, scaled to a sum over three pilots
  localparam logic [9:0] FOUND_SCALE = 10'd4;

  typedef enum logic [2:0] {
    IDLE,
    PILOTS,
    PILOT_SUM,
    NARROW,
    FOUND_TEST,
    OUTER,
    OUTER_TEST
  } state_t;

  state_t state;

  logic [1:0]        mode_held;
  logic [2:0]        candidate;
  logic [1:0]        issue_pilot;
  logic [1:0]        issue_tap;
  logic signed [6:0] issue_offset;
  logic [9:0]        issue_count;
  logic [9:0]        result_count;
  logic [1:0]        result_pilot;
  logic [1:0]        result_tap;
  logic signed [6:0] result_offset;
  logic [1:0]        read_pending;

  // Mode constants
  logic signed [9:0] pilot_carrier;
  logic signed [9:0] comb_spacing;
  logic signed [9:0] narrow_first;
  logic [9:0]        narrow_count;
  logic signed [9:0] outer_first;
  logic [9:0]        outer_count;
  logic [2:0]        outer_occupancy;
  logic              last_candidate;
  logic [2:0]        fallback_occupancy;

  pilot_search_table u_table (
    .mode               (mode_held),
    .pilot              (issue_pilot),
    .candidate          (candidate),
    .pilot_carrier      (pilot_carrier),
    .comb_spacing       (comb_spacing),
    .narrow_first       (narrow_first),
    .narrow_count       (narrow_count),
    .outer_first        (outer_first),
    .outer_count        (outer_count),
    .outer_occupancy    (outer_occupancy),
    .last_candidate     (last_candidate),
    .fallback_occupancy (fallback_occupancy)
  );

  // Bin power
  logic        power_busy;
  logic        power_valid;
  logic [31:0] power;

  pilot_search_power u_power (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (start),
    .bin_valid   (read_pending[1]),
    .bin_data    (bin_rd_data),
    .busy        (power_busy),
    .power_valid (power_valid),
    .power       (power)
  );

  // Sums, with the range sum holding the score of an offset during the offset pass, and the best sum holding the
  // best score until the pilot sum at the best offset replaces it
  logic [35:0]       best_sum;
  logic signed [6:0] best_offset;
  logic [39:0]       range_sum;
  logic [39:0]       narrow_sum;
  logic [39:0]       power_total;
  logic              triplet_ready;
  logic              pilots_strong;

  // Score each pilot as four times its power less the bins a gain-reference spacing either side. A shift that puts
  // pilots on the comb of gain references then scores below the true one, which a plain pilot sum can tie.
  logic        power_negate;
  logic [39:0] power_addend;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [40:0] power_carry_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign power_negate = (state == PILOTS) && (result_tap != 2'd0);

  always_comb begin
    if (power_negate) begin
      power_addend = ~{8'd0, power};
    end else if (state == PILOTS) begin
      power_addend = {6'd0, power, 2'b00};
    end else begin
      power_addend = {8'd0, power};
    end
  end

  // Subtract as the complement plus a carry into the one adder
  assign power_carry_sum = {range_sum, 1'b1} + {power_addend, power_negate};
  assign power_total = power_carry_sum[40:1];

  // Scaled comparisons
  logic        compare_start;
  logic        found_test;
  logic [39:0] compare_left;
  logic [9:0]  compare_left_scale;
  logic [9:0]  compare_right_scale;
  logic        compare_done;
  logic        compare_greater;
  logic        compare_not_less;

  assign found_test = (state == FOUND_TEST);
  assign compare_left = found_test ? 40'(best_sum) : range_sum;
  assign compare_left_scale = found_test ? narrow_count : 10'(narrow_count * 10'd4);
  assign compare_right_scale = found_test ? FOUND_SCALE : outer_count;

  pilot_search_compare u_compare (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (compare_start),
    .left_value  (compare_left),
    .left_scale  (compare_left_scale),
    .right_value (narrow_sum),
    .right_scale (compare_right_scale),
    .done        (compare_done),
    .greater     (compare_greater),
    .not_less    (compare_not_less)
  );

  // Read length and address of the current pass
  logic [9:0] pass_length;
  logic [9:0] read_addr;

  always_comb begin
    case (state)
      PILOTS: begin
        pass_length = 10'(PILOT_READS);
        case (issue_tap)
          2'd1:    read_addr = 10'(pilot_carrier + 10'(issue_offset) - comb_spacing);
          2'd2:    read_addr = 10'(pilot_carrier + 10'(issue_offset) + comb_spacing);
          default: read_addr = 10'(pilot_carrier + 10'(issue_offset));
        endcase
      end
      PILOT_SUM: begin
        pass_length = 10'd3;
        read_addr = 10'(pilot_carrier + 10'(best_offset));
      end
      NARROW: begin
        pass_length = narrow_count;
        read_addr = 10'(narrow_first + 10'(best_offset)) + issue_count;
      end
      default: begin
        pass_length = outer_count;
        read_addr = 10'(outer_first + 10'(best_offset)) + issue_count;
      end
    endcase
  end

  logic reading;
  logic pass_complete;

  assign reading = (state == PILOTS) || (state == PILOT_SUM) || (state == NARROW) || (state == OUTER);
  assign pass_complete = reading && (result_count == pass_length);

  // Read the next bin once the power of the last one is on its way
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_rd_en <= 1'b0;
      bin_rd_addr <= '0;
      read_pending <= '0;
      issue_count <= '0;
      issue_pilot <= '0;
      issue_tap <= '0;
      issue_offset <= '0;
    end else begin
      read_pending <= start ? 2'b00 : {read_pending[0], bin_rd_en};
      bin_rd_en <= 1'b0;
      if (start || pass_complete) begin
        issue_count <= '0;
        issue_pilot <= '0;
        issue_tap <= '0;
        issue_offset <= -7'sd32;
      end else if (reading && !bin_rd_en && read_pending == 2'b00 && !power_busy &&
                   issue_count != pass_length) begin
        bin_rd_en <= 1'b1;
        bin_rd_addr <= read_addr;
        issue_count <= issue_count + 10'd1;

        // Step through the three taps of each pilot in the offset pass, then the pilots, then the offsets
        if (state == PILOTS && issue_tap != 2'd2) begin
          issue_tap <= issue_tap + 2'd1;
        end else begin
          issue_tap <= '0;
          if (issue_pilot == 2'd2) begin
            issue_pilot <= '0;
            issue_offset <= issue_offset + 7'sd1;
          end else begin
            issue_pilot <= issue_pilot + 2'd1;
          end
        end
      end
    end
  end

  // Collect powers and step through the tests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      mode_held <= MODE_A;
      candidate <= '0;
      result_count <= '0;
      result_pilot <= '0;
      result_tap <= '0;
      result_offset <= '0;
      best_sum <= '0;
      best_offset <= '0;
      range_sum <= '0;
      narrow_sum <= '0;
      triplet_ready <= 1'b0;
      pilots_strong <= 1'b0;
      compare_start <= 1'b0;
      done <= 1'b0;
      found <= 1'b0;
      int_offset <= '0;
      occupancy <= '0;
    end else begin
      compare_start <= 1'b0;
      done <= 1'b0;

      if (power_valid) begin
        result_count <= result_count + 10'd1;
        range_sum <= power_total;
      end

      // Compare a finished triplet a cycle after its last power to keep the adder and comparator apart
      triplet_ready <= 1'b0;
      if (power_valid && state == PILOTS) begin
        if (result_tap != 2'd2) begin
          result_tap <= result_tap + 2'd1;
        end else begin
          result_tap <= '0;
          if (result_pilot == 2'd2) begin
            result_pilot <= '0;
            triplet_ready <= 1'b1;
          end else begin
            result_pilot <= result_pilot + 2'd1;
          end
        end
      end

      // Keep the first offset with the highest score
      if (triplet_ready) begin
        result_offset <= result_offset + 7'sd1;
        range_sum <= '0;
        if (result_offset == -7'sd32 || $signed(range_sum) > $signed({{4{best_sum[35]}}, best_sum})) begin
          best_sum <= 36'(range_sum);
          best_offset <= result_offset;
        end
      end

      if (start) begin
        state <= PILOTS;
        mode_held <= mode;
        candidate <= '0;
        result_count <= '0;
        result_pilot <= '0;
        result_tap <= '0;
        result_offset <= -7'sd32;
        triplet_ready <= 1'b0;
        range_sum <= '0;
        best_sum <= '0;
        best_offset <= -7'sd32;
      end else begin
        case (state)
          PILOTS: begin
            if (pass_complete && !triplet_ready) begin
              state <= PILOT_SUM;
              result_count <= '0;
              range_sum <= '0;
            end
          end

          // Sum the pilots at the best offset again for the found test
          PILOT_SUM: begin
            if (pass_complete) begin
              state <= NARROW;
              best_sum <= 36'(range_sum);
              result_count <= '0;
              range_sum <= '0;
            end
          end

          NARROW: begin
            if (pass_complete) begin
              state <= FOUND_TEST;
              narrow_sum <= range_sum;
              compare_start <= 1'b1;
            end
          end

          FOUND_TEST: begin
            if (compare_done) begin
              state <= OUTER;
              pilots_strong <= compare_greater;
              result_count <= '0;
              range_sum <= '0;
            end
          end

          OUTER: begin
            if (pass_complete) begin
              state <= OUTER_TEST;
              compare_start <= 1'b1;
            end
          end

          OUTER_TEST: begin
            if (compare_done) begin
              if (compare_not_less || last_candidate) begin
                state <= IDLE;
                done <= 1'b1;
                found <= pilots_strong;
                occupancy <= compare_not_less ? outer_occupancy : fallback_occupancy;
                int_offset <= 10'(best_offset);
              end else begin
                state <= OUTER;
                candidate <= candidate + 3'd1;
                result_count <= '0;
                range_sum <= '0;
              end
            end
          end

          default: ;
        endcase
      end
    end
  end

endmodule
