// Oscillator and mixer of one lane. A 32-bit phase advances on every sample by
// the registered sum of the host's frequency word and the loop correction, and
// an iterative CORDIC (one rotation per cycle) rotates the ADC sample, taken as
// the vector (x, 0), by minus the top 18 phase bits. The result is
// I = x cos(phase) and Q = -x sin(phase) times 4 and the CORDIC gain, ready
// 16 cycles after start and held until the next start.
module nco (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        soft_rst,
    input  logic        start,
    input  logic [13:0] sample,
    input  logic [31:0] freq_word,
    input  logic [31:0] correction,
    output logic        done,
    output logic [16:0] mix_i,
    output logic [16:0] mix_q,
    output logic [1:0]  mix_round
);

    logic [31:0]        increment;
    logic [31:0]        phase;
    logic [17:0]        phase_top;
    logic               fold;
    logic               below;
    logic signed [18:0] scaled;
    logic signed [18:0] scaled_negative;
    logic signed [18:0] x;
    logic signed [18:0] y;
    logic signed [17:0] z;
    logic signed [18:0] x_shifted;
    logic signed [18:0] y_shifted;
    logic signed [17:0] angle;
    logic               negative;
    logic signed [18:0] x_step;
    logic signed [18:0] y_step;
    logic signed [17:0] z_step;
    logic [3:0]         iteration;
    logic               busy;

    // start vector
    // The sample enters with two fraction bits and a gain of 4. Phases in the
    // second and third quadrants start from the negated vector, and the first
    // rotation (by 45 degrees) is done by the load itself.
    assign phase_top = phase[31:14];
    assign fold = phase_top[17] ^ phase_top[16];
    assign below = phase_top[16];
    assign scaled = {sample[13], sample, 4'd0};
    assign scaled_negative = -scaled;

    // rotation step
    assign x_shifted = x >>> iteration;
    assign y_shifted = y >>> iteration;

    // One adder per coordinate, which subtracts by taking the step inverted
    // with a carry-in.
    assign negative = z[17];
    assign x_step = y_shifted ^ {19{negative}};
    assign y_step = x_shifted ^ {19{!negative}};
    assign z_step = angle ^ {18{!negative}};

    always_comb begin
        case (iteration)
            4'd1: angle = 18'sd19344;
            4'd2: angle = 18'sd10221;
            4'd3: angle = 18'sd5188;
            4'd4: angle = 18'sd2604;
            4'd5: angle = 18'sd1303;
            4'd6: angle = 18'sd652;
            4'd7: angle = 18'sd326;
            4'd8: angle = 18'sd163;
            4'd9: angle = 18'sd81;
            4'd10: angle = 18'sd41;
            4'd11: angle = 18'sd20;
            4'd12: angle = 18'sd10;
            4'd13: angle = 18'sd5;
            4'd14: angle = 18'sd3;
            default: angle = 18'sd1;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            increment <= '0;
            phase <= '0;
            x <= '0;
            y <= '0;
            z <= '0;
            iteration <= '0;
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            increment <= freq_word + correction;

            if (soft_rst) begin
                phase <= '0;
                busy <= 1'b0;
                done <= 1'b0;
            end else begin
                done <= busy && iteration == 4'd15;

                if (start) begin
                    phase <= phase + increment;
                    x <= fold ? scaled_negative : scaled;
                    y <= fold ^ below ? scaled : scaled_negative;
                    z <= {{3{!phase_top[15]}}, phase_top[14:0]};
                    iteration <= 4'd1;
                    busy <= 1'b1;
                end else if (busy) begin
                    x <= x + x_step + 19'(negative);
                    y <= y + y_step + 19'(!negative);
                    z <= z + z_step + 18'(!negative);
                    iteration <= iteration + 4'd1;
                    busy <= iteration != 4'd15;
                end
            end
        end
    end

    assign mix_i = x[18:2];
    assign mix_q = y[18:2];
    assign mix_round = {y[1], x[1]};

    always_ff @(posedge clk) begin
        if (!soft_rst) begin
            assert (!(start && busy));
        end
    end

endmodule
