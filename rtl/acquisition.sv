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
  logic [1:0]  arrive_mode [3];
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

  // Step through the twelve reads of a sample, one per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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
    end else begin
      acq_rd_en    <= issue_valid;
      arrive_valid <= {arrive_valid[1:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    acq_rd_addr        <= read_base[10:0] - read_lag[10:0];
    arrive_mode[0]     <= issue_mode;
    arrive_kind[0]     <= issue_kind;
    arrive_in_range[0] <= read_base >= read_lag;
    for (int i = 1; i < 3; i++) begin
      arrive_mode[i]     <= arrive_mode[i-1];
      arrive_kind[i]     <= arrive_kind[i-1];
      arrive_in_range[i] <= arrive_in_range[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Operation issue
  // ---------------------------------------------------------------------------

  logic [23:0]        ring_sample;
  logic [23:0]        hold_tu;
  logic [23:0]        hold_tg;
  logic [23:0]        hold_ts;
  logic               power_pending;
  logic [1:0]         power_mode;
  logic [1:0]         op_kind;
  logic [1:0]         op_mode;
  logic signed [12:0] op_a_re;
  logic signed [12:0] op_a_im;
  logic signed [12:0] op_b_re;
  logic signed [12:0] op_b_im;

  // Samples before the first one of the capture read as zero
  assign ring_sample = arrive_in_range[2] ? {acq_rd_data[31:20], acq_rd_data[15:4]} : 24'd0;

  always_ff @(posedge clk) begin
    if (arrive_valid[2]) begin
      case (arrive_kind[2])
        READ_TU: hold_tu <= ring_sample;
        READ_TG: hold_tg <= ring_sample;
        default: hold_ts <= ring_sample;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_pending <= 1'b0;
    end else begin
      power_pending <= arrive_valid[2] && arrive_kind[2] == READ_TS;
    end
  end

  always_ff @(posedge clk) begin
    power_mode <= arrive_mode[2];
  end

  // Choose this cycle's operation: r[n] conj(r[n-Tu]), then r[n-Tg] conj(r[n-Ts]),
  // then the squared differences r[n] - r[n-Tu] and r[n-Tg] - r[n-Ts]
  always_comb begin
    op_kind = 2'd0;
    op_mode = arrive_mode[2];
    op_a_re = 13'(signed'(sample_now[23:12]));
    op_a_im = 13'(signed'(sample_now[11:0]));
    op_b_re = 13'(signed'(hold_tu[23:12]));
    op_b_im = 13'(signed'(hold_tu[11:0]));
    if (power_pending) begin
      op_kind = OP_POWER;
      op_mode = power_mode;
      op_a_re = 13'(signed'(sample_now[23:12])) - 13'(signed'(hold_tu[23:12]));
      op_a_im = 13'(signed'(sample_now[11:0])) - 13'(signed'(hold_tu[11:0]));
      op_b_re = 13'(signed'(hold_tg[23:12])) - 13'(signed'(hold_ts[23:12]));
      op_b_im = 13'(signed'(hold_tg[11:0])) - 13'(signed'(hold_ts[11:0]));
    end else if (arrive_valid[2] && arrive_kind[2] == READ_TG) begin
      op_kind = OP_ADD;
    end else if (arrive_valid[2] && arrive_kind[2] == READ_TS) begin
      op_kind = OP_SUBTRACT;
      op_a_re = 13'(signed'(hold_tg[23:12]));
      op_a_im = 13'(signed'(hold_tg[11:0]));
      op_b_re = 13'(signed'(ring_sample[23:12]));
      op_b_im = 13'(signed'(ring_sample[11:0]));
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

  // Follow each operation through the four multiplier stages
  logic [1:0] stage_kind [4];
  logic [1:0] stage_mode [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        stage_kind[i] <= 2'd0;
        stage_mode[i] <= 2'd0;
      end
    end else begin
      stage_kind[0] <= op_kind;
      stage_mode[0] <= op_mode;
      for (int i = 1; i < 4; i++) begin
        stage_kind[i] <= stage_kind[i-1];
        stage_mode[i] <= stage_mode[i-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Running sums
  // ---------------------------------------------------------------------------

  // gamma is sum r[m] conj(r[m-Tu]) and difference_sum is sum |r[m] - r[m-Tu]|^2 / 2,
  // both over the last Tg samples and scaled by 2^-4, so phi = difference_sum + Re(gamma)
  logic signed [29:0] gamma_re [4];
  logic signed [29:0] gamma_im [4];
  logic [29:0]        difference_sum [4];
  logic [1:0]         sum_kind;
  logic [1:0]         sum_mode;
  logic signed [29:0] operand_re;
  logic signed [29:0] operand_im;
  logic [29:0]        operand_sum;
  logic signed [29:0] next_re;
  logic signed [29:0] next_im;
  logic [29:0]        next_sum;
  logic               forward_gamma;
  logic               forward_sum;

  assign sum_kind = stage_kind[3];
  assign sum_mode = stage_mode[3];

  always_comb begin
    if (sum_kind == OP_SUBTRACT) begin
      next_re = operand_re - 30'(lane_re);
      next_im = operand_im - 30'(lane_im);
    end else begin
      next_re = operand_re + 30'(lane_re);
      next_im = operand_im + 30'(lane_im);
    end
    next_sum = operand_sum + 30'(lane_re);
  end

  // Read the sums for the next operation a cycle early and forward this cycle's result,
  // because the two products of one mode update the same gamma in consecutive cycles.
  assign forward_gamma = (sum_kind == OP_ADD || sum_kind == OP_SUBTRACT) && sum_mode == stage_mode[2];
  assign forward_sum = sum_kind == OP_POWER && sum_mode == stage_mode[2];

  always_ff @(posedge clk) begin
    operand_re  <= forward_gamma ? next_re : gamma_re[stage_mode[2]];
    operand_im  <= forward_gamma ? next_im : gamma_im[stage_mode[2]];
    operand_sum <= forward_sum ? next_sum : difference_sum[stage_mode[2]];
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int m = 0; m < 4; m++) begin
        gamma_re[m]       <= 30'sd0;
        gamma_im[m]       <= 30'sd0;
        difference_sum[m] <= 30'd0;
      end
    end else if (sum_kind == OP_POWER) begin
      difference_sum[sum_mode] <= next_sum;
    end else if (sum_kind != 2'd0) begin
      gamma_re[sum_mode] <= next_re;
      gamma_im[sum_mode] <= next_im;
    end
  end

  // ---------------------------------------------------------------------------
  // Peak tracking, one mode every three cycles
  // ---------------------------------------------------------------------------

  logic               peak_valid [5];
  logic [1:0]         peak_mode [5];
  logic [11:0]        peak_n;
  logic               peak_last;
  logic signed [29:0] selected_re;
  logic signed [29:0] selected_im;
  logic [29:0]        selected_sum;
  logic [28:0]        abs_re;
  logic [28:0]        abs_im;
  logic signed [30:0] phi_signed;
  logic [29:0]        phi [3];
  logic [29:0]        magnitude [2];
  logic [29:0]        stored_magnitude;
  logic [29:0]        stored_phi;
  logic signed [30:0] metric;
  logic signed [30:0] best_metric;
  logic [11:0]        window_start;
  logic               better;
  logic               decide;

  // Best peak of each mode
  logic [29:0]        best_magnitude [4];
  logic [29:0]        best_phi [4];
  logic signed [29:0] best_re [4];
  logic signed [29:0] best_im [4];
  logic [11:0]        best_n [4];
  logic [3:0]         have_peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        peak_valid[i] <= 1'b0;
        peak_mode[i]  <= 2'd0;
      end
    end else begin
      peak_valid[0] <= sum_kind == OP_POWER;
      peak_mode[0]  <= sum_mode;
      for (int i = 1; i < 5; i++) begin
        peak_valid[i] <= peak_valid[i-1];
        peak_mode[i]  <= peak_mode[i-1];
      end
    end
  end

  // Copy out the sums of the mode, and the sample index while it is still held
  always_ff @(posedge clk) begin
    selected_re  <= gamma_re[peak_mode[0]];
    selected_im  <= gamma_im[peak_mode[0]];
    selected_sum <= difference_sum[peak_mode[0]];
    if (peak_valid[0] && peak_mode[0] == 2'd0) begin
      peak_n    <= sample_n;
      peak_last <= sample_n == 12'd4095;
    end
  end

  // Take |re|, |im| and phi, clamping the small negative phi that rounding can leave
  assign phi_signed = 31'(selected_sum) + 31'(selected_re);

  always_ff @(posedge clk) begin
    abs_re <= 29'(selected_re < 0 ? -selected_re : selected_re);
    abs_im <= 29'(selected_im < 0 ? -selected_im : selected_im);
    phi[0] <= phi_signed < 0 ? 30'd0 : phi_signed[29:0];
  end

  // Approximate |gamma| by max(|re|, |im|) + min(|re|, |im|) / 2, which reads
  // between 1.0 and 1.118 times the true magnitude
  always_ff @(posedge clk) begin
    if (abs_re > abs_im) begin
      magnitude[0] <= 30'(abs_re) + 30'(abs_im >> 1);
    end else begin
      magnitude[0] <= 30'(abs_im) + 30'(abs_re >> 1);
    end
    phi[1]           <= phi[0];
    stored_magnitude <= best_magnitude[peak_mode[2]];
    stored_phi       <= best_phi[peak_mode[2]];
  end

  // Form the metric |gamma| - phi/2 for this sample and for the stored peak
  always_ff @(posedge clk) begin
    metric       <= 31'(magnitude[0]) - 31'(phi[1] >> 1);
    best_metric  <= 31'(stored_magnitude) - 31'(stored_phi >> 1);
    magnitude[1] <= magnitude[0];
    phi[2]       <= phi[1];
  end

  // Peaks count from the first full window, at n = Ts - 1
  always_comb begin
    case (peak_mode[4])
      2'd0, 2'd1: window_start = 12'd1279;
      2'd2:       window_start = 12'd959;
      default:    window_start = 12'd799;
    endcase
  end

  assign better = peak_valid[4] && peak_n >= window_start
               && (!have_peak[peak_mode[4]] || metric > best_metric);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_peak <= 4'd0;
      decide    <= 1'b0;
    end else if (start) begin
      have_peak <= 4'd0;
      decide    <= 1'b0;
    end else begin
      if (better) begin
        have_peak[peak_mode[4]] <= 1'b1;
      end
      decide <= peak_valid[4] && peak_mode[4] == 2'd3 && peak_last;
    end
  end

  // The sums of this mode stay unchanged until its next sample, so read them again here
  always_ff @(posedge clk) begin
    if (better) begin
      best_magnitude[peak_mode[4]] <= magnitude[1];
      best_phi[peak_mode[4]]       <= phi[2];
      best_re[peak_mode[4]]        <= gamma_re[peak_mode[4]];
      best_im[peak_mode[4]]        <= gamma_im[peak_mode[4]];
      best_n[peak_mode[4]]         <= peak_n;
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
  logic [31:0] remainder;
  logic [29:0] divisor;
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
            best_remainder_nonzero <= remainder != 32'd0;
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
  // of 2 or more, which only the rounding of tiny sums can produce, saturates.
  logic ratio_zero;
  logic ratio_saturate;

  always_ff @(posedge clk) begin
    case (decision)
      RATIO_LOAD: begin
        remainder      <= 32'(best_magnitude[ratio_mode]);
        divisor        <= best_phi[ratio_mode];
        quotient       <= 13'd0;
        ratio_zero     <= best_phi[ratio_mode] == 30'd0;
        ratio_saturate <= 31'(best_magnitude[ratio_mode]) >= {best_phi[ratio_mode], 1'b0};
      end
      RATIO_DIVIDE: begin
        if (ratio_zero) begin
          quotient <= 13'd0;
        end else if (ratio_saturate) begin
          quotient <= 13'h1FFF;
        end else if (remainder >= 32'(divisor)) begin
          remainder <= (remainder - 32'(divisor)) << 1;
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
      symbol_start <= best_n[chosen_mode] - symbol_length + 12'd1;
    end
    if (decision == TIMING_REDUCE && symbol_start >= symbol_length) begin
      symbol_start <= symbol_start - symbol_length;
    end
  end

  acquisition_cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (angle_start),
    .x_in  (best_re[chosen_mode]),
    .y_in  (best_im[chosen_mode]),
    .done  (angle_done),
    .angle (angle)
  );

endmodule
