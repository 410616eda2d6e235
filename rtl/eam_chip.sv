// Nowcast-EAM chip: pad ring around eam_core.
module eam_chip (
    input  wire  [13:0] adc_data,
    input  wire         adc_dclk,
    input  wire         adc_ovr,
    output wire  [3:0]  tuner_gain,
    output wire         standby,
    input  wire         rst_n,
    input  wire         clk,
    input  wire         spi_sck,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output wire         spi_miso,
    output wire         irq,
    output wire  [3:0]  alert,
    output wire         bist_done,
    output wire         bist_fail,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire  [3:0]  scan_in,
    output wire  [3:0]  scan_out
);

  logic [13:0] core_adc_data;
  logic        core_adc_dclk;
  logic        core_adc_ovr;
  logic [3:0]  core_tuner_gain;
  logic        core_standby;
  logic        core_rst_n;
  logic        core_clk;
  logic        core_spi_sck;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_spi_miso_enable;
  logic        core_irq;
  logic [3:0]  core_alert;
  logic        core_bist_done;
  logic        core_bist_fail;
  logic        core_test_mode;
  logic        core_scan_en;
  logic [3:0]  core_scan_in;
  logic [3:0]  core_scan_out;

  // The pad pin is inout, and simulators refuse an input port on it, so each
  // input reaches its pad through a net of its own.
  wire [13:0] pad_adc_data;
  wire        pad_adc_dclk;
  wire        pad_adc_ovr;
  wire        pad_rst_n;
  wire        pad_clk;
  wire        pad_spi_sck;
  wire        pad_spi_cs_n;
  wire        pad_spi_mosi;
  wire        pad_test_mode;
  wire        pad_scan_en;
  wire [3:0]  pad_scan_in;

  assign pad_adc_data  = adc_data;
  assign pad_adc_dclk  = adc_dclk;
  assign pad_adc_ovr   = adc_ovr;
  assign pad_rst_n     = rst_n;
  assign pad_clk       = clk;
  assign pad_spi_sck   = spi_sck;
  assign pad_spi_cs_n  = spi_cs_n;
  assign pad_spi_mosi  = spi_mosi;
  assign pad_test_mode = test_mode;
  assign pad_scan_en   = scan_en;
  assign pad_scan_in   = scan_in;

  // Pads are named by side and by place along it, so the floorplan can find
  // them. Every pad is kept by attribute, because the supply pads and the scan
  // inputs drive nothing until the flow connects them.

  // west side, north end first
  (* keep *) sg13g2_IOPadIn         u_pad_west_01_adc_data13   (.pad (pad_adc_data[13]), .p2c (core_adc_data[13]));
  (* keep *) sg13g2_IOPadIn         u_pad_west_02_adc_data12   (.pad (pad_adc_data[12]), .p2c (core_adc_data[12]));
  (* keep *) sg13g2_IOPadIn         u_pad_west_03_adc_data11   (.pad (pad_adc_data[11]), .p2c (core_adc_data[11]));
  (* keep *) sg13g2_IOPadIn         u_pad_west_04_adc_data10   (.pad (pad_adc_data[10]), .p2c (core_adc_data[10]));
  (* keep *) sg13g2_IOPadIn         u_pad_west_05_adc_data9    (.pad (pad_adc_data[9]), .p2c (core_adc_data[9]));
  (* keep *) sg13g2_IOPadIn         u_pad_west_06_adc_data8    (.pad (pad_adc_data[8]), .p2c (core_adc_data[8]));
  (* keep *) sg13g2_IOPadIn         u_pad_west_07_adc_data7    (.pad (pad_adc_data[7]), .p2c (core_adc_data[7]));
  (* keep *) sg13g2_IOPadIn         u_pad_west_08_adc_data6    (.pad (pad_adc_data[6]), .p2c (core_adc_data[6]));
  (* keep *) sg13g2_IOPadIn         u_pad_west_09_adc_data5    (.pad (pad_adc_data[5]), .p2c (core_adc_data[5]));
  (* keep *) sg13g2_IOPadIn         u_pad_west_10_adc_data4    (.pad (pad_adc_data[4]), .p2c (core_adc_data[4]));
  (* keep *) sg13g2_IOPadIn         u_pad_west_11_adc_data3    (.pad (pad_adc_data[3]), .p2c (core_adc_data[3]));
  (* keep *) sg13g2_IOPadIOVdd      u_pad_west_12_iovdd        ();
  (* keep *) sg13g2_IOPadVdd        u_pad_west_13_vdd          ();
  (* keep *) sg13g2_IOPadVss        u_pad_west_14_vss          ();
  (* keep *) sg13g2_IOPadIOVss      u_pad_west_15_iovss        ();
  (* keep *) sg13g2_IOPadVss        u_pad_west_16_vss          ();

  // north side, west end first
  (* keep *) sg13g2_IOPadIn         u_pad_north_01_adc_data2   (.pad (pad_adc_data[2]), .p2c (core_adc_data[2]));
  (* keep *) sg13g2_IOPadIn         u_pad_north_02_adc_data1   (.pad (pad_adc_data[1]), .p2c (core_adc_data[1]));
  (* keep *) sg13g2_IOPadIn         u_pad_north_03_adc_data0   (.pad (pad_adc_data[0]), .p2c (core_adc_data[0]));
  (* keep *) sg13g2_IOPadIn         u_pad_north_04_adc_dclk    (.pad (pad_adc_dclk), .p2c (core_adc_dclk));
  (* keep *) sg13g2_IOPadIn         u_pad_north_05_adc_ovr     (.pad (pad_adc_ovr), .p2c (core_adc_ovr));
  (* keep *) sg13g2_IOPadOut16mA    u_pad_north_06_tuner_gain3 (.pad (tuner_gain[3]), .c2p (core_tuner_gain[3]));
  (* keep *) sg13g2_IOPadOut16mA    u_pad_north_07_tuner_gain2 (.pad (tuner_gain[2]), .c2p (core_tuner_gain[2]));
  (* keep *) sg13g2_IOPadOut16mA    u_pad_north_08_tuner_gain1 (.pad (tuner_gain[1]), .c2p (core_tuner_gain[1]));
  (* keep *) sg13g2_IOPadOut16mA    u_pad_north_09_tuner_gain0 (.pad (tuner_gain[0]), .c2p (core_tuner_gain[0]));
  (* keep *) sg13g2_IOPadOut16mA    u_pad_north_10_standby     (.pad (standby), .c2p (core_standby));
  (* keep *) sg13g2_IOPadIn         u_pad_north_11_rst_n       (.pad (pad_rst_n), .p2c (core_rst_n));
  (* keep *) sg13g2_IOPadVdd        u_pad_north_12_vdd         ();
  (* keep *) sg13g2_IOPadIOVdd      u_pad_north_13_iovdd       ();
  (* keep *) sg13g2_IOPadVss        u_pad_north_14_vss         ();
  (* keep *) sg13g2_IOPadIOVss      u_pad_north_15_iovss       ();
  (* keep *) sg13g2_IOPadVdd        u_pad_north_16_vdd         ();

  // east side, north end first
  (* keep *) sg13g2_IOPadVdd        u_pad_east_01_vdd          ();
  (* keep *) sg13g2_IOPadIOVss      u_pad_east_02_iovss        ();
  (* keep *) sg13g2_IOPadIn         u_pad_east_03_clk          (.pad (pad_clk), .p2c (core_clk));
  (* keep *) sg13g2_IOPadIn         u_pad_east_04_spi_sck      (.pad (pad_spi_sck), .p2c (core_spi_sck));
  (* keep *) sg13g2_IOPadIn         u_pad_east_05_spi_cs_n     (.pad (pad_spi_cs_n), .p2c (core_spi_cs_n));
  (* keep *) sg13g2_IOPadIn         u_pad_east_06_spi_mosi     (.pad (pad_spi_mosi), .p2c (core_spi_mosi));
  (* keep *) sg13g2_IOPadTriOut16mA u_pad_east_07_spi_miso     (.pad (spi_miso), .c2p (core_spi_miso), .c2p_en (core_spi_miso_enable));
  (* keep *) sg13g2_IOPadOut16mA    u_pad_east_08_irq          (.pad (irq), .c2p (core_irq));
  (* keep *) sg13g2_IOPadOut16mA    u_pad_east_09_alert3       (.pad (alert[3]), .c2p (core_alert[3]));
  (* keep *) sg13g2_IOPadOut16mA    u_pad_east_10_alert2       (.pad (alert[2]), .c2p (core_alert[2]));
  (* keep *) sg13g2_IOPadOut16mA    u_pad_east_11_alert1       (.pad (alert[1]), .c2p (core_alert[1]));
  (* keep *) sg13g2_IOPadOut16mA    u_pad_east_12_alert0       (.pad (alert[0]), .c2p (core_alert[0]));
  (* keep *) sg13g2_IOPadOut16mA    u_pad_east_13_bist_done    (.pad (bist_done), .c2p (core_bist_done));
  (* keep *) sg13g2_IOPadIOVdd      u_pad_east_14_iovdd        ();
  (* keep *) sg13g2_IOPadVss        u_pad_east_15_vss          ();
  (* keep *) sg13g2_IOPadVdd        u_pad_east_16_vdd          ();

  // south side, west end first
  (* keep *) sg13g2_IOPadVss        u_pad_south_01_vss         ();
  (* keep *) sg13g2_IOPadIOVdd      u_pad_south_02_iovdd       ();
  (* keep *) sg13g2_IOPadOut16mA    u_pad_south_03_bist_fail   (.pad (bist_fail), .c2p (core_bist_fail));
  (* keep *) sg13g2_IOPadIn         u_pad_south_04_test_mode   (.pad (pad_test_mode), .p2c (core_test_mode));
  (* keep *) sg13g2_IOPadIn         u_pad_south_05_scan_en     (.pad (pad_scan_en), .p2c (core_scan_en));
  (* keep *) sg13g2_IOPadIn         u_pad_south_06_scan_in3    (.pad (pad_scan_in[3]), .p2c (core_scan_in[3]));
  (* keep *) sg13g2_IOPadIn         u_pad_south_07_scan_in2    (.pad (pad_scan_in[2]), .p2c (core_scan_in[2]));
  (* keep *) sg13g2_IOPadIn         u_pad_south_08_scan_in1    (.pad (pad_scan_in[1]), .p2c (core_scan_in[1]));
  (* keep *) sg13g2_IOPadIn         u_pad_south_09_scan_in0    (.pad (pad_scan_in[0]), .p2c (core_scan_in[0]));
  (* keep *) sg13g2_IOPadOut16mA    u_pad_south_10_scan_out3   (.pad (scan_out[3]), .c2p (core_scan_out[3]));
  (* keep *) sg13g2_IOPadOut16mA    u_pad_south_11_scan_out2   (.pad (scan_out[2]), .c2p (core_scan_out[2]));
  (* keep *) sg13g2_IOPadOut16mA    u_pad_south_12_scan_out1   (.pad (scan_out[1]), .c2p (core_scan_out[1]));
  (* keep *) sg13g2_IOPadOut16mA    u_pad_south_13_scan_out0   (.pad (scan_out[0]), .c2p (core_scan_out[0]));
  (* keep *) sg13g2_IOPadVdd        u_pad_south_14_vdd         ();
  (* keep *) sg13g2_IOPadIOVss      u_pad_south_15_iovss       ();
  (* keep *) sg13g2_IOPadVss        u_pad_south_16_vss         ();
  eam_core u_core (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .adc_dclk        (core_adc_dclk),
      .adc_data        (core_adc_data),
      .adc_ovr         (core_adc_ovr),
      .tuner_gain      (core_tuner_gain),
      .standby         (core_standby),
      .spi_sck         (core_spi_sck),
      .spi_cs_n        (core_spi_cs_n),
      .spi_mosi        (core_spi_mosi),
      .spi_miso        (core_spi_miso),
      .spi_miso_enable (core_spi_miso_enable),
      .irq             (core_irq),
      .alert           (core_alert),
      .bist_done       (core_bist_done),
      .bist_fail       (core_bist_fail),
      .test_mode       (core_test_mode),
      .scan_en         (core_scan_en),
      .scan_in         (core_scan_in),
      .scan_out        (core_scan_out)
  );

endmodule
