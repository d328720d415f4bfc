// Viterbi decoder

module viterbi
  import drm_scanner_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        block,
  output logic        dec_rd_en,
  output logic [9:0]  dec_rd_addr,
  input  logic [15:0] dec_rd_data,
  output logic        done,
  output logic        crc_ok,
  output logic [63:0] data_bits,
  output logic [15:0] steps,
  output logic [15:0] cycles
);

  localparam bit HALF_RATE = (ACS_UNITS == 32);

  logic                         block_sdc;
  logic [6:0]                   last_step;
  logic                         issuing;
  logic                         issue_hold;
  logic [6:0]                   issue_step;
  logic [1:0]                   read_pipe;
  logic                         acs_step;
  logic                         acs_phase;
  logic                         step_done;
  logic [6:0]                   forward_step;
  logic                         forward_done;
  logic                         counting;
  logic [15:0]                  cycle_count;
  logic [7:0][4:0]              branch;
  logic [63:0][METRIC_BITS-1:0] metric;
  logic [ACS_UNITS-1:0]         decision;
  logic                         write_lo;
  logic                         write_hi;
  logic [7:0]                   write_addr;
  logic                         read_enable;
  logic [7:0]                   read_addr;
  logic [31:0]                  survivor_lo;
  logic [31:0]                  survivor_hi;
  logic                         trace_done;
  logic [71:0]                  decoded;

  assign last_step = block_sdc ? 7'd61 : 7'd77;

  // Issue one deinterleaver read per trellis step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_sdc <= 1'b0;
      issuing <= 1'b0;
      issue_hold <= 1'b0;
      issue_step <= '0;
      dec_rd_en <= 1'b0;
      dec_rd_addr <= '0;
    end else begin
      dec_rd_en <= 1'b0;
      if (start) begin
        block_sdc <= block;
        issuing <= 1'b1;
        issue_hold <= 1'b0;
        issue_step <= '0;
      end else if (issuing) begin
        issue_hold <= HALF_RATE && !issue_hold;
        if (!issue_hold) begin
          dec_rd_en <= 1'b1;
          dec_rd_addr <= {2'b00, block_sdc, issue_step};
          issue_step <= issue_step + 7'd1;
          if (issue_step == last_step) begin
            issuing <= 1'b0;
          end
        end
      end
    end
  end

  // Track the read latency and the ACS cycles of each step
  assign step_done = acs_step && (!HALF_RATE || acs_phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      acs_step <= 1'b0;
      acs_phase <= 1'b0;
      forward_step <= '0;
      forward_done <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[0], dec_rd_en};
      acs_step <= read_pipe[1] || (HALF_RATE && acs_step && !acs_phase);
      acs_phase <= HALF_RATE && acs_step && !acs_phase;
      forward_done <= step_done && forward_step == last_step;
      if (start) begin
        read_pipe <= '0;
        acs_step <= 1'b0;
        acs_phase <= 1'b0;
        forward_step <= '0;
        forward_done <= 1'b0;
      end else if (step_done) begin
        forward_step <= forward_step + 7'd1;
      end
    end
  end

  // Count cycles from the first cycle of the first forward step to the last cycle of
  // the last, both counted: 64 / ACS_UNITS cycles for each step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      cycle_count <= '0;
    end else if (start) begin
      counting <= 1'b0;
      cycle_count <= '0;
    end else if (counting || acs_step) begin
      counting <= !(step_done && forward_step == last_step);
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // Branch metrics and ACS array
  viterbi_branch u_branch (
    .clk    (clk),
    .load   (read_pipe[1]),
    .swap   (HALF_RATE && acs_step && !acs_phase),
    .word   (dec_rd_data),
    .branch (branch)
  );

  viterbi_trellis u_trellis (
    .clk      (clk),
    .load     (start),
    .step     (acs_step),
    .phase    (acs_phase),
    .branch   (branch),
    .metric   (metric),
    .decision (decision)
  );

  // Write the decisions of each step at address step mod 256. With 32 units both
  // macros take the same decision register, surv_lo in the cycle after the first
  // half of a step and surv_hi after the second.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_lo <= 1'b0;
      write_hi <= 1'b0;
      write_addr <= '0;
    end else begin
      write_lo <= acs_step && !acs_phase;
      write_hi <= acs_step && (!HALF_RATE || acs_phase);
      write_addr <= {1'b0, forward_step};
    end
  end

  sram_2p_256x32 u_surv_lo (
    .clk          (clk),
    .write_enable (write_lo),
    .write_addr   (write_addr),
    .wdata        (decision[31:0]),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .rdata        (survivor_lo)
  );

  sram_2p_256x32 u_surv_hi (
    .clk          (clk),
    .write_enable (write_hi),
    .write_addr   (write_addr),
    .wdata        (decision[ACS_UNITS-1:ACS_UNITS-32]),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .rdata        (survivor_hi)
  );

  // Traceback and CRC
  viterbi_traceback u_traceback (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (start),
    .start       (forward_done),
    .last_step   (last_step),
    .metric      (metric),
    .read_enable (read_enable),
    .read_addr   (read_addr),
    .survivor_lo (survivor_lo),
    .survivor_hi (survivor_hi),
    .done        (trace_done),
    .decoded     (decoded)
  );

  viterbi_crc u_crc (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (start),
    .start   (trace_done),
    .block   (block_sdc),
    .decoded (decoded),
    .done    (done),
    .crc_ok  (crc_ok)
  );

  // Latch the block results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_bits <= '0;
      steps <= '0;
      cycles <= '0;
    end else if (trace_done) begin
      data_bits <= block_sdc ? {24'h000000, decoded[39:0]} : decoded[63:0];
      steps <= 16'(last_step) + 16'd1;
      cycles <= cycle_count;
    end
  end

endmodule
