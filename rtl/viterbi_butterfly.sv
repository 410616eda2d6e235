// One add-compare-select butterfly with 8-bit wrap-around path metrics
module viterbi_butterfly (
    input  logic [7:0] metric_even,
    input  logic [7:0] metric_odd,
    input  logic [3:0] branch_same,
    input  logic [3:0] branch_cross,
    input  logic       force_zero,
    output logic [7:0] metric_low,
    output logic [7:0] metric_high,
    output logic       decision_low,
    output logic       decision_high
);

  logic [7:0] low_from_even;
  logic [7:0] low_from_odd;
  logic [7:0] high_from_even;
  logic [7:0] high_from_odd;
  logic signed [7:0] low_difference;
  logic signed [7:0] high_difference;

  // candidates
  assign low_from_even  = metric_even + {4'b0000, branch_same};
  assign low_from_odd   = metric_odd + {4'b0000, branch_cross};
  assign high_from_even = metric_even + {4'b0000, branch_cross};
  assign high_from_odd  = metric_odd + {4'b0000, branch_same};

  // Candidates of one step lie within 98 of each other, so the sign of the
  // 8-bit difference orders them although they wrap.
  assign low_difference  = low_from_odd - low_from_even;
  assign high_difference = high_from_odd - high_from_even;

  // select, ties to the even predecessor
  assign decision_low  = (low_difference < 0) && !force_zero;
  assign decision_high = (high_difference < 0) && !force_zero;
  assign metric_low    = decision_low ? low_from_odd : low_from_even;
  assign metric_high   = decision_high ? high_from_odd : high_from_even;

endmodule
