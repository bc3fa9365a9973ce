module record_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             hold,
  input  logic             flush,

  // channel records
  input  logic [3:0]       ch_valid,
  input  logic [3:0][63:0] ch_data,
  output logic [3:0]       ch_ready,

  // record fifo
  output logic             fifo_in_valid,
  output logic [63:0]      fifo_in_data,
  input  logic             fifo_in_ready,
  input  logic             fifo_out_valid,
  input  logic [63:0]      fifo_out_data,
  output logic             fifo_out_ready,

  // readback holding register
  input  logic             readback_valid,
  input  logic [63:0]      readback_data,
  output logic             readback_ready,

  // link transmitter
  output logic             tx_valid,
  output logic [63:0]      tx_data,
  input  logic             tx_ready
);

  // round robin over the channels
  // The grant is chosen a cycle ahead from registers, so ch_ready depends on no channel input.
  logic [1:0] grant;
  logic       grant_valid;
  logic [3:0] grant_select;
  logic       slot_free;
  logic       take;
  logic       keep_grant;
  logic [3:0] candidates;
  logic [2:0] rotated;
  logic [1:0] offset;

  assign grant_select = 4'b0001 << grant;
  assign slot_free = !fifo_in_valid || fifo_in_ready;
  assign ch_ready = (grant_valid && slot_free && !hold && !flush) ? grant_select : 4'b0000;
  assign take = |(ch_ready & ch_valid);
  assign keep_grant = grant_valid && !take && |(ch_valid & grant_select);
  assign candidates = take ? (ch_valid & ~grant_select) : ch_valid;
  assign rotated = 3'({candidates, candidates} >> (grant + 2'd1));

  always_comb begin
    offset = 2'd3;
    if (rotated[0]) begin
      offset = 2'd0;
    end else if (rotated[1]) begin
      offset = 2'd1;
    end else if (rotated[2]) begin
      offset = 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= 2'd0;
      grant_valid <= 1'b0;
      fifo_in_valid <= 1'b0;
    end else if (flush) begin
      grant <= 2'd0;
      grant_valid <= 1'b0;
      fifo_in_valid <= 1'b0;
    end else begin
      if (!keep_grant) begin
        grant <= grant + 2'd1 + offset;
        grant_valid <= |candidates;
      end
      if (take) begin
        fifo_in_valid <= 1'b1;
      end else if (fifo_in_ready) begin
        fifo_in_valid <= 1'b0;
      end
    end
  end

  // record register
  logic record_clk;

  clock_gate u_record_gate (
    .clk    (clk),
    .en     (!rst_n || take),
    .test_en(scan_en),
    .gclk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_in_data <= '0;
    end else if (take) begin
      fifo_in_data <= ch_data[grant];
    end
  end

  // merge toward the link, readback first
  assign tx_valid = readback_valid || fifo_out_valid;
  assign tx_data = readback_valid ? readback_data : fifo_out_data;
  assign readback_ready = tx_ready;
  assign fifo_out_ready = tx_ready && !readback_valid;

endmodule
