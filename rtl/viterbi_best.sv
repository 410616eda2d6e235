// Best-state search over the metrics that the ACS writes, one group of eight
// per cycle. A two-stage tree reduces each group and keeps a running minimum
// over the step, and the winner of a tagged step is passed to the traceback.
// Ties go to the earlier candidate in the tree.
module viterbi_best (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        soft_rst,
    input  logic        fire,
    input  logic [2:0]  phase,
    input  logic        window,
    input  logic [31:0] newest_low,
    input  logic [31:0] newest_high,
    output logic        best_valid,
    output logic [5:0]  best_state
);

  // candidate is smaller than current, modulo 256
  function automatic logic smaller(input logic [7:0] current, input logic [7:0] candidate);
    logic signed [7:0] difference;
    difference = candidate - current;
    return difference < 0;
  endfunction

  logic       group_valid;
  logic [2:0] group_phase;
  logic       group_window;

  logic       stage_valid;
  logic [2:0] stage_phase;
  logic       stage_window;
  logic [7:0] stage_low_metric;
  logic [1:0] stage_low_index;
  logic [7:0] stage_high_metric;
  logic [1:0] stage_high_index;

  logic [7:0] running_metric;
  logic [5:0] running_state;

  // first stage, four of each half down to one
  logic [7:0] low_metric;
  logic [1:0] low_index;
  logic [7:0] high_metric;
  logic [1:0] high_index;

  always_comb begin
    logic [7:0] left;
    logic [7:0] right;
    logic       left_index;
    logic       right_index;

    left_index  = smaller(newest_low[7:0], newest_low[15:8]);
    left        = left_index ? newest_low[15:8] : newest_low[7:0];
    right_index = smaller(newest_low[23:16], newest_low[31:24]);
    right       = right_index ? newest_low[31:24] : newest_low[23:16];
    if (smaller(left, right)) begin
      low_metric = right;
      low_index  = {1'b1, right_index};
    end else begin
      low_metric = left;
      low_index  = {1'b0, left_index};
    end

    left_index  = smaller(newest_high[7:0], newest_high[15:8]);
    left        = left_index ? newest_high[15:8] : newest_high[7:0];
    right_index = smaller(newest_high[23:16], newest_high[31:24]);
    right       = right_index ? newest_high[31:24] : newest_high[23:16];
    if (smaller(left, right)) begin
      high_metric = right;
      high_index  = {1'b1, right_index};
    end else begin
      high_metric = left;
      high_index  = {1'b0, left_index};
    end
  end

  // second stage, low against high, then the running minimum
  logic [7:0] group_metric;
  logic [5:0] group_state;
  logic [7:0] step_metric;
  logic [5:0] step_state;

  always_comb begin
    if (smaller(stage_low_metric, stage_high_metric)) begin
      group_metric = stage_high_metric;
      group_state  = {1'b1, stage_phase, stage_high_index};
    end else begin
      group_metric = stage_low_metric;
      group_state  = {1'b0, stage_phase, stage_low_index};
    end

    if (stage_phase != 3'd0 && !smaller(running_metric, group_metric)) begin
      step_metric = running_metric;
      step_state  = running_state;
    end else begin
      step_metric = group_metric;
      step_state  = group_state;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid       <= 1'b0;
      group_phase       <= '0;
      group_window      <= 1'b0;
      stage_valid       <= 1'b0;
      stage_phase       <= '0;
      stage_window      <= 1'b0;
      stage_low_metric  <= '0;
      stage_low_index   <= '0;
      stage_high_metric <= '0;
      stage_high_index  <= '0;
      running_metric    <= '0;
      running_state     <= '0;
      best_valid        <= 1'b0;
      best_state        <= '0;
    end else if (soft_rst) begin
      group_valid  <= 1'b0;
      stage_valid  <= 1'b0;
      best_valid   <= 1'b0;
    end else begin
      group_valid  <= fire;
      group_phase  <= phase;
      group_window <= window;

      stage_valid <= group_valid;
      if (group_valid) begin
        stage_phase       <= group_phase;
        stage_window      <= group_window;
        stage_low_metric  <= low_metric;
        stage_low_index   <= low_index;
        stage_high_metric <= high_metric;
        stage_high_index  <= high_index;
      end

      if (stage_valid) begin
        running_metric <= step_metric;
        running_state  <= step_state;
      end

      best_valid <= stage_valid && stage_phase == 3'd7 && stage_window;
      if (stage_valid && stage_phase == 3'd7) begin
        best_state <= step_state;
      end
    end
  end

endmodule
