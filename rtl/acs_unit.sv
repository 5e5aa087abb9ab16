// Add-compare-select of one trellis state with its path metric register.
module acs_unit (
  input  logic       clk,
  input  logic       clear,
  input  logic       step,               // a trellis step on this edge
  input  logic [9:0] pm_upper,           // metric of predecessor 2*(S mod 32)
  input  logic [9:0] pm_lower,           // metric of predecessor 2*(S mod 32) + 1
  input  logic [6:0] bm_upper,
  input  logic [6:0] bm_lower,
  output logic       decision,
  output logic [9:0] pm
);

  // ADD
  logic [9:0] sum_upper;
  logic [9:0] sum_lower;

  assign sum_upper = pm_upper + {{3{bm_upper[6]}}, bm_upper};
  assign sum_lower = pm_lower + {{3{bm_lower[6]}}, bm_lower};

  // COMPARE
  // Because bm_upper is -bm_lower, M1 - M0 - 1 comes straight from the registers and runs
  // beside the two adds. M1 - M0 never leaves +-504 (42 x 12), so it lies in 1 .. 511 exactly
  // when the sign bit of difference is clear. Equal sums give -1 and keep the upper branch.
  logic [9:0] difference;

  assign difference = pm_lower + ~pm_upper + {{2{bm_lower[6]}}, bm_lower, 1'b0};
  assign decision   = ~difference[9];

  // SELECT
  always_ff @(posedge clk) begin
    if (clear) begin
      pm <= '0;
    end else begin
      pm <= decision ? sum_lower : sum_upper;
    end
  end

  // METRIC SPREAD
  logic [9:0] spread;

  assign spread = sum_lower - sum_upper;

  always_ff @(posedge clk) begin
    if (step) begin
      assert (signed'(spread) <= 10'sd504 && signed'(spread) >= -10'sd504);
    end
  end

endmodule
