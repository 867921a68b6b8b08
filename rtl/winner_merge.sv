// Merges the winners of two disjoint disparity sets; every disparity of the low set is below those of the high set,
// so the low set keeps a tie.
module winner_merge #(
  parameter int DISPARITY_BITS = 4
) (
  input  logic [15:0]               low_best,
  input  logic [15:0]               low_second,
  input  logic [DISPARITY_BITS-1:0] low_disparity,
  input  logic [15:0]               high_best,
  input  logic [15:0]               high_second,
  input  logic [DISPARITY_BITS-1:0] high_disparity,
  output logic [15:0]               best,
  output logic [15:0]               second,
  output logic [DISPARITY_BITS-1:0] disparity
);

  logic low_wins;
  logic [15:0] second_if_low;
  logic [15:0] second_if_high;

  assign low_wins = low_best <= high_best;
  assign second_if_low = (low_second <= high_best) ? low_second : high_best;
  assign second_if_high = (low_best <= high_second) ? low_best : high_second;

  assign best = low_wins ? low_best : high_best;
  assign second = low_wins ? second_if_low : second_if_high;
  assign disparity = low_wins ? low_disparity : high_disparity;

endmodule
