// Host canceller: subtracts the carrier estimate from every ring sample read
// for the sync or the FFT, and sums the raw samples that form the next estimate.
// The estimate carries two fraction bits (a quarter of an input step), so the
// difference is taken at that resolution and then brought back to 16 bits.
module sync_canceller #(
    parameter int NUM_LANES = 4,
    parameter int LANE_BITS = 3
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    soft_rst,
    input  logic [LANE_BITS-1:0]    lane,
    input  logic [32*NUM_LANES-1:0] ring_rd_data,
    input  logic                    sum_read,
    input  logic                    sum_clear,
    input  logic [17:0]             carrier_re,
    input  logic [17:0]             carrier_im,
    output logic [31:0]             sample,
    output logic [17:0]             estimate_re,
    output logic [17:0]             estimate_im
);

    function automatic logic [15:0] saturate17(input logic [16:0] value);
        if (value[16] != value[15]) begin
            saturate17 = value[16] ? 16'h8000 : 16'h7fff;
        end else begin
            saturate17 = value[15:0];
        end
    endfunction

    // A local one-hot copy of the lane keeps the read-data select off the sync's
    // widely loaded lane register; the lane is fixed for cycles before any read.
    logic [NUM_LANES-1:0] select;
    logic [31:0]          raw;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select <= '0;
        end else begin
            for (int i = 0; i < NUM_LANES; i++) begin
                select[i] <= (lane == LANE_BITS'(i));
            end
        end
    end

    always_comb begin
        raw = '0;
        for (int i = 0; i < NUM_LANES; i++) begin
            raw = raw | (ring_rd_data[32*i +: 32] & {32{select[i]}});
        end
    end

    // Cancelled sample, 3 cycles after the read
    logic signed [18:0] difference_i;
    logic signed [18:0] difference_q;

    assign difference_i = {raw[31], raw[31:16], 2'b00} - {carrier_re[17], carrier_re};
    assign difference_q = {raw[15], raw[15:0], 2'b00} - {carrier_im[17], carrier_im};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample <= '0;
        end else begin
            sample <= {saturate17(17'(difference_i >>> 2)), saturate17(17'(difference_q >>> 2))};
        end
    end

    // Raw sum of the reads marked for the estimate; 256 samples need 24 bits
    logic [1:0]  sum_pipe;
    logic [23:0] sum_re;
    logic [23:0] sum_im;
    logic        raw_valid;
    logic [31:0] raw_hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_pipe  <= '0;
            raw_valid <= 1'b0;
            raw_hold  <= '0;
            sum_re    <= '0;
            sum_im    <= '0;
        end else if (soft_rst) begin
            sum_pipe  <= '0;
            raw_valid <= 1'b0;
            sum_re    <= '0;
            sum_im    <= '0;
        end else begin
            sum_pipe  <= {sum_pipe[0], sum_read};
            raw_valid <= sum_pipe[1];
            raw_hold  <= raw;
            if (sum_clear) begin
                sum_re <= '0;
                sum_im <= '0;
            end else if (raw_valid) begin
                sum_re <= sum_re + {{8{raw_hold[31]}}, raw_hold[31:16]};
                sum_im <= sum_im + {{8{raw_hold[15]}}, raw_hold[15:0]};
            end
        end
    end

    assign estimate_re = sum_re[23:6];
    assign estimate_im = sum_im[23:6];

endmodule
