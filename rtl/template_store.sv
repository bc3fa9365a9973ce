module template_store #(
  parameter int TEMPLATE_LENGTH = 32
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            load,
  input  logic [TEMPLATE_LENGTH-1:0][7:0] staged,
  input  logic signed [9:0]               pair_index,
  output logic [15:0]                     pair_low,
  output logic [15:0]                     pair_high
);

  localparam int PAIRS = (TEMPLATE_LENGTH + 1) / 2;

  // active template, on the engine set's gated clock
  logic [TEMPLATE_LENGTH-1:0][7:0] active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else if (load) begin
      active <= staged;
    end
  end

  // sample pairs {t(2q+1), t(2q)}, zero past the end
  logic [PAIRS-1:0][15:0] pairs;

  always_comb begin
    pairs = '0;
    for (int q = 0; q < PAIRS; q++) begin
      pairs[q][7:0] = active[2*q];
      if (2 * q + 1 < TEMPLATE_LENGTH) begin
        pairs[q][15:8] = active[2*q+1];
      end
    end
  end

  // two neighbouring pairs, zero outside the template
  logic signed [9:0] next_index;

  assign next_index = pair_index + 10'sd1;

  always_comb begin
    pair_low = '0;
    pair_high = '0;
    for (int q = 0; q < PAIRS; q++) begin
      if (pair_index == 10'(q)) begin
        pair_low = pairs[q];
      end
      if (next_index == 10'(q)) begin
        pair_high = pairs[q];
      end
    end
  end

endmodule
