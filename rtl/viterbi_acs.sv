// Path metrics and add-compare-select of the 64-state decoder, four
// butterflies per cycle and eight cycles per decoded bit. Phase c of a step
// reads states 8c to 8c+7 and writes states 4c to 4c+3 into the low shift
// register and 32+4c to 32+4c+3 into the high one. Both registers advance only
// on ACS cycles, so each group of four metrics is found at a fixed depth for
// the phase that needs it in the next step. The operands and branch metrics
// of the next phase are fetched into registers during the current one.
module viterbi_acs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fire,
    input  logic        load,
    input  logic [2:0]  phase,
    input  logic [15:0] step_metrics,
    input  logic        force_zero,
    output logic [31:0] newest_low,
    output logic [31:0] newest_high,
    output logic [63:0] decision_word
);

  logic [31:0] low_metrics [7];
  logic [31:0] high_metrics [11];
  logic [63:0] decisions;
  logic [2:0]  fetch_phase;
  logic [31:0] even_fetch;
  logic [31:0] odd_fetch;
  logic [31:0] even_entry;
  logic [31:0] odd_entry;
  logic [15:0] branch_metrics;
  logic [15:0] next_source;
  logic [2:0]  next_phase;
  logic [3:0]  next_same [2];
  logic [3:0]  next_cross [2];
  logic [3:0]  same_metric [2];
  logic [3:0]  cross_metric [2];
  logic [31:0] result_low;
  logic [31:0] result_high;
  logic [3:0]  decision_low;
  logic [3:0]  decision_high;

  // Operands of the next phase c. The group of states 8c to 8c+3 was written
  // 7-c ACS cycles ago for phases 0 to 3 and 15-c cycles ago for phases 4 to 7.
  // Phase 0 is fetched in phase 7 whether or not the next step can start,
  // because the metrics do not move while the ACS waits.
  assign fetch_phase = phase + 3'd1;

  always_comb begin
    if (fetch_phase[2]) begin
      even_fetch = high_metrics[4'd10 - {2'b00, fetch_phase[1:0]}];
      odd_fetch  = high_metrics[4'd9 - {2'b00, fetch_phase[1:0]}];
    end else begin
      even_fetch = low_metrics[3'd6 - {1'b0, fetch_phase[1:0]}];
      odd_fetch  = low_metrics[3'd5 - {1'b0, fetch_phase[1:0]}];
    end
  end

  // Branch metrics of the next phase for even and odd lanes. Lane k of phase c
  // expects coded bits c0 = c1^c0^k0 and c1 = c2^c1^c0 from its even
  // predecessor, and their complement from the odd one.
  assign next_source = load ? step_metrics : branch_metrics;
  assign next_phase  = load ? 3'd0 : fetch_phase;

  always_comb begin
    for (int odd = 0; odd < 2; odd++) begin
      logic [1:0] label;
      logic [1:0] cross_label;
      label           = {next_phase[1] ^ next_phase[0] ^ odd[0], next_phase[2] ^ next_phase[1] ^ next_phase[0]};
      cross_label     = ~label;
      next_same[odd]  = next_source[4*label +: 4];
      next_cross[odd] = next_source[4*cross_label +: 4];
    end
  end

  // butterflies of states 4c+k
  for (genvar k = 0; k < 4; k++) begin : g_lane
    localparam logic ODD_LANE = (k % 2) == 1;

    logic [15:0] pair;

    assign pair = (k < 2) ? even_entry[16*(k%2) +: 16] : odd_entry[16*(k%2) +: 16];

    viterbi_butterfly u_butterfly (
        .metric_even   (pair[7:0]),
        .metric_odd    (pair[15:8]),
        .branch_same   (same_metric[ODD_LANE]),
        .branch_cross  (cross_metric[ODD_LANE]),
        .force_zero    (force_zero),
        .metric_low    (result_low[8*k +: 8]),
        .metric_high   (result_high[8*k +: 8]),
        .decision_low  (decision_low[k]),
        .decision_high (decision_high[k])
    );
  end

  // branch metrics of the step and of the next phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_metrics <= '0;
      for (int odd = 0; odd < 2; odd++) begin
        same_metric[odd]  <= '0;
        cross_metric[odd] <= '0;
      end
    end else begin
      if (load) begin
        branch_metrics <= step_metrics;
      end
      if (load || fire) begin
        for (int odd = 0; odd < 2; odd++) begin
          same_metric[odd]  <= next_same[odd];
          cross_metric[odd] <= next_cross[odd];
        end
      end
    end
  end

  // operand fetch, metric shift registers and decision collection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 7; i++) begin
        low_metrics[i] <= '0;
      end
      for (int i = 0; i < 11; i++) begin
        high_metrics[i] <= '0;
      end
      even_entry <= '0;
      odd_entry  <= '0;
      decisions  <= '0;
    end else if (fire) begin
      even_entry      <= even_fetch;
      odd_entry       <= odd_fetch;
      low_metrics[0]  <= result_low;
      high_metrics[0] <= result_high;
      for (int i = 1; i < 7; i++) begin
        low_metrics[i] <= low_metrics[i-1];
      end
      for (int i = 1; i < 11; i++) begin
        high_metrics[i] <= high_metrics[i-1];
      end
      decisions <= {decision_high, decision_low, decisions[63:8]};
    end
  end

  assign newest_low  = low_metrics[0];
  assign newest_high = high_metrics[0];

  // phase c's decisions sit in byte c, low states first
  for (genvar s = 0; s < 32; s++) begin : g_word
    assign decision_word[s]      = decisions[8*(s/4) + s%4];
    assign decision_word[s + 32] = decisions[8*(s/4) + 4 + s%4];
  end

endmodule
