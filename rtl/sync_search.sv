// Cyclic-prefix search over consecutive window starts t = base + 14 + position.
// With e(u) = r(u) - r(u + 256) and d(u) = e(u) - e(u - 1), the metric is the
// sum of abs(d(u))^2 for u = t - 13 to t - 1, and the smallest metric wins. The
// first difference removes the residual carrier and most of the host audio,
// which otherwise swamp a 14-sample prefix. The sum is built once and then slid
// one sample per position (add u = t - 1, subtract u = t - 14), each term taking
// two ring reads and two squarings on one shared multiplier.
module sync_search (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        soft_rst,
    input  logic        start,
    input  logic [8:0]  base,
    input  logic [7:0]  steps,
    input  logic [31:0] sample,
    output logic        rd_en,
    output logic [8:0]  rd_addr,
    output logic        done,
    output logic [7:0]  best_offset,
    output logic [27:0] best_metric,
    output logic [4:0]  best_exponent,
    output logic [4:0]  top_exponent,
    output logic        contrast
);

    localparam int INITIAL_TERMS = 14;

    // Term sequencer: a head stream from base and a tail stream from base + 1
    logic       running;
    logic       phase;
    logic [8:0] head;
    logic [8:0] tail;
    logic [3:0] initial_left;
    logic [7:0] steps_left;
    logic       pair_second;

    logic       term_more;
    logic [8:0] term_addr;
    logic       term_tail;
    logic       term_prime;
    logic       term_last;

    always_comb begin
        term_more  = (initial_left != 4'd0) || (steps_left != 8'd0);
        term_prime = (initial_left == 4'(INITIAL_TERMS));
        if (initial_left != 4'd0) begin
            term_addr = head;
            term_tail = 1'b0;
            term_last = (initial_left == 4'd1);
        end else if (!pair_second) begin
            term_addr = head;
            term_tail = 1'b0;
            term_last = 1'b0;
        end else begin
            term_addr = tail;
            term_tail = 1'b1;
            term_last = 1'b1;
        end
    end

    logic issue;
    logic done_next;
    assign issue = running && phase && term_more;

    // Flags of the terms issued in this period (0) and the four before
    logic [4:0] slot_valid;
    logic [4:0] slot_tail;
    logic [4:0] slot_prime;
    logic [4:0] slot_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running      <= 1'b0;
            phase        <= 1'b0;
            head         <= '0;
            tail         <= '0;
            initial_left <= '0;
            steps_left   <= '0;
            pair_second  <= 1'b0;
            slot_valid   <= '0;
            slot_tail    <= '0;
            slot_prime   <= '0;
            slot_last    <= '0;
            rd_en        <= 1'b0;
            rd_addr      <= '0;
        end else if (soft_rst) begin
            running      <= 1'b0;
            phase        <= 1'b0;
            initial_left <= '0;
            steps_left   <= '0;
            pair_second  <= 1'b0;
            slot_valid   <= '0;
            rd_en        <= 1'b0;
        end else if (start) begin
            running      <= 1'b1;
            phase        <= 1'b1;
            head         <= base;
            tail         <= base + 9'd1;
            initial_left <= 4'(INITIAL_TERMS);
            steps_left   <= steps;
            pair_second  <= 1'b0;
            slot_valid   <= '0;
            rd_en        <= 1'b0;
        end else if (running) begin
            phase <= !phase;

            // Read r(u) in phase 0 and r(u + 256) in phase 1
            if (!phase && slot_valid[0]) begin
                rd_en   <= 1'b1;
                rd_addr <= rd_addr ^ 9'h100;
            end else if (issue) begin
                rd_en   <= 1'b1;
                rd_addr <= term_addr;
            end else begin
                rd_en   <= 1'b0;
            end

            if (phase) begin
                slot_valid <= {slot_valid[3:0], issue};
                slot_tail  <= {slot_tail[3:0], term_tail};
                slot_prime <= {slot_prime[3:0], term_prime};
                slot_last  <= {slot_last[3:0], term_last};
            end

            if (issue) begin
                if (initial_left != 4'd0) begin
                    head         <= head + 9'd1;
                    initial_left <= initial_left - 4'd1;
                end else if (!pair_second) begin
                    head        <= head + 9'd1;
                    pair_second <= 1'b1;
                end else begin
                    tail        <= tail + 9'd1;
                    pair_second <= 1'b0;
                    steps_left  <= steps_left - 8'd1;
                end
            end

            if (done_next) begin
                running <= 1'b0;
            end
        end
    end

    function automatic logic [15:0] saturate18(input logic [17:0] value);
        if (value[17:15] != {3{value[17]}}) begin
            saturate18 = value[17] ? 16'h8001 : 16'h7fff;
        end else begin
            saturate18 = value[15:0];
        end
    endfunction

    // Prefix difference e and its first difference d, at stage 4 of a term
    logic [31:0] first_hold;
    logic [16:0] head_previous_i;
    logic [16:0] head_previous_q;
    logic [16:0] tail_previous_i;
    logic [16:0] tail_previous_q;
    logic [16:0] cp_i;
    logic [16:0] cp_q;
    logic [17:0] step_i;
    logic [17:0] step_q;
    logic [15:0] delta_i;
    logic [15:0] delta_q;
    logic        difference_stage;

    assign difference_stage = !phase && slot_valid[2];
    assign cp_i = {first_hold[31], first_hold[31:16]} - {sample[31], sample[31:16]};
    assign cp_q = {first_hold[15], first_hold[15:0]} - {sample[15], sample[15:0]};

    always_comb begin
        if (slot_tail[2]) begin
            step_i = {cp_i[16], cp_i} - {tail_previous_i[16], tail_previous_i};
            step_q = {cp_q[16], cp_q} - {tail_previous_q[16], tail_previous_q};
        end else begin
            step_i = {cp_i[16], cp_i} - {head_previous_i[16], head_previous_i};
            step_q = {cp_q[16], cp_q} - {head_previous_q[16], head_previous_q};
        end
    end

    // Squarer with registered input and output
    // Synthesis builds a full multiplier for operand * operand, so we sum the
    // square's own rows instead. With the operand as m - s 2^15 (s the sign
    // bit), the square is m^2 - s m 2^16 in the bits kept, all below bit 30.
    // Row i holds m_i at bit 2i and m_i m_j at bit i + j + 1 for each j > i.
    logic signed [15:0] operand;
    logic        [23:0] square;
    logic        [29:0] square_row [15];
    logic        [29:0] square_sum;

    always_comb begin
        for (int i = 0; i < 15; i++) begin
            square_row[i] = operand[i] ? {28'(operand[14:0] >> (i + 1)), 2'b01} << (2 * i) : 30'd0;
        end
    end

    always_comb begin
        square_sum = operand[15] ? 30'd0 - {operand[13:0], 16'd0} : 30'd0;
        for (int i = 0; i < 15; i++) begin
            square_sum = square_sum + square_row[i];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_hold      <= '0;
            head_previous_i <= '0;
            head_previous_q <= '0;
            tail_previous_i <= '0;
            tail_previous_q <= '0;
            delta_i         <= '0;
            delta_q         <= '0;
            operand         <= '0;
            square          <= '0;
        end else begin
            if (phase && slot_valid[1]) begin
                first_hold <= sample;
            end

            if (difference_stage) begin
                delta_i <= saturate18(step_i);
                delta_q <= saturate18(step_q);
                if (!slot_tail[2]) begin
                    head_previous_i <= cp_i;
                    head_previous_q <= cp_q;
                end
                if (slot_tail[2] || slot_prime[2]) begin
                    tail_previous_i <= cp_i;
                    tail_previous_q <= cp_q;
                end
            end

            if (phase && slot_valid[2]) begin
                operand <= delta_i;
            end else if (!phase && slot_valid[3]) begin
                operand <= delta_q;
            end

            square <= square_sum[29:6];
        end
    end

    // Running sum of squares: I part at stage 7, Q part at stage 8
    logic [28:0] sum;
    logic        add_i;
    logic        add_q;
    logic        subtract;

    assign add_i    = phase && slot_valid[3] && !slot_prime[3];
    assign add_q    = !phase && slot_valid[4] && !slot_prime[4];
    assign subtract = add_i ? slot_tail[3] : slot_tail[4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum <= '0;
        end else if (start) begin
            sum <= '0;
        end else if (add_i || add_q) begin
            if (subtract) begin
                sum <= sum - 29'(square);
            end else begin
                sum <= sum + 29'(square);
            end
        end
    end

    // Smallest metric and its position, at stage 9 of a position's last term.
    // The leading one of each metric is kept for the smallest and the largest.
    logic        compare;
    logic [7:0]  position;
    logic [28:0] best_sum;
    logic [4:0]  exponent;

    always_comb begin
        exponent = 5'd0;
        for (int b = 0; b < 28; b++) begin
            if (sum[b + 1]) begin
                exponent = 5'(b);
            end
        end
    end

    assign compare   = phase && slot_valid[4] && slot_last[4];
    assign done_next = compare && (slot_valid[3:0] == 4'd0) && !term_more;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position      <= '0;
            best_offset   <= '0;
            best_sum      <= '0;
            best_exponent <= '0;
            top_exponent  <= '0;
            done          <= 1'b0;
        end else if (soft_rst) begin
            position <= '0;
            done     <= 1'b0;
        end else if (start) begin
            position    <= '0;
            best_offset <= '0;
            best_sum    <= '0;
            done        <= 1'b0;
        end else begin
            if (compare) begin
                position <= position + 8'd1;
                if (position == 8'd0 || sum < best_sum) begin
                    best_sum      <= sum;
                    best_offset   <= position;
                    best_exponent <= exponent;
                end
                if (position == 8'd0 || exponent > top_exponent) begin
                    top_exponent <= exponent;
                end
            end
            done <= done_next;
        end
    end

    assign best_metric = best_sum[28:1];

    // A station's window start stands out: the largest metric has its
    // leading one at least five places above the smallest's (16 times or more)
    assign contrast = {1'b0, top_exponent} >= {1'b0, best_exponent} + 6'd5;

endmodule
