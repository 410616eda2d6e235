// 256-point radix-2 decimation-in-frequency FFT over the two working banks.
// Each of the eight stages reads one bank (the sync's window in stage 1) and
// writes the other, one butterfly every two cycles, then waits eight cycles
// for the butterfly pipeline to drain, so an FFT takes 8 x 264 cycles. The
// bins end in bit-reversed order in bank 1, where the equalizer reads them by
// bin number while the FFT is idle.
module fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,

  input  logic        fft_start,
  output logic        fft_done,
  output logic        fft_busy,

  output logic        src_rd_en,
  output logic [7:0]  src_index,
  input  logic [31:0] src_data,

  output logic [1:0]  bank_rd_en,
  output logic [1:0]  bank_wr_en,
  output logic [15:0] bank_addr,
  output logic [63:0] bank_wr_data,
  output logic [63:0] bank_wr_mask,
  input  logic [63:0] bank_rd_data,

  input  logic        bin_rd_en,
  input  logic [7:0]  bin_rd_k,
  output logic [31:0] bin_rd_data
);

  localparam logic [8:0] LAST_CYCLE = 9'd263;

  logic       running;
  logic [2:0] stage;
  logic [8:0] count;
  logic       advance;

  logic [9:0] arrive_index;
  logic [9:0] write_index;
  logic       reading;
  logic       arriving;
  logic       writing;
  logic [7:0] read_address;
  logic [7:0] write_address;
  logic [6:0] exponent;
  logic       read_bank1;

  logic       src_rd_en_q;
  logic [7:0] src_index_q;
  logic [1:0] rd_en_q;
  logic [1:0] wr_en_q;
  logic [7:0] addr0_q;
  logic [7:0] addr1_q;
  logic [2:0] data_stage;
  logic       arrive_a;
  logic       arrive_b;
  logic [6:0] exponent_q;
  logic       done_q;

  logic [31:0] in_data;
  logic [15:0] cos_negated;
  logic [15:0] sin_negated;
  logic [31:0] result;
  logic [7:0]  bin_address;

  // Slot 2n of a stage is the top point of butterfly n and slot 2n + 1 its
  // bottom point, one span further on.
  function automatic logic [7:0] slot_address(input logic [2:0] stage_number, input logic [7:0] index);
    logic [7:0] butterfly;
    logic [7:0] low_mask;
    logic [7:0] span;
    butterfly = {1'b0, index[7:1]};
    span = 8'd128 >> stage_number;
    low_mask = span - 8'd1;
    slot_address = ((butterfly & ~low_mask) << 1) | (butterfly & low_mask) | (index[0] ? span : 8'd0);
  endfunction

  // stage sequence
  // count is the slot index of the next cycle, and every output below is
  // registered for that cycle.
  assign advance = running | fft_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      stage <= 3'd0;
      count <= 9'd0;
    end else if (soft_rst) begin
      running <= 1'b0;
      stage <= 3'd0;
      count <= 9'd0;
    end else if (advance) begin
      if (count == LAST_CYCLE) begin
        count <= 9'd0;
        stage <= stage + 3'd1;
        running <= (stage != 3'd7);
      end else begin
        count <= count + 9'd1;
        running <= 1'b1;
      end
    end
  end

  // slot decode
  // Stage 1's window arrives three cycles after its read and the banks' data
  // two. The top result is written three slots after the bottom point
  // arrives and the bottom result six, so writes alternate with the next
  // butterflies' writes.
  assign arrive_index = {1'b0, count} - ((stage == 3'd0) ? 10'd3 : 10'd2);
  assign write_index = arrive_index - (arrive_index[0] ? 10'd3 : 10'd5);
  assign reading = (count[8] == 1'b0);
  assign arriving = (arrive_index[9:8] == 2'b00);
  assign writing = (write_index[9:8] == 2'b00);
  assign read_address = slot_address(stage, count[7:0]);
  assign write_address = slot_address(stage, write_index[7:0]);
  assign exponent = 7'(arrive_index[7:1] << stage);
  assign read_bank1 = (stage != 3'd0) && !stage[0];

  // memory ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_rd_en_q <= 1'b0;
      src_index_q <= 8'd0;
      rd_en_q <= 2'b00;
      wr_en_q <= 2'b00;
      addr0_q <= 8'd0;
      addr1_q <= 8'd0;
    end else if (soft_rst || !advance) begin
      src_rd_en_q <= 1'b0;
      rd_en_q <= 2'b00;
      wr_en_q <= 2'b00;
    end else begin
      src_rd_en_q <= reading && (stage == 3'd0);
      src_index_q <= read_address;
      rd_en_q[0] <= reading && stage[0];
      rd_en_q[1] <= reading && read_bank1;
      wr_en_q[0] <= writing && !stage[0];
      wr_en_q[1] <= writing && stage[0];
      addr0_q <= stage[0] ? read_address : write_address;
      addr1_q <= stage[0] ? write_address : read_address;
    end
  end

  // butterfly control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_stage <= 3'd0;
      arrive_a <= 1'b0;
      arrive_b <= 1'b0;
      exponent_q <= 7'd0;
      done_q <= 1'b0;
    end else if (soft_rst || !advance) begin
      arrive_a <= 1'b0;
      arrive_b <= 1'b0;
      done_q <= 1'b0;
    end else begin
      data_stage <= stage;
      arrive_a <= arriving && !arrive_index[0];
      arrive_b <= arriving && arrive_index[0];
      exponent_q <= exponent;
      done_q <= (stage == 3'd7) && (count == LAST_CYCLE);
    end
  end

  // butterfly
  always_comb begin
    if (data_stage == 3'd0) begin
      in_data = src_data;
    end else if (data_stage[0]) begin
      in_data = bank_rd_data[31:0];
    end else begin
      in_data = bank_rd_data[63:32];
    end
  end

  fft_twiddle u_twiddle (
    .exponent    (exponent_q),
    .cos_negated (cos_negated),
    .sin_negated (sin_negated)
  );

  fft_butterfly u_butterfly (
    .clk         (clk),
    .rst_n       (rst_n),
    .soft_rst    (soft_rst),
    .in_data     (in_data),
    .arrive_a    (arrive_a),
    .arrive_b    (arrive_b),
    .cos_negated (cos_negated),
    .sin_negated (sin_negated),
    .result      (result)
  );

  // bin reads
  // While the FFT is idle, bank 1 belongs to the equalizer. A bin number k
  // (two's complement) sits at the bit reverse of k mod 256.
  assign bin_address = {bin_rd_k[0], bin_rd_k[1], bin_rd_k[2], bin_rd_k[3], bin_rd_k[4], bin_rd_k[5], bin_rd_k[6], bin_rd_k[7]};
  assign bin_rd_data = bank_rd_data[63:32];

  // outputs
  assign src_rd_en = src_rd_en_q;
  assign src_index = src_index_q;
  assign bank_rd_en[0] = rd_en_q[0];
  assign bank_rd_en[1] = running ? rd_en_q[1] : bin_rd_en;
  assign bank_wr_en = wr_en_q;
  assign bank_addr[7:0] = addr0_q;
  assign bank_addr[15:8] = running ? addr1_q : bin_address;
  assign bank_wr_data = {result, result};
  assign bank_wr_mask = {64{1'b1}};
  assign fft_done = done_q;
  assign fft_busy = running | done_q;

  // protocol checks
  always_ff @(posedge clk) begin
    assert (!(fft_start && running));
    assert (!(bin_rd_en && running));
  end

endmodule
