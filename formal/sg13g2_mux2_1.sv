// The kit's two-input mux as the proofs see it: the reset synchronizer's
// test-mode bypass is this cell, and the kit's Liberty is read as boxes.
module sg13g2_mux2_1 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule
