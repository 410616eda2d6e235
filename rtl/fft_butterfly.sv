// Radix-2 butterfly on two multipliers, one butterfly every two cycles.
// Point A arrives one cycle before point B. The half sum is ready one cycle
// after B and the half difference times the twiddle four cycles after B, each
// as the write data of the next cycle. The twiddle arrives negated, so the
// difference is taken as B - A.
module fft_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,

  input  logic [31:0] in_data,
  input  logic        arrive_a,
  input  logic        arrive_b,
  input  logic [15:0] cos_negated,
  input  logic [15:0] sin_negated,

  output logic [31:0] result
);

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic               tie_re;
  logic               tie_im;
  logic signed [15:0] half_re;
  logic signed [15:0] half_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic [31:0]        half_sum;

  logic signed [16:0] mult0_data;
  logic signed [16:0] mult1_data;
  logic signed [15:0] mult0_coef;
  logic signed [15:0] mult1_coef;
  logic signed [24:0] product0_high;
  logic signed [25:0] product0_low;
  logic signed [24:0] product1_high;
  logic signed [25:0] product1_low;

  logic signed [33:0] product_first;
  logic signed [33:0] product_second;
  logic signed [33:0] product_total;
  logic signed [18:0] turned_re;
  logic signed [18:0] turned_im;
  logic               sticky_re;
  logic               sticky_im;
  logic signed [18:0] shifted_re;
  logic signed [18:0] shifted_im;
  logic               round_up_re;
  logic               round_up_im;
  logic signed [18:0] rounded_re;
  logic signed [18:0] rounded_im;

  logic step1;
  logic step2;
  logic step3;
  logic step4;

  // step control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step1 <= 1'b0;
      step2 <= 1'b0;
      step3 <= 1'b0;
      step4 <= 1'b0;
    end else if (soft_rst) begin
      step1 <= 1'b0;
      step2 <= 1'b0;
      step3 <= 1'b0;
      step4 <= 1'b0;
    end else begin
      step1 <= arrive_b;
      step2 <= step1;
      step3 <= step2;
      step4 <= step3;
    end
  end

  // point A
  always_ff @(posedge clk) begin
    if (arrive_a) begin
      a_re <= in_data[31:16];
      a_im <= in_data[15:0];
    end
  end

  // sum and difference with point B
  assign b_re = in_data[31:16];
  assign b_im = in_data[15:0];
  // Rounding is to the nearest with ties to even. An odd sum rounds up exactly
  // when bit 1 of the sum is set, which for an odd sum is a_1 xor b_1.
  assign tie_re = a_re[1] ^ b_re[1];
  assign tie_im = a_im[1] ^ b_im[1];
  assign half_re = 16'((17'(a_re) + 17'(b_re) + $signed({16'd0, tie_re})) >>> 1);
  assign half_im = 16'((17'(a_im) + 17'(b_im) + $signed({16'd0, tie_im})) >>> 1);
  assign diff_re = b_re - a_re;
  assign diff_im = b_im - a_im;

  always_ff @(posedge clk) begin
    if (arrive_b) begin
      half_sum <= {half_re, half_im};
    end
  end

  // multiplier operands
  // The real part needs (diff_re, diff_im) against (cos, sin) and the
  // imaginary part the same pair swapped, so the data operands swap places.
  always_ff @(posedge clk) begin
    if (arrive_b) begin
      mult0_data <= diff_re;
      mult1_data <= diff_im;
      mult0_coef <= cos_negated;
      mult1_coef <= sin_negated;
    end else if (step1) begin
      mult0_data <= mult1_data;
      mult1_data <= mult0_data;
    end
  end

  // Each product is registered as two halves, against the coefficient's
  // signed high byte and unsigned low byte, because a full 17 x 16 multiply
  // leaves too little of the cycle at the slow corner. The halves are added
  // with the sum of the two products.
  always_ff @(posedge clk) begin
    product0_high <= mult0_data * $signed(mult0_coef[15:8]);
    product0_low <= mult0_data * $signed({1'b0, mult0_coef[7:0]});
    product1_high <= mult1_data * $signed(mult1_coef[15:8]);
    product1_low <= mult1_data * $signed({1'b0, mult1_coef[7:0]});
  end

  // products summed, kept from bit 15 with a sticky bit for the rest
  // One adder serves both parts and subtracts in step 3. Step 3 never meets
  // step 2, because B points arrive at least two cycles apart.
  assign product_first = (34'(product0_high) <<< 8) + 34'(product0_low);
  assign product_second = (34'(product1_high) <<< 8) + 34'(product1_low);
  assign product_total = product_first + (product_second ^ {34{step3}}) + 34'(step3);

  always_ff @(posedge clk) begin
    if (step2) begin
      turned_re <= product_total[33:15];
      sticky_re <= |product_total[14:0];
    end
    if (step3) begin
      turned_im <= product_total[33:15];
      sticky_im <= |product_total[14:0];
    end
  end

  // round to nearest, ties to even, and saturate
  assign shifted_re = turned_re >>> 1;
  assign shifted_im = turned_im >>> 1;
  assign round_up_re = turned_re[0] && (sticky_re || turned_re[1]);
  assign round_up_im = turned_im[0] && (sticky_im || turned_im[1]);
  assign rounded_re = shifted_re + $signed({18'd0, round_up_re});
  assign rounded_im = shifted_im + $signed({18'd0, round_up_im});

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -19'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // write data
  always_ff @(posedge clk) begin
    if (step1) begin
      result <= half_sum;
    end else if (step4) begin
      result <= {saturate(rounded_re), saturate(rounded_im)};
    end
  end

  always_ff @(posedge clk) begin
    if (!soft_rst) begin
      assert (!(arrive_b && step1));
    end
  end

endmodule
