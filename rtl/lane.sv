// One station lane: oscillator and mixer, CIC decimator by 20 and two halfband
// decimators by 2, from ADC samples at f_core / 32 to complex baseband at
// f_core / 2,560 written into the lane's ring. The CORDIC that makes the
// oscillator also does the mixing, and the halfbands sum their taps bit-serially,
// so the lane has no multiplier.
module lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        soft_rst,
    input  logic        sample_valid,
    input  logic [13:0] sample_data,
    input  logic        enable,
    input  logic [31:0] freq_word,
    input  logic [31:0] correction,
    output logic        ring_wr_en,
    output logic [8:0]  ring_wr_addr,
    output logic [31:0] ring_wr_data,
    output logic [15:0] sample_count,
    output logic        busy
);

    // The first stage's coefficients are scaled by 0.79593 to take out the
    // CORDIC gain, which leaves the lane's gain at 4.
    localparam logic [47:0] HALFBAND1_COEFFICIENTS = {16'sd450, -16'sd2523, 16'sd8594};
    localparam logic [15:0] HALFBAND1_CENTRE = 16'd13039;
    localparam logic [95:0] HALFBAND2_COEFFICIENTS = {-16'sd299, 16'sd497, -16'sd915, 16'sd1640, -16'sd3194, 16'sd10463};

    logic        start;
    logic        cordic_busy;
    logic        mix_valid;
    logic [16:0] mix_i;
    logic [16:0] mix_q;
    logic [1:0]  mix_round;
    logic        cic_valid;
    logic [17:0] cic_i;
    logic [17:0] cic_q;
    logic        first_valid;
    logic [16:0] first_i;
    logic [16:0] first_q;
    logic        second_valid;
    logic [15:0] second_i;
    logic [15:0] second_q;
    logic        cic_busy;
    logic        first_busy;
    logic        second_busy;

    // The FIFO holds sample_data until its next sample_valid, so the CORDIC
    // loads it without a copy.
    assign start = sample_valid && enable && !soft_rst;

    nco u_nco (
        .clk(clk),
        .rst_n(rst_n),
        .soft_rst(soft_rst),
        .start(start),
        .sample(sample_data),
        .freq_word(freq_word),
        .correction(correction),
        .done(mix_valid),
        .mix_i(mix_i),
        .mix_q(mix_q),
        .mix_round(mix_round)
    );

    // from the CORDIC's start to its I and Q, for the clock gate
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cordic_busy <= 1'b0;
        end else if (soft_rst) begin
            cordic_busy <= 1'b0;
        end else if (start) begin
            cordic_busy <= 1'b1;
        end else if (mix_valid) begin
            cordic_busy <= 1'b0;
        end
    end

    cic u_cic (
        .clk(clk),
        .rst_n(rst_n),
        .soft_rst(soft_rst),
        .mix_valid(mix_valid),
        .mix_i(mix_i),
        .mix_q(mix_q),
        .mix_round(mix_round),
        .out_valid(cic_valid),
        .out_i(cic_i),
        .out_q(cic_q),
        .busy(cic_busy)
    );

    // The first stage's sum starts at 0.892 of an output LSB, half to round
    // and the rest to cancel the bias of the CIC's truncated output.
    halfband #(
        .TAPS(11),
        .COEFFICIENTS(HALFBAND1_COEFFICIENTS),
        .CENTRE(HALFBAND1_CENTRE),
        .SUM_START(16'd29230),
        .IN_WIDTH(18),
        .OUT_WIDTH(17),
        .SHIFT(15)
    ) u_halfband1 (
        .clk(clk),
        .rst_n(rst_n),
        .soft_rst(soft_rst),
        .in_valid(cic_valid),
        .in_i(cic_i),
        .in_q(cic_q),
        .out_valid(first_valid),
        .out_i(first_i),
        .out_q(first_q),
        .busy(first_busy)
    );

    halfband #(
        .TAPS(23),
        .COEFFICIENTS(HALFBAND2_COEFFICIENTS),
        .CENTRE(16'd16384),
        .SUM_START(16'd32768),
        .IN_WIDTH(17),
        .OUT_WIDTH(16),
        .SHIFT(16)
    ) u_halfband2 (
        .clk(clk),
        .rst_n(rst_n),
        .soft_rst(soft_rst),
        .in_valid(first_valid),
        .in_i(first_i),
        .in_q(first_q),
        .out_valid(second_valid),
        .out_i(second_i),
        .out_q(second_q),
        .busy(second_busy)
    );

    ring_writer u_ring_writer (
        .clk(clk),
        .rst_n(rst_n),
        .soft_rst(soft_rst),
        .enable(enable),
        .in_valid(second_valid),
        .in_i(second_i),
        .in_q(second_q),
        .ring_wr_en(ring_wr_en),
        .ring_wr_addr(ring_wr_addr),
        .ring_wr_data(ring_wr_data),
        .sample_count(sample_count)
    );

    // The lane's clock must run until every pass of its sequence is done.
    assign busy = cordic_busy || cic_busy || first_busy || second_busy;

endmodule
