module mbist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_en,
  input  logic        bist_op_valid,
  input  logic        bist_op_write,
  input  logic        bist_op_read,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data_one,
  input  logic        bist_checker,
  input  logic        bist_clear,
  input  logic        func_men,
  output logic        sram_men,
  output logic        sram_bist_en,
  output logic        sram_bist_men,
  output logic        sram_bist_wen,
  output logic        sram_bist_ren,
  output logic [8:0]  sram_bist_addr,
  output logic [63:0] sram_bist_din,
  input  logic [63:0] sram_dout,
  output logic        fail
);

  // collar clock, from the clear or the rise of bist_en until the guard has
  // fallen after the test. It opens on bist_en straight from the bus, so the
  // guard still rises in the same cycle as the bus register.
  logic bist_clk;
  logic func_block;
  logic clear_bus;

  clock_gate u_bist_gate (
    .clk    (clk),
    .en     (!rst_n || bist_en || bist_clear || func_block || clear_bus),
    .test_en(scan_en),
    .gclk   (bist_clk)
  );

  // broadcast bus register
  logic       mode_bus;
  logic       valid_bus;
  logic       write_bus;
  logic       read_bus;
  logic [8:0] addr_bus;
  logic       one_bus;
  logic       checker_bus;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_bus <= 1'b0;
      valid_bus <= 1'b0;
      write_bus <= 1'b0;
      read_bus <= 1'b0;
      addr_bus <= '0;
      one_bus <= 1'b0;
      checker_bus <= 1'b0;
      clear_bus <= 1'b0;
    end else begin
      mode_bus <= bist_en;
      valid_bus <= bist_op_valid;
      write_bus <= bist_op_write;
      read_bus <= bist_op_read;
      addr_bus <= bist_addr;
      one_bus <= bist_data_one;
      checker_bus <= bist_checker;
      clear_bus <= bist_clear;
    end
  end

  // sram pin registers
  // A_BIST_EN lags the bus register by a cycle, so every change is known a
  // cycle ahead and both enables are dropped around it straight from flops
  logic one_pin;
  logic checker_pin;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_bist_en <= 1'b0;
      func_block <= 1'b0;
      sram_bist_men <= 1'b0;
      sram_bist_wen <= 1'b0;
      sram_bist_ren <= 1'b0;
      sram_bist_addr <= '0;
      one_pin <= 1'b0;
      checker_pin <= 1'b0;
    end else begin
      sram_bist_en <= mode_bus;
      func_block <= bist_en | mode_bus | sram_bist_en;
      sram_bist_men <= valid_bus & bist_en & mode_bus & sram_bist_en;
      sram_bist_wen <= write_bus;
      sram_bist_ren <= read_bus;
      sram_bist_addr <= addr_bus;
      one_pin <= one_bus;
      checker_pin <= checker_bus;
    end
  end

  assign sram_men = func_men & ~func_block;

  // data background
  logic even_bit;
  logic odd_bit;

  assign even_bit = one_pin ^ (checker_pin & ~sram_bist_addr[0]);
  assign odd_bit = one_pin ^ (checker_pin & sram_bist_addr[0]);
  assign sram_bist_din = {32{odd_bit, even_bit}};

  // read check
  logic       check_data;
  logic       check_cmp;
  logic       one_data;
  logic       one_cmp;
  logic       checker_data;
  logic       checker_cmp;
  logic       odd_data;
  logic       odd_cmp;
  logic       check_clk;
  logic [63:0] dout_q;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_data <= 1'b0;
      check_cmp <= 1'b0;
      one_data <= 1'b0;
      checker_data <= 1'b0;
      odd_data <= 1'b0;
    end else begin
      check_data <= sram_bist_men & sram_bist_ren & ~sram_bist_wen;
      check_cmp <= check_data;
      one_data <= one_pin;
      checker_data <= checker_pin;
      odd_data <= sram_bist_addr[0];
    end
  end

  // compare stage, clocked in the cycle after a read
  clock_gate u_check_gate (
    .clk    (clk),
    .en     (!rst_n || check_data),
    .test_en(scan_en),
    .gclk   (check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      one_cmp <= 1'b0;
      checker_cmp <= 1'b0;
      odd_cmp <= 1'b0;
    end else begin
      one_cmp <= one_data;
      checker_cmp <= checker_data;
      odd_cmp <= odd_data;
    end
  end

  always_ff @(posedge check_clk) begin
    dout_q <= sram_dout;
  end

  logic [63:0] expected;
  logic        expected_even;
  logic        expected_odd;

  assign expected_even = one_cmp ^ (checker_cmp & ~odd_cmp);
  assign expected_odd = one_cmp ^ (checker_cmp & odd_cmp);
  assign expected = {32{expected_odd, expected_even}};

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear_bus) begin
      fail <= 1'b0;
    end else if (check_cmp && (dout_q != expected)) begin
      fail <= 1'b1;
    end
  end

endmodule
