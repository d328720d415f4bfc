// Trellis array

module viterbi_trellis
  import drm_scanner_pkg::*;
(
  input  logic                         clk,
  input  logic                         load,
  input  logic                         step,
  input  logic                         phase,
  input  logic [7:0][4:0]              branch,
  output logic [63:0][METRIC_BITS-1:0] metric,
  output logic [ACS_UNITS-1:0]         decision
);

  // Start value of each state at the first step of a block. Every state loads
  // its value through the same path, so changing a value needs no other change.
  localparam logic [64*METRIC_BITS-1:0] START_METRIC = '0;

  // Encoder outputs b0 to b2, b3 repeats b0
  localparam logic [6:0] GENERATOR_0 = 7'o133;
  localparam logic [6:0] GENERATOR_1 = 7'o171;
  localparam logic [6:0] GENERATOR_2 = 7'o145;

  logic [ACS_UNITS-1:0][METRIC_BITS-1:0] metric_next;
  logic [ACS_UNITS-1:0]                  decision_next;

  // Place one unit per target state j, fed by states {j[4:0], 0} and {j[4:0], 1}.
  // The one branch always expects the complement of the zero branch.
  for (genvar j = 0; j < ACS_UNITS; j++) begin : g_unit
    localparam logic [6:0] WINDOW = {6'(j), 1'b0};
    localparam logic [2:0] PATTERN = {^(WINDOW & GENERATOR_2), ^(WINDOW & GENERATOR_1), ^(WINDOW & GENERATOR_0)};
    localparam int PREDECESSOR = 2 * (j % 32);

    viterbi_acs u_acs (
      .metric_zero (metric[PREDECESSOR]),
      .metric_one  (metric[PREDECESSOR + 1]),
      .branch_zero (branch[PATTERN]),
      .branch_one  (branch[~PATTERN]),
      .metric_next (metric_next[j]),
      .decision    (decision_next[j])
    );
  end

  if (ACS_UNITS == 64) begin : g_full

    // Update every state in one cycle
    always_ff @(posedge clk) begin
      if (load) begin
        metric <= START_METRIC;
      end else if (step) begin
        metric <= metric_next;
      end
    end

  end else begin : g_half

    logic [31:0][METRIC_BITS-1:0] metric_held;

    // Unit j serves state j in the first cycle of a step and state j + 32 in the
    // second. Both have the same predecessors, and the branch registers swap
    // complementary patterns between the cycles because every generator taps the
    // input bit.

    // Hold states 0 to 31 while states 32 to 63 still need the old metrics
    always_ff @(posedge clk) begin
      if (step && !phase) begin
        metric_held <= metric_next;
      end
    end

    // Update all states after the second half
    always_ff @(posedge clk) begin
      if (load) begin
        metric <= START_METRIC;
      end else if (step && phase) begin
        metric <= {metric_next, metric_held};
      end
    end

  end

  // Register the decisions for the survivor write
  always_ff @(posedge clk) begin
    if (step) begin
      decision <= decision_next;
    end
  end

endmodule
