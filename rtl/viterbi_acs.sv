// Add-compare-select unit

module viterbi_acs
  import drm_scanner_pkg::*;
(
  input  logic [METRIC_BITS-1:0] metric_zero,
  input  logic [METRIC_BITS-1:0] metric_one,
  input  logic [4:0]             branch_zero,
  input  logic [4:0]             branch_one,
  output logic [METRIC_BITS-1:0] metric_next,
  output logic                   decision
);

  logic [METRIC_BITS-1:0] sum_zero;
  logic [METRIC_BITS-1:0] sum_one;
  logic [METRIC_BITS-1:0] difference;

  // Extend both paths
  assign sum_zero = metric_zero + METRIC_BITS'(branch_zero);
  assign sum_one = metric_one + METRIC_BITS'(branch_one);

  // Compare modulo 2^METRIC_BITS by the sign of the difference
  assign difference = sum_one - sum_zero;

  // Keep the smaller metric, the zero branch on a tie
  assign decision = difference[METRIC_BITS-1];
  assign metric_next = decision ? sum_one : sum_zero;

endmodule
