module subtraction_engine #(
  parameter int TEMPLATE_LENGTH = 32
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            config_rst_n,
  input  logic                            channel_reset,

  // buffer ports, registered by channel_buffers
  output logic                            a_read,
  output logic [8:0]                      a_addr,
  input  logic [63:0]                     a_rdata,
  output logic                            b_read,
  output logic                            b_write,
  output logic [8:0]                      b_addr,
  output logic [63:0]                     b_wdata,
  input  logic [63:0]                     b_rdata,

  // writer progress
  input  logic [20:0]                     words_written,
  input  logic [15:0]                     writer_window,
  input  logic [15:0]                     saturated_windows,

  // staged engine set and commit
  input  logic [15:0]                     staged_threshold,
  input  logic [3:0]                      staged_limit,
  input  logic [5:0]                      staged_offset,
  input  logic [3:0][15:0]                staged_gains,
  input  logic [TEMPLATE_LENGTH-1:0][7:0] staged_template,
  input  logic                            pending,
  input  logic [15:0]                     pending_tag,
  output logic                            switched,

  // records
  input  logic                            credit_clear,
  input  logic                            credit_return,
  input  logic                            record_taken,
  output logic                            record_valid,
  output logic [16:0]                     record_window,
  output logic [7:0]                      record_index,
  output logic signed [15:0]              record_amplitude,
  output logic signed [7:0]               record_fine_time,
  output logic signed [2:0]               record_phase,
  output logic [2:0]                      record_pass,
  output logic [3:0]                      record_flags,

  // status
  output logic                            busy,
  output logic [15:0]                     window,
  output logic [15:0]                     drop_count
);

  localparam int T = TEMPLATE_LENGTH;
  localparam int CARRY_WORDS = ((T + 4) / 2) * 2;
  localparam int RING_STEPS = CARRY_WORDS / 2;
  localparam int PAIRS = (T + 1) / 2;
  localparam logic [5:0] LAST_OFFSET = 6'(T - 1);
  localparam logic signed [9:0] LAST_INDEX = 10'(T);
  localparam logic [6:0] LANE_START = 7'd4;
  localparam logic [6:0] FINISH = 7'd69;

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7FFF;
    end
    if (value < -17'sd32768) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    PASS,
    SWEEP
  } mode_t;

  // active engine set
  logic signed [15:0] threshold;
  logic [3:0]         limit;
  logic [5:0]         offset;
  logic [3:0][15:0]   gains;
  logic               template_load;
  logic [3:0]         staged_limit_effective;
  logic [5:0]         staged_offset_effective;

  assign staged_limit_effective = (staged_limit == 4'd0) ? 4'd1 : ((staged_limit > 4'd8) ? 4'd8 : staged_limit);
  assign staged_offset_effective = (staged_offset > LAST_OFFSET) ? LAST_OFFSET : staged_offset;

  // sequencing
  mode_t       mode;
  logic [6:0]  step;
  logic [2:0]  pass_number;
  logic        first_pass;
  logic        deciding;
  logic        sweep_peak;

  // window state
  logic [16:0]        next_window;
  logic [2:0]         claimed_start;
  logic [2:0]         claimed_next;
  logic signed [15:0] left;
  logic               carry_pending;
  logic               carry_cleared;
  logic               dropped;
  logic [2:0]         drop_fetch;
  logic               template_switch;
  logic [7:0]         in_record_path;
  logic [1:0]         in_engine;
  logic               window_saturated;
  logic               ring_saturated;

  // peak of the previous pass
  logic               peak_valid;
  logic [7:0]         peak_index;
  logic signed [15:0] peak_value;
  logic signed [15:0] peak_left;
  logic signed [15:0] peak_right;
  logic signed [15:0] last_residual;

  // start conditions
  logic [20:0]        written_ahead;
  logic signed [15:0] lag;
  logic               data_ready;
  logic               lagging;
  logic               switch_now;
  logic [3:0]         next_limit;
  logic               credit_ready;
  logic               start_window;
  logic               start_sweep;
  logic               drop_window;

  assign written_ahead = words_written - {next_window[15:0], 5'd0};
  assign lag = signed'(writer_window - next_window[15:0]);
  assign data_ready = written_ahead >= 21'd33;
  assign lagging = lag >= 16'sd14;
  assign switch_now = pending && (signed'(16'(next_window[15:0] - pending_tag)) >= 16'sd0);
  assign next_limit = switch_now ? staged_limit_effective : limit;
  assign credit_ready = ({1'b0, in_record_path} + {7'd0, in_engine} + {5'd0, next_limit}) <= 9'd128;

  // a window whose last peak still owes its carry sweeps it first, even when
  // the lag would drop the next window. The cycle after a drop starts nothing,
  // since the drop has read sram A and the stream writer needs the gap.
  always_comb begin
    start_window = 1'b0;
    start_sweep = 1'b0;
    drop_window = 1'b0;
    if ((mode == IDLE) && !drop_fetch[0]) begin
      if (lagging) begin
        start_sweep = carry_pending;
        drop_window = !carry_pending;
      end else if (data_ready && credit_ready) begin
        start_window = 1'b1;
      end else begin
        start_sweep = carry_pending;
      end
    end
  end

  // end of a pass
  logic last_pass;
  logic go_on;
  logic window_end;
  logic record_found;

  assign last_pass = ({1'b0, pass_number} + 4'd1) == limit;
  assign go_on = deciding && peak_valid && !last_pass;
  assign window_end = deciding && !go_on;
  assign record_found = deciding && peak_valid;

  // passes after the first wait a cycle longer for the gain product
  logic       delayed;
  logic [6:0] ring_first;
  logic [6:0] ring_done;

  assign delayed = (mode == PASS) && !first_pass;
  assign ring_first = delayed ? 7'd4 : 7'd3;
  assign ring_done = 7'(ring_first + 7'(RING_STEPS));

  logic sweeping;
  logic sweep_begin;
  logic search_finish;
  logic step_wrap;
  logic edge_settle;
  logic window_clk;

  assign sweeping = (mode == PASS) || (mode == SWEEP);
  assign sweep_begin = sweeping && (step == 7'd0);
  assign search_finish = (mode == PASS) && (step == FINISH);
  assign step_wrap = ((mode == PASS) && ((step == FINISH) || window_end)) || ((mode == SWEEP) && (step == ring_done));

  // step counts in every cycle of a pass or sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if ((mode == IDLE) || step_wrap) begin
      step <= '0;
    end else if (sweeping) begin
      step <= step + 7'd1;
    end
  end

  // the rest of the sequencing and the window state change only while
  // idle, in the last step of a pass or sweep, in a pass's decision, when a
  // carry sweep settles the left neighbour and while a drop fetches it
  clock_gate u_window_gate (
    .clk    (clk),
    .en     (!rst_n || !sweeping || step_wrap || deciding || edge_settle || (drop_fetch != 3'd0)),
    .test_en(scan_en),
    .gclk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= IDLE;
      pass_number <= '0;
      first_pass <= 1'b0;
      deciding <= 1'b0;
      sweep_peak <= 1'b0;
    end else begin
      case (mode)
        IDLE: begin
          if (start_window) begin
            mode <= PASS;
            pass_number <= '0;
            first_pass <= 1'b1;
            sweep_peak <= carry_pending;
          end else if (start_sweep) begin
            mode <= SWEEP;
            sweep_peak <= 1'b1;
          end
        end
        PASS: begin
          deciding <= 1'b0;
          if (step == FINISH) begin
            deciding <= 1'b1;
            first_pass <= 1'b0;
          end
          if (go_on) begin
            pass_number <= pass_number + 3'd1;
            sweep_peak <= 1'b1;
          end else if (window_end) begin
            mode <= IDLE;
          end
        end
        SWEEP: begin
          if (step == ring_done) begin
            mode <= IDLE;
          end
        end
        default: begin
          mode <= IDLE;
        end
      endcase
    end
  end

  // window bookkeeping; a look-ahead peak claims its own sample alone
  logic [2:0]         claim;
  logic signed [16:0] settled;

  assign claim = 3'b001 << peak_index[1:0];

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_window <= '0;
      claimed_start <= '0;
      claimed_next <= '0;
      left <= '0;
      carry_pending <= 1'b0;
      dropped <= 1'b0;
      drop_fetch <= '0;
      drop_count <= '0;
    end else begin
      // the dropped window's last word arrives three cycles after its read
      drop_fetch <= {drop_fetch[1:0], drop_window};
      if (drop_fetch[2]) begin
        left <= signed'(a_rdata[63:48]);
      end

      if (drop_window) begin
        next_window <= next_window + 17'd1;
        claimed_start <= '0;
        dropped <= 1'b1;
        if (drop_count != 16'hFFFF) begin
          drop_count <= drop_count + 16'd1;
        end
      end

      if (start_window) begin
        claimed_next <= '0;
        carry_pending <= 1'b0;
      end

      if ((mode == SWEEP) && (step == ring_done)) begin
        carry_pending <= 1'b0;
      end

      if (record_found) begin
        dropped <= 1'b0;
        if (peak_index[7]) begin
          claimed_next <= claimed_next | claim;
        end
      end

      if (window_end) begin
        next_window <= next_window + 17'd1;
        left <= last_residual;
        carry_pending <= peak_valid;
        if (peak_valid && peak_index[7]) begin
          claimed_start <= claimed_next | claim;
        end else begin
          claimed_start <= claimed_next;
        end
      end

      // sample 127 still owes the window part of a peak recorded at the limit
      if (edge_settle) begin
        left <= saturate(settled);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_cleared <= 1'b1;
      in_engine <= '0;
    end else begin
      if (drop_window) begin
        carry_cleared <= 1'b1;
      end

      if (first_pass && (step == ring_done)) begin
        carry_cleared <= 1'b0;
      end

      case ({record_found, record_taken})
        2'b10: in_engine <= in_engine + 2'd1;
        2'b01: in_engine <= in_engine - 2'd1;
        default: in_engine <= in_engine;
      endcase
    end
  end

  // records already handed to the record path keep their credits across a
  // channel soft reset, as they still return them when they leave the fifo
  logic credit_clk;

  clock_gate u_credit_gate (
    .clk    (clk),
    .en     (!config_rst_n || credit_clear || record_taken || credit_return),
    .test_en(scan_en),
    .gclk   (credit_clk)
  );

  always_ff @(posedge credit_clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      in_record_path <= '0;
    end else if (credit_clear) begin
      in_record_path <= '0;
    end else begin
      case ({record_taken, credit_return && (in_record_path != 8'd0)})
        2'b10: in_record_path <= in_record_path + 8'd1;
        2'b01: in_record_path <= in_record_path - 8'd1;
        default: in_record_path <= in_record_path;
      endcase
    end
  end

  // one gate for the whole engine set, open while a commit waits for an
  // idle engine and until the template load is done
  logic set_clk;

  clock_gate u_set_gate (
    .clk    (clk),
    .en     (!config_rst_n || (pending && (mode == IDLE)) || template_switch),
    .test_en(scan_en),
    .gclk   (set_clk)
  );

  // active set switch; template, offset and gains follow once pass 1 has
  // carried the previous window's last peak, which still uses the old ones
  always_ff @(posedge set_clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      threshold <= 16'sh0200;
      limit <= 4'd4;
      offset <= 6'd4;
      gains <= {4{16'h8000}};
    end else begin
      if (start_window && switch_now) begin
        threshold <= signed'(staged_threshold);
        limit <= staged_limit_effective;
      end
      if (template_load) begin
        offset <= staged_offset_effective;
        gains <= staged_gains;
      end
    end
  end

  // the flag sits on the chip reset, and a channel reset completes a load in
  // its first cycle, so that the set switched at the window start never
  // stays half loaded
  always_ff @(posedge set_clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      template_switch <= 1'b0;
    end else if (start_window && switch_now) begin
      template_switch <= 1'b1;
    end else if (template_load) begin
      template_switch <= 1'b0;
    end
  end

  assign template_load = template_switch && ((first_pass && (step == ring_done)) || channel_reset);
  assign switched = template_load;

  // phase of a new peak
  logic signed [17:0] curvature;
  logic signed [16:0] slope;
  logic        [16:0] slope_magnitude;
  logic        [19:0] slope_scaled;
  logic        [19:0] curvature_triple;
  logic        [1:0]  phase_magnitude;
  logic signed [2:0]  phase;
  logic               slope_negative;

  assign curvature = 18'(2 * peak_value) - 18'(peak_left) - 18'(peak_right);
  assign slope = 17'(peak_right) - 17'(peak_left);
  assign slope_negative = slope[16];
  assign slope_magnitude = slope_negative ? 17'(-slope) : slope;
  assign slope_scaled = {1'b0, slope_magnitude, 2'b00};
  assign curvature_triple = 20'(3 * curvature);

  always_comb begin
    if (curvature == '0) begin
      phase_magnitude = 2'd0;
    end else if (slope_scaled >= curvature_triple) begin
      phase_magnitude = 2'd2;
    end else if (slope_scaled >= 20'(curvature)) begin
      phase_magnitude = 2'd1;
    end else begin
      phase_magnitude = 2'd0;
    end
    phase = slope_negative ? -signed'({1'b0, phase_magnitude}) : signed'({1'b0, phase_magnitude});
  end

  // template scale S = P * gain of the phase; the two lane multipliers are
  // idle in the cycle after a decision and take one byte of the gain each
  logic signed [2:0]  phase_q;
  logic [2:0]         weight_now;
  logic [1:0]         gain_stage;
  logic               gain_bypass;
  logic [15:0]        gain;
  logic signed [25:0] product_low;
  logic signed [25:0] product_high;
  logic signed [16:0] gain_scaled;
  logic signed [15:0] scale;
  logic signed [15:0] lane_amplitude;
  logic               gain_clk;

  // gains are held in the order of phases -2, -1, +1, +2
  assign gain = gains[{!slope_negative, slope_negative ? (phase_magnitude == 2'd1) : (phase_magnitude == 2'd2)}];
  assign lane_amplitude = gain_stage[0] ? peak_value : scale;

  // P * G / 2^15 stays within 17 bits because G is below 2
  assign gain_scaled = 17'(((34'(product_high) <<< 8) + 34'(product_low) + 34'sd16384) >>> 15);

  // decision and the two cycles after it
  clock_gate u_gain_gate (
    .clk    (clk),
    .en     (!rst_n || record_found || (gain_stage != 2'b00)),
    .test_en(scan_en),
    .gclk   (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      weight_now <= '0;
    end else if (record_found) begin
      phase_q <= phase;
      weight_now <= slope_negative ? {1'b0, phase_magnitude} : 3'd4 - {1'b0, phase_magnitude};
    end
  end

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_stage <= '0;
      gain_bypass <= 1'b1;
      scale <= '0;
    end else begin
      gain_stage <= {gain_stage[0], record_found};
      if (record_found) begin
        gain_bypass <= phase_magnitude == 2'd0;
      end
      if (gain_stage[1]) begin
        scale <= gain_bypass ? peak_value : saturate(gain_scaled);
      end
    end
  end

  // template index of carry word 0, then of each pair as the sweep advances
  logic signed [9:0] carry_position;
  logic signed [9:0] position;
  logic signed [9:0] pair_position;
  logic              use_template;
  logic [6:0]        read_pair;
  logic              reading;
  logic              template_used;

  // pass 1 and a sweep use the template only for the carry, so the sweep
  // stops there after the ring steps and leaves the lanes at rest. They
  // read samples 126 and 127 in step 0, a pair ahead of the carry, so that
  // c(127) of the swept peak reaches the left neighbour before the search.
  logic signed [9:0] sweep_position;

  assign carry_position = 10'sd128 - signed'({2'b00, peak_index}) + signed'({4'd0, offset});
  assign sweep_position = carry_position - 10'sd2;
  assign read_pair = step - 7'd2;
  assign template_used = delayed || (step < ring_done);
  assign reading = sweeping && (delayed ? ((step >= 7'd2) && (read_pair < 7'd64)) : template_used);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      pair_position <= '0;
      use_template <= 1'b0;
    end else if (start_window || start_sweep) begin
      position <= sweep_position;
      pair_position <= sweep_position - (slope_negative ? 10'sd0 : 10'sd1);
      use_template <= carry_pending;
    end else if (sweep_begin && delayed) begin
      position <= carry_position;
      pair_position <= carry_position - (slope_negative ? 10'sd0 : 10'sd1);
      use_template <= go_on;
    end else if (reading) begin
      position <= position + 10'sd2;
      pair_position <= pair_position + 10'sd2;
    end
  end

  // template samples t(k-1), t(k), t(k+1) of the pair, then the lane pipelines
  logic               carry_region;
  logic signed [9:0]  pair_index;
  logic [15:0]        pair_low;
  logic [15:0]        pair_high;
  logic [7:0]         sample_before;
  logic [7:0]         sample_now;
  logic [7:0]         sample_after;
  logic [1:0]         region_delay;
  logic               template_near;
  logic               lane_enable;

  assign carry_region = position <= LAST_INDEX;
  assign pair_index = carry_region ? (pair_position >>> 1) : ((pair_position >>> 1) - 10'sd64);

  // outside these pairs both template words are 0
  assign template_near = (pair_index >= -10'sd1) && (pair_index < signed'(10'(PAIRS)));
  assign lane_enable = use_template && template_used;

  template_store #(
    .TEMPLATE_LENGTH(T)
  ) u_template (
    .clk       (set_clk),
    .rst_n     (config_rst_n),
    .load      (template_load),
    .staged    (staged_template),
    .pair_index(pair_index),
    .pair_low  (pair_low),
    .pair_high (pair_high)
  );

  always_comb begin
    if (pair_position[0]) begin
      sample_before = pair_low[15:8];
      sample_now = pair_high[7:0];
      sample_after = pair_high[15:8];
    end else begin
      sample_before = pair_low[7:0];
      sample_now = pair_low[15:8];
      sample_after = pair_high[7:0];
    end
  end

  logic signed [15:0] contribution_low;
  logic signed [15:0] contribution_high;

  engine_lane u_lane_low (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (lane_enable),
    .in_template  (template_near),
    .load_factor  (record_found),
    .factor       (gain[7:0]),
    .sample_now   (sample_now),
    .sample_before(sample_before),
    .weight_now   (weight_now),
    .amplitude    (lane_amplitude),
    .product      (product_low),
    .contribution (contribution_low)
  );

  engine_lane u_lane_high (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (lane_enable),
    .in_template  (template_near),
    .load_factor  (record_found),
    .factor       (gain[15:8]),
    .sample_now   (sample_after),
    .sample_before(sample_now),
    .weight_now   (weight_now),
    .amplitude    (lane_amplitude),
    .product      (product_high),
    .contribution (contribution_high)
  );

  // outside the carry region the pair index wraps into the window, and
  // c(127) is 0 there
  assign edge_settle = sweeping && !delayed && use_template && (step == 7'd2) && region_delay[1];
  assign settled = 17'(left) - 17'(contribution_high);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_delay <= '0;
    end else begin
      region_delay <= {region_delay[0], carry_region};
    end
  end

  // carry ring
  logic               ring_step;
  logic signed [15:0] head_low;
  logic signed [15:0] head_high;
  logic signed [15:0] carried_low;
  logic signed [15:0] carried_high;
  logic signed [16:0] sum_low;
  logic signed [16:0] sum_high;
  logic signed [15:0] ring_low;
  logic signed [15:0] ring_high;
  logic               ring_overflow;
  logic signed [15:0] subtract_low;
  logic signed [15:0] subtract_high;

  assign ring_step = sweeping && (step >= ring_first) && (step < ring_done);
  assign carried_low = region_delay[1] ? contribution_low : 16'sd0;
  assign carried_high = region_delay[1] ? contribution_high : 16'sd0;
  assign sum_low = 17'(carry_cleared ? 16'sd0 : head_low) + 17'(carried_low);
  assign sum_high = 17'(carry_cleared ? 16'sd0 : head_high) + 17'(carried_high);
  assign ring_low = saturate(sum_low);
  assign ring_high = saturate(sum_high);
  assign ring_overflow = (sum_low[16] != sum_low[15]) || (sum_high[16] != sum_high[15]);

  carry_buffer #(
    .WORDS(CARRY_WORDS)
  ) u_carry (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .step     (ring_step),
    .tail_low (first_pass ? 16'sd0 : ring_low),
    .tail_high(first_pass ? 16'sd0 : ring_high),
    .head_low (head_low),
    .head_high(head_high)
  );

  // pass 1 takes the consumed carry a cycle later from these registers,
  // which hold 0 once the ring steps are over
  logic subtract_clk;

  clock_gate u_subtract_gate (
    .clk    (clk),
    .en     (!rst_n || (first_pass && (step <= ring_done))),
    .test_en(scan_en),
    .gclk   (subtract_clk)
  );

  always_ff @(posedge subtract_clk or negedge rst_n) begin
    if (!rst_n) begin
      subtract_low <= '0;
      subtract_high <= '0;
    end else if (first_pass) begin
      subtract_low <= ring_step ? ring_low : 16'sd0;
      subtract_high <= ring_step ? ring_high : 16'sd0;
    end
  end

  // lanes
  logic        [6:0]  lane_pair;
  logic               lane_active;
  logic        [63:0] word;
  logic signed [15:0] data_low;
  logic signed [15:0] data_high;
  logic signed [15:0] take_low;
  logic signed [15:0] take_high;
  logic signed [16:0] difference_low;
  logic signed [16:0] difference_high;
  logic signed [15:0] residual_low;
  logic signed [15:0] residual_high;
  logic               lane_overflow;
  logic [31:0]        residual_even;

  assign lane_pair = step - LANE_START;
  assign lane_active = (mode == PASS) && (step >= LANE_START) && (lane_pair < 7'd64);
  assign word = first_pass ? a_rdata : b_rdata;
  assign data_low = lane_pair[0] ? word[47:32] : word[15:0];
  assign data_high = lane_pair[0] ? word[63:48] : word[31:16];
  assign take_low = first_pass ? subtract_low : (region_delay[1] ? 16'sd0 : contribution_low);
  assign take_high = first_pass ? subtract_high : (region_delay[1] ? 16'sd0 : contribution_high);
  assign difference_low = 17'(data_low) - 17'(take_low);
  assign difference_high = 17'(data_high) - 17'(take_high);
  assign lane_overflow = (difference_low[16] != difference_low[15]) || (difference_high[16] != difference_high[15]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_low <= '0;
      residual_high <= '0;
    end else if (lane_active) begin
      residual_low <= saturate(difference_low);
      residual_high <= saturate(difference_high);
    end
  end

  // even pair of a word, held for its write; the last pass of a window
  // writes nothing, since no pass reads its residual
  logic even_take;
  logic even_clk;

  assign even_take = lane_active && lane_pair[0] && !last_pass;

  clock_gate u_even_gate (
    .clk    (clk),
    .en     (!rst_n || even_take),
    .test_en(scan_en),
    .gclk   (even_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_even <= '0;
    end else if (even_take) begin
      residual_even <= {residual_high, residual_low};
    end
  end

  // search steps follow the lanes by one cycle
  logic [6:0] search_pair;
  logic       search_step;

  assign search_pair = lane_pair - 7'd1;
  assign search_step = (mode == PASS) && (step > LANE_START) && (search_pair < 7'd64);

  // look-ahead word, reduced in a later pass by carry words 0..3 as the first
  // two ring steps produce them (pass 1 has consumed its carry)
  logic [3:0][15:0]   lookahead;
  logic               lookahead_update;
  logic               lookahead_upper;
  logic               lookahead_ready;
  logic signed [15:0] raw_low;
  logic signed [15:0] raw_high;
  logic signed [16:0] reduced_low;
  logic signed [16:0] reduced_high;
  logic               lookahead_overflow;

  assign lookahead_update = delayed && ((step == 7'd4) || (step == 7'd5));
  assign lookahead_upper = step[0];
  assign raw_low = lookahead_upper ? lookahead[2] : lookahead[0];
  assign raw_high = lookahead_upper ? lookahead[3] : lookahead[1];
  assign reduced_low = 17'(raw_low) - 17'(ring_low);
  assign reduced_high = 17'(raw_high) - 17'(ring_high);
  assign lookahead_overflow = (reduced_low[16] != reduced_low[15]) || (reduced_high[16] != reduced_high[15]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookahead_ready <= 1'b0;
    end else begin
      lookahead_ready <= (mode == PASS) && (step == 7'd6);
    end
  end

  logic lookahead_take;
  logic lookahead_clk;

  assign lookahead_take = (mode == PASS) && (step == (first_pass ? 7'd2 : 7'd3));

  clock_gate u_lookahead_gate (
    .clk    (clk),
    .en     (!rst_n || lookahead_take || lookahead_update),
    .test_en(scan_en),
    .gclk   (lookahead_clk)
  );

  always_ff @(posedge lookahead_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookahead <= '0;
    end else if (lookahead_take) begin
      lookahead <= a_rdata;
    end else if (lookahead_update) begin
      if (lookahead_upper) begin
        lookahead[3:2] <= {saturate(reduced_high), saturate(reduced_low)};
      end else begin
        lookahead[1:0] <= {saturate(reduced_high), saturate(reduced_low)};
      end
    end
  end

  // last step of a pass, also the clock of the peak finder's result
  logic finish_clk;

  clock_gate u_finish_gate (
    .clk    (clk),
    .en     (!rst_n || search_finish),
    .test_en(scan_en),
    .gclk   (finish_clk)
  );

  peak_finder u_peak (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .step           (search_step),
    .first          (search_pair == 7'd0),
    .pair           (search_pair[5:0]),
    .sample_low     (residual_low),
    .sample_high    (residual_high),
    .left           (left),
    .threshold      (threshold),
    .claimed        (claimed_start),
    .lookahead_ready(lookahead_ready),
    .finish         (search_finish),
    .finish_clk     (finish_clk),
    .lookahead      (lookahead),
    .peak_valid     (peak_valid),
    .peak_index     (peak_index),
    .peak_value     (peak_value),
    .peak_left      (peak_left),
    .peak_right     (peak_right),
    .last_residual  (last_residual)
  );

  // saturation of this window and of the carry of the peak being swept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_saturated <= 1'b0;
      ring_saturated <= 1'b0;
    end else begin
      if (start_window) begin
        window_saturated <= saturated_windows[next_window[3:0]];
      end else if (mode == PASS) begin
        if ((lane_active && lane_overflow) || (lookahead_update && lookahead_overflow)
            || (ring_step && !first_pass && ring_overflow)) begin
          window_saturated <= 1'b1;
        end
      end
      if (sweep_begin) begin
        ring_saturated <= 1'b0;
      end else if (ring_step && ring_overflow) begin
        ring_saturated <= 1'b1;
      end
    end
  end

  // sram requests
  logic [4:0] read_word;
  logic [6:0] write_step;
  logic [4:0] write_word;
  logic       write_slot;

  // words are read on odd steps; the look-ahead word of pass 1 is read in
  // the start cycle, that of a later pass in its step 0 and the last word of
  // a dropped window in the drop's cycle, so sram A never sees two reads in
  // a row and the stream writer always finds a gap
  assign read_word = step[5:1];
  assign write_step = step - LANE_START - 7'd2;
  assign write_word = write_step[5:1];
  assign write_slot = (mode == PASS) && (step >= LANE_START + 7'd2) && (write_step < 7'd64) && !write_step[0];

  always_comb begin
    a_read = 1'b0;
    a_addr = {next_window[3:0], read_word};
    if (start_window || go_on) begin
      a_read = 1'b1;
      a_addr = {next_window[3:0] + 4'd1, 5'd0};
    end else if (drop_window) begin
      a_read = 1'b1;
      a_addr = {next_window[3:0], 5'd31};
    end else if ((mode == PASS) && first_pass && step[0] && (step < 7'd64)) begin
      a_read = 1'b1;
    end
  end

  assign b_read = (mode == PASS) && !first_pass && step[0] && (step < 7'd64);
  assign b_write = write_slot && !last_pass;
  assign b_addr = b_write ? {next_window[3:0], write_word} : {next_window[3:0], read_word};
  assign b_wdata = {residual_high, residual_low, residual_even};

  // fine time
  fine_time_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (record_found),
    .magnitude(slope_magnitude),
    .divisor  (curvature[17:0]),
    .negative (slope_negative),
    .fine_time(record_fine_time)
  );

  // record of the swept peak, once its carry is in
  logic [16:0] found_window;
  logic [2:0]  found_pass;
  logic        found_limit;
  logic        found_saturated;
  logic        found_dropped;

  always_ff @(posedge finish_clk or negedge rst_n) begin
    if (!rst_n) begin
      found_window <= '0;
      found_pass <= '0;
      found_limit <= 1'b0;
      found_saturated <= 1'b0;
      found_dropped <= 1'b0;
    end else if (search_finish) begin
      found_window <= next_window;
      found_pass <= pass_number;
      found_limit <= last_pass;
      found_saturated <= window_saturated;
      found_dropped <= dropped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= sweeping && sweep_peak && (step == ring_done);
    end
  end

  assign record_window = found_window;
  assign record_index = peak_index;
  assign record_amplitude = peak_value;
  assign record_phase = phase_q;
  assign record_pass = found_pass;
  assign record_flags = {found_dropped, peak_index[7], found_limit, found_saturated | ring_saturated};

  assign busy = mode != IDLE;
  assign window = next_window[15:0];

endmodule
