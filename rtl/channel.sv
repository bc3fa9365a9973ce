module channel #(
  parameter int CHANNEL = 0,
  parameter int TEMPLATE_LENGTH = 32
) (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        scan_en,
  input  logic [6:0]  adc_pins,
  input  logic        adc_flash,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        soft_reset,
  input  logic        cfg_wr,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  input  logic        cfg_commit,
  input  logic [15:0] cfg_tag,
  input  logic [7:0]  cfg_raddr,
  output logic [15:0] cfg_rdata,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,
  input  logic        credit_return,
  input  logic        bist_en,
  input  logic        bist_op_valid,
  input  logic        bist_op_write,
  input  logic        bist_op_read,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data_one,
  input  logic        bist_checker,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  localparam int T = TEMPLATE_LENGTH;
  localparam logic [23:0] FLASH_SPACING = 24'd2176;

  // channel resets; test mode keeps the soft reset off so the tester owns them
  logic core_reset_in;
  logic channel_rst_n;
  logic adc_soft_reset;
  logic adc_reset_in;
  logic adc_channel_rst_n;

  assign core_reset_in = rst_n & ~(soft_reset & ~test_mode);

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n    (core_reset_in),
    .test_mode(test_mode),
    .rst_n_out(channel_rst_n)
  );

  sync_2ff u_soft_reset_sync (
    .clk  (adc_clk),
    .rst_n(adc_rst_n),
    .d    (soft_reset),
    .q    (adc_soft_reset)
  );

  // the soft reset also asserts the adc_clk side at once, so that it takes hold while adc_clk is
  // stopped; the synchronized copy still times the release
  assign adc_reset_in = adc_rst_n & ~((soft_reset | adc_soft_reset) & ~test_mode);

  reset_sync u_adc_reset (
    .clk      (adc_clk),
    .rst_n    (adc_reset_in),
    .test_mode(test_mode),
    .rst_n_out(adc_channel_rst_n)
  );

  // capture and sample fifo
  logic        capture_valid;
  logic [14:0] capture_sample;
  logic        fifo_overflow;
  logic        fifo_valid;
  logic [14:0] fifo_sample;

  adc_capture u_capture (
    .adc_clk     (adc_clk),
    .rst_n       (adc_channel_rst_n),
    .pins        (adc_pins),
    .flash       (adc_flash),
    .sample_valid(capture_valid),
    .sample      (capture_sample)
  );

  sample_fifo u_fifo (
    .wr_clk  (adc_clk),
    .wr_rst_n(adc_channel_rst_n),
    .scan_en (scan_en),
    .wr_en   (capture_valid),
    .wr_data (capture_sample),
    .overflow(fifo_overflow),
    .rd_clk  (clk),
    .rd_rst_n(channel_rst_n),
    .rd_valid(fifo_valid),
    .rd_data (fifo_sample),
    .rd_pop  (fifo_valid)
  );

  // sticky overflow, carried into the core as a level
  logic overflow_seen;
  logic overflow_status;

  always_ff @(posedge adc_clk or negedge adc_channel_rst_n) begin
    if (!adc_channel_rst_n) begin
      overflow_seen <= 1'b0;
    end else if (fifo_overflow) begin
      overflow_seen <= 1'b1;
    end
  end

  sync_2ff u_overflow_sync (
    .clk  (clk),
    .rst_n(channel_rst_n),
    .d    (overflow_seen),
    .q    (overflow_status)
  );

  // stream start at the first flash rise, flash marks and the stream index
  logic        previous_flash;
  logic        streaming;
  logic        flash_rise;
  logic        streamed;
  logic [6:0]  stream_position;
  logic [16:0] stream_window;
  logic [23:0] stream_index;
  logic [23:0] flash_last;
  logic [23:0] flash_previous;
  logic [23:0] since_flash;
  logic        flash_counted;
  logic        stream_valid;
  logic        stream_first;
  logic        stream_window_first;
  logic [13:0] stream_x;
  logic        window_start;
  logic        window_end;

  // a rise moves the flash marks only 17 windows after the last one that
  // did: a record of window e is built before sample 128e + 2080 reaches
  // them, so they always hold the latest counted rise at or before its peak
  assign flash_rise = fifo_sample[14] & ~previous_flash;
  assign since_flash = stream_index - flash_last;
  assign flash_counted = flash_rise && (since_flash >= FLASH_SPACING);
  assign streamed = fifo_valid & (streaming | flash_rise);
  assign stream_index = {stream_window, stream_position};
  assign window_start = streamed && (stream_position == 7'd0);
  assign window_end = stream_position == 7'd127;

  always_ff @(posedge clk or negedge channel_rst_n) begin
    if (!channel_rst_n) begin
      stream_valid <= 1'b0;
      stream_first <= 1'b0;
    end else begin
      stream_valid <= streamed;
      stream_first <= streamed && !streaming;
    end
  end

  // sample and its position, clocked on each popped sample
  logic stream_clk;

  clock_gate u_stream_gate (
    .clk    (clk),
    .en     (!channel_rst_n || fifo_valid),
    .test_en(scan_en),
    .gclk   (stream_clk)
  );

  always_ff @(posedge stream_clk or negedge channel_rst_n) begin
    if (!channel_rst_n) begin
      previous_flash <= 1'b0;
      streaming <= 1'b0;
      stream_position <= '0;
      stream_window_first <= 1'b0;
      stream_x <= '0;
    end else begin
      if (fifo_valid) begin
        previous_flash <= fifo_sample[14];
      end
      if (streamed) begin
        streaming <= 1'b1;
        stream_position <= stream_position + 7'd1;
        stream_window_first <= window_start;
        stream_x <= fifo_sample[13:0];
      end
    end
  end

  // window count, clocked on the last sample of a window
  logic window_clk;

  clock_gate u_window_gate (
    .clk    (clk),
    .en     (!channel_rst_n || (fifo_valid && window_end)),
    .test_en(scan_en),
    .gclk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge channel_rst_n) begin
    if (!channel_rst_n) begin
      stream_window <= '0;
    end else if (streamed && window_end) begin
      stream_window <= stream_window + 17'd1;
    end
  end

  // flash marks, clocked on a flash rise
  logic flash_clk;

  clock_gate u_flash_gate (
    .clk    (clk),
    .en     (!channel_rst_n || (fifo_valid && flash_rise)),
    .test_en(scan_en),
    .gclk   (flash_clk)
  );

  always_ff @(posedge flash_clk or negedge channel_rst_n) begin
    if (!channel_rst_n) begin
      flash_last <= '0;
      flash_previous <= '0;
    end else if (streamed && flash_counted) begin
      flash_previous <= flash_last;
      flash_last <= stream_index;
    end
  end

  // configuration
  logic [13:0]                blr_threshold;
  logic [3:0]                 blr_shift;
  logic [15:0]                s1_zero_c;
  logic [4:0]                 s1_zero_k;
  logic [15:0]                s1_pole_c;
  logic [4:0]                 s1_pole_k;
  logic [15:0]                s2_zero_c;
  logic [4:0]                 s2_zero_k;
  logic [15:0]                s2_pole_c;
  logic [4:0]                 s2_pole_k;
  logic [15:0]                staged_threshold;
  logic [3:0]                 staged_limit;
  logic [5:0]                 staged_offset;
  logic [3:0][15:0]           staged_gains;
  logic [T-1:0][7:0]          staged_template;
  logic                       engine_pending;
  logic [15:0]                pending_tag;
  logic                       engine_switched;
  logic                       engine_busy;
  logic [15:0]                drop_count;
  logic [15:0]                engine_window;

  channel_config #(
    .TEMPLATE_LENGTH(T)
  ) u_config (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .channel_rst_n   (channel_rst_n),
    .channel_reset   (!channel_rst_n),
    .cfg_wr          (cfg_wr),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_commit      (cfg_commit),
    .cfg_tag         (cfg_tag),
    .cfg_raddr       (cfg_raddr),
    .cfg_rdata       (cfg_rdata),
    .engine_busy     (engine_busy),
    .overflow        (overflow_status),
    .drop_count      (drop_count),
    .window          (engine_window),
    .window_start    (window_start),
    .writer_window   (stream_index[22:7]),
    .blr_threshold   (blr_threshold),
    .blr_shift       (blr_shift),
    .s1_zero_c       (s1_zero_c),
    .s1_zero_k       (s1_zero_k),
    .s1_pole_c       (s1_pole_c),
    .s1_pole_k       (s1_pole_k),
    .s2_zero_c       (s2_zero_c),
    .s2_zero_k       (s2_zero_k),
    .s2_pole_c       (s2_pole_c),
    .s2_pole_k       (s2_pole_k),
    .staged_threshold(staged_threshold),
    .staged_limit    (staged_limit),
    .staged_offset   (staged_offset),
    .staged_gains    (staged_gains),
    .staged_template (staged_template),
    .engine_pending  (engine_pending),
    .pending_tag     (pending_tag),
    .engine_switched (engine_switched)
  );

  // baseline restorer and inverse shaper
  logic               restored_valid;
  logic signed [15:0] restored;
  logic               restored_window_first;
  logic               shaped_valid;
  logic signed [15:0] shaped;
  logic               shaped_saturated;

  baseline_restorer u_restorer (
    .clk             (clk),
    .rst_n           (channel_rst_n),
    .scan_en         (scan_en),
    .in_valid        (stream_valid),
    .in_first        (stream_first),
    .in_window_first (stream_window_first),
    .in_x            (stream_x),
    .threshold       (blr_threshold),
    .shift           (blr_shift),
    .out_valid       (restored_valid),
    .out_y           (restored),
    .out_window_first(restored_window_first)
  );

  inverse_shaper u_shaper (
    .clk            (clk),
    .rst_n          (channel_rst_n),
    .scan_en        (scan_en),
    .in_valid       (restored_valid),
    .in_window_first(restored_window_first),
    .in_x           (restored),
    .s1_zero_c      (s1_zero_c),
    .s1_zero_k      (s1_zero_k),
    .s1_pole_c      (s1_pole_c),
    .s1_pole_k      (s1_pole_k),
    .s2_zero_c      (s2_zero_c),
    .s2_zero_k      (s2_zero_k),
    .s2_pole_c      (s2_pole_c),
    .s2_pole_k      (s2_pole_k),
    .out_valid      (shaped_valid),
    .out_y          (shaped),
    .out_saturated  (shaped_saturated)
  );

  // buffers
  logic        a_read;
  logic [8:0]  a_addr;
  logic [63:0] a_rdata;
  logic        b_read;
  logic        b_write;
  logic [8:0]  b_addr;
  logic [63:0] b_wdata;
  logic [63:0] b_rdata;
  logic [20:0] words_written;
  logic [15:0] saturated_windows;

  channel_buffers u_buffers (
    .clk              (clk),
    .rst_n            (channel_rst_n),
    .scan_en          (scan_en),
    .bist_rst_n       (rst_n),
    .in_valid         (shaped_valid),
    .in_sample        (shaped),
    .in_saturated     (shaped_saturated),
    .words_written    (words_written),
    .saturated_windows(saturated_windows),
    .a_read           (a_read),
    .a_addr           (a_addr),
    .a_rdata          (a_rdata),
    .b_read           (b_read),
    .b_write          (b_write),
    .b_addr           (b_addr),
    .b_wdata          (b_wdata),
    .b_rdata          (b_rdata),
    .bist_en          (bist_en),
    .bist_op_valid    (bist_op_valid),
    .bist_op_write    (bist_op_write),
    .bist_op_read     (bist_op_read),
    .bist_addr        (bist_addr),
    .bist_data_one    (bist_data_one),
    .bist_checker     (bist_checker),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail)
  );

  // engine and records
  logic               found;
  logic [16:0]        found_window;
  logic [7:0]         found_index;
  logic signed [15:0] found_amplitude;
  logic signed [7:0]  found_fine_time;
  logic signed [2:0]  found_phase;
  logic [2:0]         found_pass;
  logic [3:0]         found_flags;

  subtraction_engine #(
    .TEMPLATE_LENGTH(T)
  ) u_engine (
    .clk              (clk),
    .rst_n            (channel_rst_n),
    .scan_en          (scan_en),
    .config_rst_n     (rst_n),
    .channel_reset    (!core_reset_in),
    .a_read           (a_read),
    .a_addr           (a_addr),
    .a_rdata          (a_rdata),
    .b_read           (b_read),
    .b_write          (b_write),
    .b_addr           (b_addr),
    .b_wdata          (b_wdata),
    .b_rdata          (b_rdata),
    .words_written    (words_written),
    .writer_window    (stream_index[22:7]),
    .saturated_windows(saturated_windows),
    .staged_threshold (staged_threshold),
    .staged_limit     (staged_limit),
    .staged_offset    (staged_offset),
    .staged_gains     (staged_gains),
    .staged_template  (staged_template),
    .pending          (engine_pending),
    .pending_tag      (pending_tag),
    .switched         (engine_switched),
    .credit_clear     (bist_en),
    .credit_return    (credit_return),
    .record_taken     (rec_valid && rec_ready),
    .record_valid     (found),
    .record_window    (found_window),
    .record_index     (found_index),
    .record_amplitude (found_amplitude),
    .record_fine_time (found_fine_time),
    .record_phase     (found_phase),
    .record_pass      (found_pass),
    .record_flags     (found_flags),
    .busy             (engine_busy),
    .window           (engine_window),
    .drop_count       (drop_count)
  );

  record_builder #(
    .CHANNEL(CHANNEL)
  ) u_records (
    .clk           (clk),
    .rst_n         (channel_rst_n),
    .scan_en       (scan_en),
    .found         (found),
    .found_window  (found_window),
    .found_index   (found_index),
    .amplitude     (found_amplitude),
    .fine_time     (found_fine_time),
    .phase         (found_phase),
    .pass_number   (found_pass),
    .flags         (found_flags),
    .flash_last    (flash_last),
    .flash_previous(flash_previous),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready)
  );

endmodule
