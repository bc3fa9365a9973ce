module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // scan needs the tester to own every reset, so test mode takes the pad
  // directly; the bypass is a cell of its own, so that synthesis cannot merge
  // it into the clock gates' enables, where case analysis could not close it
  sg13g2_mux2_1 u_bypass (
    .A0(stages[1]),
    .A1(rst_n),
    .S (test_mode),
    .X (rst_n_out)
  );

endmodule
