module recursive_section (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [15:0] in_x,
  input  logic [15:0]        zero_c,
  input  logic [4:0]         set_zero_k,
  input  logic [15:0]        set_pole_c,
  input  logic [4:0]         set_pole_k,
  output logic               out_valid,
  output logic signed [15:0] out_y,
  output logic               out_saturated
);

  // zero_c is taken in the input cycle, and the shaper holds the rest of the
  // sample's set from the next cycle on, its shifts already limited to 24
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= in_valid;
      stage2 <= stage1;
    end
  end

  // out_y also holds the previous output, and latest_x becomes the previous
  // input when the next sample arrives
  logic signed [15:0] latest_x;
  logic signed [16:0] difference_q;
  logic               input_clk;

  // the zero term takes the multiplier in the input cycle and the pole term
  // in the next; each product has a register of its own, so that the level
  // sum and the pole step see only the product they take
  logic signed [16:0] coefficient;
  logic signed [15:0] operand;
  logic signed [31:0] product;
  logic signed [31:0] zero_product;
  logic signed [31:0] pole_product;

  assign coefficient = stage1 ? signed'({1'b0, set_pole_c}) : signed'({1'b0, zero_c});
  assign operand = stage1 ? out_y : latest_x;
  assign product = coefficient * operand;

  clock_gate u_input_gate (
    .clk    (clk),
    .en     (!rst_n || in_valid),
    .test_en(scan_en),
    .gclk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_x <= '0;
      difference_q <= '0;
      zero_product <= '0;
    end else if (in_valid) begin
      latest_x <= in_x;
      difference_q <= 17'(in_x) - 17'(latest_x);
      zero_product <= product;
    end
  end

  // zero step with the remainder carried to the next sample. The remainder
  // meets only the product's low bits, and their carry out of bit ZERO_K,
  // taken to bit 24 by the ones above the mask, enters the level sum.
  logic        [23:0] zero_remainder;
  logic        [23:0] zero_mask;
  logic        [24:0] zero_low;
  logic signed [31:0] zero_step;
  logic signed [33:0] level;
  logic signed [33:0] level_q;
  logic               level_clk;

  assign zero_mask = ~(24'hffffff << set_zero_k);
  assign zero_low = {1'b0, zero_product[23:0] | ~zero_mask} + {1'b0, zero_remainder & zero_mask};
  assign zero_step = zero_product >>> set_zero_k;
  assign level = 34'(out_y) + 34'(difference_q) + 34'(zero_step) + 34'({1'b0, zero_low[24]});

  clock_gate u_level_gate (
    .clk    (clk),
    .en     (!rst_n || stage1),
    .test_en(scan_en),
    .gclk   (level_clk)
  );

  always_ff @(posedge level_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_q <= '0;
      pole_product <= '0;
      zero_remainder <= '0;
    end else if (stage1) begin
      level_q <= level;
      pole_product <= product;
      zero_remainder <= zero_low[23:0] & zero_mask;
    end
  end

  // pole step with the remainder carried to the next sample
  logic        [23:0] remainder;
  logic signed [32:0] pole_error;
  logic signed [32:0] pole_step;
  logic        [23:0] remainder_mask;
  logic signed [34:0] total;
  logic               too_high;
  logic               too_low;
  logic signed [15:0] y_next;

  assign pole_error = 33'(signed'({1'b0, remainder})) - 33'(pole_product);
  assign pole_step = pole_error >>> set_pole_k;
  assign remainder_mask = ~(24'hffffff << set_pole_k);
  assign total = 35'(level_q) + 35'(pole_step);
  assign too_high = ~total[34] & (total[33:15] != '0);
  assign too_low = total[34] & (total[33:15] != '1);

  always_comb begin
    if (too_high) begin
      y_next = 16'sh7fff;
    end else if (too_low) begin
      y_next = 16'sh8000;
    end else begin
      y_next = total[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage2;
    end
  end

  // output, saturation and remainder, clocked on the output cycle
  logic output_clk;

  clock_gate u_output_gate (
    .clk    (clk),
    .en     (!rst_n || stage2),
    .test_en(scan_en),
    .gclk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_y <= '0;
      out_saturated <= 1'b0;
      remainder <= '0;
    end else if (stage2) begin
      out_y <= y_next;
      out_saturated <= too_high | too_low;
      remainder <= pole_error[23:0] & remainder_mask;
    end
  end

endmodule
