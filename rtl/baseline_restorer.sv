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

  // baseline, Q14.8
  logic [21:0] baseline;

  // restored sample and tracking step
  logic signed [15:0] restored;
  logic        [15:0] magnitude;
  logic signed [22:0] error;
  logic signed [22:0] step;
  logic signed [22:0] step_q;
  logic               track;
  logic               track_q;

  // the first streamed sample loads the baseline with itself, which is the
  // same as a full step from the old baseline with its output forced to zero
  assign restored = in_first ? 16'sd0 : signed'({2'b00, in_x}) - signed'({2'b00, baseline[21:8]});
  assign magnitude = restored[15] ? 16'(-restored) : 16'(restored);
  assign track = in_first | (magnitude < {2'b00, threshold});
  assign error = signed'({1'b0, in_x, 8'h00}) - signed'({1'b0, baseline});
  assign step = in_first ? error : error >>> shift;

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
    end else if (in_valid) begin
      out_y <= restored;
      out_window_first <= in_window_first;
      step_q <= step;
    end
  end

  // tracking update, a cycle after the sample
  logic [21:0] baseline_next;
  logic        baseline_clk;

  assign baseline_next = 22'(signed'({1'b0, baseline}) + step_q);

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
