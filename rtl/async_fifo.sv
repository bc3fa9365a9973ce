module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                     wr_clk,
  input  logic                     wr_rst_n,
  input  logic                     scan_en,
  input  logic                     wr_clear,
  input  logic                     wr_valid,
  input  logic [WIDTH-1:0]         wr_data,
  output logic                     wr_ready,

  input  logic                     rd_clk,
  input  logic                     rd_rst_n,
  input  logic                     rd_clear,
  output logic                     rd_valid,
  output logic [WIDTH-1:0]         rd_data,
  input  logic                     rd_pop,
  output logic [$clog2(DEPTH):0]   rd_count
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] value;
    value[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  logic [ADDR_BITS:0] wr_ptr;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] rd_gray_at_wr;
  logic               wr_alive;
  logic               rd_alive_at_wr;
  logic               wr_full;
  logic               wr_push;
  logic [ADDR_BITS:0] rd_ptr;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] wr_gray_at_rd;
  logic               rd_alive;
  logic               wr_alive_at_rd;
  logic               rd_empty;

  // write side

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_alive <= 1'b0;
    end else begin
      wr_alive <= !wr_clear;
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_rd_alive_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_alive),
    .q     (rd_alive_at_wr)
  );

  sync_2ff #(
    .WIDTH (ADDR_BITS + 1)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  assign wr_full = (wr_gray == {~rd_gray_at_wr[ADDR_BITS:ADDR_BITS-1], rd_gray_at_wr[ADDR_BITS-2:0]});
  assign wr_ready = wr_alive && rd_alive_at_wr && !wr_clear && !wr_full;
  assign wr_push = wr_valid && wr_ready;

  logic wr_pointer_clk;

  clock_gate u_write_gate (
    .clk    (wr_clk),
    .en     (!wr_rst_n || wr_clear || wr_push),
    .test_en(scan_en),
    .gclk   (wr_pointer_clk)
  );

  always_ff @(posedge wr_pointer_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (wr_clear) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_ptr <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  // words, a gate each; the block keeps the name storage for the crossing list
  logic [DEPTH-1:0][WIDTH-1:0] words;

  for (genvar n = 0; n < DEPTH; n++) begin : storage
    logic             word_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk    (wr_clk),
      .en     (wr_push && (wr_ptr[ADDR_BITS-1:0] == ADDR_BITS'(n))),
      .test_en(scan_en),
      .gclk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= wr_data;
    end

    assign words[n] = word;
  end

  // read side

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_alive <= 1'b0;
    end else begin
      rd_alive <= !rd_clear;
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_wr_alive_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_alive),
    .q     (wr_alive_at_rd)
  );

  sync_2ff #(
    .WIDTH (ADDR_BITS + 1)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  assign rd_empty = (rd_gray == wr_gray_at_rd);
  assign rd_valid = rd_alive && wr_alive_at_rd && !rd_clear && !rd_empty;
  assign rd_data = words[rd_ptr[ADDR_BITS-1:0]];
  assign rd_count = from_gray(wr_gray_at_rd) - rd_ptr;

  logic rd_pointer_clk;

  clock_gate u_read_gate (
    .clk    (rd_clk),
    .en     (!rd_rst_n || rd_clear || (rd_pop && rd_valid)),
    .test_en(scan_en),
    .gclk   (rd_pointer_clk)
  );

  always_ff @(posedge rd_pointer_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else if (rd_clear) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else if (rd_pop && rd_valid) begin
      rd_ptr <= rd_ptr + 1'b1;
      rd_gray <= to_gray(rd_ptr + 1'b1);
    end
  end

endmodule
