module carry_buffer #(
  parameter int WORDS = 36
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     step,
  input  logic signed [15:0]       tail_low,
  input  logic signed [15:0]       tail_high,
  output logic signed [15:0]       head_low,
  output logic signed [15:0]       head_high
);

  // a ring rotated by two words a step, so that the word pair being worked
  // on is always at the head; WORDS/2 steps bring it back into order, and the
  // gate also opens in reset so the ring clears
  logic                          ring_clk;
  logic [WORDS-1:0][15:0]        ring;

  clock_gate u_ring_gate (
    .clk    (clk),
    .en     (!rst_n || step),
    .test_en(scan_en),
    .gclk   (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= '0;
    end else begin
      ring <= {tail_high, tail_low, ring[WORDS-1:2]};
    end
  end

  assign head_low = ring[0];
  assign head_high = ring[1];

endmodule
