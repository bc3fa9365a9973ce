module baseline_restorer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_window_first,
  input  logic [13:0]        in_x,
  input  logic [13:0]        threshold,
  input  logic [3:0]         shift,
  output logic               out_valid,
  output logic signed [15:0] out_y,
  output logic               out_window_first
);

  localparam logic [3:0] ACQUIRE_SHIFT = 4'd4;

  // baseline, Q14.8; the top bit holds the excess that a remainder kept
  // across a switch to a smaller shift can add above full scale
  logic [22:0] baseline;
  logic [14:0] remainder;
  logic        acquiring;

  // restored sample and tracking step
  logic               acquire;
  logic signed [15:0] difference;
  logic signed [16:0] headroom;
  logic        [15:0] magnitude;
  logic               load;
  logic               track;
  logic        [3:0]  step_shift;
  logic signed [23:0] error;
  logic signed [23:0] sum;
  logic signed [23:0] step;
  logic        [14:0] remainder_next;
  logic signed [23:0] step_q;
  logic               track_q;

  assign acquire = in_first | (acquiring & ~in_window_first);
  assign difference = signed'({2'b00, in_x}) - signed'({1'b0, baseline[22:8]});
  assign headroom = difference + signed'({3'b000, threshold});
  assign magnitude = difference[15] ? 16'(-difference) : 16'(difference);

  // the first streamed sample, and in the first window every sample
  // threshold or more below the baseline, loads the baseline with itself:
  // a full step from the old baseline with the remainder dropped
  assign load = in_first | (acquire & (headroom[16] | (headroom == '0)));
  assign track = load | (magnitude < {2'b00, threshold});
  assign step_shift = load ? 4'd0 : (acquire && shift > ACQUIRE_SHIFT) ? ACQUIRE_SHIFT : shift;
  assign error = signed'({2'b00, in_x, 8'h00}) - signed'({1'b0, baseline});
  assign sum = error + (load ? 24'sd0 : signed'({9'd0, remainder}));
  assign step = sum >>> step_shift;
  assign remainder_next = 15'(sum) & ~(15'h7fff << step_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      track_q <= 1'b0;
    end else begin
      out_valid <= in_valid;
      track_q <= in_valid & track;
    end
  end

  // output and step, clocked on each sample
  logic sample_clk;

  clock_gate u_sample_gate (
    .clk    (clk),
    .en     (!rst_n || in_valid),
    .test_en(scan_en),
    .gclk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_y <= '0;
      out_window_first <= 1'b0;
      step_q <= '0;
      acquiring <= 1'b0;
    end else if (in_valid) begin
      out_y <= load ? 16'sd0 : difference;
      out_window_first <= in_window_first;
      step_q <= step;
      acquiring <= acquire;
    end
  end

  // the remainder is taken with the sample, a cycle ahead of the baseline;
  // samples come at least two cycles apart, so the next step sees both
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else if (in_valid && track) begin
      remainder <= remainder_next;
    end
  end

  // tracking update, a cycle after the sample
  logic [22:0] baseline_next;
  logic        baseline_clk;

  assign baseline_next = 23'(signed'({1'b0, baseline}) + step_q);

  clock_gate u_baseline_gate (
    .clk    (clk),
    .en     (!rst_n || track_q),
    .test_en(scan_en),
    .gclk   (baseline_clk)
  );

  always_ff @(posedge baseline_clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline <= '0;
    end else if (track_q) begin
      baseline <= baseline_next;
    end
  end

endmodule
