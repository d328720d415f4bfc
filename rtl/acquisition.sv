// Guard-interval acquisition

module acquisition (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        raw_valid,
  input  logic [11:0] raw_count,
  // The correlator takes the top twelve bits of I and Q only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] raw_sample,
  output logic        acq_rd_en,
  output logic [10:0] acq_rd_addr,
  input  logic [31:0] acq_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        done,
  output logic        found,
  output logic [1:0]  mode,
  output logic [10:0] timing,
  output logic [15:0] frac_angle
);

  // Read kinds, in issue order for each mode
  localparam logic [1:0] READ_TU = 2'd0;
  localparam logic [1:0] READ_TG = 2'd1;
  localparam logic [1:0] READ_TS = 2'd2;

  // Operations of the shared multiplier
  localparam logic [1:0] OP_ADD      = 2'd1;
  localparam logic [1:0] OP_SUBTRACT = 2'd2;
  localparam logic [1:0] OP_POWER    = 2'd3;

  // ---------------------------------------------------------------------------
  // Sample and ring reads
  // ---------------------------------------------------------------------------

  logic [23:0] sample_now;
  logic [11:0] sample_n;
  logic        reading;
  logic [1:0]  read_mode;
  logic [1:0]  read_kind;
  logic [11:0] read_base;
  logic [11:0] read_lag;
  logic [1:0]  issue_mode;
  logic [1:0]  issue_kind;
  logic        issue_valid;
  logic [2:0]  arrive_valid;
  logic [1:0]  arrive_kind [3];
  logic [2:0]  arrive_in_range;

  assign issue_valid = raw_valid || reading;
  assign issue_mode = raw_valid ? 2'd0 : read_mode;
  assign issue_kind = raw_valid ? READ_TU : read_kind;
  assign read_base = raw_valid ? raw_count : sample_n;

  // Lag of each read behind the current sample
  always_comb begin
    case ({issue_mode, issue_kind})
      {2'd0, READ_TU}: read_lag = 12'd1152;
      {2'd0, READ_TG}: read_lag = 12'd128;
      {2'd0, READ_TS}: read_lag = 12'd1280;
      {2'd1, READ_TU}: read_lag = 12'd1024;
      {2'd1, READ_TG}: read_lag = 12'd256;
      {2'd1, READ_TS}: read_lag = 12'd1280;
      {2'd2, READ_TU}: read_lag = 12'd704;
      {2'd2, READ_TG}: read_lag = 12'd256;
      {2'd2, READ_TS}: read_lag = 12'd960;
      {2'd3, READ_TU}: read_lag = 12'd448;
      {2'd3, READ_TG}: read_lag = 12'd352;
      default:         read_lag = 12'd800;
    endcase
  end

  // Latch the new sample
  always_ff @(posedge clk) begin
    if (raw_valid) begin
      sample_now <= {raw_sample[31:20], raw_sample[15:4]};
      sample_n   <= raw_count;
    end
  end

  // Step through the twelve reads of a sample, one per cycle. A start drops whatever an abort
  // froze in the pipeline, because a late power term would rotate the slots of the new capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      read_mode <= 2'd0;
      read_kind <= READ_TU;
    end else if (start) begin
      reading   <= 1'b0;
      read_mode <= 2'd0;
      read_kind <= READ_TU;
    end else if (raw_valid) begin
      reading   <= 1'b1;
      read_mode <= 2'd0;
      read_kind <= READ_TG;
    end else if (reading) begin
      if (read_kind == READ_TS) begin
        read_kind <= READ_TU;
        read_mode <= read_mode + 2'd1;
        reading   <= read_mode != 2'd3;
      end else begin
        read_kind <= read_kind + 2'd1;
      end
    end
  end

  // Register the read and follow it to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_rd_en    <= 1'b0;
      arrive_valid <= 3'b000;
    end else if (start) begin
      acq_rd_en    <= 1'b0;
      arrive_valid <= 3'b000;
    end else begin
      acq_rd_en    <= issue_valid;
      arrive_valid <= {arrive_valid[1:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    acq_rd_addr        <= read_base[10:0] - read_lag[10:0];
    arrive_kind[0]     <= issue_kind;
    arrive_in_range[0] <= read_base >= read_lag;
    for (int i = 1; i < 3; i++) begin
      arrive_kind[i]     <= arrive_kind[i-1];
      arrive_in_range[i] <= arrive_in_range[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Operation issue
  // ---------------------------------------------------------------------------

  logic signed [12:0] now_re;
  logic signed [12:0] now_im;
  logic signed [12:0] ring_re;
  logic signed [12:0] ring_im;
  logic signed [12:0] hold_tu_re;
  logic signed [12:0] hold_tu_im;
  logic signed [12:0] hold_tg_re;
  logic signed [12:0] hold_tg_im;
  logic               arrive_tu;
  logic               arrive_tg;
  logic               arrive_ts;
  logic               power_pending;
  logic [1:0]         op_kind;
  logic signed [12:0] op_a_re;
  logic signed [12:0] op_a_im;
  logic signed [12:0] op_b_re;
  logic signed [12:0] op_b_im;

  assign now_re = 13'(signed'(sample_now[23:12]));
  assign now_im = 13'(signed'(sample_now[11:0]));

  // Samples before the first one of the capture read as zero
  assign ring_re = arrive_in_range[2] ? 13'(signed'(acq_rd_data[31:20])) : 13'sd0;
  assign ring_im = arrive_in_range[2] ? 13'(signed'(acq_rd_data[15:4])) : 13'sd0;

  assign arrive_tu = arrive_valid[2] && arrive_kind[2] == READ_TU;
  assign arrive_tg = arrive_valid[2] && arrive_kind[2] == READ_TG;
  assign arrive_ts = arrive_valid[2] && arrive_kind[2] == READ_TS;

  // Keep r[n-Tu] and r[n-Tg] until their product is issued, then replace them by the
  // differences r[n] - r[n-Tu] and r[n-Tg] - r[n-Ts] that the power term squares
  always_ff @(posedge clk) begin
    if (arrive_tu) begin
      hold_tu_re <= ring_re;
      hold_tu_im <= ring_im;
    end else if (arrive_tg) begin
      hold_tu_re <= now_re - hold_tu_re;
      hold_tu_im <= now_im - hold_tu_im;
    end
    if (arrive_tg) begin
      hold_tg_re <= ring_re;
      hold_tg_im <= ring_im;
    end else if (arrive_ts) begin
      hold_tg_re <= hold_tg_re - ring_re;
      hold_tg_im <= hold_tg_im - ring_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_pending <= 1'b0;
    end else if (start) begin
      power_pending <= 1'b0;
    end else begin
      power_pending <= arrive_ts;
    end
  end

  // Choose this cycle's operation: r[n] conj(r[n-Tu]), then r[n-Tg] conj(r[n-Ts]),
  // then the squared differences
  always_comb begin
    op_kind = 2'd0;
    op_a_re = hold_tu_re;
    op_a_im = hold_tu_im;
    op_b_re = hold_tg_re;
    op_b_im = hold_tg_im;
    if (power_pending) begin
      op_kind = OP_POWER;
    end else if (arrive_tg) begin
      op_kind = OP_ADD;
      op_a_re = now_re;
      op_a_im = now_im;
      op_b_re = hold_tu_re;
      op_b_im = hold_tu_im;
    end else if (arrive_ts) begin
      op_kind = OP_SUBTRACT;
      op_a_re = hold_tg_re;
      op_a_im = hold_tg_im;
      op_b_re = ring_re;
      op_b_im = ring_im;
    end
  end

  logic signed [21:0] lane_re;
  logic signed [21:0] lane_im;

  acquisition_multiplier u_multiplier (
    .clk     (clk),
    .power   (power_pending),
    .a_re    (op_a_re),
    .a_im    (op_a_im),
    .b_re    (op_b_re),
    .b_im    (op_b_im),
    .lane_re (lane_re),
    .lane_im (lane_im)
  );

  // Follow each operation through the three multiplier stages
  logic [1:0] stage_kind [3];
  logic [1:0] sum_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        stage_kind[i] <= 2'd0;
      end
    end else if (start) begin
      for (int i = 0; i < 3; i++) begin
        stage_kind[i] <= 2'd0;
      end
    end else begin
      stage_kind[0] <= op_kind;
      for (int i = 1; i < 3; i++) begin
        stage_kind[i] <= stage_kind[i-1];
      end
    end
  end

  assign sum_kind = stage_kind[2];

  // ---------------------------------------------------------------------------
  // Running sums
  // ---------------------------------------------------------------------------

  // gamma is sum r[m] conj(r[m-Tu]) and difference_sum is sum |r[m] - r[m-Tu]|^2 / 2, both over
  // the last Tg samples and scaled by 2^-4, so phi = difference_sum + Re(gamma). The modes are
  // handled in turn, so their sums rotate through four slots: slot 0 is the mode being updated,
  // and each power term moves the updated sums into slot 3 and the next mode into slot 0.
  logic signed [28:0] gamma_re [4];
  logic signed [28:0] gamma_im [4];
  logic [28:0]        difference_sum [4];
  logic [3:0]         stale;
  logic [1:0]         slot_mode;
  logic               rotate;
  logic               subtract;
  logic [28:0]        addend_re;
  logic [28:0]        addend_im;
  logic [28:0]        next_re;
  logic [28:0]        next_im;

  assign rotate = sum_kind == OP_POWER;
  assign subtract = sum_kind == OP_SUBTRACT;

  // A start marks every slot stale, and the first term of a stale slot restarts its sums
  always_comb begin
    if (rotate) begin
      addend_re = difference_sum[0];
    end else if (stale[0]) begin
      addend_re = '0;
    end else begin
      addend_re = gamma_re[0];
    end
    addend_im = stale[0] ? '0 : gamma_im[0];
    next_re = addend_re + (29'(lane_re) ^ {29{subtract}}) + 29'(subtract);
    next_im = addend_im + (29'(lane_im) ^ {29{subtract}}) + 29'(subtract);
  end

  always_ff @(posedge clk) begin
    if (rotate) begin
      for (int s = 0; s < 3; s++) begin
        gamma_re[s]       <= gamma_re[s+1];
        gamma_im[s]       <= gamma_im[s+1];
        difference_sum[s] <= difference_sum[s+1];
      end
      gamma_re[3]       <= gamma_re[0];
      gamma_im[3]       <= gamma_im[0];
      difference_sum[3] <= next_re;
    end else if (sum_kind != 2'd0) begin
      gamma_re[0] <= next_re;
      gamma_im[0] <= next_im;
      if (stale[0]) begin
        difference_sum[0] <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale     <= 4'b1111;
      slot_mode <= 2'd0;
    end else if (start) begin
      stale     <= 4'b1111;
      slot_mode <= 2'd0;
    end else if (rotate) begin
      stale     <= {1'b0, stale[3:1]};
      slot_mode <= slot_mode + 2'd1;
    end else if (sum_kind != 2'd0) begin
      stale[0] <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Peak tracking, one mode every three cycles
  // ---------------------------------------------------------------------------

  // The sums of the mode just rotated stay in slot 3 for three cycles, which covers all three
  // stages, and the next rotation comes no sooner
  logic        peak_first;
  logic        peak_second;
  logic        peak_third;
  logic [1:0]  peak_mode;
  logic [11:0] peak_n;
  logic        peak_last;
  logic [27:0] abs_re;
  logic [27:0] abs_im;
  logic [28:0] phi_signed;
  logic [27:0] magnitude;
  logic [27:0] phi;
  logic [11:0] window_start;
  logic [28:0] metric;
  logic [28:0] best_metric;
  logic        better;
  logic        decide;
  logic [3:0]  have_peak;

  // Best peak of each mode, with the gamma there normalized for the CORDIC
  logic [27:0]        best_magnitude [4];
  logic [27:0]        best_phi [4];
  logic signed [17:0] best_re [4];
  logic signed [17:0] best_im [4];
  logic [11:0]        best_n [4];
  logic [1:0]         best_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_first  <= 1'b0;
      peak_second <= 1'b0;
      peak_third  <= 1'b0;
      peak_mode   <= 2'd0;
    end else if (start) begin
      peak_first  <= 1'b0;
      peak_second <= 1'b0;
      peak_third  <= 1'b0;
    end else begin
      peak_first  <= rotate;
      peak_second <= peak_first;
      peak_third  <= peak_second;
      if (rotate) begin
        peak_mode <= slot_mode;
      end
    end
  end

  // Take the sample index while it is still held
  always_ff @(posedge clk) begin
    if (peak_first && peak_mode == 2'd0) begin
      peak_n    <= sample_n;
      peak_last <= sample_n == 12'd4095;
    end
  end

  // Approximate |gamma| by max(|re|, |im|) + min(|re|, |im|) / 2, which reads between 1.0 and
  // 1.118 times the true magnitude, and clamp the small negative phi that rounding can leave
  assign abs_re = 28'(gamma_re[3] < 0 ? -gamma_re[3] : gamma_re[3]);
  assign abs_im = 28'(gamma_im[3] < 0 ? -gamma_im[3] : gamma_im[3]);
  assign phi_signed = difference_sum[3] + gamma_re[3];

  always_ff @(posedge clk) begin
    if (peak_first) begin
      if (abs_re > abs_im) begin
        magnitude <= abs_re + (abs_im >> 1);
      end else begin
        magnitude <= abs_im + (abs_re >> 1);
      end
      phi <= phi_signed[28] ? 28'd0 : phi_signed[27:0];
    end
  end

  // Compare |gamma| - phi/2 with the one at the stored peak
  always_comb begin
    case (peak_mode)
      2'd0, 2'd1: window_start = 12'd1279;
      2'd2:       window_start = 12'd959;
      default:    window_start = 12'd799;
    endcase
  end

  // Form both metrics ahead of the comparison, because the read mux, two subtractions and the
  // comparison do not fit one cycle. No update of this mode lies in between.
  always_ff @(posedge clk) begin
    if (peak_first) begin
      best_metric <= 29'(best_magnitude[peak_mode]) - 29'(best_phi[peak_mode] >> 1);
    end
    if (peak_second) begin
      metric <= 29'(magnitude) - 29'(phi >> 1);
    end
  end

  assign better = peak_third && peak_n >= window_start
               && (!have_peak[peak_mode] || $signed(metric) > $signed(best_metric));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_peak <= 4'd0;
      decide    <= 1'b0;
    end else if (start) begin
      have_peak <= 4'd0;
      decide    <= 1'b0;
    end else begin
      if (better) begin
        have_peak[peak_mode] <= 1'b1;
      end
      decide <= peak_second && peak_mode == 2'd3 && peak_last;
    end
  end

  // Shift both parts of gamma left while their three top bits agree, at most 28 times, and keep
  // the top 18 bits. This is the CORDIC's input scaling, done here so only 18 bits are stored.
  logic [28:0]        sign_change;
  logic [4:0]         shift;
  logic signed [17:0] normal_re;
  logic signed [17:0] normal_im;

  always_comb begin
    sign_change = 29'(gamma_re[3] ^ (gamma_re[3] >>> 1)) | 29'(gamma_im[3] ^ (gamma_im[3] >>> 1));
    shift = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (sign_change[i]) begin
        shift = 5'(27 - i);
      end
    end
    normal_re = 18'((30'(gamma_re[3]) <<< shift) >>> 12);
    normal_im = 18'((30'(gamma_im[3]) <<< shift) >>> 12);
  end

  always_ff @(posedge clk) begin
    if (better) begin
      best_magnitude[peak_mode] <= magnitude;
      best_phi[peak_mode]       <= phi;
      best_re[peak_mode]        <= normal_re;
      best_im[peak_mode]        <= normal_im;
      best_n[peak_mode]         <= peak_n;
    end
  end

  // ---------------------------------------------------------------------------
  // Mode decision, timing and angle
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    RATIO_LOAD,
    RATIO_DIVIDE,
    RATIO_COMPARE,
    TIMING_LOAD,
    TIMING_REDUCE,
    ANGLE_WAIT,
    FINISH
  } decision_t;

  decision_t   decision;
  logic [1:0]  ratio_mode;
  logic [3:0]  divide_count;
  logic [28:0] remainder;
  logic [12:0] quotient;
  logic [12:0] best_quotient;
  logic        best_remainder_nonzero;
  logic [1:0]  chosen_mode;
  logic [11:0] symbol_start;
  logic [11:0] symbol_length;
  logic        angle_start;
  logic        angle_done;
  logic [15:0] angle;
  logic        angle_ready;

  // Read the stored peaks of the mode under decision
  always_comb begin
    if (decision == RATIO_LOAD) begin
      best_index = ratio_mode;
    end else begin
      best_index = chosen_mode;
    end
  end

  always_comb begin
    case (chosen_mode)
      2'd0, 2'd1: symbol_length = 12'd1280;
      2'd2:       symbol_length = 12'd960;
      default:    symbol_length = 12'd800;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision               <= IDLE;
      ratio_mode             <= 2'd0;
      divide_count           <= 4'd0;
      best_quotient          <= 13'd0;
      best_remainder_nonzero <= 1'b0;
      chosen_mode            <= 2'd0;
      angle_start            <= 1'b0;
      angle_ready            <= 1'b0;
      done                   <= 1'b0;
      found                  <= 1'b0;
      mode                   <= 2'd0;
      timing                 <= 11'd0;
      frac_angle             <= 16'd0;
    end else if (start) begin
      decision    <= IDLE;
      angle_start <= 1'b0;
      done        <= 1'b0;
    end else begin
      angle_start <= 1'b0;
      done        <= 1'b0;
      if (angle_done) begin
        angle_ready <= 1'b1;
      end
      case (decision)
        IDLE: begin
          ratio_mode <= 2'd0;
          if (decide) begin
            decision <= RATIO_LOAD;
          end
        end
        RATIO_LOAD: begin
          divide_count <= 4'd0;
          decision     <= RATIO_DIVIDE;
        end
        RATIO_DIVIDE: begin
          divide_count <= divide_count + 4'd1;
          if (divide_count == 4'd12) begin
            decision <= RATIO_COMPARE;
          end
        end
        RATIO_COMPARE: begin
          if (ratio_mode == 2'd0 || quotient > best_quotient) begin
            best_quotient          <= quotient;
            best_remainder_nonzero <= remainder != 29'd0;
            chosen_mode            <= ratio_mode;
          end
          ratio_mode <= ratio_mode + 2'd1;
          if (ratio_mode == 2'd3) begin
            decision <= TIMING_LOAD;
          end else begin
            decision <= RATIO_LOAD;
          end
        end
        TIMING_LOAD: begin
          angle_start <= 1'b1;
          angle_ready <= 1'b0;
          decision    <= TIMING_REDUCE;
        end
        TIMING_REDUCE: begin
          if (symbol_start < symbol_length) begin
            decision <= ANGLE_WAIT;
          end
        end
        ANGLE_WAIT: begin
          if (angle_ready) begin
            decision <= FINISH;
          end
        end
        default: begin
          found      <= best_quotient > 13'd2048 || (best_quotient == 13'd2048 && best_remainder_nonzero);
          mode       <= chosen_mode;
          timing     <= symbol_start[10:0];
          frac_angle <= angle;
          done       <= 1'b1;
          decision   <= IDLE;
        end
      endcase
    end
  end

  // Divide |gamma| by phi into a ratio with twelve fraction bits. A zero phi gives 0, and a ratio
  // of 2 or more, which only the rounding of tiny sums can produce, saturates. The remainder
  // stays below twice phi, so 29 bits hold it. Both tests read the loaded words, because a
  // saturated remainder is never changed and any other one never reaches twice phi.
  logic        ratio_zero;
  logic        ratio_saturate;
  logic [27:0] divisor;

  assign ratio_zero = divisor == 28'd0;
  assign ratio_saturate = remainder >= {divisor, 1'b0};

  always_ff @(posedge clk) begin
    case (decision)
      RATIO_LOAD: begin
        divisor   <= best_phi[best_index];
        remainder <= 29'(best_magnitude[best_index]);
        quotient  <= 13'd0;
      end
      RATIO_DIVIDE: begin
        if (ratio_zero) begin
          quotient <= 13'd0;
        end else if (ratio_saturate) begin
          quotient <= 13'h1FFF;
        end else if (remainder >= 29'(divisor)) begin
          remainder <= (remainder - 29'(divisor)) << 1;
          quotient  <= {quotient[11:0], 1'b1};
        end else begin
          remainder <= remainder << 1;
          quotient  <= {quotient[11:0], 1'b0};
        end
      end
      default: ;
    endcase
  end

  // Take the symbol start modulo Ts
  always_ff @(posedge clk) begin
    if (decision == TIMING_LOAD) begin
      symbol_start <= best_n[best_index] - symbol_length + 12'd1;
    end
    if (decision == TIMING_REDUCE && symbol_start >= symbol_length) begin
      symbol_start <= symbol_start - symbol_length;
    end
  end

  // Hold the chosen gamma for the CORDIC, which takes it with the start one cycle later
  logic signed [17:0] angle_re;
  logic signed [17:0] angle_im;

  always_ff @(posedge clk) begin
    if (decision == TIMING_LOAD) begin
      angle_re <= best_re[best_index];
      angle_im <= best_im[best_index];
    end
  end

  acquisition_cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (angle_start),
    .x_in  (angle_re),
    .y_in  (angle_im),
    .done  (angle_done),
    .angle (angle)
  );

endmodule
