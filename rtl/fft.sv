// FFT unit

module fft
  import drm_scanner_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        slot,
  output logic        ring_rd_en,
  output logic        ring_rd_slot,
  output logic [9:0]  ring_rd_addr,
  input  logic [31:0] ring_rd_data,
  output logic [1:0]  slot_release,
  output logic        done,
  input  logic        ps_rd_en,
  input  logic [9:0]  ps_rd_addr,
  input  logic        eq_rd_en,
  input  logic [9:0]  eq_rd_addr,
  output logic [31:0] bin_rd_data
);

  localparam int STAGES = 10;
  localparam int BUTTERFLIES = FFT_POINTS / 2;

  // Three idle butterfly periods between stages let the last writes land before the next reads.
  localparam int STAGE_PERIODS = BUTTERFLIES + 3;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    COMPUTE
  } state_t;

  state_t state;

  // Load counters
  logic [10:0] read_count;
  logic [1:0]  read_pending;
  logic [9:0]  write_count;
  logic        load_write;
  logic        load_last;
  logic [9:0]  load_addr;
  logic [31:0] load_data;

  // Compute counters
  logic [1:0] phase;
  logic [3:0] stage;
  logic [9:0] period;
  logic       issue_valid;
  logic [9:0] issue_upper;
  logic [9:0] issue_lower;
  logic [8:0] issue_twiddle;

  assign issue_valid = (state == COMPUTE) && (period < 10'(BUTTERFLIES));

  fft_address u_address (
    .stage      (stage),
    .index      (period[8:0]),
    .upper_addr (issue_upper),
    .lower_addr (issue_lower),
    .twiddle    (issue_twiddle)
  );

  // Sequence load and stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_count <= '0;
      read_pending <= '0;
      write_count <= '0;
      load_write <= 1'b0;
      load_last <= 1'b0;
      phase <= '0;
      stage <= '0;
      period <= '0;
      ring_rd_en <= 1'b0;
      ring_rd_slot <= 1'b0;
      ring_rd_addr <= '0;
      slot_release <= '0;
      done <= 1'b0;
    end else begin
      slot_release <= '0;
      done <= 1'b0;
      read_pending <= {read_pending[0], ring_rd_en};
      load_write <= read_pending[1];
      load_last <= read_pending[1] && (write_count == 10'(FFT_POINTS - 1));

      if (start) begin
        state <= LOAD;
        ring_rd_slot <= slot;
        read_count <= '0;
        read_pending <= '0;
        write_count <= '0;
        load_write <= 1'b0;
        load_last <= 1'b0;
        ring_rd_en <= 1'b0;
      end else begin
        case (state)
          LOAD: begin
            ring_rd_en <= !read_count[10];
            ring_rd_addr <= read_count[9:0];
            if (!read_count[10]) begin
              read_count <= read_count + 11'd1;
            end
            if (read_pending[1]) begin
              write_count <= write_count + 10'd1;
            end
            if (read_pending[1] && write_count == 10'(FFT_POINTS - 1)) begin
              slot_release <= ring_rd_slot ? 2'b10 : 2'b01;
            end
            if (load_last) begin
              state <= COMPUTE;
              phase <= '0;
              stage <= '0;
              period <= '0;
            end
          end

          COMPUTE: begin
            phase <= phase + 2'd1;
            if (phase == 2'd3) begin
              if (period == 10'(STAGE_PERIODS - 1)) begin
                period <= '0;
                stage <= stage + 4'd1;
                if (stage == 4'(STAGES - 1)) begin
                  state <= IDLE;
                  done <= 1'b1;
                end
              end else begin
                period <= period + 10'd1;
              end
            end
          end

          default: ;
        endcase
      end
    end
  end

  // Register ring data and write it bit-reversed
  always_ff @(posedge clk) begin
    load_data <= ring_rd_data;
    load_addr <= {<<{write_count}};
  end

  // Follow each butterfly down the pipeline
  logic       multiply_valid;
  logic       accumulate_valid;
  logic       result_valid;
  logic [9:0] multiply_upper;
  logic [9:0] multiply_lower;
  logic [9:0] accumulate_upper;
  logic [9:0] accumulate_lower;
  logic [9:0] result_upper;
  logic [9:0] result_lower;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      accumulate_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (state != COMPUTE) begin
      multiply_valid <= 1'b0;
      accumulate_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (phase == 2'd3) begin
        multiply_valid <= issue_valid;
        accumulate_valid <= multiply_valid;
      end
      if (phase == 2'd2) begin
        result_valid <= accumulate_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      multiply_upper <= issue_upper;
      multiply_lower <= issue_lower;
      accumulate_upper <= multiply_upper;
      accumulate_lower <= multiply_lower;
    end
    if (phase == 2'd2) begin
      result_upper <= accumulate_upper;
      result_lower <= accumulate_lower;
    end
  end

  // Butterfly datapath
  logic [31:0] ram_rdata;
  logic [31:0] upper_result;
  logic [31:0] lower_result;

  fft_butterfly u_butterfly (
    .clk           (clk),
    .slot          (phase),
    .issue_twiddle (issue_twiddle),
    .ram_rdata     (ram_rdata),
    .upper_result  (upper_result),
    .lower_result  (lower_result)
  );

  // Share the RAM port
  logic        ram_enable;
  logic        ram_write;
  logic [9:0]  ram_addr;
  logic [31:0] ram_wdata;

  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_addr = ps_rd_en ? ps_rd_addr : eq_rd_addr;
    ram_wdata = load_data;
    case (state)
      IDLE: begin
        ram_enable = ps_rd_en || eq_rd_en;
      end

      LOAD: begin
        ram_enable = load_write;
        ram_write = 1'b1;
        ram_addr = load_addr;
      end

      default: begin
        case (phase)
          2'd0: begin
            ram_enable = issue_valid;
            ram_addr = issue_upper;
          end
          2'd1: begin
            ram_enable = issue_valid;
            ram_addr = issue_lower;
          end
          2'd2: begin
            ram_enable = result_valid;
            ram_write = 1'b1;
            ram_addr = result_lower;
            ram_wdata = lower_result;
          end
          default: begin
            ram_enable = result_valid;
            ram_write = 1'b1;
            ram_addr = result_upper;
            ram_wdata = upper_result;
          end
        endcase
      end
    endcase
  end

  sram_1p_1024x32 u_fft_ram (
    .clk   (clk),
    .enable(ram_enable),
    .write (ram_write),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  assign bin_rd_data = ram_rdata;

endmodule
