// Single-port SRAM macro with its read register and BIST collar.
module ram_sp #(
    parameter  int DEPTH     = 512,
    parameter  int WIDTH     = 32,
    localparam int ADDR_BITS = (DEPTH > 512) ? 10 : (DEPTH > 256) ? 9 : 8
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,

    input  logic                 rd_en,
    input  logic                 wr_en,
    input  logic [ADDR_BITS-1:0] addr,
    input  logic [WIDTH-1:0]     wr_data,
    input  logic [WIDTH-1:0]     wr_mask,
    output logic [WIDTH-1:0]     rd_data,

    input  logic                 bist_clk,
    input  logic                 bist_hold,
    input  logic                 bist_enable,
    input  logic                 bist_start,
    input  logic                 bist_step,
    input  logic                 bist_down,
    input  logic                 bist_read,
    input  logic                 bist_write,
    input  logic                 bist_value,
    input  logic                 bist_checker,
    output logic                 bist_fail
);

  logic                 men;
  logic [WIDTH-1:0]     dout;
  logic                 collar_enable;
  logic                 collar_men;
  logic                 collar_wen;
  logic                 collar_ren;
  logic [ADDR_BITS-1:0] collar_addr;
  logic [WIDTH-1:0]     collar_din;
  logic                 bist_en_pin;
  logic                 bist_men_pin;

  // Functional and BIST enables are held low in scan and around BIST entry and exit.
  assign men          = (rd_en | wr_en) & ~bist_hold & ~test_mode;
  assign bist_en_pin  = collar_enable & ~test_mode;
  assign bist_men_pin = collar_men & ~test_mode;

  bist_collar #(
      .DEPTH (DEPTH),
      .WIDTH (WIDTH)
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
      .read_data    (rd_data)
  );

  // macro of the requested size
  generate
    if (DEPTH == 256 && WIDTH == 32) begin : g_macro
      RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
          .A_CLK       (clk),
          .A_MEN       (men),
          .A_WEN       (wr_en),
          .A_REN       (rd_en),
          .A_ADDR      (addr),
          .A_DIN       (wr_data),
          .A_DLY       (1'b1),
          .A_DOUT      (dout),
          .A_BM        (wr_mask),
          .A_BIST_CLK  (clk),
          .A_BIST_EN   (bist_en_pin),
          .A_BIST_MEN  (bist_men_pin),
          .A_BIST_WEN  (collar_wen),
          .A_BIST_REN  (collar_ren),
          .A_BIST_ADDR (collar_addr),
          .A_BIST_DIN  (collar_din),
          .A_BIST_BM   ('1)
      );
    end else if (DEPTH == 512 && WIDTH == 32) begin : g_macro
      RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
          .A_CLK       (clk),
          .A_MEN       (men),
          .A_WEN       (wr_en),
          .A_REN       (rd_en),
          .A_ADDR      (addr),
          .A_DIN       (wr_data),
          .A_DLY       (1'b1),
          .A_DOUT      (dout),
          .A_BM        (wr_mask),
          .A_BIST_CLK  (clk),
          .A_BIST_EN   (bist_en_pin),
          .A_BIST_MEN  (bist_men_pin),
          .A_BIST_WEN  (collar_wen),
          .A_BIST_REN  (collar_ren),
          .A_BIST_ADDR (collar_addr),
          .A_BIST_DIN  (collar_din),
          .A_BIST_BM   ('1)
      );
    end else if (DEPTH == 1024 && WIDTH == 32) begin : g_macro
      RM_IHPSG13_1P_1024x32_c2_bm_bist u_sram (
          .A_CLK       (clk),
          .A_MEN       (men),
          .A_WEN       (wr_en),
          .A_REN       (rd_en),
          .A_ADDR      (addr),
          .A_DIN       (wr_data),
          .A_DLY       (1'b1),
          .A_DOUT      (dout),
          .A_BM        (wr_mask),
          .A_BIST_CLK  (clk),
          .A_BIST_EN   (bist_en_pin),
          .A_BIST_MEN  (bist_men_pin),
          .A_BIST_WEN  (collar_wen),
          .A_BIST_REN  (collar_ren),
          .A_BIST_ADDR (collar_addr),
          .A_BIST_DIN  (collar_din),
          .A_BIST_BM   ('1)
      );
    end else if (DEPTH == 256 && WIDTH == 64) begin : g_macro
      RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
          .A_CLK       (clk),
          .A_MEN       (men),
          .A_WEN       (wr_en),
          .A_REN       (rd_en),
          .A_ADDR      (addr),
          .A_DIN       (wr_data),
          .A_DLY       (1'b1),
          .A_DOUT      (dout),
          .A_BM        (wr_mask),
          .A_BIST_CLK  (clk),
          .A_BIST_EN   (bist_en_pin),
          .A_BIST_MEN  (bist_men_pin),
          .A_BIST_WEN  (collar_wen),
          .A_BIST_REN  (collar_ren),
          .A_BIST_ADDR (collar_addr),
          .A_BIST_DIN  (collar_din),
          .A_BIST_BM   ('1)
      );
    end else if (DEPTH == 512 && WIDTH == 64) begin : g_macro
      RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
          .A_CLK       (clk),
          .A_MEN       (men),
          .A_WEN       (wr_en),
          .A_REN       (rd_en),
          .A_ADDR      (addr),
          .A_DIN       (wr_data),
          .A_DLY       (1'b1),
          .A_DOUT      (dout),
          .A_BM        (wr_mask),
          .A_BIST_CLK  (clk),
          .A_BIST_EN   (bist_en_pin),
          .A_BIST_MEN  (bist_men_pin),
          .A_BIST_WEN  (collar_wen),
          .A_BIST_REN  (collar_ren),
          .A_BIST_ADDR (collar_addr),
          .A_BIST_DIN  (collar_din),
          .A_BIST_BM   ('1)
      );
    end else if (DEPTH == 1024 && WIDTH == 64) begin : g_macro
      RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram (
          .A_CLK       (clk),
          .A_MEN       (men),
          .A_WEN       (wr_en),
          .A_REN       (rd_en),
          .A_ADDR      (addr),
          .A_DIN       (wr_data),
          .A_DLY       (1'b1),
          .A_DOUT      (dout),
          .A_BM        (wr_mask),
          .A_BIST_CLK  (clk),
          .A_BIST_EN   (bist_en_pin),
          .A_BIST_MEN  (bist_men_pin),
          .A_BIST_WEN  (collar_wen),
          .A_BIST_REN  (collar_ren),
          .A_BIST_ADDR (collar_addr),
          .A_BIST_DIN  (collar_din),
          .A_BIST_BM   ('1)
      );
    end
  endgenerate

  // read register at the macro pins, the only load on DOUT
  always_ff @(posedge clk) begin
    rd_data <= dout;
  end

  // pin checks
  logic       checking;
  logic [1:0] enable_history;
  logic [2:0] busy_history;
  logic       busy;

  assign busy = men | bist_men_pin;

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

  // A BIST_EN edge between the last two cycles needs MEN and BIST_MEN low in
  // the two cycles on each side of it.
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(rd_en && wr_en));
      if (enable_history[1] != enable_history[0]) begin
        assert (busy_history == 3'b000 && !busy);
      end
    end
  end

endmodule
