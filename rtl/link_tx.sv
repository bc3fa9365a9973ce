module link_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        soft_reset,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic [15:0] discards,

  input  logic        link_clk,
  input  logic        link_rst_n,
  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        out_ready
);

  // A soft reset is a four-phase handshake. The core side stops writing and raises the request, the
  // link side clears its reading side at the next record boundary and acknowledges, and only then is
  // the writing side cleared, so neither Gray pointer jumps while the other side is reading it.
  typedef enum logic [1:0] {
    WRITE_RUN,
    WRITE_FREEZE,
    WRITE_CLEAR,
    WRITE_RELEASE
  } write_state_t;

  typedef enum logic [1:0] {
    READ_RUN,
    READ_SETTLE,
    READ_CLEAR
  } read_state_t;

  write_state_t write_state;
  read_state_t  read_state;
  logic         reset_request;
  logic         reset_request_at_link;
  logic         reset_ack;
  logic         reset_ack_at_core;
  logic         write_clear;
  logic         read_clear;
  logic [2:0]   clear_count;
  logic [1:0]   settle_count;
  logic         fifo_in_ready;
  logic         fifo_valid;
  logic [63:0]  head;
  logic         head_pop;
  logic [3:0]   fifo_count;
  logic [15:0]  link_discards;

  // core side; writes stop in the cycle the reset arrives, so a record
  // offered then stays with its sender
  logic write_open;

  assign write_open = (write_state == WRITE_RUN) && !soft_reset;
  assign in_ready = fifo_in_ready && write_open;
  assign write_clear = (write_state == WRITE_CLEAR);

  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_ack),
    .q     (reset_ack_at_core)
  );

  // reset sequence, writing side
  logic control_clk;

  clock_gate u_control_gate (
    .clk    (clk),
    .en     (!rst_n || soft_reset || (write_state != WRITE_RUN)),
    .test_en(scan_en),
    .gclk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state <= WRITE_RUN;
      reset_request <= 1'b0;
      clear_count <= '0;
      discards <= '0;
    end else begin
      case (write_state)
        WRITE_RUN: begin
          if (soft_reset) begin
            write_state <= WRITE_FREEZE;
            reset_request <= 1'b1;
          end
        end
        WRITE_FREEZE: begin
          if (reset_ack_at_core) begin
            write_state <= WRITE_CLEAR;
            clear_count <= '0;
          end
        end
        WRITE_CLEAR: begin
          // the link side count settled with its acknowledge, so it is sampled here
          if (clear_count != 3'd7) begin
            clear_count <= clear_count + 3'd1;
          end else if (!soft_reset) begin
            write_state <= WRITE_RELEASE;
            reset_request <= 1'b0;
            discards <= link_discards;
          end
        end
        default: begin
          if (!reset_ack_at_core) begin
            write_state <= WRITE_RUN;
          end
        end
      endcase
    end
  end

  async_fifo #(
    .WIDTH (64),
    .DEPTH (8)
  ) u_fifo (
    .wr_clk           (clk),
    .wr_rst_n         (rst_n),
    .scan_en          (scan_en),
    .wr_clear         (write_clear),
    .wr_valid         (in_valid && write_open),
    .wr_data          (in_data),
    .wr_ready         (fifo_in_ready),
    .rd_clk           (link_clk),
    .rd_rst_n         (link_rst_n),
    .rd_clear         (read_clear),
    .rd_valid         (fifo_valid),
    .rd_data          (head),
    .rd_pop           (head_pop),
    .rd_count         (fifo_count)
  );

  // link side
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .d     (reset_request),
    .q     (reset_request_at_link)
  );

  logic [1:0] next_beat;
  logic       load;
  logic       boundary;

  assign load = !out_valid || out_ready;
  assign boundary = load && (next_beat == 2'd0);
  assign head_pop = load && (next_beat == 2'd3);
  assign read_clear = reset_ack;

  // reset sequence, reading side
  logic link_control_clk;

  clock_gate u_link_control_gate (
    .clk    (link_clk),
    .en     (!link_rst_n || reset_request_at_link || (read_state != READ_RUN)),
    .test_en(scan_en),
    .gclk   (link_control_clk)
  );

  always_ff @(posedge link_control_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      read_state <= READ_RUN;
      reset_ack <= 1'b0;
      settle_count <= '0;
      link_discards <= '0;
    end else begin
      case (read_state)
        READ_RUN: begin
          if (boundary && reset_request_at_link) begin
            read_state <= READ_SETTLE;
            settle_count <= '0;
          end
        end
        READ_SETTLE: begin
          // let the last write pointer from the core side arrive before counting
          if (settle_count != 2'd3) begin
            settle_count <= settle_count + 2'd1;
          end else begin
            read_state <= READ_CLEAR;
            reset_ack <= 1'b1;
            if ({12'h000, fifo_count} > 16'hFFFF - link_discards) begin
              link_discards <= 16'hFFFF;
            end else begin
              link_discards <= link_discards + {12'h000, fifo_count};
            end
          end
        end
        default: begin
          if (!reset_request_at_link) begin
            read_state <= READ_RUN;
            reset_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // beats
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      next_beat <= '0;
    end else if (load) begin
      if (next_beat != 2'd0) begin
        out_valid <= 1'b1;
        next_beat <= next_beat + 2'd1;
        case (next_beat)
          2'd1:    out_data <= head[47:32];
          2'd2:    out_data <= head[31:16];
          default: out_data <= head[15:0];
        endcase
      end else if ((read_state == READ_RUN) && !reset_request_at_link && fifo_valid) begin
        out_valid <= 1'b1;
        out_data <= head[63:48];
        next_beat <= 2'd1;
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
