module peak_finder (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               step,
  input  logic               first,
  input  logic [5:0]         pair,
  input  logic signed [15:0] sample_low,
  input  logic signed [15:0] sample_high,
  input  logic signed [15:0] left,
  input  logic signed [15:0] threshold,
  input  logic [2:0]         claimed,
  input  logic               lookahead_ready,
  input  logic               finish,
  input  logic               finish_clk,
  input  logic [3:0][15:0]   lookahead,
  output logic               peak_valid,
  output logic [7:0]         peak_index,
  output logic signed [15:0] peak_value,
  output logic signed [15:0] peak_left,
  output logic signed [15:0] peak_right,
  output logic signed [15:0] last_residual
);

  typedef struct packed {
    logic               valid;
    logic [7:0]         index;
    logic signed [15:0] value;
    logic signed [15:0] left;
    logic signed [15:0] right;
  } candidate_t;

  // z[i] is a local maximum when it rises from z[i-1] and does not rise to
  // z[i+1]; each neighbour comparison serves both samples it joins, so a step
  // needs two of them, and its two candidates can never both be maxima
  logic signed [15:0] previous_low;
  logic signed [15:0] previous_high;
  logic               previous_rise;
  logic               previous_above;
  candidate_t         best;

  logic signed [15:0] even_left;
  logic               even_rise;
  logic               odd_rise;
  logic               low_above;
  logic               high_above;
  logic [7:0]         even_index;
  logic [7:0]         odd_index;
  logic               even_claimed;
  logic               odd_claimed;
  candidate_t         odd_candidate;
  candidate_t         even_candidate;
  candidate_t         step_winner;

  assign even_left = first ? left : previous_high;
  assign even_rise = sample_low > even_left;
  assign odd_rise = sample_high > sample_low;
  assign low_above = sample_low >= threshold;
  assign high_above = sample_high >= threshold;
  assign even_index = {1'b0, pair, 1'b0};
  assign odd_index = even_index - 8'd1;

  // samples 0 to 2 that the window before recorded as look-ahead peaks
  assign even_claimed = (pair == 6'd0) ? claimed[0] : ((pair == 6'd1) && claimed[2]);
  assign odd_claimed = (pair == 6'd1) && claimed[1];

  always_comb begin
    odd_candidate.valid = !first && previous_rise && !even_rise && previous_above && !odd_claimed;
    odd_candidate.index = odd_index;
    odd_candidate.value = previous_high;
    odd_candidate.left = previous_low;
    odd_candidate.right = sample_low;
    even_candidate.valid = even_rise && !odd_rise && low_above && !even_claimed;
    even_candidate.index = even_index;
    even_candidate.value = sample_low;
    even_candidate.left = even_left;
    even_candidate.right = sample_high;
    step_winner = odd_candidate.valid ? odd_candidate : even_candidate;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_low <= '0;
      previous_high <= '0;
      previous_rise <= 1'b0;
      previous_above <= 1'b0;
    end else if (step) begin
      previous_low <= sample_low;
      previous_high <= sample_high;
      previous_rise <= odd_rise;
      previous_above <= high_above;
    end
  end

  // the best so far is clocked only on a step with a candidate; the value
  // compare stays out of the enable to keep the gate's path short
  logic best_update;
  logic best_clk;

  assign best_update = step && (first || (step_winner.valid && (!best.valid || step_winner.value > best.value)));

  clock_gate u_best_gate (
    .clk    (clk),
    .en     (!rst_n || (step && (first || step_winner.valid))),
    .test_en(scan_en),
    .gclk   (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best <= '0;
    end else if (best_update) begin
      best <= step_winner;
    end
  end

  // look-ahead samples 129 and 130 need no residual, so they are judged early
  candidate_t candidate_129;
  candidate_t candidate_130;
  candidate_t lookahead_best;
  logic       first_rise;
  logic       first_above;

  always_comb begin
    candidate_129.valid = (signed'(lookahead[1]) > signed'(lookahead[0])) && !(signed'(lookahead[2]) > signed'(lookahead[1]))
                          && (signed'(lookahead[1]) >= threshold);
    candidate_129.index = 8'd129;
    candidate_129.value = lookahead[1];
    candidate_129.left = lookahead[0];
    candidate_129.right = lookahead[2];
    candidate_130.valid = (signed'(lookahead[2]) > signed'(lookahead[1])) && !(signed'(lookahead[3]) > signed'(lookahead[2]))
                          && (signed'(lookahead[2]) >= threshold);
    candidate_130.index = 8'd130;
    candidate_130.value = lookahead[2];
    candidate_130.left = lookahead[1];
    candidate_130.right = lookahead[3];
  end

  logic lookahead_clk;

  clock_gate u_lookahead_gate (
    .clk    (clk),
    .en     (!rst_n || lookahead_ready),
    .test_en(scan_en),
    .gclk   (lookahead_clk)
  );

  always_ff @(posedge lookahead_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookahead_best <= '0;
      first_rise <= 1'b0;
      first_above <= 1'b0;
    end else if (lookahead_ready) begin
      lookahead_best <= candidate_129.valid ? candidate_129 : candidate_130;
      first_rise <= signed'(lookahead[1]) > signed'(lookahead[0]);
      first_above <= signed'(lookahead[0]) >= threshold;
    end
  end

  // the last residual sample and the first look-ahead sample, then the
  // choice among the window's best, these two and the look-ahead's best
  logic       edge_rise;
  candidate_t candidate_127;
  candidate_t candidate_128;
  candidate_t edge_winner;
  candidate_t chosen;

  assign edge_rise = signed'(lookahead[0]) > previous_high;

  always_comb begin
    candidate_127.valid = previous_rise && !edge_rise && previous_above;
    candidate_127.index = 8'd127;
    candidate_127.value = previous_high;
    candidate_127.left = previous_low;
    candidate_127.right = lookahead[0];
    candidate_128.valid = edge_rise && !first_rise && first_above;
    candidate_128.index = 8'd128;
    candidate_128.value = lookahead[0];
    candidate_128.left = previous_high;
    candidate_128.right = lookahead[1];
    edge_winner = candidate_127.valid ? candidate_127 : candidate_128;
    if (best.valid && (!edge_winner.valid || best.value >= edge_winner.value)
        && (!lookahead_best.valid || best.value >= lookahead_best.value)) begin
      chosen = best;
    end else if (edge_winner.valid && (!lookahead_best.valid || edge_winner.value >= lookahead_best.value)) begin
      chosen = edge_winner;
    end else begin
      chosen = lookahead_best;
    end
  end

  // finish_clk runs in the finishing step, from the engine's gate
  always_ff @(posedge finish_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      peak_index <= '0;
      peak_value <= '0;
      peak_left <= '0;
      peak_right <= '0;
    end else if (finish) begin
      peak_valid <= chosen.valid;
      peak_index <= chosen.index;
      peak_value <= chosen.value;
      peak_left <= chosen.left;
      peak_right <= chosen.right;
    end
  end

  assign last_residual = previous_high;

endmodule
