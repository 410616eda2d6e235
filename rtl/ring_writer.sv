// Writes each baseband pair into the lane's ring and counts the pairs written
module ring_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        soft_rst,
    input  logic        enable,
    input  logic        in_valid,
    input  logic [15:0] in_i,
    input  logic [15:0] in_q,
    output logic        ring_wr_en,
    output logic [8:0]  ring_wr_addr,
    output logic [31:0] ring_wr_data,
    output logic [15:0] sample_count
);

    logic held;

    // A pair that the halfband finishes while the lane is disabled waits in
    // its output registers and is written when the lane is enabled again.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_wr_en <= 1'b0;
            held <= 1'b0;
            sample_count <= '0;
        end else if (soft_rst) begin
            ring_wr_en <= 1'b0;
            held <= 1'b0;
            sample_count <= '0;
        end else begin
            ring_wr_en <= (in_valid || held) && enable;
            held <= (in_valid || held) && !enable;
            if (ring_wr_en) begin
                sample_count <= sample_count + 16'd1;
            end
        end
    end

    // The data comes straight from the halfband's output registers, which hold
    // it for 80 ADC samples.
    assign ring_wr_addr = sample_count[8:0];
    assign ring_wr_data = {in_i, in_q};

endmodule
