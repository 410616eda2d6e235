// SPI target in mode 0 and its crossing into core_clk. The spi_sck side
// shifts in the command byte and the write data, and toggles a request flag
// after the eighth rising edge of a read or the 24th of a write. The core side
// passes the flag through a synchroniser and turns each change into a one-cycle
// bus_req, with the command and data held steady by the spi_sck side. A read
// value goes out on MISO from the falling edge after the eighth rising edge.
// MISO is driven only while the chip is selected and out of reset, and always
// in test mode.
module spi_target (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        spi_clk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        spi_miso_enable,

    output logic        bus_req,
    output logic        bus_write,
    output logic [6:0]  bus_addr,
    output logic [15:0] bus_wdata,
    input  logic [15:0] bus_rdata
);

  logic        shift_rst_n;
  logic [4:0]  count;
  logic [7:0]  command;
  logic [15:0] data;
  logic        request;
  logic [14:0] read_shift;
  logic        read_load;
  logic        request_synced;
  logic        request_seen;

  // spi_cs_n high clears the shift state of every transaction
  assign shift_rst_n = rst_n & ~spi_cs_n;

  // The pad's enable follows spi_cs_n without a register, so MISO is driven
  // from the falling edge of spi_cs_n to its rising edge. In test mode the
  // tester strobes MISO whatever spi_cs_n is, so the pad is driven throughout.
  assign spi_miso_enable = shift_rst_n | test_mode;

  assign read_load = count == 5'd8 && !command[7];

  // bit count, cleared by spi_cs_n
  always_ff @(posedge spi_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      count      <= '0;
      read_shift <= '0;
    end else begin
      if (count != 5'd24) begin
        count <= count + 5'd1;
      end

      if (read_load) begin
        read_shift <= bus_rdata[14:0];
      end else begin
        read_shift <= {read_shift[13:0], 1'b0};
      end
    end
  end

  // Command and data are not cleared by spi_cs_n, so that they stay steady
  // while the core takes a write whose spi_cs_n rises soon after the last edge.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
      data    <= '0;
      request <= 1'b0;
    end else begin
      if (count < 5'd8) begin
        command <= {command[6:0], spi_mosi};
      end

      if (count >= 5'd8 && count < 5'd24) begin
        data <= {data[14:0], spi_mosi};
      end

      if ((count == 5'd7 && !command[6]) || (count == 5'd23 && command[7])) begin
        request <= ~request;
      end
    end
  end

  // MISO changes on the falling edge. Bit 15 comes straight from bus_rdata,
  // the rest from read_shift, loaded on the next rising edge.
  always_ff @(negedge spi_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      spi_miso <= 1'b0;
    end else if (read_load) begin
      spi_miso <= bus_rdata[15];
    end else begin
      spi_miso <= read_shift[14];
    end
  end

  // crossing into core_clk
  sync_cell u_request_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (request),
      .q     (request_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_synced;
    end
  end

  // Command and data have been steady for at least one core cycle when the
  // request comes out of the synchroniser.
  assign bus_req   = request_synced ^ request_seen;
  assign bus_write = command[7];
  assign bus_addr  = command[6:0];
  assign bus_wdata = data;

endmodule
