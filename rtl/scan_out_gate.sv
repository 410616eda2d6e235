// Holds a scan output low outside test mode.
module scan_out_gate (
    input  logic test_mode,
    input  logic chain_tail,
    output logic scan_out
);

  // Scan stitching connects the chain's last flop to B, so this stays a cell.
  (* keep *)
  sg13g2_and2_1 u_and (
      .A (test_mode),
      .B (chain_tail),
      .X (scan_out)
  );

endmodule
