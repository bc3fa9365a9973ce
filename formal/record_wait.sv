module record_wait #(
  parameter int WAIT_LIMIT = 54,
  parameter bit CREDIT_RULE = 1'b1,
  parameter bit NO_OVERWRITE = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   mbist_start,
  input  logic [8:0]             fail_bits,
  input  logic                   op_valid,
  input  logic [1:0]             op_kind,
  input  logic [2:0]             op_target,
  input  logic [7:0]             op_addr,
  input  logic [15:0]            op_data,
  input  logic [3:0][15:0]       cfg_rdata,
  input  logic [15:0]            link_discards,
  input  logic [3:0]             found,
  input  logic [3:0][16:0]       found_window,
  input  logic [3:0][7:0]        found_index,
  input  logic [3:0][15:0]       amplitude,
  input  logic [3:0][7:0]        fine_time,
  input  logic [3:0][2:0]        phase,
  input  logic [3:0][2:0]        pass_number,
  input  logic [3:0][3:0]        flags,
  input  logic [3:0][23:0]       flash_last,
  input  logic [3:0][23:0]       flash_previous,
  input  logic                   tx_ready
);

  // functional and mbist mode
  logic test_mode;

  assign test_mode = 1'b0;

  // chip reset and mbist, as in atrium_core
  logic core_rst_n;

  reset_sync u_core_rst (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  logic       bist_en;
  logic       bist_op_valid;
  logic       bist_op_write;
  logic       bist_op_read;
  logic [8:0] bist_addr;
  logic       bist_data_one;
  logic       bist_checker;
  logic       bist_clear;
  logic       mbist_done;
  logic       mbist_fail;
  logic [15:0] mbist_status;
  logic       mbist_hold;
  logic       mbist_flush;

  mbist_controller u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .start         (mbist_start),
    .bist_en       (bist_en),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_op_read  (bist_op_read),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one),
    .bist_checker  (bist_checker),
    .bist_clear    (bist_clear),
    .fail_bits     (fail_bits),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .status        (mbist_status),
    .hold          (mbist_hold),
    .flush         (mbist_flush)
  );

  // soft resets and the readback holding register
  logic             op_ready;
  logic [3:0]       cfg_wr;
  logic [7:0]       cfg_addr;
  logic [15:0]      cfg_wdata;
  logic [3:0]       cfg_commit;
  logic [15:0]      cfg_tag;
  logic [7:0]       cfg_raddr;
  logic [4:0]       cfg_soft_reset;
  logic             readback_valid;
  logic [63:0]      readback_data;
  logic             readback_ready;

  config_regs u_config (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_kind        (op_kind),
    .op_target      (op_target),
    .op_addr        (op_addr),
    .op_data        (op_data),
    .cfg_wr         (cfg_wr),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_commit     (cfg_commit),
    .cfg_tag        (cfg_tag),
    .cfg_raddr      (cfg_raddr),
    .cfg_rdata      (cfg_rdata),
    .soft_reset     (cfg_soft_reset),
    .link_discards  (link_discards),
    .mbist_status   (mbist_status),
    .readback_valid (readback_valid),
    .readback_data  (readback_data),
    .readback_ready (readback_ready)
  );

  logic [3:0] channel_soft_reset;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      channel_soft_reset <= '0;
    end else begin
      channel_soft_reset <= cfg_soft_reset[3:0] | {4{mbist_hold}};
    end
  end

  // channel resets and record builders, as in channel
  logic [3:0]       core_reset_in;
  logic [3:0]       channel_rst_n;
  logic [3:0]       rec_valid;
  logic [3:0][63:0] rec_data;
  logic [3:0]       rec_ready;

  for (genvar i = 0; i < 4; i++) begin : g_channel
    assign core_reset_in[i] = core_rst_n & ~(channel_soft_reset[i] & ~test_mode);

    reset_sync u_core_reset (
      .clk       (clk),
      .rst_n     (core_reset_in[i]),
      .test_mode (test_mode),
      .rst_n_out (channel_rst_n[i])
    );

    // the builder is read on its own for its assertion, so every copy has
    // channel number 0; the number only sets data bits, which the sram cuts
    record_builder u_records (
      .clk            (clk),
      .rst_n          (channel_rst_n[i]),
      .scan_en        (1'b0),
      .found          (found[i]),
      .found_window   (found_window[i]),
      .found_index    (found_index[i]),
      .amplitude      (amplitude[i]),
      .fine_time      (fine_time[i]),
      .phase          (phase[i]),
      .pass_number    (pass_number[i]),
      .flags          (flags[i]),
      .flash_last     (flash_last[i]),
      .flash_previous (flash_previous[i]),
      .rec_valid      (rec_valid[i]),
      .rec_data       (rec_data[i]),
      .rec_ready      (rec_ready[i])
    );
  end

  // record path, as in atrium_core
  logic        fifo_in_valid;
  logic [63:0] fifo_in_data;
  logic        fifo_in_ready;
  logic        fifo_out_valid;
  logic [63:0] fifo_out_data;
  logic        fifo_out_ready;
  logic        tx_valid;
  logic [63:0] tx_data;
  logic [3:0]  credit_return;
  logic        fifo_bist_fail;

  record_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .hold           (mbist_hold),
    .flush          (mbist_flush),
    .ch_valid       (rec_valid),
    .ch_data        (rec_data),
    .ch_ready       (rec_ready),
    .fifo_in_valid  (fifo_in_valid),
    .fifo_in_data   (fifo_in_data),
    .fifo_in_ready  (fifo_in_ready),
    .fifo_out_valid (fifo_out_valid),
    .fifo_out_data  (fifo_out_data),
    .fifo_out_ready (fifo_out_ready),
    .readback_valid (readback_valid),
    .readback_data  (readback_data),
    .readback_ready (readback_ready),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_ready       (tx_ready)
  );

  record_fifo u_records (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .hold          (mbist_hold),
    .flush         (mbist_flush),
    .in_valid      (fifo_in_valid),
    .in_data       (fifo_in_data),
    .in_ready      (fifo_in_ready),
    .out_valid     (fifo_out_valid),
    .out_data      (fifo_out_data),
    .out_ready     (fifo_out_ready),
    .credit_return (credit_return),
    .bist_en       (bist_en),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_op_read  (bist_op_read),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one),
    .bist_checker  (bist_checker),
    .bist_clear    (bist_clear),
    .bist_fail     (fifo_bist_fail)
  );

  // record credits of each channel, updated as in_record_path of the engine
  logic [3:0]      taken;
  logic [3:0][7:0] credits;

  assign taken = rec_valid & rec_ready;

  for (genvar i = 0; i < 4; i++) begin : g_credit
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        credits[i] <= '0;
      end else if (bist_en) begin
        credits[i] <= '0;
      end else begin
        case ({taken[i], credit_return[i] && (credits[i] != 8'd0)})
          2'b10: credits[i] <= credits[i] + 8'd1;
          2'b01: credits[i] <= credits[i] - 8'd1;
          default: credits[i] <= credits[i];
        endcase
      end
    end
  end

  // cycles an offered record has waited, kept across a new find
  logic [3:0][7:0] waited = '0;

  for (genvar i = 0; i < 4; i++) begin : g_wait
    always_ff @(posedge clk) begin
      if (!rec_valid[i] || rec_ready[i]) begin
        waited[i] <= '0;
      end else if (waited[i] != 8'hFF) begin
        waited[i] <= waited[i] + 8'd1;
      end
    end
  end

  // the run starts in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // environment
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // a channel holds a record only with a credit to spare
  for (genvar i = 0; i < 4; i++) begin : g_rule
    always_comb begin
      if (CREDIT_RULE && rec_valid[i]) begin
        assume (credits[i] < 8'd128);
      end
    end
  end

  // lemmas that make the check inductive
  // A credit return still in its register counts as a record, because the
  // record has left the stage but its channel's count steps down a cycle later.
  // The credit clear of an mbist test breaks the balance until the flush at its
  // end, so it is checked outside the hold only.
  logic [10:0] occupancy;
  logic [10:0] credit_sum;
  logic [9:0]  stored;

  assign stored = u_records.write_ptr - u_records.read_ptr;
  assign occupancy = 11'(stored) + 11'(u_arbiter.fifo_in_valid) + 11'(u_records.request_read)
                   + 11'(u_records.dout_pending) + 11'(u_records.stage_valid) + 11'(credit_return != 4'd0);
  assign credit_sum = 11'(credits[0]) + 11'(credits[1]) + 11'(credits[2]) + 11'(credits[3]);

  // controller states: 0 idle, 1 enter, 2 march, 3 drain, 4 leave, 5 restart
  always_comb begin
    if (core_rst_n) begin
      hold_state : assert (mbist_hold == (u_mbist.state != 3'd0));
      flush_state : assert (mbist_flush == (u_mbist.state == 3'd5));
      known_state : assert (u_mbist.state <= 3'd5);
      counted_state : assert (!(u_mbist.state inside {3'd1, 3'd3, 3'd4}) || (u_mbist.wait_count <= 5'd15));
      bist_state : assert (!bist_en || ((u_mbist.state == 3'd1) && (u_mbist.wait_count >= 5'd8))
                           || (u_mbist.state == 3'd2) || ((u_mbist.state == 3'd3) && (u_mbist.wait_count <= 5'd11)));
      one_return : assert ((credit_return & (credit_return - 4'd1)) == 4'd0);
      stored_bound : assert (stored <= 10'd512);
      if (!mbist_hold) begin
        records_credited : assert (occupancy <= credit_sum);
      end
    end
  end

  // the bound at the least limit lets induction at a long limit close within a few steps
  localparam int SHORT_WAIT = 5;

  for (genvar i = 0; i < 4; i++) begin : g_lemma
    always_comb begin
      if (CREDIT_RULE) begin
        credit_bound : assert (credits[i] <= 8'd128);
      end
      if (rec_valid[i] && (waited[i] >= 8'(SHORT_WAIT))) begin
        short_wait : assert (rec_ready[i]);
      end
    end
  end

  // the builder's own rule record_not_lost, kept off in the proofs so that they cover overwrites
  for (genvar i = 0; i < 4; i++) begin : g_protocol
    always_comb begin
      if (NO_OVERWRITE && found[i]) begin
        assume (!rec_valid[i] || rec_ready[i]);
      end
    end
  end

  // each offered record is taken within the limit, or cleared first
  for (genvar i = 0; i < 4; i++) begin : g_check
    always_comb begin
      if (rec_valid[i] && (waited[i] >= 8'(WAIT_LIMIT))) begin
        wait_held : assert (rec_ready[i]);
      end
    end
  end

endmodule
