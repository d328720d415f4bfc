// Front-end correction words

module corrections (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  tag,
  input  logic [1:0]  mode,
  input  logic [10:0] timing,
  input  logic [15:0] frac_angle,
  input  logic [9:0]  int_offset,
  output logic        done,
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  output logic        fe_valid,
  output logic [3:0]  fe_tag,
  output logic [1:0]  fe_mode,
  output logic [10:0] fe_timing,
  output logic [23:0] fe_mixer_freq,
  output logic [15:0] fe_rate
);

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    WAIT_CLEAR,
    LOAD,
    REQUEST,
    RELEASE
  } state_t;

  state_t      state;
  logic [4:0]  bit_index;
  logic [3:0]  work_tag;
  logic [1:0]  work_mode;
  logic [10:0] work_timing;
  logic [26:0] offset_word;
  logic [28:0] product_high;
  logic [28:0] partial_sum;
  logic        round_bit;
  logic [25:0] reciprocal;
  logic [15:0] rate;
  logic [23:0] rounded;
  logic        request;
  logic        request_sample;
  logic        acknowledge;
  logic        acknowledge_core;

  // Reciprocals round(2^34 / Tu) and rates Tu / 1024 in Q2.14
  always_comb begin
    case (work_mode)
      2'd0: begin reciprocal = 26'd14913081; rate = 16'h4800; end
      2'd1: begin reciprocal = 26'd16777216; rate = 16'h4000; end
      2'd2: begin reciprocal = 26'd24403223; rate = 16'h2C00; end
      default: begin reciprocal = 26'd38347922; rate = 16'h1C00; end
    endcase
  end

  // Add the offset for the current reciprocal bit
  assign partial_sum = product_high + (reciprocal[bit_index] ? {{2{offset_word[26]}}, offset_word} : 29'd0);
  assign rounded = product_high[23:0] + {23'd0, round_bit};

  sync_cell #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_core)
  );

  // Sequence the multiply and the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      bit_index <= 5'd0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          bit_index <= bit_index + 5'd1;
          if (bit_index == 5'd25) begin
            state <= WAIT_CLEAR;
          end
        end
        WAIT_CLEAR: begin
          bit_index <= 5'd0;
          if (!acknowledge_core) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= REQUEST;
        end
        REQUEST: begin
          if (acknowledge_core) begin
            done  <= 1'b1;
            state <= RELEASE;
          end
        end
        default: begin
          if (start) begin
            state <= MULTIPLY;
          end else if (!acknowledge_core) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Request is the only crossing flop with a reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= state == LOAD || (state == REQUEST && !acknowledge_core);
    end
  end

  // Latch the inputs and run the shift-add multiply
  always_ff @(posedge clk) begin
    if ((state == IDLE || state == RELEASE) && start) begin
      work_tag     <= tag;
      work_mode    <= mode;
      work_timing  <= timing;
      offset_word  <= {int_offset[9], int_offset, 16'd0} + {{11{frac_angle[15]}}, frac_angle};
      product_high <= 29'd0;
      round_bit    <= 1'b0;
    end else if (state == MULTIPLY) begin
      product_high <= {partial_sum[28], partial_sum[28:1]};
      round_bit    <= partial_sum[0];
    end
  end

  // Held words, stable from LOAD until the acknowledge returns
  logic [3:0]  held_tag;
  logic [1:0]  held_mode;
  logic [10:0] held_timing;
  logic [23:0] held_mixer_freq;
  logic [15:0] held_rate;

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      held_tag        <= work_tag;
      held_mode       <= work_mode;
      held_timing     <= work_timing;
      held_mixer_freq <= 24'd0 - rounded;
      held_rate       <= rate;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample side
  // ---------------------------------------------------------------------------

  sync_cell #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (sample_clk),
    .rst_n    (sample_rst_n),
    .async_in (request),
    .sync_out (request_sample)
  );

  // Take the words on the rising request and answer with acknowledge
  // The acknowledge waits until the strobe has been out for a whole cycle. A sample reset that cuts the strobe short
  // then leaves the request pending, and the words are delivered again after release.
  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      acknowledge   <= 1'b0;
      fe_valid      <= 1'b0;
      fe_tag        <= 4'd0;
      fe_mode       <= 2'd0;
      fe_timing     <= 11'd0;
      fe_mixer_freq <= 24'd0;
      fe_rate       <= 16'd0;
    end else begin
      acknowledge <= request_sample && (acknowledge || fe_valid);
      fe_valid    <= request_sample && !acknowledge && !fe_valid;
      if (request_sample && !acknowledge && !fe_valid) begin
        fe_tag        <= held_tag;
        fe_mode       <= held_mode;
        fe_timing     <= held_timing;
        fe_mixer_freq <= held_mixer_freq;
        fe_rate       <= held_rate;
      end
    end
  end

endmodule
