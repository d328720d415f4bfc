// Survivor traceback

module viterbi_traceback
  import drm_scanner_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         start,
  input  logic [6:0]                   last_step,
  input  logic [63:0][METRIC_BITS-1:0] metric,
  output logic                         read_enable,
  output logic [7:0]                   read_addr,
  input  logic [31:0]                  survivor_lo,
  input  logic [31:0]                  survivor_hi,
  output logic                         done,
  output logic [71:0]                  decoded
);

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    PICK,
    TRACE
  } trace_state_t;

  trace_state_t           state;
  logic [5:0]             search_index;
  logic [METRIC_BITS-1:0] candidate;
  logic [METRIC_BITS-1:0] candidate_lead;
  logic [METRIC_BITS-1:0] best_metric;
  logic [5:0]             best_state;
  logic [5:0]             start_state;
  logic                   seed;
  logic [1:0]             read_pipe;
  logic [5:0]             path_state;
  logic [63:0]            survivor;
  logic                   last_data;

  // Sequence the search and the traceback reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      search_index <= '0;
      seed <= 1'b0;
      read_enable <= 1'b0;
      read_addr <= '0;
      read_pipe <= '0;
      done <= 1'b0;
    end else begin
      seed <= 1'b0;
      done <= 1'b0;
      read_pipe <= {read_pipe[0], read_enable};

      if (clear) begin
        state <= IDLE;
        read_enable <= 1'b0;
        read_pipe <= '0;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= SEARCH;
              search_index <= '0;
            end
          end

          SEARCH: begin
            search_index <= search_index + 6'd1;
            if (search_index == 6'd63) begin
              state <= PICK;
            end
          end

          PICK: begin
            state <= TRACE;
            seed <= 1'b1;
            read_enable <= 1'b1;
            read_addr <= {1'b0, last_step};
          end

          TRACE: begin
            if (read_enable) begin
              read_addr <= read_addr - 8'd1;
              if (read_addr == 8'd0) begin
                read_enable <= 1'b0;
              end
            end
            if (last_data) begin
              state <= IDLE;
              done <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // Search the best final metric, compared modulo 2^METRIC_BITS
  assign candidate = metric[search_index];
  assign candidate_lead = candidate - best_metric;

  always_ff @(posedge clk) begin
    if (state == SEARCH && (search_index == 6'd0 || candidate_lead[METRIC_BITS-1])) begin
      best_metric <= candidate;
      best_state <= search_index;
    end
  end

  // Load the start state from the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_state <= '0;
    end else if (state == PICK) begin
      start_state <= best_state;
    end
  end

  // Follow the decisions backwards, one step per cycle
  assign survivor = {survivor_hi, survivor_lo};
  assign last_data = read_pipe[1] && !read_pipe[0];

  always_ff @(posedge clk) begin
    if (seed) begin
      path_state <= start_state;
    end else if (read_pipe[1]) begin
      path_state <= {path_state[4:0], survivor[path_state]};
    end
  end

  // Collect the decoded bits, first step ending in bit 0
  always_ff @(posedge clk) begin
    if (read_pipe[1]) begin
      decoded <= {decoded[70:0], path_state[5]};
    end
  end

endmodule
