// Carrier-phase loop of every lane: a proportional-integral update of the NCO
// correction from each new carrier estimate. At a lane's first service the loop
// stores the quarter turn nearest the phase of C, and later rotates C back by it
// to form D. The phase error is Im(D) scaled by 2^14 and divided by the power of
// two at the leading one of abs(Re(D)), found by shifting both left until
// abs(Re(D)) fills 18 bits, one place per cycle. The first service turns its
// error into a one-sample phase step, timed into the prefix of the window after
// next, instead of a frequency step. Before a lane acquires, the same shifter
// and a divider give the angles of four block sums of its carrier, and a
// large, consistent turn between them is added to the lane's correction.
module carrier_loop #(
    parameter int NUM_LANES = 4,
    parameter int LANE_BITS = 3
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    soft_rst,
    input  logic [NUM_LANES-1:0]    lane_enable,
    input  logic [NUM_LANES-1:0]    lane_restart,
    input  logic                    sample_valid,
    input  logic                    compute,
    input  logic                    commit,
    input  logic                    first,
    input  logic                    hold,
    input  logic                    angle,
    input  logic                    angle_first,
    input  logic                    estimate_load,
    input  logic [NUM_LANES-1:0]    step_due,
    input  logic [LANE_BITS-1:0]    lane,
    input  logic [17:0]             carrier_re,
    input  logic [17:0]             carrier_im,
    output logic                    busy,
    output logic [NUM_LANES-1:0]    loaded,
    output logic [32*NUM_LANES-1:0] correction,
    output logic [32*NUM_LANES-1:0] correction_value
);

    logic [20:0] integrator [NUM_LANES];
    logic [21:0] lane_correction [NUM_LANES];
    logic [1:0]  lane_quarter [NUM_LANES];
    logic [NUM_LANES-1:0] clear;

    always_comb begin
        for (int i = 0; i < NUM_LANES; i++) begin
            clear[i] = soft_rst || lane_restart[i] || !lane_enable[i];
        end
    end

    // Stage 1: quarter turn, D = C rotated back by it, abs(Re(D)) and the
    // lane's integrator; the estimate stays still until the commit
    logic [17:0] magnitude_re;
    logic [17:0] magnitude_im;
    logic [1:0]  nearest_quarter;
    logic [1:0]  stored_quarter;
    logic [1:0]  quarter_next;
    logic [1:0]  quarter;
    logic [18:0] rotated_im_next;
    logic [17:0] magnitude;
    logic [17:0] magnitude_other;

    assign magnitude_re = carrier_re[17] ? 18'(-carrier_re) : carrier_re;
    assign magnitude_im = carrier_im[17] ? 18'(-carrier_im) : carrier_im;

    always_comb begin
        if (magnitude_re >= magnitude_im) begin
            nearest_quarter = carrier_re[17] ? 2'd2 : 2'd0;
        end else begin
            nearest_quarter = carrier_im[17] ? 2'd3 : 2'd1;
        end
    end

    always_comb begin
        stored_quarter = lane_quarter[0];
        for (int i = 1; i < NUM_LANES; i++) begin
            if (lane == LANE_BITS'(i)) begin
                stored_quarter = lane_quarter[i];
            end
        end
    end

    assign quarter_next = (first || angle) ? nearest_quarter : stored_quarter;

    // D = C x (-j)^quarter, a swap and a negation: Im(D) is Im, -Re, -Im
    // or Re for quarters 0 to 3
    logic [18:0] rotated_source;
    logic        rotated_negate;

    assign rotated_source  = quarter_next[0] ? {carrier_re[17], carrier_re} : {carrier_im[17], carrier_im};
    assign rotated_negate  = quarter_next[0] ^ quarter_next[1];
    assign rotated_im_next = rotated_negate ? 19'(-rotated_source) : rotated_source;

    assign magnitude       = quarter_next[0] ? magnitude_im : magnitude_re;
    assign magnitude_other = quarter_next[0] ? magnitude_re : magnitude_im;

    // Stage 2: normalisation. Bit 0 of the magnitude is set so that 0 and 1
    // both take 17 shifts, as a leading one at bit 0 would. Im(D) x 2^k stays
    // within 19 bits unless the error saturates. An angle shifts abs(Im(D)),
    // which never exceeds abs(Re(D)), and keeps its sign apart.
    logic        normalising;
    logic [17:0] denominator;
    logic [18:0] numerator;
    logic        numerator_negative;
    logic        numerator_overflow;
    logic [15:0] error_next;

    always_comb begin
        if (numerator_overflow) begin
            error_next = numerator_negative ? 16'h8001 : 16'h7fff;
        end else begin
            error_next = numerator[18:3];
        end
    end

    // Phase step of the first service, in 64ths of a turn: the turn that the
    // error would give in one symbol as a frequency, 21,600 x e / 2^32, here
    // 5 x e / 2^14, rounded
    logic signed [5:0] step_twice;
    logic signed [5:0] step_next;

    assign step_twice = 6'(signed'(error_next) >>> 11) + 6'(signed'(error_next) >>> 13);
    assign step_next  = (step_twice + 6'sd1) >>> 1;

    // Angle of a block sum: abs(Im(D)) / abs(Re(D)) by restoring division,
    // 11 quotient bits with 10 below the point, then atan as twice the
    // quotient plus a correction for each 16th of it, in 2^-14 turn. The
    // correction's error is at most 22 units (0.48 degree).
    logic        dividing;
    logic [3:0]  divide_count;
    logic [10:0] quotient;
    logic [19:0] divide_difference;
    logic        angle_mode;
    logic        angle_ready;
    logic        stage;
    logic [7:0]  atan_correction;
    logic [11:0] atan_value;
    logic [13:0] angle_value;

    assign divide_difference = {1'b0, numerator} - {2'b00, denominator};

    always_comb begin
        case (quotient[9:6])
            4'd0:    atan_correction = 8'd17;
            4'd1:    atan_correction = 8'd52;
            4'd2:    atan_correction = 8'd84;
            4'd3:    atan_correction = 8'd113;
            4'd4:    atan_correction = 8'd138;
            4'd5:    atan_correction = 8'd159;
            4'd6:    atan_correction = 8'd173;
            4'd7:    atan_correction = 8'd182;
            4'd8:    atan_correction = 8'd185;
            4'd9:    atan_correction = 8'd180;
            4'd10:   atan_correction = 8'd170;
            4'd11:   atan_correction = 8'd152;
            4'd12:   atan_correction = 8'd129;
            4'd13:   atan_correction = 8'd99;
            4'd14:   atan_correction = 8'd63;
            default: atan_correction = 8'd22;
        endcase
    end

    // a quotient of 1 is exactly 45 degrees
    assign atan_value  = quotient[10] ? 12'd2048 : {1'b0, quotient[9:0], 1'b0} + {4'd0, atan_correction};
    assign angle_value = numerator_negative ? {quarter, 12'd0} - {2'b00, atan_value}
                                            : {quarter, 12'd0} + {2'b00, atan_value};

    // Estimate: the turns between consecutive block angles, each within half a
    // turn, summed. A carrier is present when every block sum reaches the
    // level below, which noise alone stays under.
    localparam int LEVEL_BIT = 6;

    logic [13:0] angle_previous;
    logic [13:0] turn;
    logic [15:0] estimate_sum;
    logic        estimate_present;
    logic        estimate_large;
    logic        block_present;

    assign angle_ready = angle_mode && stage;
    assign turn        = angle_value - angle_previous;

    // 256 units over 96 samples is 7.6 Hz
    assign estimate_large = estimate_sum[15:8] != {8{estimate_sum[15]}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            angle_previous   <= '0;
            estimate_sum     <= '0;
            estimate_present <= 1'b0;
        end else if (angle_ready) begin
            angle_previous <= angle_value;
            if (angle_first) begin
                estimate_sum     <= '0;
                estimate_present <= block_present;
            end else begin
                estimate_sum     <= estimate_sum + {{2{turn[13]}}, turn};
                estimate_present <= estimate_present && block_present;
            end
        end
    end

    // Stage 3: integrator, saturated to 21 bits. The lane's integrator is
    // read in place, since nothing but the commit or a clear, which drops the
    // service, writes it during the lane's service. The correction is formed
    // from the stage's result at the write.
    logic [15:0] error;

    // The error is read from the normaliser, which holds it until the next
    // service's compute. The first error is a phase, taken by the step
    // alone. The second window still has it, since the step comes after it,
    // and a doubtful window's error is noise. Each is dropped together with
    // the last proportional term. first and hold belong to the served lane
    // and stay still from the compute to the commit, so they are registered
    // at the compute, away from the lane select.
    logic drop_error;

    assign error = drop_error ? 16'd0 : error_next;

    // The estimate is added as sum x 273 / 8 (34.125 counts for each 2^-14
    // turn over 96 samples, against 34.133), in three passes through the
    // integrator's adder: sum x 32, sum x 2 and sum / 8
    logic [1:0]  loading;
    logic        load_write;
    logic [21:0] load_addend;

    logic [21:0] integrator_sum;
    logic [20:0] integrator_next;
    logic [20:0] integrator_current;
    logic [20:0] integrator_base;
    logic [20:0] integrator_update;
    logic [21:0] correction_update;
    logic [5:0]  step;

    always_comb begin
        integrator_current = integrator[0];
        for (int i = 1; i < NUM_LANES; i++) begin
            if (lane == LANE_BITS'(i)) begin
                integrator_current = integrator[i];
            end
        end
    end

    always_comb begin
        case (loading)
            2'd1:    load_addend = {estimate_sum[15], estimate_sum, 5'd0};
            2'd2:    load_addend = {{5{estimate_sum[15]}}, estimate_sum, 1'b0};
            2'd3:    load_addend = {{9{estimate_sum[15]}}, estimate_sum[15:3]};
            default: load_addend = {{10{error[15]}}, error[15:4]};
        endcase
    end

    assign integrator_base = (loading == 2'd1 || loading == 2'd0) ? integrator_current : integrator_update;
    assign integrator_sum  = {integrator_base[20], integrator_base} + load_addend;

    always_comb begin
        if (integrator_sum[21] != integrator_sum[20]) begin
            integrator_next = integrator_sum[21] ? 21'h100000 : 21'h0fffff;
        end else begin
            integrator_next = integrator_sum[20:0];
        end
    end

    assign correction_update = {integrator_update[20], integrator_update} + {{6{error[15]}}, error};

    assign busy = normalising || dividing || stage || loading != 2'd0 || load_write;

    // Loop pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage              <= '0;
            normalising        <= 1'b0;
            dividing           <= 1'b0;
            divide_count       <= '0;
            quotient           <= '0;
            angle_mode         <= 1'b0;
            block_present      <= 1'b0;
            quarter            <= '0;
            denominator        <= '0;
            numerator          <= '0;
            numerator_negative <= 1'b0;
            numerator_overflow <= 1'b0;
            step               <= '0;
            drop_error         <= 1'b0;
            integrator_update  <= '0;
            loading            <= '0;
            load_write         <= 1'b0;
        end else if (soft_rst) begin
            stage       <= 1'b0;
            normalising <= 1'b0;
            dividing    <= 1'b0;
            loading     <= '0;
            load_write  <= 1'b0;
        end else begin
            if (commit) begin
                assert (!busy);
            end
            stage       <= 1'b0;
            load_write  <= 1'b0;
            if (compute || angle) begin
                quarter            <= quarter_next;
                denominator        <= magnitude | 18'd1;
                numerator          <= angle ? {1'b0, magnitude_other} : rotated_im_next;
                numerator_negative <= rotated_im_next[18];
                numerator_overflow <= 1'b0;
                drop_error         <= first || hold;
                angle_mode         <= angle;
                block_present      <= magnitude[17:LEVEL_BIT] != '0;
                normalising        <= 1'b1;
            end else if (normalising) begin
                if (denominator[17] && angle_mode) begin
                    normalising  <= 1'b0;
                    dividing     <= 1'b1;
                    divide_count <= '0;
                end else if (denominator[17]) begin
                    step        <= step_next;
                    normalising <= 1'b0;
                    stage       <= 1'b1;
                end else begin
                    denominator        <= {denominator[16:0], 1'b0};
                    numerator          <= {numerator[17:0], 1'b0};
                    numerator_overflow <= numerator_overflow || (numerator[18] != numerator[17]);
                end
            end else if (dividing) begin
                divide_count <= divide_count + 4'd1;
                quotient     <= {quotient[9:0], !divide_difference[19]};
                numerator    <= divide_difference[19] ? {numerator[17:0], 1'b0} : {divide_difference[17:0], 1'b0};
                if (divide_count == 4'd10) begin
                    dividing <= 1'b0;
                    stage    <= 1'b1;
                end
            end
            if (stage && !angle_mode) begin
                integrator_update <= integrator_next;
            end
            // the load's passes, then its write, which a clear of the lane drops
            if (estimate_load && estimate_present && estimate_large) begin
                loading <= 2'd1;
            end else if (loading != 2'd0) begin
                integrator_update <= integrator_next;
                loading           <= loading + 2'd1;
                load_write        <= (loading == 2'd3);
            end
        end
    end

    // Per-lane state; a host restart or a disable wins over a same-cycle
    // commit or load. A lane's first tracked service sets its quarter, so
    // it is not cleared. A commit and a load never share a cycle, so both
    // take one multiplexer.
    logic [21:0] correction_write;

    assign correction_write = load_write ? {integrator_update[20], integrator_update} : correction_update;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < NUM_LANES; i++) begin
                integrator[i]      <= '0;
                lane_correction[i] <= '0;
                lane_quarter[i]    <= '0;
            end
        end else begin
            for (int i = 0; i < NUM_LANES; i++) begin
                if (clear[i]) begin
                    integrator[i]      <= '0;
                    lane_correction[i] <= '0;
                end else if ((commit || load_write) && lane == LANE_BITS'(i)) begin
                    integrator[i]      <= integrator_update;
                    lane_correction[i] <= correction_write;
                    if (commit) begin
                        lane_quarter[i] <= quarter;
                    end
                end
            end
        end
    end

    always_comb begin
        for (int i = 0; i < NUM_LANES; i++) begin
            loaded[i] = load_write && lane == LANE_BITS'(i) && !clear[i];
        end
    end

    // Phase steps. Each lane arms its own step and keeps its own value, and
    // an armed step waits for step_due of its lane (the lane's count at
    // next_start + 255), which puts it in the prefix of the window after
    // next, clear of both windows' bodies. The step reaches the phase
    // through the increment register, which takes the correction in every
    // cycle, so it is held until the first sample after a cycle in which
    // the register took it. One step is applied at a time: step_due lasts
    // a whole output sample, and a step ends within two ADC samples.
    logic [NUM_LANES-1:0] step_armed;
    logic [5:0]           step_value [NUM_LANES];
    logic                 step_active;
    logic                 step_seen;
    logic [LANE_BITS-1:0] step_lane;
    logic                 step_cleared;
    logic                 step_start;
    logic [LANE_BITS-1:0] step_start_lane;
    logic [5:0]           step_applied;
    logic [5:0]           step_minus;

    always_comb begin
        step_cleared = clear[0];
        step_applied = step_value[0];
        for (int i = 1; i < NUM_LANES; i++) begin
            if (step_lane == LANE_BITS'(i)) begin
                step_cleared = clear[i];
                step_applied = step_value[i];
            end
        end
    end

    always_comb begin
        step_start      = 1'b0;
        step_start_lane = '0;
        for (int i = NUM_LANES - 1; i >= 0; i--) begin
            if (step_armed[i] && step_due[i] && !clear[i]) begin
                step_start      = 1'b1;
                step_start_lane = LANE_BITS'(i);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_armed  <= '0;
            step_active <= 1'b0;
            step_seen   <= 1'b0;
            step_lane   <= '0;
            for (int i = 0; i < NUM_LANES; i++) begin
                step_value[i] <= '0;
            end
        end else begin
            for (int i = 0; i < NUM_LANES; i++) begin
                if (clear[i]) begin
                    step_armed[i] <= 1'b0;
                end else if (commit && first && !hold && lane == LANE_BITS'(i)) begin
                    step_armed[i] <= 1'b1;
                    step_value[i] <= step;
                end else if (!step_active && step_start && step_start_lane == LANE_BITS'(i)) begin
                    step_armed[i] <= 1'b0;
                end
            end
            if (step_active && (step_cleared || (sample_valid && step_seen))) begin
                step_active <= 1'b0;
                step_seen   <= 1'b0;
            end else if (step_active) begin
                step_seen <= 1'b1;
            end else if (step_start) begin
                step_active <= 1'b1;
                step_lane   <= step_start_lane;
            end
        end
    end

    assign step_minus = step_applied - 6'd1;

    always_comb begin
        for (int i = 0; i < NUM_LANES; i++) begin
            correction_value[32*i +: 32] = {{10{lane_correction[i][21]}}, lane_correction[i]};
            correction[32*i +: 32]       = correction_value[32*i +: 32];
            if (step_active && step_lane == LANE_BITS'(i)) begin
                correction[32*i + 26 +: 6] = lane_correction[i][21] ? step_minus : step_applied;
            end
        end
    end

endmodule
