module channel_buffers (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               bist_rst_n,

  // shaper output stream
  input  logic               in_valid,
  input  logic signed [15:0] in_sample,
  input  logic               in_saturated,
  output logic [20:0]        words_written,
  output logic [15:0]        saturated_windows,

  // engine requests, taken into the sram pin registers
  input  logic               a_read,
  input  logic [8:0]         a_addr,
  output logic [63:0]        a_rdata,
  input  logic               b_read,
  input  logic               b_write,
  input  logic [8:0]         b_addr,
  input  logic [63:0]        b_wdata,
  output logic [63:0]        b_rdata,

  // mbist
  input  logic               bist_en,
  input  logic               bist_op_valid,
  input  logic               bist_op_write,
  input  logic               bist_op_read,
  input  logic [8:0]         bist_addr,
  input  logic               bist_data_one,
  input  logic               bist_checker,
  input  logic               bist_clear,
  output logic [1:0]         bist_fail
);

  // stream position and per-window saturation; a window's flag takes a
  // sample only at the window's start or when the sample clipped
  logic [10:0] input_index;
  logic        index_clk;
  logic        saturation_clk;

  clock_gate u_index_gate (
    .clk    (clk),
    .en     (!rst_n || in_valid),
    .test_en(scan_en),
    .gclk   (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_index <= '0;
    end else if (in_valid) begin
      input_index <= input_index + 11'd1;
    end
  end

  clock_gate u_saturation_gate (
    .clk    (clk),
    .en     (!rst_n || (in_valid && ((input_index[6:0] == 7'd0) || in_saturated))),
    .test_en(scan_en),
    .gclk   (saturation_clk)
  );

  always_ff @(posedge saturation_clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_windows <= '0;
    end else if (in_valid) begin
      if (input_index[6:0] == 7'd0) begin
        saturated_windows[input_index[10:7]] <= in_saturated;
      end else if (in_saturated) begin
        saturated_windows[input_index[10:7]] <= 1'b1;
      end
    end
  end

  // word assembly, three samples staged and the fourth completing the word
  logic [2:0]       stage_clk;
  logic [2:0][15:0] staged;

  for (genvar n = 0; n < 3; n++) begin : g_stage
    logic [15:0] value;

    clock_gate u_stage_gate (
      .clk    (clk),
      .en     (in_valid && (input_index[1:0] == 2'(n))),
      .test_en(scan_en),
      .gclk   (stage_clk[n])
    );

    always_ff @(posedge stage_clk[n]) begin
      value <= in_sample;
    end

    assign staged[n] = value;
  end

  // deconvolved stream sram pins; the word waits in the data register until
  // the engine leaves a cycle free
  logic        word_done;
  logic        word_clk;
  logic        count_clk;
  logic        a_address_clk;
  logic        write_pending;
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [8:0]  a_pin_addr;
  logic [63:0] a_din;

  assign word_done = in_valid && (input_index[1:0] == 2'd3);

  clock_gate u_word_gate (
    .clk    (clk),
    .en     (word_done),
    .test_en(scan_en),
    .gclk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    a_din <= {in_sample, staged[2], staged[1], staged[0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      a_men <= 1'b0;
      a_wen <= 1'b0;
      a_ren <= 1'b0;
    end else begin
      if (a_read) begin
        a_men <= 1'b1;
        a_wen <= 1'b0;
        a_ren <= 1'b1;
      end else if (write_pending) begin
        a_men <= 1'b1;
        a_wen <= 1'b1;
        a_ren <= 1'b0;
      end else begin
        a_men <= 1'b0;
        a_wen <= 1'b0;
        a_ren <= 1'b0;
      end
      if (word_done) begin
        write_pending <= 1'b1;
      end else if (!a_read) begin
        write_pending <= 1'b0;
      end
    end
  end

  // the count's own enable waits for the engine's read request, which comes
  // late in the cycle, so its gate opens on the pending word alone
  clock_gate u_count_gate (
    .clk    (clk),
    .en     (!rst_n || write_pending),
    .test_en(scan_en),
    .gclk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      words_written <= '0;
    end else if (write_pending && !a_read) begin
      words_written <= words_written + 21'd1;
    end
  end

  clock_gate u_deconv_address_gate (
    .clk    (clk),
    .en     (!rst_n || a_read || write_pending),
    .test_en(scan_en),
    .gclk   (a_address_clk)
  );

  always_ff @(posedge a_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_pin_addr <= '0;
    end else if (a_read) begin
      a_pin_addr <= a_addr;
    end else if (write_pending) begin
      a_pin_addr <= words_written[8:0];
    end
  end

  // residual sram pins
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [8:0]  b_pin_addr;
  logic [63:0] b_din;
  logic        b_data_clk;

  clock_gate u_residual_data_gate (
    .clk    (clk),
    .en     (b_write),
    .test_en(scan_en),
    .gclk   (b_data_clk)
  );

  always_ff @(posedge b_data_clk) begin
    b_din <= b_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_men <= 1'b0;
      b_wen <= 1'b0;
      b_ren <= 1'b0;
      b_pin_addr <= '0;
    end else begin
      b_men <= b_read || b_write;
      b_wen <= b_write;
      b_ren <= b_read && !b_write;
      if (b_read || b_write) begin
        b_pin_addr <= b_addr;
      end
    end
  end

  // read data registers, clocked only in the cycle after a read
  logic       a_capture;
  logic       b_capture;
  logic       a_read_clk;
  logic       b_read_clk;
  logic [63:0] a_dout;
  logic [63:0] b_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_capture <= 1'b0;
      b_capture <= 1'b0;
    end else begin
      a_capture <= a_men && a_ren;
      b_capture <= b_men && b_ren;
    end
  end

  clock_gate u_deconv_read_gate (
    .clk    (clk),
    .en     (a_capture),
    .test_en(scan_en),
    .gclk   (a_read_clk)
  );

  clock_gate u_residual_read_gate (
    .clk    (clk),
    .en     (b_capture),
    .test_en(scan_en),
    .gclk   (b_read_clk)
  );

  always_ff @(posedge a_read_clk) begin
    a_rdata <= a_dout;
  end

  always_ff @(posedge b_read_clk) begin
    b_rdata <= b_dout;
  end

  // srams and their collars
  logic        a_sram_men;
  logic        a_bist_en;
  logic        a_bist_men;
  logic        a_bist_wen;
  logic        a_bist_ren;
  logic [8:0]  a_bist_addr;
  logic [63:0] a_bist_din;

  // the collars stay out of the channel's soft reset, which the MBIST hold asserts
  mbist_collar u_deconv_bist (
    .clk           (clk),
    .rst_n         (bist_rst_n),
    .scan_en       (scan_en),
    .bist_en       (bist_en),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_op_read  (bist_op_read),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one),
    .bist_checker  (bist_checker),
    .bist_clear    (bist_clear),
    .func_men      (a_men),
    .sram_men      (a_sram_men),
    .sram_bist_en  (a_bist_en),
    .sram_bist_men (a_bist_men),
    .sram_bist_wen (a_bist_wen),
    .sram_bist_ren (a_bist_ren),
    .sram_bist_addr(a_bist_addr),
    .sram_bist_din (a_bist_din),
    .sram_dout     (a_dout),
    .fail          (bist_fail[0])
  );

  sram_512x64 u_deconv (
    .clk      (clk),
    .men      (a_sram_men),
    .wen      (a_wen),
    .ren      (a_ren),
    .addr     (a_pin_addr),
    .din      (a_din),
    .dout     (a_dout),
    .bist_en  (a_bist_en),
    .bist_men (a_bist_men),
    .bist_wen (a_bist_wen),
    .bist_ren (a_bist_ren),
    .bist_addr(a_bist_addr),
    .bist_din (a_bist_din)
  );

  logic        b_sram_men;
  logic        b_bist_en;
  logic        b_bist_men;
  logic        b_bist_wen;
  logic        b_bist_ren;
  logic [8:0]  b_bist_addr;
  logic [63:0] b_bist_din;

  mbist_collar u_residual_bist (
    .clk           (clk),
    .rst_n         (bist_rst_n),
    .scan_en       (scan_en),
    .bist_en       (bist_en),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_op_read  (bist_op_read),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one),
    .bist_checker  (bist_checker),
    .bist_clear    (bist_clear),
    .func_men      (b_men),
    .sram_men      (b_sram_men),
    .sram_bist_en  (b_bist_en),
    .sram_bist_men (b_bist_men),
    .sram_bist_wen (b_bist_wen),
    .sram_bist_ren (b_bist_ren),
    .sram_bist_addr(b_bist_addr),
    .sram_bist_din (b_bist_din),
    .sram_dout     (b_dout),
    .fail          (bist_fail[1])
  );

  sram_512x64 u_residual (
    .clk      (clk),
    .men      (b_sram_men),
    .wen      (b_wen),
    .ren      (b_ren),
    .addr     (b_pin_addr),
    .din      (b_din),
    .dout     (b_dout),
    .bist_en  (b_bist_en),
    .bist_men (b_bist_men),
    .bist_wen (b_bist_wen),
    .bist_ren (b_bist_ren),
    .bist_addr(b_bist_addr),
    .bist_din (b_bist_din)
  );

endmodule
