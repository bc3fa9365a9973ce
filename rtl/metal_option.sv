module metal_option #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;
  logic strap;

  // both ties stay in every bit, so that a strap moved between them in Via1
  // and Metal2 sets the bit without a change to the base layers
  sg13g2_tiehi u_high (
    .L_HI(high)
  );

  sg13g2_tielo u_low (
    .L_LO(low)
  );

  assign strap = VALUE ? high : low;

  sg13g2_buf_1 u_buffer (
    .A(strap),
    .X(value)
  );

endmodule
