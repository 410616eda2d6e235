// Fifth-order CIC decimator by 20 on I and Q. The ten integrators live in a
// ring of 39-bit registers that turns every cycle through one adder, and the ten
// comb delays in a second ring of 24 bits through one subtractor. On each sample
// the integrator pass runs once round the ring, and every 20th sample a comb
// pass follows that produces one output pair.
module cic (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        soft_rst,
    input  logic        mix_valid,
    input  logic [16:0] mix_i,
    input  logic [16:0] mix_q,
    input  logic [1:0]  mix_round,
    output logic        out_valid,
    output logic [17:0] out_i,
    output logic [17:0] out_q,
    output logic        busy
);

    localparam logic [3:0] SLOTS = 4'd10;

    // Ring slot labels, by the phase at which a word is at the head:
    // integrators s5, s4, s3, s2, s1 of I at 0 to 4 and of Q at 5 to 9, comb
    // delays d1 to d5 of I at 1 to 5 and of Q at 6 to 9 and 0.
    logic [38:0] integrator [10];
    logic [23:0] comb_delay [10];
    logic [3:0]  phase;
    logic [3:0]  clear_count;
    logic        clearing;

    logic [3:0]  phase_next;
    logic        integrate_pending;
    logic        pending_next;
    logic        start_next;
    logic        integrating;
    logic [3:0]  integrate_step;
    logic        take_ring;
    logic        take_i;
    logic        take_q;
    logic [4:0]  decimation;
    logic [3:0]  comb_step;
    logic        combing;

    logic [38:0] operand;
    logic        carry;
    logic [38:0] integrator_sum;
    logic [23:0] comb_value;
    logic [23:0] comb_difference;
    logic        comb_output;

    // integrator step
    // Stages are updated from s5 down to s1, each from the previous sample's
    // value of the stage below, which only delays the output by four samples.
    // A pass starts with s5 of either channel at the head, and the operand
    // selects are decoded a cycle ahead so that the 39-bit adder stands alone.
    assign phase_next = phase == SLOTS - 4'd1 ? '0 : phase + 4'd1;
    assign pending_next = mix_valid || (integrate_pending && !(integrating && integrate_step == '0));
    assign start_next = pending_next && !integrating && (phase_next == 4'd0 || phase_next == 4'd5);

    always_comb begin
        operand = '0;
        if (take_ring) begin
            operand = integrator[1];
        end else if (take_i) begin
            operand = {{22{mix_i[16]}}, mix_i};
        end else if (take_q) begin
            operand = {{22{mix_q[16]}}, mix_q};
        end
    end

    assign carry = (take_i && mix_round[0]) || (take_q && mix_round[1]);
    assign integrator_sum = integrator[0] + operand + {38'd0, carry};

    // comb step
    // The output is the comb result shifted right by 6 with no saturation,
    // because the largest input (53,960) gives at most 82,340 there.
    assign comb_difference = comb_value - comb_delay[0];
    assign comb_output = combing && (comb_step == 4'd5 || comb_step == 4'd10);

    // A pass under way or an output not yet taken, for the lane's clock gate
    assign busy = integrate_pending || integrating || combing || out_valid;

    // rings
    assign clearing = clear_count != '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 10; i++) begin
                integrator[i] <= '0;
                comb_delay[i] <= '0;
            end
        end else begin
            for (int i = 0; i < 9; i++) begin
                integrator[i] <= integrator[i + 1];
                comb_delay[i] <= comb_delay[i + 1];
            end
            integrator[9] <= clearing ? '0 : integrator_sum;
            if (clearing) begin
                comb_delay[9] <= '0;
            end else if (combing && comb_step != '0) begin
                comb_delay[9] <= comb_value;
            end else begin
                comb_delay[9] <= comb_delay[0];
            end
        end
    end

    // sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
            clear_count <= '0;
            integrate_pending <= 1'b0;
            integrating <= 1'b0;
            integrate_step <= '0;
            take_ring <= 1'b0;
            take_i <= 1'b0;
            take_q <= 1'b0;
            decimation <= '0;
            combing <= 1'b0;
            comb_step <= '0;
            comb_value <= '0;
            out_valid <= 1'b0;
            out_i <= '0;
            out_q <= '0;
        end else if (soft_rst) begin
            phase <= '0;
            clear_count <= SLOTS;
            integrate_pending <= 1'b0;
            integrating <= 1'b0;
            integrate_step <= '0;
            take_ring <= 1'b0;
            take_i <= 1'b0;
            take_q <= 1'b0;
            decimation <= '0;
            combing <= 1'b0;
            comb_step <= '0;
            out_valid <= 1'b0;
        end else begin
            phase <= phase_next;
            if (clear_count != '0) begin
                clear_count <= clear_count - 4'd1;
            end

            integrate_pending <= pending_next;
            if (start_next) begin
                integrating <= 1'b1;
                integrate_step <= '0;
            end else if (integrating) begin
                integrating <= integrate_step != SLOTS - 4'd1;
                integrate_step <= integrate_step + 4'd1;
            end

            // stage one of a channel is step 4 or 9 of the pass
            take_ring <= start_next || (integrating && integrate_step != SLOTS - 4'd1 && integrate_step != 4'd3 && integrate_step != 4'd8);
            take_i <= integrating && (integrate_step == 4'd3 || integrate_step == 4'd8) && phase_next == 4'd4;
            take_q <= integrating && (integrate_step == 4'd3 || integrate_step == 4'd8) && phase_next == 4'd9;

            // comb pass after every 20th integrator pass
            if (integrating && integrate_step == SLOTS - 4'd1) begin
                decimation <= decimation == 5'd19 ? '0 : decimation + 5'd1;
                combing <= decimation == 5'd19;
                comb_step <= '0;
            end else if (combing) begin
                combing <= comb_step != 4'd10;
                comb_step <= comb_step + 4'd1;
            end

            if (comb_step == '0 || comb_step == 4'd5) begin
                comb_value <= integrator[0][38:15];
            end else begin
                comb_value <= comb_difference;
            end

            if (comb_output && phase == 4'd5) begin
                out_i <= comb_difference[23:6];
            end
            if (comb_output && phase == 4'd0) begin
                out_q <= comb_difference[23:6];
            end
            out_valid <= combing && comb_step == 4'd10;
        end
    end

    always_ff @(posedge clk) begin
        if (!soft_rst) begin
            assert (!(mix_valid && (integrate_pending || integrating || combing)));
            assert (!(take_ring && (take_i || take_q)));
        end
    end

endmodule
