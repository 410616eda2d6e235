// Halfband decimator by 2 on I and Q, one output pair for every two input
// pairs. Each channel keeps its last 2K even-phase and K odd-phase inputs in a
// ring that turns every cycle, and a word is replaced when its slot passes the
// tail. An output is computed without a multiplier, one coefficient bit plane
// per turn of the ring from the sign bit down, so a channel takes 16 turns.
module halfband #(
    parameter int TAPS = 11,
    parameter logic [16*((TAPS + 1) / 4)-1:0] COEFFICIENTS = '0,
    parameter logic [15:0] CENTRE = 16'd16384,
    parameter logic [15:0] SUM_START = 16'd32768,
    parameter int IN_WIDTH = 17,
    parameter int OUT_WIDTH = 17,
    parameter int SHIFT = 15
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 soft_rst,
    input  logic                 in_valid,
    input  logic [IN_WIDTH-1:0]  in_i,
    input  logic [IN_WIDTH-1:0]  in_q,
    output logic                 out_valid,
    output logic [OUT_WIDTH-1:0] out_i,
    output logic [OUT_WIDTH-1:0] out_q,
    output logic                 busy
);

    localparam int K = (TAPS + 1) / 4;
    localparam int EVEN = 2 * K;
    localparam int SLOTS = 3 * K;
    localparam int LABEL_WIDTH = $clog2(SLOTS + 1);
    localparam int SUM_WIDTH = IN_WIDTH + 16;
    localparam int SHIFTED_WIDTH = SUM_WIDTH - SHIFT;

    // Slots 0 to 2K-1 hold even-phase inputs, 2K to 3K-1 odd-phase inputs.
    logic [IN_WIDTH-1:0]    ring_i [SLOTS];
    logic [IN_WIDTH-1:0]    ring_q [SLOTS];
    logic [LABEL_WIDTH-1:0] slot;
    logic [LABEL_WIDTH-1:0] even_next;
    logic [LABEL_WIDTH-1:0] odd_next;
    logic [LABEL_WIDTH-1:0] clear_count;
    logic                   clearing;

    logic                   insert_pending;
    logic                   insert_even;
    logic [LABEL_WIDTH-1:0] insert_slot;
    logic                   insert_now;
    logic                   output_pending;
    logic                   start;
    logic                   passing;
    logic                   pass_channel;
    logic [LABEL_WIDTH-1:0] pass_left;
    logic [3:0]             plane;

    logic [LABEL_WIDTH:0]   age_raw;
    logic [LABEL_WIDTH-1:0] age;
    logic [LABEL_WIDTH-1:0] side;
    logic [15:0]            coefficient;
    logic [IN_WIDTH-1:0]    head;

    logic                   term_valid;
    logic                   term_plane_first;
    logic                   term_pass_first;
    logic                   term_last;
    logic                   term_start_bit;
    logic                   term_carry;
    logic [IN_WIDTH-1:0]    term;
    logic [SUM_WIDTH-1:0]   sum;
    logic [SUM_WIDTH-1:0]   sum_base;
    logic                   sum_ready;
    logic [SHIFTED_WIDTH-1:0] sum_shifted;
    logic [OUT_WIDTH-1:0]   sum_saturated;

    // insertion
    assign insert_slot = insert_even ? even_next : LABEL_WIDTH'(EVEN) + odd_next;
    assign insert_now = insert_pending && slot == insert_slot;
    assign clearing = clear_count != '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < SLOTS; i++) begin
                ring_i[i] <= '0;
                ring_q[i] <= '0;
            end
        end else begin
            for (int i = 0; i < SLOTS - 1; i++) begin
                ring_i[i] <= ring_i[i + 1];
                ring_q[i] <= ring_q[i + 1];
            end
            if (clearing) begin
                ring_i[SLOTS - 1] <= '0;
                ring_q[SLOTS - 1] <= '0;
            end else if (insert_now) begin
                ring_i[SLOTS - 1] <= in_i;
                ring_q[SLOTS - 1] <= in_q;
            end else begin
                ring_i[SLOTS - 1] <= ring_i[0];
                ring_q[SLOTS - 1] <= ring_q[0];
            end
        end
    end

    // tap of the head slot
    // An even slot of age a holds filter tap 2a, which is 2j + 1 taps from the
    // centre with j = K - 1 - a or a - K. COEFFICIENTS holds j = 0 in its low bits.
    assign age_raw = {1'b0, even_next} - {1'b0, slot} - 1'b1;
    assign age = age_raw[LABEL_WIDTH] ? LABEL_WIDTH'(age_raw + (LABEL_WIDTH + 1)'(EVEN)) : age_raw[LABEL_WIDTH-1:0];
    assign side = age < LABEL_WIDTH'(K) ? LABEL_WIDTH'(K - 1) - age : age - LABEL_WIDTH'(K);

    always_comb begin
        coefficient = '0;
        if (slot < LABEL_WIDTH'(EVEN)) begin
            for (int j = 0; j < K; j++) begin
                if (side == LABEL_WIDTH'(j)) begin
                    coefficient = COEFFICIENTS[16 * j +: 16];
                end
            end
        end else if (slot - LABEL_WIDTH'(EVEN) == odd_next) begin
            coefficient = CENTRE;
        end
    end

    assign head = pass_channel ? ring_q[0] : ring_i[0];

    // bit-plane term
    // Plane 15 is the coefficients' sign bit, so its samples are subtracted.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
            term_plane_first <= 1'b0;
            term_pass_first <= 1'b0;
            term_last <= 1'b0;
            term_start_bit <= 1'b0;
            term_carry <= 1'b0;
            term <= '0;
        end else begin
            term_valid <= passing && !soft_rst;
            term_plane_first <= pass_left == LABEL_WIDTH'(SLOTS - 1);
            term_pass_first <= pass_left == LABEL_WIDTH'(SLOTS - 1) && plane == 4'd15;
            term_last <= pass_left == '0 && plane == 4'd0;
            term_start_bit <= SUM_START[plane];
            term_carry <= coefficient[plane] && plane == 4'd15;
            if (!coefficient[plane]) begin
                term <= '0;
            end else if (plane == 4'd15) begin
                term <= ~head;
            end else begin
                term <= head;
            end
        end
    end

    // accumulation
    // The running sum doubles at the start of each plane and takes the next
    // bit of SUM_START in its free low bit, so the start value comes out whole.
    always_comb begin
        if (term_pass_first) begin
            sum_base = SUM_WIDTH'(term_start_bit);
        end else if (term_plane_first) begin
            sum_base = {sum[SUM_WIDTH-2:0], term_start_bit};
        end else begin
            sum_base = sum;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum <= '0;
            sum_ready <= 1'b0;
        end else begin
            if (term_valid) begin
                sum <= sum_base + {{(SUM_WIDTH - IN_WIDTH){term[IN_WIDTH-1]}}, term} + SUM_WIDTH'(term_carry);
            end
            sum_ready <= term_valid && term_last && !soft_rst;
        end
    end

    // output rounding
    assign sum_shifted = SHIFTED_WIDTH'(sum >> SHIFT);

    always_comb begin
        if (&sum_shifted[SHIFTED_WIDTH-1:OUT_WIDTH-1] || ~|sum_shifted[SHIFTED_WIDTH-1:OUT_WIDTH-1]) begin
            sum_saturated = sum_shifted[OUT_WIDTH-1:0];
        end else begin
            sum_saturated = {sum_shifted[SHIFTED_WIDTH-1], {(OUT_WIDTH - 1){~sum_shifted[SHIFTED_WIDTH-1]}}};
        end
    end

    // sequence
    assign start = output_pending && !insert_pending && !passing && !term_valid && !sum_ready;

    // An insert or an output under way, for the lane's clock gate. Every turn
    // of an output lies inside output_pending.
    assign busy = insert_pending || output_pending || out_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= '0;
            even_next <= '0;
            odd_next <= '0;
            clear_count <= '0;
            insert_pending <= 1'b0;
            insert_even <= 1'b0;
            output_pending <= 1'b0;
            passing <= 1'b0;
            pass_channel <= 1'b0;
            pass_left <= '0;
            plane <= '0;
            out_valid <= 1'b0;
            out_i <= '0;
            out_q <= '0;
        end else if (soft_rst) begin
            slot <= '0;
            even_next <= '0;
            odd_next <= '0;
            clear_count <= LABEL_WIDTH'(SLOTS);
            insert_pending <= 1'b0;
            insert_even <= 1'b0;
            output_pending <= 1'b0;
            passing <= 1'b0;
            pass_channel <= 1'b0;
            pass_left <= '0;
            plane <= '0;
            out_valid <= 1'b0;
        end else begin
            slot <= slot == LABEL_WIDTH'(SLOTS - 1) ? '0 : slot + 1'b1;
            if (clear_count != '0) begin
                clear_count <= clear_count - 1'b1;
            end

            // inputs alternate odd and even phase, odd first
            if (in_valid) begin
                insert_pending <= 1'b1;
            end else if (insert_now) begin
                insert_pending <= 1'b0;
                insert_even <= !insert_even;
                output_pending <= output_pending || insert_even;
                if (insert_even) begin
                    even_next <= even_next == LABEL_WIDTH'(EVEN - 1) ? '0 : even_next + 1'b1;
                end else begin
                    odd_next <= odd_next == LABEL_WIDTH'(K - 1) ? '0 : odd_next + 1'b1;
                end
            end

            // 16 turns per channel, I then Q
            if (start) begin
                passing <= 1'b1;
                pass_left <= LABEL_WIDTH'(SLOTS - 1);
                plane <= 4'd15;
            end else if (passing) begin
                if (pass_left == '0) begin
                    passing <= plane != 4'd0;
                    pass_left <= LABEL_WIDTH'(SLOTS - 1);
                    plane <= plane - 4'd1;
                end else begin
                    pass_left <= pass_left - 1'b1;
                end
            end

            if (sum_ready) begin
                pass_channel <= !pass_channel;
                if (pass_channel) begin
                    out_q <= sum_saturated;
                    output_pending <= 1'b0;
                end else begin
                    out_i <= sum_saturated;
                end
            end
            out_valid <= sum_ready && pass_channel;
        end
    end

    always_ff @(posedge clk) begin
        if (!soft_rst) begin
            assert (!(in_valid && (insert_pending || output_pending)));
        end
    end

endmodule
