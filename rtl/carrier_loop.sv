// Carrier-phase loop of every lane: a proportional-integral update of the NCO
// correction from each new carrier estimate. At a lane's first service the loop
// stores the quarter turn nearest the phase of C, and later rotates C back by it
// to form D. The phase error is Im(D) scaled by 2^14 and divided by the power of
// two at the leading one of abs(Re(D)), found by shifting both left until
// abs(Re(D)) fills 18 bits, one place per cycle. The first service turns its
// error into a one-sample phase step, timed into the prefix of the window after
// next, instead of a frequency step. The loop also measures adc_dclk against
// clk and starts every cleared lane from the correction that the measured rate
// needs at its frequency word.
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
    input  logic [32*NUM_LANES-1:0] freq_word,
    input  logic                    compute,
    input  logic                    commit,
    input  logic                    first,
    input  logic                    hold,
    input  logic [NUM_LANES-1:0]    step_due,
    input  logic [LANE_BITS-1:0]    lane,
    input  logic [17:0]             carrier_re,
    input  logic [17:0]             carrier_im,
    output logic                    busy,
    output logic [NUM_LANES-1:0]    loaded,
    output logic [NUM_LANES-1:0]    pending,
    output logic [32*NUM_LANES-1:0] correction,
    output logic [32*NUM_LANES-1:0] correction_value
);

    localparam int WINDOW_BITS = 14;
    localparam logic [WINDOW_BITS-1:0] WINDOW_START = 14'h3ff8;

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

    assign quarter_next = first ? nearest_quarter : stored_quarter;

    // D = C x (-j)^quarter, a swap and a negation: Im(D) is Im, -Re, -Im
    // or Re for quarters 0 to 3
    logic [18:0] rotated_source;
    logic        rotated_negate;

    assign rotated_source  = quarter_next[0] ? {carrier_re[17], carrier_re} : {carrier_im[17], carrier_im};
    assign rotated_negate  = quarter_next[0] ^ quarter_next[1];
    assign rotated_im_next = rotated_negate ? 19'(-rotated_source) : rotated_source;

    assign magnitude = quarter_next[0] ? magnitude_im : magnitude_re;

    // Stage 2: normalisation. Bit 0 of the magnitude is set so that 0 and 1
    // both take 17 shifts, as a leading one at bit 0 would. Im(D) x 2^k stays
    // within 19 bits unless the error saturates.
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

    // Stage 3: integrator, saturated to 21 bits. The lane's integrator is
    // read in place, since nothing but the commit or a clear, which drops the
    // service, writes it during the lane's service. The correction is formed
    // from the stage's result at the write.
    logic [15:0] error;
    logic        stage;

    // The error is read from the normaliser, which holds it until the next
    // service's compute. The first error is a phase, taken by the step
    // alone. The second window still has it, since the step comes after it,
    // and a doubtful window's error is noise. Each is dropped together with
    // the last proportional term. first and hold belong to the served lane
    // and stay still from the compute to the commit, so they are registered
    // at the compute, away from the lane select.
    logic drop_error;

    assign error = drop_error ? 16'd0 : error_next;

    logic [21:0] integrator_sum;
    logic [20:0] integrator_next;
    logic [20:0] integrator_current;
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

    assign integrator_sum = {integrator_current[20], integrator_current}
                          + {{10{error[15]}}, error[15:4]};

    always_comb begin
        if (integrator_sum[21] != integrator_sum[20]) begin
            integrator_next = integrator_sum[21] ? 21'h100000 : 21'h0fffff;
        end else begin
            integrator_next = integrator_sum[20:0];
        end
    end

    assign correction_update = {integrator_update[20], integrator_update} + {{6{error[15]}}, error};

    // ADC rate: core cycles less 32 per sample over windows of 2^14 samples,
    // one after another. A window ends at a sample and gives the rate when it
    // began at one, saw no soft reset and its count stayed within 9 bits,
    // which a stopped adc_dclk breaks. The last good rate is held until a
    // soft reset.
    logic [WINDOW_BITS-1:0] window_samples;
    logic [8:0]             rate_count;
    logic [9:0]             rate_next;
    logic                   rate_overflow;
    logic                   window_clean;
    logic                   window_end;
    logic [8:0]             rate;
    logic                   rate_valid;

    assign rate_next     = {rate_count[8], rate_count} + (sample_valid ? 10'h3e1 : 10'h001);
    assign rate_overflow = rate_next[9] != rate_next[8];
    assign window_end    = sample_valid && window_samples == '1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_samples <= WINDOW_START;
            rate_count     <= '0;
            window_clean   <= 1'b0;
            rate           <= '0;
            rate_valid     <= 1'b0;
        end else if (soft_rst) begin
            window_samples <= WINDOW_START;
            window_clean   <= 1'b0;
            rate_valid     <= 1'b0;
        end else begin
            if (sample_valid) begin
                window_samples <= window_samples + 1'b1;
            end
            if (window_end) begin
                rate_count   <= '0;
                window_clean <= 1'b1;
                if (window_clean && !rate_overflow) begin
                    rate       <= rate_next[8:0];
                    rate_valid <= 1'b1;
                end
            end else begin
                rate_count <= rate_next[8:0];
                if (rate_overflow) begin
                    window_clean <= 1'b0;
                end
            end
        end
    end

    // Load of a cleared lane: word[31:18] x rate / 2, least significant word
    // bit first, in an accumulator of its own, so a load never waits for a
    // service. The sum keeps 9 bits, and each step shifts its lowest bit into
    // the product's low bits below it. A finished product is written in the
    // next cycle, which a commit waits for.
    logic [NUM_LANES-1:0]   candidates;
    logic                   loading;
    logic                   load_ready;
    logic                   load_write;
    logic [LANE_BITS-1:0]   load_lane;
    logic [LANE_BITS-1:0]   candidate_lane;
    logic [3:0]             load_bit;
    logic [13:0]            load_word;
    logic [9:0]             load_rate;
    logic [9:0]             load_addend;
    logic [9:0]             load_partial;
    logic [9:0]             load_step;
    logic [21:0]            load_sum;
    logic [21:0]            load_product;
    logic                   load_cleared;

    assign busy = normalising || stage || load_ready;

    assign candidates = pending & ~clear;

    always_comb begin
        load_cleared = clear[0];
        load_word    = freq_word[18 +: 14];
        for (int i = 1; i < NUM_LANES; i++) begin
            if (load_lane == LANE_BITS'(i)) begin
                load_cleared = clear[i];
                load_word    = freq_word[32*i + 18 +: 14];
            end
        end
    end

    always_comb begin
        candidate_lane = '0;
        for (int i = NUM_LANES - 1; i >= 0; i--) begin
            if (candidates[i]) begin
                candidate_lane = LANE_BITS'(i);
            end
        end
    end

    // the word's sign bit, the last, weighs -2^13
    assign load_rate    = {rate[8], rate};
    assign load_addend  = (load_bit == 4'd13) ? 10'(-load_rate) : load_rate;
    assign load_partial = (load_bit == 4'd0) ? 10'd0 : {load_product[21], load_product[21:13]};
    assign load_step    = load_partial + (load_word[load_bit] ? load_addend : 10'd0);
    assign load_sum     = {load_step, load_product[12:1]};
    assign load_write   = load_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loading      <= 1'b0;
            load_ready   <= 1'b0;
            load_lane    <= '0;
            load_bit     <= '0;
            load_product <= '0;
        end else if (soft_rst || ((loading || load_ready) && load_cleared)) begin
            // a lane cleared while it is loaded stays pending
            loading    <= 1'b0;
            load_ready <= 1'b0;
        end else if (loading) begin
            load_bit     <= load_bit + 4'd1;
            load_product <= load_sum;
            if (load_bit == 4'd13) begin
                loading    <= 1'b0;
                load_ready <= 1'b1;
            end
        end else if (load_ready) begin
            load_ready <= 1'b0;
        end else if (rate_valid && candidates != '0) begin
            loading   <= 1'b1;
            load_lane <= candidate_lane;
            load_bit  <= 4'd0;
        end
    end

    // Loop pipeline
    logic                 step_armed;
    logic                 step_active;
    logic                 step_seen;
    logic [LANE_BITS-1:0] step_lane;
    logic                 step_now;
    logic                 step_cleared;
    logic                 served_cleared;
    logic [5:0]           step_minus;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage              <= '0;
            normalising        <= 1'b0;
            quarter            <= '0;
            denominator        <= '0;
            numerator          <= '0;
            numerator_negative <= 1'b0;
            numerator_overflow <= 1'b0;
            step               <= '0;
            drop_error         <= 1'b0;
            integrator_update  <= '0;
        end else if (soft_rst) begin
            stage       <= 1'b0;
            normalising <= 1'b0;
        end else begin
            if (commit) begin
                assert (!busy);
            end
            stage <= 1'b0;
            if (compute) begin
                quarter            <= quarter_next;
                denominator        <= magnitude | 18'd1;
                numerator          <= rotated_im_next;
                numerator_negative <= rotated_im_next[18];
                numerator_overflow <= 1'b0;
                drop_error         <= first || hold;
                normalising        <= 1'b1;
            end else if (normalising) begin
                if (denominator[17]) begin
                    step        <= step_next;
                    normalising <= 1'b0;
                    stage       <= 1'b1;
                end else begin
                    denominator        <= {denominator[16:0], 1'b0};
                    numerator          <= {numerator[17:0], 1'b0};
                    numerator_overflow <= numerator_overflow || (numerator[18] != numerator[17]);
                end
            end
            if (stage) begin
                integrator_update <= integrator_next;
            end
        end
    end

    // Per-lane state; a host restart or a disable wins over a same-cycle
    // commit or load. A cleared lane is not served until its load writes its
    // integrator, and its first tracked service sets its quarter, so neither
    // is cleared. A commit and a load never share a cycle, so both take
    // one multiplexer.
    logic [20:0] integrator_write;
    logic [21:0] correction_write;

    assign integrator_write = load_write ? load_product[20:0] : integrator_update;
    assign correction_write = load_write ? load_product : correction_update;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < NUM_LANES; i++) begin
                integrator[i]      <= '0;
                lane_correction[i] <= '0;
                lane_quarter[i]    <= '0;
                pending[i]         <= 1'b1;
            end
        end else begin
            for (int i = 0; i < NUM_LANES; i++) begin
                if (clear[i]) begin
                    lane_correction[i] <= '0;
                    pending[i]         <= 1'b1;
                end else if (commit && lane == LANE_BITS'(i)) begin
                    integrator[i]      <= integrator_write;
                    lane_correction[i] <= correction_write;
                    lane_quarter[i]    <= quarter;
                end else if (load_write && load_lane == LANE_BITS'(i)) begin
                    integrator[i]      <= integrator_write;
                    lane_correction[i] <= correction_write;
                    pending[i]         <= 1'b0;
                end
            end
        end
    end

    always_comb begin
        for (int i = 0; i < NUM_LANES; i++) begin
            loaded[i] = load_write && load_lane == LANE_BITS'(i) && !clear[i];
        end
    end

    // The step waits for step_due of its lane (the lane's count at next_start
    // + 255), which puts it in the prefix of the window after next, clear of
    // both windows' bodies.
    // It reaches the phase through the increment register, which takes the
    // correction in every cycle, so it is held until the first sample after a
    // cycle in which the register took it.
    always_comb begin
        step_now     = step_due[0];
        step_cleared = clear[0];
        for (int i = 1; i < NUM_LANES; i++) begin
            if (step_lane == LANE_BITS'(i)) begin
                step_now     = step_due[i];
                step_cleared = clear[i];
            end
        end
    end

    // a commit can meet a clear of its own lane
    always_comb begin
        served_cleared = clear[0];
        for (int i = 1; i < NUM_LANES; i++) begin
            if (lane == LANE_BITS'(i)) begin
                served_cleared = clear[i];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_armed  <= 1'b0;
            step_active <= 1'b0;
            step_seen   <= 1'b0;
            step_lane   <= '0;
        end else if (step_cleared || (step_active && sample_valid && step_seen)) begin
            step_armed  <= 1'b0;
            step_active <= 1'b0;
            step_seen   <= 1'b0;
        end else if (commit && first && !hold && !served_cleared) begin
            step_armed  <= 1'b1;
            step_lane   <= lane;
        end else begin
            step_seen <= step_active;
            if (step_armed && step_now) begin
                step_armed  <= 1'b0;
                step_active <= 1'b1;
            end
        end
    end

    assign step_minus = step - 6'd1;

    always_comb begin
        for (int i = 0; i < NUM_LANES; i++) begin
            correction_value[32*i +: 32] = {{10{lane_correction[i][21]}}, lane_correction[i]};
            correction[32*i +: 32]       = correction_value[32*i +: 32];
            if (step_active && step_lane == LANE_BITS'(i)) begin
                correction[32*i + 26 +: 6] = lane_correction[i][21] ? step_minus : step;
            end
        end
    end

endmodule
