// Block deinterleaver between the demapper and the Viterbi decoder.
// The demapper writes one soft value at a time into u_deint through the bit
// mask, and the decoder reads whole rows of 16 soft values. A write always
// takes the port, so a row read waits in a one-entry holding register until a
// cycle without a write. Every port signal comes straight from a flop.
module deinterleaver #(
    parameter  int NUM_LANES    = 4,
    localparam int STATION_BITS = (NUM_LANES > 4) ? 3 : 2,
    localparam int ADDR_BITS    = 7 + STATION_BITS
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 soft_rst,

    input  logic                 soft_valid,
    input  logic [2:0]           soft_station,
    input  logic [10:0]          soft_pos,
    input  logic [3:0]           soft_value,

    input  logic                 row_req,
    input  logic [2:0]           row_station,
    input  logic [6:0]           row_index,
    output logic                 row_valid,
    output logic [63:0]          row_data,

    output logic                 ram_rd_en,
    output logic                 ram_wr_en,
    output logic [ADDR_BITS-1:0] ram_addr,
    output logic [63:0]          ram_wr_data,
    output logic [63:0]          ram_wr_mask,
    input  logic [63:0]          ram_rd_data
);

  logic                 read_waiting;
  logic [ADDR_BITS-1:0] read_addr;
  logic [3:0]           write_column;
  logic [3:0]           write_value;
  logic [1:0]           read_delay;
  logic                 read_issue;

  assign read_issue = read_waiting & ~soft_valid;

  // port registers and read holding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_rd_en    <= 1'b0;
      ram_wr_en    <= 1'b0;
      ram_addr     <= '0;
      write_column <= '0;
      write_value  <= '0;
      read_waiting <= 1'b0;
      read_addr    <= '0;
      read_delay   <= '0;
    end else if (soft_rst) begin
      ram_rd_en    <= 1'b0;
      ram_wr_en    <= 1'b0;
      read_waiting <= 1'b0;
      read_delay   <= '0;
    end else begin
      ram_wr_en  <= soft_valid;
      ram_rd_en  <= read_issue;
      read_delay <= {read_delay[0], ram_rd_en};

      if (soft_valid) begin
        ram_addr     <= {soft_station[STATION_BITS-1:0], soft_pos[6:0]};
        write_column <= soft_pos[10:7];
        write_value  <= soft_value;
      end else if (read_waiting) begin
        ram_addr <= read_addr;
      end

      if (row_req) begin
        read_waiting <= 1'b1;
        read_addr    <= {row_station[STATION_BITS-1:0], row_index};
      end else if (read_issue) begin
        read_waiting <= 1'b0;
      end
    end
  end

  // one soft value per write, in column write_column
  always_comb begin
    for (int column = 0; column < 16; column++) begin
      ram_wr_mask[4*column +: 4] = {4{write_column == 4'(column)}};
      ram_wr_data[4*column +: 4] = write_value;
    end
  end

  // read data is valid two cycles after ram_rd_en
  assign row_valid = read_delay[1];
  assign row_data  = ram_rd_data;

  always_ff @(posedge clk) begin
    assert (!(ram_rd_en === 1'b1 && ram_wr_en === 1'b1));
  end

  // station bits above the address field when NUM_LANES is 4 or less
  logic unused_station_bits;
  assign unused_station_bits = ^{soft_station, row_station};

endmodule
