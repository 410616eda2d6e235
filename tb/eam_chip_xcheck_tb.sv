// Four-state check: no output of eam_chip is unknown after reset, and spi_miso
// is undriven in reset and while spi_cs_n is high
`timescale 1ns/1ps

module eam_chip_xcheck_tb;

  reg clk;
  reg adc_dclk;
  reg [13:0] adc_data;
  reg adc_ovr;
  reg rst_n;
  reg spi_sck;
  reg spi_cs_n;
  reg spi_mosi;
  reg test_mode;
  reg scan_en;
  reg [3:0] scan_in;
  wire [3:0] tuner_gain;
  wire standby;
  wire spi_miso;
  wire irq;
  wire [3:0] alert;
  wire bist_done;
  wire bist_fail;
  wire [3:0] scan_out;

  eam_chip dut (
    .adc_data(adc_data),
    .adc_dclk(adc_dclk),
    .adc_ovr(adc_ovr),
    .tuner_gain(tuner_gain),
    .standby(standby),
    .rst_n(rst_n),
    .clk(clk),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .alert(alert),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wire [17:0] outputs = {tuner_gain, standby, irq, alert, bist_done, bist_fail, scan_out};
  reg checking;
  reg checking_reset;
  integer checks;
  realtime select_change;

  always #4.199 clk = ~clk;
  always #134.375 adc_dclk = ~adc_dclk;

  always @(negedge adc_dclk) begin
    adc_data <= $random;
    adc_ovr <= 1'b0;
  end

  always @(spi_cs_n)
    select_change = $realtime;

  // Every output on every core clock edge once reset has acted. MISO is
  // looked at only when spi_cs_n has been steady for a nanosecond.
  always @(posedge clk)
    if (checking) begin
      checks = checks + 1;
      if (^outputs === 1'bx) begin
        $display("XCHECK FAIL at %t: tuner_gain %b standby %b irq %b alert %b bist_done %b bist_fail %b scan_out %b",
                 $time, tuner_gain, standby, irq, alert, bist_done, bist_fail, scan_out);
        $finish;
      end
      if ($realtime - select_change >= 1.0 && (spi_cs_n ? spi_miso !== 1'bz : spi_miso !== 1'b0 && spi_miso !== 1'b1)) begin
        $display("XCHECK FAIL at %t: spi_miso %b with spi_cs_n %b", $time, spi_miso, spi_cs_n);
        $finish;
      end
    end

  // MISO undriven in reset, selected or not
  always @(posedge clk)
    if (checking_reset) begin
      checks = checks + 1;
      if (spi_miso !== 1'bz) begin
        $display("XCHECK FAIL at %t: spi_miso %b in reset with spi_cs_n %b", $time, spi_miso, spi_cs_n);
        $finish;
      end
    end

  task spi_transfer(input [23:0] frame, output [15:0] value);
    integer k;
    begin
      value = 16'h0000;
      spi_mosi = frame[23];
      spi_cs_n = 1'b0;
      for (k = 1; k <= 24; k = k + 1) begin
        #50;
        if (k >= 9)
          value = {value[14:0], spi_miso};
        spi_sck = 1'b1;
        #50;
        spi_sck = 1'b0;
        if (k < 24)
          spi_mosi = frame[23 - k];
      end
      #50;
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #400;
    end
  endtask

  reg [15:0] value;
  integer address;

  initial begin
    clk = 1'b0;
    adc_dclk = 1'b0;
    adc_data = 14'd0;
    adc_ovr = 1'b0;
    rst_n = 1'b1;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    checking = 1'b0;
    checking_reset = 1'b0;
    checks = 0;
    select_change = 0.0;
    $timeformat(-9, 1, " ns", 1);

    #1;
    rst_n = 1'b0;
    #20;
    checking_reset = 1'b1;
    #380;
    spi_cs_n = 1'b0;
    #500;
    spi_cs_n = 1'b1;
    #99;
    checking_reset = 1'b0;
    #1;
    rst_n = 1'b1;
    #100;
    checking = 1'b1;

    // Register reads drive MISO from every register
    spi_transfer({8'h00, 16'h0000}, value);
    if (value !== 16'hEA01) begin
      $display("XCHECK FAIL: CHIP_ID reads %h", value);
      $finish;
    end
    for (address = 1; address < 128; address = address + 1) begin
      spi_transfer({1'b0, address[6:0], 16'h0000}, value);
      if (^value === 1'bx) begin
        $display("XCHECK FAIL: register %h reads %b", address, value);
        $finish;
      end
    end

    // Lanes and BIST running
    spi_transfer({8'h92, 16'h0001}, value);
    spi_transfer({8'h81, 16'h0008}, value);
    #20000;
    $display("XCHECK PASS: %0d core clock edges with every output known and spi_miso undriven in reset and while deselected", checks);
    $finish;
  end

endmodule
