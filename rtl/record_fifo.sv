module record_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        flush,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,

  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,
  output logic [3:0]  credit_return,

  input  logic        bist_en,
  input  logic        bist_op_valid,
  input  logic        bist_op_write,
  input  logic        bist_op_read,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data_one,
  input  logic        bist_checker,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // pointers and scheduling
  logic [9:0]  write_ptr;
  logic [9:0]  read_ptr;
  logic        empty;
  logic        full;
  logic        do_read;
  logic        do_write;
  logic        request_read;
  logic        dout_pending;
  logic        stage_valid;
  logic [63:0] stage_data;
  logic [2:0]  in_flight;

  assign empty = (write_ptr == read_ptr);
  assign full = (write_ptr[8:0] == read_ptr[8:0]) && (write_ptr[9] != read_ptr[9]);

  // writes go first, reads take the free cycles
  // at most two reads are in flight or waiting in the two output registers
  assign in_flight = {2'b00, request_read} + {2'b00, dout_pending} + {2'b00, stage_valid} + {2'b00, out_valid};
  assign in_ready = !hold && !full;
  assign do_write = in_valid && in_ready;
  assign do_read = !hold && !empty && !do_write && (in_flight < 3'd2);

  // the flush after MBIST must reach both pointers, which the hold may have
  // left unequal, or the test's data would leave as records
  logic        write_clk;
  logic        access_clk;
  logic        sram_request;
  logic        sram_write;
  logic [8:0]  sram_addr;
  logic [63:0] sram_din;
  logic [63:0] sram_dout;

  clock_gate u_write_gate (
    .clk    (clk),
    .en     (!rst_n || flush || do_write),
    .test_en(scan_en),
    .gclk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (flush) begin
      write_ptr <= '0;
    end else if (do_write) begin
      write_ptr <= write_ptr + 10'd1;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_din <= '0;
    end else if (do_write) begin
      sram_din <= in_data;
    end
  end

  // the address is taken only for an access
  clock_gate u_access_gate (
    .clk    (clk),
    .en     (!rst_n || flush || do_read || do_write),
    .test_en(scan_en),
    .gclk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (flush) begin
      read_ptr <= '0;
    end else if (do_read) begin
      read_ptr <= read_ptr + 10'd1;
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_addr <= '0;
    end else if (do_read || do_write) begin
      sram_addr <= do_read ? read_ptr[8:0] : write_ptr[8:0];
    end
  end

  // sram requests leave from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_request <= 1'b0;
      sram_write <= 1'b0;
      request_read <= 1'b0;
    end else begin
      sram_request <= (do_read || do_write) && !flush;
      sram_write <= do_write && !flush;
      request_read <= do_read && !flush;
    end
  end

  // mbist collar and sram
  logic       men;
  logic       sram_bist_en;
  logic       sram_bist_men;
  logic       sram_bist_wen;
  logic       sram_bist_ren;
  logic [8:0] sram_bist_addr;
  logic [63:0] sram_bist_din;

  mbist_collar u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bist_en        (bist_en),
    .bist_op_valid  (bist_op_valid),
    .bist_op_write  (bist_op_write),
    .bist_op_read   (bist_op_read),
    .bist_addr      (bist_addr),
    .bist_data_one  (bist_data_one),
    .bist_checker   (bist_checker),
    .bist_clear     (bist_clear),
    .func_men       (sram_request),
    .sram_men       (men),
    .sram_bist_en   (sram_bist_en),
    .sram_bist_men  (sram_bist_men),
    .sram_bist_wen  (sram_bist_wen),
    .sram_bist_ren  (sram_bist_ren),
    .sram_bist_addr (sram_bist_addr),
    .sram_bist_din  (sram_bist_din),
    .sram_dout      (sram_dout),
    .fail           (bist_fail)
  );

  sram_512x64 u_fifo_ram (
    .clk       (clk),
    .men       (men),
    .wen       (sram_write),
    .ren       (request_read),
    .addr      (sram_addr),
    .din       (sram_din),
    .dout      (sram_dout),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din)
  );

  // read data is captured straight from the sram pins by a gated register
  logic stage_clk;
  logic stage_move;
  logic out_pop;

  clock_gate u_stage_gate (
    .clk     (clk),
    .en      (dout_pending),
    .test_en(scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= sram_dout;
  end

  assign out_pop = out_valid && out_ready;
  assign stage_move = stage_valid && (!out_valid || out_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_pending <= 1'b0;
      stage_valid <= 1'b0;
      out_valid <= 1'b0;
      credit_return <= '0;
    end else if (flush) begin
      dout_pending <= 1'b0;
      stage_valid <= 1'b0;
      out_valid <= 1'b0;
      credit_return <= '0;
    end else begin
      dout_pending <= request_read;
      if (dout_pending) begin
        stage_valid <= 1'b1;
      end else if (stage_move) begin
        stage_valid <= 1'b0;
      end
      if (stage_move) begin
        out_valid <= 1'b1;
      end else if (out_pop) begin
        out_valid <= 1'b0;
      end
      credit_return <= {4{stage_move}} & (4'b0001 << stage_data[63:62]);
    end
  end

  // output register
  logic out_clk;

  clock_gate u_out_gate (
    .clk    (clk),
    .en     (!rst_n || stage_move),
    .test_en(scan_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (stage_move && !flush) begin
      out_data <= stage_data;
    end
  end

endmodule
