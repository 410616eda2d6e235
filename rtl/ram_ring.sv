// Two-port capture ring: port A written by a lane, port B read by the shared path.
module ram_ring (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [31:0] wr_data,

    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data,

    input  logic        bist_clk,
    input  logic        bist_hold,
    input  logic        bist_enable,
    input  logic        bist_start,
    input  logic        bist_step,
    input  logic        bist_down,
    input  logic        bist_read,
    input  logic        bist_write,
    input  logic        bist_value,
    input  logic        bist_checker,
    input  logic        bist_port_b,
    output logic        bist_fail
);

  logic        men_a;
  logic        men_b;
  logic [31:0] dout_a;
  logic [31:0] dout_b;
  logic [31:0] read_data_a;
  logic [31:0] collar_data;
  logic        collar_enable;
  logic        collar_men;
  logic        collar_wen;
  logic        collar_ren;
  logic [8:0]  collar_addr;
  logic [31:0] collar_din;
  logic        bist_en_pin;
  logic        bist_men_a;
  logic        bist_men_b;

  // Functional and BIST enables are held low in scan and around BIST entry and exit.
  assign men_a       = wr_en & ~bist_hold & ~test_mode;
  assign men_b       = rd_en & ~bist_hold & ~test_mode;
  assign bist_en_pin = collar_enable & ~test_mode;
  assign bist_men_a  = collar_men & ~bist_port_b & ~test_mode;
  assign bist_men_b  = collar_men & bist_port_b & ~test_mode;

  // The sequencer changes bist_port_b only after the last compare of a pass.
  assign collar_data = bist_port_b ? rd_data : read_data_a;

  bist_collar #(
      .DEPTH (512),
      .WIDTH (32)
  ) u_collar (
      .clk          (bist_clk),
      .rst_n        (rst_n),
      .bist_enable  (bist_enable),
      .bist_start   (bist_start),
      .bist_step    (bist_step),
      .bist_down    (bist_down),
      .bist_read    (bist_read),
      .bist_write   (bist_write),
      .bist_value   (bist_value),
      .bist_checker (bist_checker),
      .bist_fail    (bist_fail),
      .macro_enable (collar_enable),
      .macro_men    (collar_men),
      .macro_wen    (collar_wen),
      .macro_ren    (collar_ren),
      .macro_addr   (collar_addr),
      .macro_din    (collar_din),
      .read_data    (collar_data)
  );

  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (men_a),
      .A_WEN       (wr_en),
      .A_REN       (1'b0),
      .A_ADDR      (wr_addr),
      .A_DIN       (wr_data),
      .A_DLY       (1'b1),
      .A_DOUT      (dout_a),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en_pin),
      .A_BIST_MEN  (bist_men_a),
      .A_BIST_WEN  (collar_wen),
      .A_BIST_REN  (collar_ren),
      .A_BIST_ADDR (collar_addr),
      .A_BIST_DIN  (collar_din),
      .A_BIST_BM   ({32{1'b1}}),
      .B_CLK       (clk),
      .B_MEN       (men_b),
      .B_WEN       (1'b0),
      .B_REN       (rd_en),
      .B_ADDR      (rd_addr),
      .B_DIN       ({32{1'b0}}),
      .B_DLY       (1'b1),
      .B_DOUT      (dout_b),
      .B_BM        ({32{1'b0}}),
      .B_BIST_CLK  (clk),
      .B_BIST_EN   (bist_en_pin),
      .B_BIST_MEN  (bist_men_b),
      .B_BIST_WEN  (collar_wen),
      .B_BIST_REN  (collar_ren),
      .B_BIST_ADDR (collar_addr),
      .B_BIST_DIN  (collar_din),
      .B_BIST_BM   ({32{1'b1}})
  );

  // Read registers at the macro pins, the only loads on DOUT. Port A is read
  // only by BIST.
  always_ff @(posedge clk) begin
    read_data_a <= dout_a;
    rd_data     <= dout_b;
  end

  // pin checks
  logic       checking;
  logic [1:0] enable_history;
  logic [2:0] busy_history;
  logic       busy;

  assign busy = men_a | men_b | bist_men_a | bist_men_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking       <= 1'b0;
      enable_history <= '0;
      busy_history   <= '0;
    end else begin
      checking       <= 1'b1;
      enable_history <= {enable_history[0], bist_en_pin};
      busy_history   <= {busy_history[1:0], busy};
    end
  end

  // The two ports never meet on one address, whose read data would be
  // undefined. A BIST_EN edge between the last two cycles needs MEN and
  // BIST_MEN low in the two cycles on each side of it.
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(men_a && men_b && wr_addr == rd_addr));
      if (enable_history[1] != enable_history[0]) begin
        assert (busy_history == 3'b000 && !busy);
      end
    end
  end

endmodule
