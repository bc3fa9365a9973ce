module sample_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [14:0] wr_data,
  output logic        overflow,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [14:0] rd_data,
  input  logic        rd_pop
);

  logic [7:0][14:0] slots;

  // each side flags its own reset from a flop that the partner synchronizes
  logic wr_running;
  logic rd_running;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_running <= 1'b0;
    end else begin
      wr_running <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_running <= 1'b0;
    end else begin
      rd_running <= 1'b1;
    end
  end

  // write side
  logic       rd_alive;
  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray;
  logic [3:0] rd_gray_wr;
  logic       full;
  logic       push;
  logic [3:0] wr_bin_next;

  sync_2ff u_rd_alive (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_running),
    .q    (rd_alive)
  );

  sync_2ff #(.WIDTH(4)) u_rd_gray (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_gray),
    .q    (rd_gray_wr)
  );

  assign full = wr_gray == {~rd_gray_wr[3:2], rd_gray_wr[1:0]};
  assign push = wr_en & rd_alive & ~full;
  assign wr_bin_next = wr_bin + 4'd1;

  // a side whose partner is in reset parks its pointer at zero, where the
  // partner restarts, so the pointers agree again once both sides are running
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      overflow <= 1'b0;
    end else if (!rd_alive) begin
      wr_bin <= '0;
      wr_gray <= '0;
      overflow <= 1'b0;
    end else begin
      if (push) begin
        wr_bin <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
      overflow <= wr_en & full;
    end
  end

  // one gate per word, open only for its own write
  for (genvar n = 0; n < 8; n++) begin : g_slot
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk    (wr_clk),
      .en     (push && (wr_bin[2:0] == 3'(n))),
      .test_en(scan_en),
      .gclk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slots[n] <= wr_data;
    end
  end

  // read side
  logic       wr_alive;
  logic [3:0] rd_bin;
  logic [3:0] wr_gray_rd;
  logic       spacing;
  logic       pop;
  logic [3:0] rd_bin_next;

  sync_2ff u_wr_alive (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_running),
    .q    (wr_alive)
  );

  sync_2ff #(.WIDTH(4)) u_wr_gray (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_gray),
    .q    (wr_gray_rd)
  );

  assign rd_valid = wr_alive & ~spacing & (rd_gray != wr_gray_rd);
  assign pop = rd_pop & rd_valid;
  assign rd_bin_next = rd_bin + 4'd1;
  assign rd_data = slots[rd_bin[2:0]];

  // read pointer, clocked on a pop, a park or a reset
  logic pointer_clk;

  clock_gate u_pointer_gate (
    .clk    (rd_clk),
    .en     (!rd_rst_n || !wr_alive || pop),
    .test_en(scan_en),
    .gclk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (!wr_alive) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      spacing <= 1'b0;
    end else if (!wr_alive) begin
      spacing <= 1'b0;
    end else begin
      spacing <= pop;
    end
  end

endmodule
