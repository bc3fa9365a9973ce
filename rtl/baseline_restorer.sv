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

  // samples on each side of an averaged first-window sample, and the
  // saturation of the first window's counts
  localparam int GUARD = 4;
  localparam logic [3:0] GUARD_RUN = 4'(2 * GUARD + 1);
  localparam logic [6:0] COUNT_MAX = 7'd127;

  // baseline, Q14.8; the top bit holds the excess that a remainder kept
  // across a switch to a smaller shift can add above full scale
  logic [22:0] baseline;
  logic [14:0] remainder;
  logic        acquiring;

  // first-window acquisition: support (samples within threshold less those
  // beyond it since the load), samples averaged since the load, samples in a
  // row within threshold since the load, and the last GUARD samples
  logic [6:0]  support;
  logic [6:0]  averaged;
  logic [3:0]  run;
  logic [13:0] history [GUARD];

  // restored sample and tracking step
  logic               acquire;
  logic signed [15:0] difference;
  logic        [15:0] magnitude;
  logic               near;
  logic signed [14:0] change;
  logic        [14:0] change_magnitude;
  logic               reload;
  logic               average;
  logic               load;
  logic               track;
  logic        [2:0]  average_shift;
  logic        [3:0]  step_shift;
  logic        [13:0] source;
  logic signed [23:0] error;
  logic signed [23:0] sum;
  logic signed [23:0] step;
  logic        [14:0] remainder_next;
  logic signed [23:0] step_q;
  logic               track_q;

  assign acquire = in_first | (acquiring & ~in_window_first);
  assign difference = signed'({2'b00, in_x}) - signed'({1'b0, baseline[22:8]});
  assign magnitude = difference[15] ? 16'(-difference) : 16'(difference);
  assign near = magnitude < {2'b00, threshold};
  assign change = signed'({1'b0, in_x}) - signed'({1'b0, history[0]});
  assign change_magnitude = change[14] ? 15'(-change) : 15'(change);

  // the first streamed sample loads the baseline with itself, and so does a
  // first-window sample threshold or more from it once such samples
  // outnumber those within it since the load, if it lies within threshold
  // of the sample before, and below the baseline or with nothing averaged
  // into it yet: a full step from the old baseline with the remainder dropped
  assign reload = acquire & ~in_first & ~near & (support == '0) & (change_magnitude < {1'b0, threshold})
                & (difference[15] | (averaged == '0));
  assign load = in_first | reload;

  // in the first window the sample GUARD ago steps the baseline once it and
  // GUARD samples on each side lie within threshold since the load, with a
  // shift of the bit length of the samples averaged, up to the shift
  assign average = acquire & ~in_first & near & (run >= GUARD_RUN - 4'd1);
  assign track = load | average | (~acquire & near);

  always_comb begin
    average_shift = '0;
    for (int i = 0; i < 7; i++) begin
      if (averaged[i]) average_shift = 3'(i + 1);
    end
  end

  assign step_shift = load ? 4'd0 : (average && shift > {1'b0, average_shift}) ? {1'b0, average_shift} : shift;
  assign source = average ? history[GUARD-1] : in_x;
  assign error = signed'({2'b00, source, 8'h00}) - signed'({1'b0, baseline});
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

  // first-window acquisition state, clocked on each first-window sample
  logic acquire_clk;

  clock_gate u_acquire_gate (
    .clk    (clk),
    .en     (!rst_n || (in_valid && acquire)),
    .test_en(scan_en),
    .gclk   (acquire_clk)
  );

  always_ff @(posedge acquire_clk or negedge rst_n) begin
    if (!rst_n) begin
      support <= '0;
      averaged <= '0;
      run <= '0;
      for (int i = 0; i < GUARD; i++) history[i] <= '0;
    end else if (in_valid && acquire) begin
      if (load) begin
        support <= 7'd1;
        averaged <= '0;
        run <= 4'd1;
      end else if (near) begin
        support <= (support == COUNT_MAX) ? support : support + 7'd1;
        averaged <= (average && averaged != COUNT_MAX) ? averaged + 7'd1 : averaged;
        run <= (run == GUARD_RUN) ? run : run + 4'd1;
      end else begin
        support <= (support == '0) ? support : support - 7'd1;
        run <= '0;
      end
      history[0] <= in_x;
      for (int i = 1; i < GUARD; i++) history[i] <= history[i-1];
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
