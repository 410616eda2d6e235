// BIST collar at one macro's pins. It keeps the macro's BIST address counter,
// expands the sequencer's two pattern bits into the written and the expected
// words, and compares every read with what it expects two cycles after the read
// reaches the pins. The fail bit is sticky during a run and clears while BIST is
// disabled.
module bist_collar #(
    parameter  int DEPTH     = 512,
    parameter  int WIDTH     = 32,
    localparam int ADDR_BITS = (DEPTH > 512) ? 10 : (DEPTH > 256) ? 9 : 8
) (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic                 bist_enable,
    input  logic                 bist_start,
    input  logic                 bist_step,
    input  logic                 bist_down,
    input  logic                 bist_read,
    input  logic                 bist_write,
    input  logic                 bist_value,
    input  logic                 bist_checker,
    output logic                 bist_fail,

    output logic                 macro_enable,
    output logic                 macro_men,
    output logic                 macro_wen,
    output logic                 macro_ren,
    output logic [ADDR_BITS-1:0] macro_addr,
    output logic [WIDTH-1:0]     macro_din,
    input  logic [WIDTH-1:0]     read_data
);

  // The counter's top bit marks the end of the element for this macro, so a
  // macro shallower than the sequencer's element idles until the next start.
  logic [ADDR_BITS:0] count;
  logic [ADDR_BITS:0] count_next;
  logic               step_pending;
  logic               even_bit;
  logic               odd_bit;
  logic               check_read;
  logic               check_compare;
  logic [1:0]         expect_read;
  logic [1:0]         expect_compare;
  logic [WIDTH-1:0]   expected;
  logic               mismatch;

  // address counter
  always_comb begin
    count_next = count;
    if (bist_start) begin
      count_next = bist_down ? {1'b0, {ADDR_BITS{1'b1}}} : '0;
    end else if (step_pending && !count[ADDR_BITS]) begin
      count_next = bist_down ? count - 1'b1 : count + 1'b1;
    end
  end

  // macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count        <= '0;
      step_pending <= 1'b0;
      macro_enable <= 1'b0;
      macro_men    <= 1'b0;
      macro_wen    <= 1'b0;
      macro_ren    <= 1'b0;
      even_bit     <= 1'b0;
      odd_bit      <= 1'b0;
    end else begin
      count        <= count_next;
      step_pending <= bist_step;
      macro_enable <= bist_enable;
      macro_men    <= (bist_read | bist_write) & ~count_next[ADDR_BITS];
      macro_wen    <= bist_write;
      macro_ren    <= bist_read;
      even_bit     <= bist_value ^ (bist_checker & count_next[0]);
      odd_bit      <= bist_value ^ (bist_checker & ~count_next[0]);
    end
  end

  assign macro_addr = count[ADDR_BITS-1:0];

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index += 2) begin
      macro_din[bit_index]     = even_bit;
      macro_din[bit_index + 1] = odd_bit;
    end
  end

  // compare two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read     <= 1'b0;
      check_compare  <= 1'b0;
      expect_read    <= '0;
      expect_compare <= '0;
      bist_fail      <= 1'b0;
    end else begin
      check_read     <= macro_men & macro_ren;
      check_compare  <= check_read;
      expect_read    <= {odd_bit, even_bit};
      expect_compare <= expect_read;

      if (!macro_enable) begin
        bist_fail <= 1'b0;
      end else if (check_compare && mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index += 2) begin
      expected[bit_index]     = expect_compare[0];
      expected[bit_index + 1] = expect_compare[1];
    end
  end

  assign mismatch = |(read_data ^ expected);

endmodule
