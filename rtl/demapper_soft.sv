// Soft value of one cell component

module demapper_soft (
  input  logic signed [15:0] component,
  input  logic [13:0]        threshold_one,
  input  logic [15:0]        threshold_three,
  output logic [2:0]         soft_value
);

  logic        negative;
  logic [16:0] magnitude;
  logic [1:0]  level;

  // Compare the magnitude with one, two and three thresholds
  assign negative = component[15];
  assign magnitude = negative ? 17'd0 - 17'(component) : 17'(component);
  assign level = 2'(magnitude >= 17'(threshold_one))
               + 2'(magnitude >= (17'(threshold_one) << 1))
               + 2'(magnitude >= 17'(threshold_three));

  // Map a positive component towards 0 and a negative one towards 7
  assign soft_value = negative ? 3'd4 + 3'(level) : 3'd3 - 3'(level);

endmodule
