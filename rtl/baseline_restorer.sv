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

  // samples on each side of an averaged first-window sample, samples kept,
  // samples in a row that make a level above the baseline, the saturation
  // of the first window's counts, and the lengths of a settled run below and
  // above the baseline in any window
  localparam int GUARD = 4;
  localparam int HISTORY = 2 * GUARD;
  localparam logic [3:0] GUARD_RUN = 4'(2 * GUARD + 1);
  localparam logic [3:0] LEVEL_RUN = 4'd12;
  localparam logic [6:0] COUNT_MAX = 7'd127;
  localparam logic [7:0] SETTLE_BELOW_LAST = 8'd63;
  localparam logic [7:0] SETTLE_ABOVE_LAST = 8'd255;

  // baseline, Q14.8; the top bit holds the excess that a remainder kept
  // across a switch to a smaller shift can add above full scale
  logic [22:0] baseline;
  logic [14:0] remainder;
  logic        acquiring;

  // first-window acquisition: support (samples within threshold less those
  // beyond it since the load), samples averaged since the load, samples in a
  // row within threshold since the load, samples in a row threshold or more
  // above the baseline and within threshold of the first of them (the level
  // start), whether a sample has lain threshold or more from the baseline
  // since the load, and the last HISTORY samples
  logic [6:0]  support;
  logic [6:0]  averaged;
  logic [3:0]  run;
  logic [3:0]  level;
  logic [13:0] level_start;
  logic        departed;
  logic [13:0] history [HISTORY];

  // in every window: the settled run's count, its first sample, its side,
  // and above the baseline the sum of its late block less its early block
  logic [7:0]         settle_run;
  logic [13:0]        settle_start;
  logic               settle_above;
  logic signed [19:0] settle_slope;

  // restored sample and tracking step
  logic               acquire;
  logic signed [15:0] difference;
  logic        [15:0] magnitude;
  logic               near;
  logic signed [14:0] change;
  logic        [14:0] change_magnitude;
  logic signed [14:0] level_change;
  logic        [14:0] level_change_magnitude;
  logic               above;
  logic               level_holds;
  logic        [3:0]  level_next;
  logic               rising;
  logic               reload_below;
  logic               reload_above;
  logic               reload;
  logic               clipped;
  logic signed [14:0] settle_change;
  logic        [14:0] settle_change_magnitude;
  logic               settle_holds;
  logic               settle_drop;
  logic               settle_begin;
  logic               settle_last;
  logic               settle_flat;
  logic        [7:0]  settle_next;
  logic               settled;
  logic               average;
  logic               load;
  logic               track;
  logic        [2:0]  average_shift;
  logic        [3:0]  average_step_shift;
  logic        [3:0]  step_shift;
  logic signed [23:0] load_step;
  logic signed [23:0] sample_sum;
  logic signed [23:0] average_sum;
  logic signed [23:0] sum;
  logic signed [23:0] tracking_step;
  logic        [14:0] tracking_remainder;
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
  assign level_change = signed'({1'b0, in_x}) - signed'({1'b0, level_start});
  assign level_change_magnitude = level_change[14] ? 15'(-level_change) : 15'(level_change);

  // a sample threshold or more above the baseline extends the level that
  // the samples before it began if it lies within threshold of its start,
  // and begins one otherwise
  // a sample at full scale neither begins nor extends a level or a settled run
  assign clipped = &in_x;
  assign above = ~near & ~difference[15];
  assign level_holds = (level != '0) & (level_change_magnitude < {1'b0, threshold});
  assign level_next = (~above | clipped) ? 4'd0 : ~level_holds ? 4'd1 : (level == LEVEL_RUN) ? level : level + 4'd1;
  assign rising = (in_x >= history[GUARD-1]) & (history[GUARD-1] >= history[HISTORY-1]);

  // the first streamed sample loads the baseline with itself, and so does a
  // first-window sample threshold or more below it once such samples
  // outnumber those within it since the load, if it lies within threshold
  // of the sample before, and one threshold or more above it that completes
  // a level of LEVEL_RUN samples and lies no lower than the sample GUARD
  // before, which lies no lower than the one HISTORY before: a full step
  // from the old baseline with the remainder dropped
  assign reload_below = ~near & difference[15] & (support == '0) & (change_magnitude < {1'b0, threshold});
  assign reload_above = above & (level_next == LEVEL_RUN) & rising;

  // settled run: a sample threshold or more from the baseline on the run's
  // side and within threshold of its start extends it. Below the baseline
  // any other sample but a lower one takes one back, so that pulses riding
  // on a low signal do not restart it; above it the run must be unbroken,
  // and its flatness is judged from block sums held in registers
  assign settle_change = signed'({1'b0, in_x}) - signed'({1'b0, settle_start});
  assign settle_change_magnitude = settle_change[14] ? 15'(-settle_change) : 15'(settle_change);
  assign settle_holds = (settle_run != '0) & ~near & ~clipped & (above == settle_above)
                      & (settle_change_magnitude < {1'b0, threshold});
  assign settle_drop = (settle_run != '0) & ~settle_above & ~settle_holds
                     & ~(~near & difference[15] & settle_change[14]);
  assign settle_begin = ~near & ~clipped & ~settle_holds & ~settle_drop;
  assign settle_last = settle_above ? (settle_run == SETTLE_ABOVE_LAST) : (settle_run == SETTLE_BELOW_LAST);
  assign settle_flat = ~settle_above | ~settle_slope[19];
  assign settle_next = settle_holds ? (settle_last ? 8'd0 : settle_run + 8'd1)
                     : settle_drop ? settle_run - 8'd1
                     : settle_begin ? 8'd1 : 8'd0;
  assign settled = settle_holds & settle_last & settle_flat;

  assign reload = ~in_first & ((acquire & (reload_below | reload_above)) | settled);
  assign load = in_first | reload;

  // in the first window the sample GUARD ago steps the baseline once it and
  // GUARD samples on each side lie within threshold since the load, with a
  // shift of the bit length of the samples averaged, up to the shift, and
  // with the shift itself once a sample has left the band since the load
  assign average = acquire & ~in_first & near & (run >= GUARD_RUN - 4'd1);
  assign track = load | average | (~acquire & near);

  always_comb begin
    average_shift = '0;
    for (int i = 0; i < 7; i++) begin
      if (averaged[i]) average_shift = 3'(i + 1);
    end
  end

  // the sums of an average (the sample GUARD ago) and of tracking (this
  // sample) are formed side by side, so that the sample's distance from the
  // baseline only selects a sum and its shift, and the load's conditions
  // select last: a load, never an average, steps the baseline by the
  // sample's whole error and clears the remainder
  assign average_step_shift = (!departed && shift > {1'b0, average_shift}) ? {1'b0, average_shift} : shift;
  assign load_step = signed'({2'b00, in_x, 8'h00}) - signed'({1'b0, baseline});
  assign sample_sum = load_step + signed'({9'd0, remainder});
  assign average_sum = signed'({2'b00, history[GUARD-1], 8'h00}) - signed'({1'b0, baseline})
                     + signed'({9'd0, remainder});
  assign sum = average ? average_sum : sample_sum;
  assign step_shift = average ? average_step_shift : shift;
  assign tracking_step = sum >>> step_shift;
  assign tracking_remainder = 15'(sum) & ~(15'h7fff << step_shift);
  assign step = load ? load_step : tracking_step;
  assign remainder_next = load ? '0 : tracking_remainder;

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

  // settled run, clocked on each sample; a load ends it. Above the baseline
  // the slope starts from a quarter of run sample 64's height, run samples 64
  // to 95 are taken from it and 192 to 223 added to it
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_run <= '0;
      settle_start <= '0;
      settle_above <= 1'b0;
      settle_slope <= '0;
    end else if (in_valid) begin
      settle_run <= load ? 8'd0 : settle_next;
      if (settle_begin) begin
        settle_start <= in_x;
        settle_above <= above;
      end
      if (settle_holds && settle_above && settle_run[7:5] == 3'b010) begin
        settle_slope <= ((settle_run[4:0] == '0) ? 20'(difference >>> 2) : settle_slope) - signed'({6'd0, in_x});
      end else if (settle_holds && settle_above && settle_run[7:5] == 3'b110) begin
        settle_slope <= settle_slope + signed'({6'd0, in_x});
      end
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
      level <= '0;
      level_start <= '0;
      departed <= 1'b0;
      for (int i = 0; i < HISTORY; i++) history[i] <= '0;
    end else if (in_valid && acquire) begin
      if (load) begin
        support <= 7'd1;
        averaged <= '0;
        run <= 4'd1;
        level <= '0;
        departed <= 1'b0;
      end else if (near) begin
        support <= (support == COUNT_MAX) ? support : support + 7'd1;
        averaged <= (average && averaged != COUNT_MAX) ? averaged + 7'd1 : averaged;
        run <= (run == GUARD_RUN) ? run : run + 4'd1;
        level <= '0;
      end else begin
        support <= (support == '0) ? support : support - 7'd1;
        run <= '0;
        level <= level_next;
        departed <= 1'b1;
        if (above && !level_holds) level_start <= in_x;
      end
      history[0] <= in_x;
      for (int i = 1; i < HISTORY; i++) history[i] <= history[i-1];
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
