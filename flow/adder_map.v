// Yosys techmap rule for the carry lookahead of wide adders
// Adders of 33 bits and more (the CIC integrators, the halfband sums) take
// a Kogge-Stone prefix tree, which has the shortest carry path. Narrower
// ones fail this rule and fall through to Yosys's own Brent-Kung tree,
// which needs about half the cells.

(* techmap_celltype = "$lcu" *)
module _80_lcu_kogge_stone_wide (P, G, CI, CO);
  parameter WIDTH = 2;

  (* force_downto *)
  input [WIDTH-1:0] P, G;
  input CI;

  (* force_downto *)
  output [WIDTH-1:0] CO;

  wire _TECHMAP_FAIL_ = WIDTH < 33;
  wire [1023:0] _TECHMAP_DO_ = "proc; opt -fast";

  integer span;
  integer bit;
  (* force_downto *)
  reg [WIDTH-1:0] p;
  (* force_downto *)
  reg [WIDTH-1:0] g;

  // Each level joins every bit with the one span below it. Bits are taken
  // from the top down, so each reads the previous level's values.
  always @* begin
    p = P;
    g = G;
    g[0] = g[0] | (p[0] & CI);
    for (span = 1; span < WIDTH; span = span * 2) begin
      for (bit = WIDTH - 1; bit >= span; bit = bit - 1) begin
        g[bit] = g[bit] | (p[bit] & g[bit - span]);
        p[bit] = p[bit] & p[bit - span];
      end
    end
  end

  assign CO = g;
endmodule
