module link_rx (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [7:0]  in_data,

  input  logic        clk,
  input  logic        rst_n,
  output logic        op_valid,
  input  logic        op_ready,
  output logic [1:0]  op_kind,
  output logic [2:0]  op_target,
  output logic [7:0]  op_addr,
  output logic [15:0] op_data
);

  localparam logic [1:0] KIND_WRITE  = 2'd0;
  localparam logic [1:0] KIND_READ   = 2'd1;
  localparam logic [1:0] KIND_COMMIT = 2'd2;
  localparam logic [1:0] KIND_NOP    = 2'd3;

  // input register beside the pads
  logic       byte_valid;
  logic [7:0] byte_data;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      byte_valid <= 1'b0;
      byte_data <= '0;
    end else begin
      byte_valid <= in_valid;
      byte_data <= in_data;
    end
  end

  // packet decoder
  logic [1:0]  position;
  logic [1:0]  kind;
  logic [2:0]  target;
  logic [7:0]  addr;
  logic [7:0]  data_high;
  logic        emit;
  logic        emit_valid;
  logic [28:0] emit_op;
  logic        decode_clk;
  logic        emit_clk;

  assign emit = byte_valid && ((position == 2'd3) || ((position == 2'd1) && (kind == KIND_READ))
                               || ((position == 2'd2) && (kind == KIND_COMMIT)));

  clock_gate u_decode_gate (
    .clk    (link_clk),
    .en     (!link_rst_n || byte_valid),
    .test_en(scan_en),
    .gclk   (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      position <= '0;
      kind <= '0;
      target <= '0;
      addr <= '0;
      data_high <= '0;
    end else if (byte_valid) begin
      case (position)
        2'd0: begin
          kind <= byte_data[7:6];
          target <= byte_data[5:3];
          if (byte_data[7:6] != KIND_NOP) begin
            position <= 2'd1;
          end
        end
        2'd1: begin
          if (kind == KIND_READ) begin
            position <= 2'd0;
          end else begin
            position <= 2'd2;
          end
          addr <= byte_data;
          data_high <= byte_data;
        end
        2'd2: begin
          if (kind == KIND_COMMIT) begin
            position <= 2'd0;
          end else begin
            position <= 2'd3;
          end
          data_high <= byte_data;
        end
        default: begin
          position <= 2'd0;
        end
      endcase
    end
  end

  // whole operations
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= emit;
    end
  end

  clock_gate u_emit_gate (
    .clk    (link_clk),
    .en     (!link_rst_n || emit),
    .test_en(scan_en),
    .gclk   (emit_clk)
  );

  always_ff @(posedge emit_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      emit_op <= '0;
    end else if (emit) begin
      case (position)
        2'd1:    emit_op <= {kind, target, byte_data, 16'h0000};
        2'd2:    emit_op <= {kind, target, 8'h00, data_high, byte_data};
        default: emit_op <= {KIND_WRITE, target, addr, data_high, byte_data};
      endcase
    end
  end

  // operations into the core domain
  // an operation that finds the fifo full or the core in reset is lost, because the link never waits.
  logic [28:0] op;
  logic        fifo_ready_unused;
  logic [3:0]  count_unused;

  async_fifo #(
    .WIDTH (29),
    .DEPTH (8)
  ) u_op_fifo (
    .wr_clk           (link_clk),
    .wr_rst_n         (link_rst_n),
    .scan_en          (scan_en),
    .wr_clear         (1'b0),
    .wr_valid         (emit_valid),
    .wr_data          (emit_op),
    .wr_ready         (fifo_ready_unused),
    .rd_clk           (clk),
    .rd_rst_n         (rst_n),
    .rd_clear         (1'b0),
    .rd_valid         (op_valid),
    .rd_data          (op),
    .rd_pop           (op_ready),
    .rd_count         (count_unused)
  );

  assign op_kind = op[28:27];
  assign op_target = op[26:24];
  assign op_addr = op[23:16];
  assign op_data = op[15:0];

endmodule
