module atrium_core #(
  parameter int TEMPLATE_LENGTH = 16,
  parameter logic [3:0] METAL_REVISION = 4'd0
) (
  input  logic        core_clk,
  input  logic        adc_clk,
  input  logic        link_clk,
  input  logic        rst_n,
  input  logic        flash_gate,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,
  input  logic [6:0]  adc0_data,
  input  logic [6:0]  adc1_data,
  input  logic [6:0]  adc2_data,
  input  logic [6:0]  adc3_data,
  input  logic        link_in_valid,
  input  logic [7:0]  link_in_data,
  output logic [15:0] link_out_data,
  output logic        link_out_valid,
  input  logic        link_out_ready,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clock roots
  logic adc_clk_root;
  logic link_clk_root;

  clock_mux u_adc_clk_mux (
    .clk0 (adc_clk),
    .clk1 (core_clk),
    .sel  (test_mode),
    .clk  (adc_clk_root)
  );

  clock_mux u_link_clk_mux (
    .clk0 (link_clk),
    .clk1 (core_clk),
    .sel  (test_mode),
    .clk  (link_clk_root)
  );

  // reset synchronizers
  logic core_rst_n;
  logic adc_rst_n;
  logic link_rst_n;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_adc_rst (
    .clk       (adc_clk_root),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (adc_rst_n)
  );

  reset_sync u_link_rst (
    .clk       (link_clk_root),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n)
  );

  // flash gate into the adc domain
  logic adc_flash;

  timebase u_timebase (
    .adc_clk    (adc_clk_root),
    .adc_rst_n  (adc_rst_n),
    .flash_gate (flash_gate),
    .adc_flash  (adc_flash)
  );

  // link receiver
  logic        op_valid;
  logic        op_ready;
  logic [1:0]  op_kind;
  logic [2:0]  op_target;
  logic [7:0]  op_addr;
  logic [15:0] op_data;

  link_rx u_link_rx (
    .link_clk   (link_clk_root),
    .link_rst_n (link_rst_n),
    .scan_en    (scan_en),
    .in_valid   (link_in_valid),
    .in_data    (link_in_data),
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_kind    (op_kind),
    .op_target  (op_target),
    .op_addr    (op_addr),
    .op_data    (op_data)
  );

  // configuration
  logic [3:0]       cfg_wr;
  logic [7:0]       cfg_addr;
  logic [15:0]      cfg_wdata;
  logic [3:0]       cfg_commit;
  logic [15:0]      cfg_tag;
  logic [7:0]       cfg_raddr;
  logic [3:0][15:0] cfg_rdata;
  logic [4:0]       cfg_soft_reset;
  logic             readback_valid;
  logic [63:0]      readback_data;
  logic             readback_ready;
  logic [15:0]      link_discards;
  logic [15:0]      mbist_status;

  config_regs #(
    .METAL_REVISION(METAL_REVISION)
  ) u_config (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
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

  // mbist
  logic       bist_en;
  logic       bist_op_valid;
  logic       bist_op_write;
  logic       bist_op_read;
  logic [8:0] bist_addr;
  logic       bist_data_one;
  logic       bist_checker;
  logic       bist_clear;
  logic [8:0] bist_fail;
  logic       mbist_hold;
  logic       mbist_flush;

  mbist_controller u_mbist (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (mbist_start),
    .bist_en       (bist_en),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_op_read  (bist_op_read),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one),
    .bist_checker  (bist_checker),
    .bist_clear    (bist_clear),
    .fail_bits     (bist_fail),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .status        (mbist_status),
    .hold          (mbist_hold),
    .flush         (mbist_flush)
  );

  // channels
  logic [3:0]       channel_soft_reset;
  logic [3:0]       rec_valid;
  logic [3:0][63:0] rec_data;
  logic [3:0]       rec_ready;
  logic [3:0]       credit_return;

  // the channels reset themselves asynchronously from this, so it comes straight from a flop
  logic soft_reset_clk;

  clock_gate u_soft_reset_gate (
    .clk    (core_clk),
    .en     (!core_rst_n || (|cfg_soft_reset[3:0]) || mbist_hold || (|channel_soft_reset)),
    .test_en(scan_en),
    .gclk   (soft_reset_clk)
  );

  always_ff @(posedge soft_reset_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      channel_soft_reset <= '0;
    end else begin
      channel_soft_reset <= cfg_soft_reset[3:0] | {4{mbist_hold}};
    end
  end

  channel #(
    .CHANNEL         (0),
    .TEMPLATE_LENGTH (TEMPLATE_LENGTH)
  ) u_ch0 (
    .adc_clk       (adc_clk_root),
    .adc_rst_n     (adc_rst_n),
    .scan_en       (scan_en),
    .adc_pins      (adc0_data),
    .adc_flash     (adc_flash),
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .soft_reset    (channel_soft_reset[0]),
    .cfg_wr        (cfg_wr[0]),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_commit    (cfg_commit[0]),
    .cfg_tag       (cfg_tag),
    .cfg_raddr     (cfg_raddr),
    .cfg_rdata     (cfg_rdata[0]),
    .rec_valid     (rec_valid[0]),
    .rec_data      (rec_data[0]),
    .rec_ready     (rec_ready[0]),
    .credit_return (credit_return[0]),
    .bist_en       (bist_en),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_op_read  (bist_op_read),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one),
    .bist_checker  (bist_checker),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[1:0])
  );

  channel #(
    .CHANNEL         (1),
    .TEMPLATE_LENGTH (TEMPLATE_LENGTH)
  ) u_ch1 (
    .adc_clk       (adc_clk_root),
    .adc_rst_n     (adc_rst_n),
    .scan_en       (scan_en),
    .adc_pins      (adc1_data),
    .adc_flash     (adc_flash),
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .soft_reset    (channel_soft_reset[1]),
    .cfg_wr        (cfg_wr[1]),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_commit    (cfg_commit[1]),
    .cfg_tag       (cfg_tag),
    .cfg_raddr     (cfg_raddr),
    .cfg_rdata     (cfg_rdata[1]),
    .rec_valid     (rec_valid[1]),
    .rec_data      (rec_data[1]),
    .rec_ready     (rec_ready[1]),
    .credit_return (credit_return[1]),
    .bist_en       (bist_en),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_op_read  (bist_op_read),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one),
    .bist_checker  (bist_checker),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[3:2])
  );

  channel #(
    .CHANNEL         (2),
    .TEMPLATE_LENGTH (TEMPLATE_LENGTH)
  ) u_ch2 (
    .adc_clk       (adc_clk_root),
    .adc_rst_n     (adc_rst_n),
    .scan_en       (scan_en),
    .adc_pins      (adc2_data),
    .adc_flash     (adc_flash),
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .soft_reset    (channel_soft_reset[2]),
    .cfg_wr        (cfg_wr[2]),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_commit    (cfg_commit[2]),
    .cfg_tag       (cfg_tag),
    .cfg_raddr     (cfg_raddr),
    .cfg_rdata     (cfg_rdata[2]),
    .rec_valid     (rec_valid[2]),
    .rec_data      (rec_data[2]),
    .rec_ready     (rec_ready[2]),
    .credit_return (credit_return[2]),
    .bist_en       (bist_en),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_op_read  (bist_op_read),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one),
    .bist_checker  (bist_checker),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[5:4])
  );

  channel #(
    .CHANNEL         (3),
    .TEMPLATE_LENGTH (TEMPLATE_LENGTH)
  ) u_ch3 (
    .adc_clk       (adc_clk_root),
    .adc_rst_n     (adc_rst_n),
    .scan_en       (scan_en),
    .adc_pins      (adc3_data),
    .adc_flash     (adc_flash),
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .soft_reset    (channel_soft_reset[3]),
    .cfg_wr        (cfg_wr[3]),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_commit    (cfg_commit[3]),
    .cfg_tag       (cfg_tag),
    .cfg_raddr     (cfg_raddr),
    .cfg_rdata     (cfg_rdata[3]),
    .rec_valid     (rec_valid[3]),
    .rec_data      (rec_data[3]),
    .rec_ready     (rec_ready[3]),
    .credit_return (credit_return[3]),
    .bist_en       (bist_en),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_op_read  (bist_op_read),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one),
    .bist_checker  (bist_checker),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[7:6])
  );

  // record path
  logic        fifo_in_valid;
  logic [63:0] fifo_in_data;
  logic        fifo_in_ready;
  logic        fifo_out_valid;
  logic [63:0] fifo_out_data;
  logic        fifo_out_ready;
  logic        tx_valid;
  logic [63:0] tx_data;
  logic        tx_ready;

  record_arbiter u_arbiter (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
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
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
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
    .bist_fail     (bist_fail[8])
  );

  // link transmitter
  logic link_soft_reset;

  assign link_soft_reset = cfg_soft_reset[4] | mbist_hold;

  link_tx u_link_tx (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .soft_reset (link_soft_reset),
    .in_valid   (tx_valid),
    .in_data    (tx_data),
    .in_ready   (tx_ready),
    .discards   (link_discards),
    .link_clk   (link_clk_root),
    .link_rst_n (link_rst_n),
    .out_valid  (link_out_valid),
    .out_data   (link_out_data),
    .out_ready  (link_out_ready)
  );

  // scan chain tails, reconnected by the stitcher
  logic [7:0] scan_in_unused;

  assign scan_in_unused = scan_in;

  sg13g2_buf_1 u_scan_tail_0 (.A(1'b0), .X(scan_out[0]));
  sg13g2_buf_1 u_scan_tail_1 (.A(1'b0), .X(scan_out[1]));
  sg13g2_buf_1 u_scan_tail_2 (.A(1'b0), .X(scan_out[2]));
  sg13g2_buf_1 u_scan_tail_3 (.A(1'b0), .X(scan_out[3]));
  sg13g2_buf_1 u_scan_tail_4 (.A(1'b0), .X(scan_out[4]));
  sg13g2_buf_1 u_scan_tail_5 (.A(1'b0), .X(scan_out[5]));
  sg13g2_buf_1 u_scan_tail_6 (.A(1'b0), .X(scan_out[6]));
  sg13g2_buf_1 u_scan_tail_7 (.A(1'b0), .X(scan_out[7]));

endmodule
