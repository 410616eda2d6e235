// Carrier-phase loop of every lane: a proportional-integral update of the NCO
// correction from each new carrier estimate. At a lane's first service the loop
// stores the quarter turn nearest the phase of C, and later rotates C back by it
// to form D. The phase error is Im(D) scaled by 2^14 and divided by the power of
// two at the leading one of abs(Re(D)), so a small error e is about 2^14 to 2^15
// times the phase in radians. The update is computed over four cycles and
// written only when the sync commits the service.
module carrier_loop #(
    parameter int NUM_LANES = 4,
    parameter int LANE_BITS = 3
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    soft_rst,
    input  logic [NUM_LANES-1:0]    lane_enable,
    input  logic [NUM_LANES-1:0]    lane_restart,
    input  logic                    compute,
    input  logic                    commit,
    input  logic                    first,
    input  logic [LANE_BITS-1:0]    lane,
    input  logic [17:0]             carrier_re,
    input  logic [17:0]             carrier_im,
    output logic [32*NUM_LANES-1:0] correction
);

    logic [19:0] integrator [NUM_LANES];
    logic [20:0] lane_correction [NUM_LANES];
    logic [1:0]  lane_quarter [NUM_LANES];

    // Stage 1: quarter turn, D = C rotated back by it, leading one of abs(Re(D))
    // and the lane's integrator; the estimate stays still until the commit
    logic [3:0]  stage;
    logic [17:0] magnitude_re;
    logic [17:0] magnitude_im;
    logic [1:0]  nearest_quarter;
    logic [1:0]  stored_quarter;
    logic [1:0]  quarter_next;
    logic [1:0]  quarter;
    logic [18:0] rotated_im_next;
    logic [18:0] rotated_im;
    logic [17:0] magnitude;
    logic [4:0]  leading;
    logic [4:0]  leading_next;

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

    // D = C x (-j)^quarter, a swap and a negation
    always_comb begin
        case (quarter_next)
            2'd0:    rotated_im_next = {carrier_im[17], carrier_im};
            2'd1:    rotated_im_next = -{carrier_re[17], carrier_re};
            2'd2:    rotated_im_next = -{carrier_im[17], carrier_im};
            default: rotated_im_next = {carrier_re[17], carrier_re};
        endcase
    end

    assign magnitude = quarter_next[0] ? magnitude_im : magnitude_re;

    always_comb begin
        leading_next = 5'd0;
        for (int b = 0; b < 18; b++) begin
            if (magnitude[b]) begin
                leading_next = 5'(b);
            end
        end
    end

    // Stage 2: normalised error, saturated to 16 bits
    logic signed [32:0] scaled;
    logic [32:0]        shifted;
    logic [15:0] error_next;
    logic [15:0] error;

    assign scaled  = {rotated_im, 14'd0};
    assign shifted = scaled >>> leading;

    always_comb begin
        if (shifted[32:15] == {18{shifted[32]}}) begin
            error_next = shifted[15:0];
        end else if (shifted[32]) begin
            error_next = 16'h8001;
        end else begin
            error_next = 16'h7fff;
        end
    end

    // Stage 3: integrator, saturated to 20 bits
    logic [20:0] integrator_sum;
    logic [19:0] integrator_next;

    logic [19:0] integrator_current;
    logic [19:0] integrator_held;

    always_comb begin
        integrator_current = integrator[0];
        for (int i = 1; i < NUM_LANES; i++) begin
            if (lane == LANE_BITS'(i)) begin
                integrator_current = integrator[i];
            end
        end
    end

    assign integrator_sum = {integrator_held[19], integrator_held}
                          + {{9{error[15]}}, error[15:4]};

    always_comb begin
        if (integrator_sum[20] != integrator_sum[19]) begin
            integrator_next = integrator_sum[20] ? 20'h80000 : 20'h7ffff;
        end else begin
            integrator_next = integrator_sum[19:0];
        end
    end

    // Stage 4: correction
    logic [19:0] integrator_update;
    logic [20:0] correction_update;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage             <= '0;
            quarter           <= '0;
            rotated_im        <= '0;
            leading           <= '0;
            integrator_held   <= '0;
            error             <= '0;
            integrator_update <= '0;
            correction_update <= '0;
        end else if (soft_rst) begin
            stage <= '0;
        end else begin
            if (commit) begin
                assert (stage == 4'd0);
            end
            stage <= {stage[2:0], compute};
            if (compute) begin
                quarter         <= quarter_next;
                rotated_im      <= rotated_im_next;
                leading         <= leading_next;
                integrator_held <= integrator_current;
            end
            if (stage[0]) begin
                error <= error_next;
            end
            if (stage[1]) begin
                integrator_update <= integrator_next;
            end
            if (stage[2]) begin
                correction_update <= {integrator_update[19], integrator_update}
                                   + {{5{error[15]}}, error};
            end
        end
    end

    // Per-lane state; a host restart or disable wins over a same-cycle commit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < NUM_LANES; i++) begin
                integrator[i]      <= '0;
                lane_correction[i] <= '0;
                lane_quarter[i]    <= '0;
            end
        end else begin
            for (int i = 0; i < NUM_LANES; i++) begin
                if (soft_rst || lane_restart[i] || !lane_enable[i]) begin
                    integrator[i]      <= '0;
                    lane_correction[i] <= '0;
                    lane_quarter[i]    <= '0;
                end else if (commit && lane == LANE_BITS'(i)) begin
                    integrator[i]      <= integrator_update;
                    lane_correction[i] <= correction_update;
                    lane_quarter[i]    <= quarter;
                end
            end
        end
    end

    always_comb begin
        for (int i = 0; i < NUM_LANES; i++) begin
            correction[32*i +: 32] = {{11{lane_correction[i][20]}}, lane_correction[i]};
        end
    end

endmodule
