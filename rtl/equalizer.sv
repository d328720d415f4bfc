// Channel equalizer

module equalizer
  import drm_scanner_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_scan,
  input  logic [1:0]  mode,
  input  logic [2:0]  occupancy,
  input  logic        start_symbol,
  input  logic        block_open,
  output logic        symbol_done,
  output logic [2:0]  position,
  output logic        table_complete,
  output logic        bin_rd_en,
  output logic [9:0]  bin_rd_addr,
  input  logic [31:0] bin_rd_data,
  output logic        cell_valid,
  output logic [15:0] cell_re,
  output logic [15:0] cell_im,
  output logic [15:0] cell_scale,
  input  logic        cell_ready,
  output logic [31:0] signal_sum,
  output logic [31:0] error_sum
);

  // round(2^15 / sqrt 2), turns a gain reference of value sqrt 2 into the channel gain
  localparam logic signed [15:0] INVERSE_ROOT_TWO = 16'sd23170;

  // Destinations of a product
  localparam logic [2:0] TAG_NONE = 3'd0;
  localparam logic [2:0] TAG_LOAD = 3'd1;
  localparam logic [2:0] TAG_ADD = 3'd2;
  localparam logic [2:0] TAG_SUBTRACT = 3'd3;
  localparam logic [2:0] TAG_GAIN_I = 3'd4;
  localparam logic [2:0] TAG_GAIN_Q = 3'd5;
  localparam logic [2:0] TAG_SIGNAL = 3'd6;
  localparam logic [2:0] TAG_ERROR = 3'd7;

  typedef enum logic [4:0] {
    IDLE,
    DETECT_START,
    DETECT,
    DETECT_END,
    UPDATE_START,
    UPDATE,
    UPDATE_END,
    DIVIDE,
    NORMALIZE,
    STREAM_START,
    STREAM_PILOT,
    STREAM_CARRIER,
    STREAM_READ,
    STREAM_MULTIPLY,
    STREAM_SHIFT,
    STREAM_OFFER,
    STREAM_NEXT,
    FINISH
  } state_t;

  state_t state;
  logic [3:0] step;

  // Symbol and scan state. Validity is kept per pattern position rather than per entry, because a
  // symbol always rewrites the same set of entries and those entries become valid together.
  logic [1:0] mode_reg;
  logic [2:0] occupancy_reg;
  logic       position_known;
  logic       complete_before;
  logic       streaming_started;
  logic [4:0] written;
  logic       entry_valid;
  logic [2:0] loop_position;
  logic [2:0] best_position;
  logic [37:0] best_power;

  // Carrier walk
  logic signed [9:0] carrier;
  logic [7:0] entry;
  logic [1:0] fraction;
  logic [2:0] pattern_count;
  logic [6:0] reference_count;

  // Datapath
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] gain_old_i;
  logic signed [15:0] gain_old_q;
  logic signed [15:0] gain_new_i;
  logic signed [15:0] gain_new_q;
  logic signed [17:0] interpolated_i;
  logic signed [17:0] interpolated_q;
  logic signed [18:0] gain_step_i;
  logic signed [18:0] gain_step_q;
  logic signed [37:0] accumulator;
  logic [6:0] remainder;
  logic [5:0] divide_count;
  logic [4:0] scale_shift;
  logic [4:0] shift_count;
  logic       imaginary;

  // gain_ram port
  logic        gain_enable;
  logic        gain_write;
  logic [7:0]  gain_addr;
  logic [31:0] gain_rdata;

  // Multiplier port
  logic [2:0]         issue_tag;
  logic signed [15:0] issue_a;
  logic signed [15:0] issue_b;
  logic [2:0]         product_tag;
  logic signed [31:0] product;

  // Range of the current mode and occupancy
  logic signed [9:0] range_low;
  logic [7:0] last_entry;
  logic [2:0] low_position;
  logic [2:0] period;
  logic [1:0] spacing_log2;
  logic [4:0] stride;
  logic [6:0] pilot_first;
  logic [6:0] pilot_second;
  logic [6:0] pilot_third;

  equalizer_range u_range (
    .mode         (mode_reg),
    .occupancy    (occupancy_reg),
    .range_low    (range_low),
    .last_entry   (last_entry),
    .low_position (low_position),
    .period       (period),
    .spacing_log2 (spacing_log2),
    .stride       (stride),
    .pilot_first  (pilot_first),
    .pilot_second (pilot_second),
    .pilot_third  (pilot_third)
  );

  // Take the write data straight from the new estimate, which holds until the next reference lands
  sram_1p_256x32 u_gain_ram (
    .clk    (clk),
    .enable (gain_enable),
    .write  (gain_write),
    .addr   (gain_addr),
    .wdata  ({gain_new_i, gain_new_q}),
    .rdata  (gain_rdata)
  );

  equalizer_multiplier u_multiplier (
    .clk         (clk),
    .rst_n       (rst_n),
    .issue_tag   (issue_tag),
    .issue_a     (issue_a),
    .issue_b     (issue_b),
    .product_tag (product_tag),
    .product     (product)
  );

  // First gain reference of a pattern position
  logic [3:0] first_entry;
  logic signed [9:0] first_carrier;

  assign first_entry = (loop_position >= low_position) ? 4'(loop_position - low_position)
                                                       : 4'(loop_position) + 4'(period) - 4'(low_position);
  assign first_carrier = range_low + (10'(first_entry) << spacing_log2);

  logic [2:0] next_position;
  logic       loop_end;

  assign next_position = (position == period - 3'd1) ? 3'd0 : position + 3'd1;
  assign loop_end = (entry > last_entry);

  // Detection winner, ties go to the lower position
  logic       power_higher;
  logic [2:0] winner;

  assign power_higher = (accumulator > best_power);
  assign winner = power_higher ? loop_position : best_position;

  // Count pattern positions outside the period as written
  logic [4:0] period_mask;
  logic [4:0] written_next;

  assign period_mask = 5'((6'd1 << period) - 6'd1);
  assign written_next = written | (5'd1 << loop_position);

  // Clip the gain difference to 16 bits for the multiplier. Only a sign flip of a near full-scale
  // estimate reaches the clip, and the error sum is then already far beyond any usable SNR.
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [15:0] clipped_difference_i;
  logic signed [15:0] clipped_difference_q;

  assign difference_i = 17'(gain_new_i) - 17'(gain_old_i);
  assign difference_q = 17'(gain_new_q) - 17'(gain_old_q);
  assign clipped_difference_i = (difference_i[16] == difference_i[15]) ? difference_i[15:0]
                                : {difference_i[16], {15{!difference_i[16]}}};
  assign clipped_difference_q = (difference_q[16] == difference_q[15]) ? difference_q[15:0]
                                : {difference_q[16], {15{!difference_q[16]}}};

  // Classify the carriers of the stream
  logic [1:0] fraction_mask;
  logic       carrier_unused;
  logic       carrier_frequency_pilot;
  logic       carrier_reference;
  logic       carrier_data;

  assign fraction_mask = 2'((3'd1 << spacing_log2) - 3'd1);
  assign carrier_unused = (carrier == 10'sd0) || ((mode_reg == MODE_A) && ((carrier == 10'sd1) || (carrier == -10'sd1)));
  assign carrier_frequency_pilot = (carrier == 10'(pilot_first)) || (carrier == 10'(pilot_second)) || (carrier == 10'(pilot_third));
  assign carrier_reference = (fraction == 2'd0) && (pattern_count == position);
  assign carrier_data = !(carrier_unused || carrier_frequency_pilot || carrier_reference);

  // Keep the interpolated gain in quarters plus 2. Its top 16 bits are then the rounded gain, and
  // adding the step once more at a pilot position lands exactly on that entry.
  logic signed [17:0] pilot_i;
  logic signed [17:0] pilot_q;
  logic signed [18:0] pilot_difference_i;
  logic signed [18:0] pilot_difference_q;
  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;

  assign pilot_i = {gain_rdata[31:16], 2'b10};
  assign pilot_q = {gain_rdata[15:0], 2'b10};
  assign pilot_difference_i = 19'(pilot_i) - 19'(interpolated_i);
  assign pilot_difference_q = 19'(pilot_q) - 19'(interpolated_q);
  assign gain_i = interpolated_i[17:2];
  assign gain_q = interpolated_q[17:2];

  // Divide by the reference count
  logic [7:0] partial_remainder;
  logic       quotient_bit;

  assign partial_remainder = {remainder, accumulator[37]};
  assign quotient_bit = (partial_remainder >= {1'b0, reference_count});

  // Round the channel gain, half up
  logic signed [15:0] rounded_gain;

  assign rounded_gain = product[30:15] + 16'(product[14]);

  // Saturate the channel sums at 2^32 - 1
  logic [31:0] sum_operand;
  logic [33:0] sum_total;
  logic [31:0] sum_saturated;

  assign sum_operand = (product_tag == TAG_ERROR) ? error_sum : signal_sum;
  assign sum_total = {2'b00, sum_operand} + {2'b00, product};
  assign sum_saturated = (sum_total[33:32] != 2'b00) ? 32'hFFFF_FFFF : sum_total[31:0];

  // Clip a shifted cell component to 16 bits
  logic               cell_too_high;
  logic               cell_too_low;
  logic signed [15:0] clipped_cell;

  assign cell_too_high = !accumulator[37] && (accumulator[36:15] != '0);
  assign cell_too_low = accumulator[37] && (accumulator[36:15] != '1);
  assign clipped_cell = cell_too_high ? 16'sh7FFF : cell_too_low ? -16'sh8000 : accumulator[15:0];

  // Schedule the multiplier. A product issued in step n lands at the end of step n + 3.
  always_comb begin
    issue_tag = TAG_NONE;
    issue_a = sample_i;
    issue_b = sample_i;

    case (state)
      DETECT: begin
        if (step == 4'd4) begin
          issue_tag = TAG_ADD;
        end else if (step == 4'd5) begin
          issue_tag = TAG_ADD;
          issue_a = sample_q;
          issue_b = sample_q;
        end
      end

      UPDATE: begin
        case (step)
          4'd4: begin
            issue_tag = TAG_GAIN_I;
            issue_b = INVERSE_ROOT_TWO;
          end
          4'd5: begin
            issue_tag = TAG_GAIN_Q;
            issue_a = sample_q;
            issue_b = INVERSE_ROOT_TWO;
          end
          4'd8: begin
            issue_tag = TAG_SIGNAL;
            issue_a = gain_new_i;
            issue_b = gain_new_i;
          end
          4'd9: begin
            issue_tag = TAG_SIGNAL;
            issue_a = gain_new_q;
            issue_b = gain_new_q;
          end
          4'd10: begin
            issue_tag = TAG_ERROR;
            issue_a = clipped_difference_i;
            issue_b = clipped_difference_i;
          end
          4'd11: begin
            issue_tag = TAG_ERROR;
            issue_a = clipped_difference_q;
            issue_b = clipped_difference_q;
          end
          default: begin
          end
        endcase
      end

      // Form Re z = Yi Hi + Yq Hq, then Im z = Yq Hi - Yi Hq
      STREAM_MULTIPLY: begin
        if (step == 4'd0) begin
          issue_tag = TAG_LOAD;
          issue_a = gain_i;
          issue_b = imaginary ? sample_q : sample_i;
        end else if (step == 4'd1) begin
          issue_tag = imaginary ? TAG_SUBTRACT : TAG_ADD;
          issue_a = gain_q;
          issue_b = imaginary ? sample_i : sample_q;
        end
      end

      default: begin
      end
    endcase
  end

  // Control and datapath
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      mode_reg <= '0;
      occupancy_reg <= '0;
      position_known <= 1'b0;
      complete_before <= 1'b0;
      streaming_started <= 1'b0;
      written <= '0;
      entry_valid <= 1'b0;
      loop_position <= '0;
      best_position <= '0;
      best_power <= '0;
      carrier <= '0;
      entry <= '0;
      fraction <= '0;
      pattern_count <= '0;
      reference_count <= '0;
      sample_i <= '0;
      sample_q <= '0;
      gain_old_i <= '0;
      gain_old_q <= '0;
      gain_new_i <= '0;
      gain_new_q <= '0;
      interpolated_i <= '0;
      interpolated_q <= '0;
      gain_step_i <= '0;
      gain_step_q <= '0;
      accumulator <= '0;
      remainder <= '0;
      divide_count <= '0;
      scale_shift <= '0;
      shift_count <= '0;
      imaginary <= 1'b0;
      gain_enable <= 1'b0;
      gain_write <= 1'b0;
      gain_addr <= '0;
      symbol_done <= 1'b0;
      position <= '0;
      table_complete <= 1'b0;
      bin_rd_en <= 1'b0;
      bin_rd_addr <= '0;
      cell_valid <= 1'b0;
      cell_re <= '0;
      cell_im <= '0;
      cell_scale <= '0;
      signal_sum <= '0;
      error_sum <= '0;
    end else begin
      symbol_done <= 1'b0;
      bin_rd_en <= 1'b0;
      gain_enable <= 1'b0;
      gain_write <= 1'b0;

      // Land products, only while a symbol is in work so that a new scan starts clean
      if (state != IDLE) begin
        case (product_tag)
          TAG_LOAD: accumulator <= 38'(product);
          TAG_ADD: accumulator <= accumulator + 38'(product);
          TAG_SUBTRACT: accumulator <= accumulator - 38'(product);
          TAG_GAIN_I: gain_new_i <= rounded_gain;
          TAG_GAIN_Q: gain_new_q <= rounded_gain;
          TAG_SIGNAL: begin
            accumulator <= accumulator + 38'(product);
            if (entry_valid) begin
              signal_sum <= sum_saturated;
            end
          end
          TAG_ERROR: begin
            if (entry_valid) begin
              error_sum <= sum_saturated;
            end
          end
          default: begin
          end
        endcase
      end

      case (state)
        IDLE: begin
          if (start_symbol) begin
            mode_reg <= mode;
            occupancy_reg <= occupancy;
            complete_before <= table_complete;
            if (position_known) begin
              position <= next_position;
              loop_position <= next_position;
              state <= UPDATE_START;
            end else begin
              loop_position <= '0;
              best_position <= '0;
              best_power <= '0;
              state <= DETECT_START;
            end
          end
        end

        // Sum the reference power of each pattern position. Carrier 0 carries nothing and is
        // skipped here and in the update. Only the mode D pattern reaches it, and its entry is
        // never read for a data cell.
        DETECT_START: begin
          entry <= 8'(first_entry);
          carrier <= first_carrier;
          accumulator <= '0;
          step <= '0;
          state <= DETECT;
        end

        DETECT: begin
          step <= step + 4'd1;
          case (step)
            4'd0: begin
              if (loop_end) begin
                state <= DETECT_END;
              end else if (carrier == 10'sd0) begin
                entry <= entry + 8'(period);
                carrier <= carrier + 10'(stride);
                step <= '0;
              end else begin
                bin_rd_en <= 1'b1;
                bin_rd_addr <= carrier;
              end
            end
            4'd3: begin
              sample_i <= bin_rd_data[31:16];
              sample_q <= bin_rd_data[15:0];
            end
            4'd5: begin
              entry <= entry + 8'(period);
              carrier <= carrier + 10'(stride);
              step <= '0;
            end
            default: begin
            end
          endcase
        end

        DETECT_END: begin
          step <= step + 4'd1;
          if (step == 4'd3) begin
            if (power_higher) begin
              best_power <= accumulator;
              best_position <= loop_position;
            end
            if (loop_position == period - 3'd1) begin
              position <= winner;
              loop_position <= winner;
              position_known <= 1'b1;
              state <= UPDATE_START;
            end else begin
              loop_position <= loop_position + 3'd1;
              state <= DETECT_START;
            end
          end
        end

        // Replace the estimates of this position and add to the sums
        UPDATE_START: begin
          entry <= 8'(first_entry);
          carrier <= first_carrier;
          accumulator <= '0;
          reference_count <= '0;
          entry_valid <= written[loop_position];
          step <= '0;
          state <= UPDATE;
        end

        UPDATE: begin
          step <= step + 4'd1;
          case (step)
            4'd0: begin
              if (loop_end) begin
                state <= UPDATE_END;
              end else if (carrier == 10'sd0) begin
                entry <= entry + 8'(period);
                carrier <= carrier + 10'(stride);
                step <= '0;
              end else begin
                bin_rd_en <= 1'b1;
                bin_rd_addr <= carrier;
                gain_enable <= 1'b1;
                gain_addr <= entry;
              end
            end
            4'd3: begin
              sample_i <= bin_rd_data[31:16];
              sample_q <= bin_rd_data[15:0];
              gain_old_i <= gain_rdata[31:16];
              gain_old_q <= gain_rdata[15:0];
            end
            4'd9: begin
              gain_enable <= 1'b1;
              gain_write <= 1'b1;
              gain_addr <= entry;
            end
            4'd11: begin
              entry <= entry + 8'(period);
              carrier <= carrier + 10'(stride);
              reference_count <= reference_count + 7'd1;
              step <= '0;
            end
            default: begin
            end
          endcase
        end

        UPDATE_END: begin
          step <= step + 4'd1;
          if (step == 4'd3) begin
            written <= written_next;
            table_complete <= ((written_next | ~period_mask) == 5'b11111);
            if (block_open && ((complete_before && (position == 3'd0)) || streaming_started)) begin
              remainder <= '0;
              divide_count <= '0;
              state <= DIVIDE;
            end else begin
              state <= FINISH;
            end
          end
        end

        // Scale the cells. cell_scale is the mean |H|^2 of this symbol's gain references (gain_ram
        // units, sum over count rounded down) shifted right by the least S that leaves it below 8192.
        // cell_re and cell_im are Re and Im of Y conj(H), shifted right by the same S and clipped.
        // A noiseless 4-QAM cell thus has |cell_re| = |cell_im| = cell_scale / sqrt 2 at mean |H|^2.
        DIVIDE: begin
          accumulator <= {accumulator[36:0], quotient_bit};
          remainder <= quotient_bit ? 7'(partial_remainder - {1'b0, reference_count}) : partial_remainder[6:0];
          divide_count <= divide_count + 6'd1;
          if (divide_count == 6'd37) begin
            scale_shift <= '0;
            state <= NORMALIZE;
          end
        end

        NORMALIZE: begin
          if (accumulator[37:13] != '0) begin
            accumulator <= accumulator >>> 1;
            scale_shift <= scale_shift + 5'd1;
          end else begin
            cell_scale <= accumulator[15:0];
            step <= '0;
            state <= STREAM_START;
          end
        end

        // Walk the carrier range, stepping the interpolated gain from one pilot position to the next
        STREAM_START: begin
          step <= step + 4'd1;
          case (step)
            4'd0: begin
              entry <= '0;
              carrier <= range_low;
              fraction <= '0;
              pattern_count <= low_position;
              gain_enable <= 1'b1;
              gain_addr <= '0;
            end
            4'd3: begin
              interpolated_i <= pilot_i;
              interpolated_q <= pilot_q;
              step <= '0;
              state <= STREAM_PILOT;
            end
            default: begin
            end
          endcase
        end

        STREAM_PILOT: begin
          step <= step + 4'd1;
          case (step)
            4'd0: begin
              if (entry == last_entry) begin
                state <= STREAM_CARRIER;
              end else begin
                gain_enable <= 1'b1;
                gain_addr <= entry + 8'd1;
              end
            end
            4'd3: begin
              gain_step_i <= pilot_difference_i >>> spacing_log2;
              gain_step_q <= pilot_difference_q >>> spacing_log2;
              state <= STREAM_CARRIER;
            end
            default: begin
            end
          endcase
        end

        STREAM_CARRIER: begin
          if (!carrier_data) begin
            state <= STREAM_NEXT;
          end else if (!block_open) begin
            state <= FINISH;
          end else begin
            bin_rd_en <= 1'b1;
            bin_rd_addr <= carrier;
            streaming_started <= 1'b1;
            step <= 4'd1;
            state <= STREAM_READ;
          end
        end

        STREAM_READ: begin
          step <= step + 4'd1;
          if (step == 4'd3) begin
            sample_i <= bin_rd_data[31:16];
            sample_q <= bin_rd_data[15:0];
            imaginary <= 1'b0;
            step <= '0;
            state <= STREAM_MULTIPLY;
          end
        end

        STREAM_MULTIPLY: begin
          step <= step + 4'd1;
          if (step == 4'd4) begin
            shift_count <= scale_shift;
            state <= STREAM_SHIFT;
          end
        end

        // Shift z by S, one bit per cycle
        STREAM_SHIFT: begin
          if (shift_count != '0) begin
            accumulator <= accumulator >>> 1;
            shift_count <= shift_count - 5'd1;
          end else if (!imaginary) begin
            cell_re <= clipped_cell;
            imaginary <= 1'b1;
            step <= '0;
            state <= STREAM_MULTIPLY;
          end else begin
            cell_im <= clipped_cell;
            cell_valid <= 1'b1;
            state <= STREAM_OFFER;
          end
        end

        STREAM_OFFER: begin
          if (cell_ready) begin
            cell_valid <= 1'b0;
            state <= STREAM_NEXT;
          end
        end

        STREAM_NEXT: begin
          step <= '0;
          if ((fraction == 2'd0) && (entry == last_entry)) begin
            state <= FINISH;
          end else begin
            carrier <= carrier + 10'sd1;
            interpolated_i <= 18'(19'(interpolated_i) + gain_step_i);
            interpolated_q <= 18'(19'(interpolated_q) + gain_step_q);
            if (fraction == fraction_mask) begin
              fraction <= '0;
              entry <= entry + 8'd1;
              pattern_count <= (pattern_count == period - 3'd1) ? 3'd0 : pattern_count + 3'd1;
              state <= STREAM_PILOT;
            end else begin
              fraction <= fraction + 2'd1;
              state <= STREAM_CARRIER;
            end
          end
        end

        FINISH: begin
          symbol_done <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Forget the scan
      if (start_scan) begin
        state <= IDLE;
        position_known <= 1'b0;
        streaming_started <= 1'b0;
        written <= '0;
        position <= '0;
        table_complete <= 1'b0;
        cell_valid <= 1'b0;
        signal_sum <= '0;
        error_sum <= '0;
      end
    end
  end

endmodule
