// ADC input register on adc_dclk
module adc_capture (
    input  logic        adc_dclk,
    input  logic        adc_rst_n,
    input  logic [13:0] adc_data,
    input  logic        adc_ovr,
    output logic        capture_valid,
    output logic [13:0] capture_data,
    output logic        capture_ovr
);

    always_ff @(posedge adc_dclk or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            capture_valid <= 1'b0;
            capture_data <= '0;
            capture_ovr <= 1'b0;
        end else begin
            capture_valid <= 1'b1;
            capture_data <= adc_data;
            capture_ovr <= adc_ovr;
        end
    end

endmodule
