// Clock multiplexer of the kit; select 1 passes clk_test.
module clock_mux_cell (
    input  logic clk_func,
    input  logic clk_test,
    input  logic select,
    output logic clk_out
);

  (* keep *)
  sg13g2_mux2_1 u_mux (
      .A0 (clk_func),
      .A1 (clk_test),
      .S  (select),
      .X  (clk_out)
  );

endmodule
