// Tuner gain control from ADC over-range counts, or the host's manual value
module agc (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       sample_valid,
    input  logic       sample_ovr,
    input  logic       manual,
    input  logic [3:0] manual_gain,
    output logic [3:0] tuner_gain
);

    localparam logic [11:0] WINDOW_LAST = 12'd4095;
    localparam logic [2:0] STEP_DOWN_COUNT = 3'd4;
    localparam logic [5:0] QUIET_LAST = 6'd63;

    logic [11:0] window_count;
    logic [2:0]  over_count;
    logic [2:0]  over_total;
    logic [5:0]  quiet_windows;
    logic        window_end;

    assign window_end = sample_valid && window_count == WINDOW_LAST;
    assign over_total = over_count + {2'b00, sample_ovr};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_count <= '0;
            over_count <= '0;
            quiet_windows <= '0;
            tuner_gain <= 4'd8;
        end else if (manual) begin
            window_count <= '0;
            over_count <= '0;
            quiet_windows <= '0;
            tuner_gain <= manual_gain;
        end else if (sample_valid) begin
            window_count <= window_count + 12'd1;

            // over-range count, held at four
            if (window_end) begin
                over_count <= '0;
            end else if (sample_ovr && over_count != STEP_DOWN_COUNT) begin
                over_count <= over_total;
            end

            // gain steps at the end of each window
            if (window_end) begin
                if (over_total >= STEP_DOWN_COUNT) begin
                    quiet_windows <= '0;
                    if (tuner_gain != 4'd0) begin
                        tuner_gain <= tuner_gain - 4'd1;
                    end
                end else if (over_total != '0) begin
                    quiet_windows <= '0;
                end else if (quiet_windows == QUIET_LAST) begin
                    quiet_windows <= '0;
                    if (tuner_gain != 4'd15) begin
                        tuner_gain <= tuner_gain + 4'd1;
                    end
                end else begin
                    quiet_windows <= quiet_windows + 6'd1;
                end
            end
        end
    end

endmodule
