// Soft 16-QAM demapper: four 4-bit soft values per data subcarrier, written
// one per cycle to the deinterleaver. The sign value of an axis is the axis
// of Z and the level value is P less its magnitude, both scaled by the leading
// one of P so that P maps to 4 to 7, then rounded and saturated to -7..+7.
module demapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,

  input  logic        carrier_valid,
  input  logic [32:0] carrier_re,
  input  logic [32:0] carrier_im,
  input  logic [31:0] carrier_power,
  input  logic [6:0]  carrier_index,
  input  logic        carrier_last,
  input  logic [2:0]  carrier_station,
  input  logic [1:0]  carrier_symbol,
  output logic        demap_last,

  output logic        soft_valid,
  output logic [2:0]  soft_station,
  output logic [10:0] soft_pos,
  output logic [3:0]  soft_value,

  output logic        block_ready,
  output logic [2:0]  block_station
);

  logic signed [32:0] carrier_re_value;
  logic signed [32:0] carrier_im_value;
  logic               add_re;
  logic               add_im;
  logic        [31:0] operand_re;
  logic        [31:0] operand_im;
  logic        [31:0] level_re_low;
  logic        [31:0] level_im_low;
  logic               carry_re;
  logic               carry_im;
  logic signed [32:0] level_re_now;
  logic signed [32:0] level_im_now;
  logic [4:0]         leading_one;
  logic [4:0]         shift_now;

  logic signed [32:0] value_queue [4];
  logic [4:0]         shift;
  logic [6:0]         index;
  logic               last;
  logic [2:0]         station;
  logic [1:0]         symbol;
  logic               active;
  logic [1:0]         bit_number;

  logic signed [32:0] selected;
  logic signed [33:0] scaled;
  logic signed [5:0]  clamped;
  logic [3:0]         soft_now;

  logic               soft_valid_q;
  logic [2:0]         soft_station_q;
  logic [10:0]        soft_pos_q;
  logic [3:0]         soft_value_q;
  logic               soft_last_q;
  logic               block_ready_q;
  logic [2:0]         block_station_q;

  // level values and scale
  assign carrier_re_value = carrier_re;
  assign carrier_im_value = carrier_im;

  // P less the magnitude of an axis in one adder: a positive axis is
  // subtracted as its complement plus one. The operand then has its bit 32
  // set, and P has it clear, so the adder stops at 32 bits, below the width
  // that synthesis maps to a Kogge-Stone tree. Bit 32 of the level is the
  // inverse of the carry out of bit 31, found from that bit's inputs and sum.
  assign add_re = carrier_re_value[32];
  assign add_im = carrier_im_value[32];
  assign operand_re = carrier_re_value[31:0] ^ {32{!add_re}};
  assign operand_im = carrier_im_value[31:0] ^ {32{!add_im}};
  assign level_re_low = carrier_power + operand_re + 32'(!add_re);
  assign level_im_low = carrier_power + operand_im + 32'(!add_im);
  assign carry_re = (carrier_power[31] & operand_re[31]) | ((carrier_power[31] ^ operand_re[31]) & !level_re_low[31]);
  assign carry_im = (carrier_power[31] & operand_im[31]) | ((carrier_power[31] ^ operand_im[31]) & !level_im_low[31]);
  assign level_re_now = {!carry_re, level_re_low};
  assign level_im_now = {!carry_im, level_im_low};

  always_comb begin
    leading_one = 5'd0;
    for (int i = 1; i < 32; i++) begin
      if (carrier_power[i]) begin
        leading_one = 5'(i);
      end
    end
  end

  assign shift_now = (leading_one > 5'd2) ? leading_one - 5'd2 : 5'd0;

  // A level value lies between -2^31 and 2^31, so 33 bits hold it.
  // The four values of a subcarrier enter a queue in the order c0 to c3,
  // which moves on every cycle without a new subcarrier, so its head is the
  // value of the current bit.
  always_ff @(posedge clk) begin
    if (carrier_valid) begin
      value_queue[0] <= carrier_re_value;
      value_queue[1] <= level_re_now;
      value_queue[2] <= carrier_im_value;
      value_queue[3] <= level_im_now;
    end else begin
      value_queue[0] <= value_queue[1];
      value_queue[1] <= value_queue[2];
      value_queue[2] <= value_queue[3];
    end
  end

  always_ff @(posedge clk) begin
    if (carrier_valid) begin
      shift <= shift_now;
      index <= carrier_index;
      last <= carrier_last;
      station <= carrier_station;
      symbol <= carrier_symbol;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      bit_number <= 2'd0;
    end else if (soft_rst) begin
      active <= 1'b0;
      bit_number <= 2'd0;
    end else if (carrier_valid) begin
      active <= 1'b1;
      bit_number <= 2'd0;
    end else if (active) begin
      bit_number <= bit_number + 2'd1;
      active <= (bit_number != 2'd3);
    end
  end

  // one soft value per cycle in the order c0 to c3
  assign selected = value_queue[0];

  // scaled holds twice the value, so adding one before the final halving
  // rounds to nearest. Clamping it to -15..14 keeps the result in -7..+7.
  assign scaled = $signed({selected, 1'b0}) >>> shift;

  always_comb begin
    if (scaled > 34'sd14) begin
      clamped = 6'sd14;
    end else if (scaled < -34'sd15) begin
      clamped = -6'sd15;
    end else begin
      clamped = scaled[5:0];
    end
  end

  assign soft_now = 4'((clamped + 6'sd1) >>> 1);

  // deinterleaver writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid_q <= 1'b0;
      soft_station_q <= 3'd0;
      soft_pos_q <= 11'd0;
      soft_value_q <= 4'd0;
      soft_last_q <= 1'b0;
      block_ready_q <= 1'b0;
      block_station_q <= 3'd0;
    end else if (soft_rst) begin
      soft_valid_q <= 1'b0;
      soft_last_q <= 1'b0;
      block_ready_q <= 1'b0;
    end else begin
      soft_valid_q <= active;
      soft_last_q <= active && last && (bit_number == 2'd3);
      if (active) begin
        soft_station_q <= station;
        soft_pos_q <= {symbol, index, bit_number};
        soft_value_q <= soft_now;
      end
      block_ready_q <= soft_last_q && (soft_pos_q[10:9] == 2'd3);
      if (soft_last_q) begin
        block_station_q <= soft_station_q;
      end
    end
  end

  assign soft_valid = soft_valid_q;
  assign soft_station = soft_station_q;
  assign soft_pos = soft_pos_q;
  assign soft_value = soft_value_q;
  assign demap_last = soft_last_q;
  assign block_ready = block_ready_q;
  assign block_station = block_station_q;

endmodule
