module engine_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               in_template,
  input  logic               load_factor,
  input  logic [7:0]         factor,
  input  logic [7:0]         sample_now,
  input  logic [7:0]         sample_before,
  input  logic [2:0]         weight_now,
  input  logic signed [15:0] amplitude,
  output logic signed [25:0] product,
  output logic signed [15:0] contribution
);

  // interpolated template weight W = A*t(k) + (4-A)*t(k-1), 0..1020
  logic [8:0] pair_sum;
  logic [9:0] three_one;
  logic [9:0] weight;
  logic [9:0] weight_q;

  assign pair_sum = {1'b0, sample_now} + {1'b0, sample_before};
  assign three_one = {1'b0, (weight_now == 3'd3) ? sample_now : sample_before, 1'b0} + {1'b0, pair_sum};

  always_comb begin
    case (weight_now)
      3'd4: weight = {sample_now, 2'b00};
      3'd3: weight = three_one;
      3'd2: weight = {pair_sum, 1'b0};
      3'd1: weight = three_one;
      default: weight = {sample_before, 2'b00};
    endcase
  end

  // both stages are clocked only while they hold or take a nonzero value;
  // outside the template the weight is 0, and a weight of 0 leaves a
  // product of 0 one cycle later
  logic weight_live;
  logic product_live;
  logic weight_clk;
  logic product_clk;

  assign weight_live = weight_q != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_live <= 1'b0;
    end else begin
      product_live <= weight_live;
    end
  end

  clock_gate u_weight_gate (
    .clk    (clk),
    .en     (!rst_n || load_factor || (enable && in_template) || weight_live),
    .test_en(scan_en),
    .gclk   (weight_clk)
  );

  clock_gate u_product_gate (
    .clk    (clk),
    .en     (!rst_n || weight_live || product_live),
    .test_en(scan_en),
    .gclk   (product_clk)
  );

  // the gain factor borrows the multiplier in the fill cycles
  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_q <= '0;
    end else if (load_factor) begin
      weight_q <= {2'b00, factor};
    end else begin
      weight_q <= enable ? weight : '0;
    end
  end

  // amplitude times weight, rounded in the next stage
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= amplitude * signed'({1'b0, weight_q});
    end
  end

  assign contribution = 16'((product + 26'sd512) >>> 10);

endmodule
