module config_regs #(
  parameter logic [3:0] METAL_REVISION = 4'd0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // operations from the link receiver
  input  logic             op_valid,
  output logic             op_ready,
  input  logic [1:0]       op_kind,
  input  logic [2:0]       op_target,
  input  logic [7:0]       op_addr,
  input  logic [15:0]      op_data,

  // channel configuration bus
  output logic [3:0]       cfg_wr,
  output logic [7:0]       cfg_addr,
  output logic [15:0]      cfg_wdata,
  output logic [3:0]       cfg_commit,
  output logic [15:0]      cfg_tag,
  output logic [7:0]       cfg_raddr,
  input  logic [3:0][15:0] cfg_rdata,

  // global state
  output logic [4:0]       soft_reset,
  input  logic [15:0]      link_discards,
  input  logic [15:0]      mbist_status,

  // readback holding register
  output logic             readback_valid,
  output logic [63:0]      readback_data,
  input  logic             readback_ready
);

  localparam logic [1:0]  KIND_WRITE  = 2'd0;
  localparam logic [1:0]  KIND_READ   = 2'd1;
  localparam logic [1:0]  KIND_COMMIT = 2'd2;
  localparam logic [2:0]  TARGET_ALL    = 3'd4;
  localparam logic [2:0]  TARGET_GLOBAL = 3'd7;
  localparam logic [15:0] CHIP_ID = 16'hA7D1;
  localparam logic [7:0]  BASE_REVISION = 8'h03;

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_SOFT_RESET    = 8'h01;
  localparam logic [7:0] ADDR_READ_DROPS    = 8'h02;
  localparam logic [7:0] ADDR_LINK_DISCARDS = 8'h03;
  localparam logic [7:0] ADDR_MBIST_STATUS  = 8'h04;
  localparam logic [7:0] ADDR_REVISION      = 8'h05;
  localparam logic [7:0] ADDR_PARKED        = 8'h80;

  assign op_ready = 1'b1;

  // operation decode
  logic       is_channel;
  logic       is_all;
  logic       is_global;
  logic [3:0] channel_select;
  logic       do_write;
  logic       do_commit;
  logic       do_read;
  logic       read_busy;
  logic       read_accept;
  logic       read_drop;

  assign is_channel = !op_target[2];
  assign is_all = (op_target == TARGET_ALL);
  assign is_global = (op_target == TARGET_GLOBAL);
  assign channel_select = is_all ? 4'b1111 : (is_channel ? (4'b0001 << op_target[1:0]) : 4'b0000);

  assign do_write = op_valid && (op_kind == KIND_WRITE);
  assign do_commit = op_valid && (op_kind == KIND_COMMIT);
  assign do_read = op_valid && (op_kind == KIND_READ) && (is_channel || is_all || is_global);

  assign read_accept = do_read && !read_busy;
  assign read_drop = do_read && read_busy;

  // broadcast bus
  logic strobe_clk;
  logic write_clk;
  logic commit_clk;

  clock_gate u_strobe_gate (
    .clk    (clk),
    .en     (!rst_n || op_valid || (|cfg_wr) || (|cfg_commit)),
    .test_en(scan_en),
    .gclk   (strobe_clk)
  );

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wr <= '0;
      cfg_commit <= '0;
    end else begin
      cfg_wr <= do_write ? channel_select : 4'b0000;
      cfg_commit <= do_commit ? channel_select : 4'b0000;
    end
  end

  clock_gate u_write_gate (
    .clk    (clk),
    .en     (!rst_n || do_write),
    .test_en(scan_en),
    .gclk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else if (do_write) begin
      cfg_addr <= op_addr;
      cfg_wdata <= op_data;
    end
  end

  clock_gate u_commit_gate (
    .clk    (clk),
    .en     (!rst_n || do_commit),
    .test_en(scan_en),
    .gclk   (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tag <= '0;
    end else if (do_commit) begin
      cfg_tag <= op_data;
    end
  end

  // soft resets, 16 cycles each
  logic            soft_reset_write;
  logic [4:0][3:0] soft_reset_count;
  logic            soft_reset_clk;

  assign soft_reset_write = do_write && is_global && (op_addr == ADDR_SOFT_RESET);

  clock_gate u_soft_reset_gate (
    .clk    (clk),
    .en     (!rst_n || soft_reset_write || (|soft_reset)),
    .test_en(scan_en),
    .gclk   (soft_reset_clk)
  );

  always_ff @(posedge soft_reset_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= '0;
      soft_reset_count <= '0;
    end else begin
      for (int n = 0; n < 5; n++) begin
        if (soft_reset_write && op_data[n]) begin
          soft_reset[n] <= 1'b1;
          soft_reset_count[n] <= 4'd15;
        end else if (soft_reset[n]) begin
          if (soft_reset_count[n] == 4'd0) begin
            soft_reset[n] <= 1'b0;
          end else begin
            soft_reset_count[n] <= soft_reset_count[n] - 4'd1;
          end
        end
      end
    end
  end

  // metal revision
  logic [3:0] metal_revision;

  metal_option #(.VALUE(METAL_REVISION[0])) u_metal_0 (.value(metal_revision[0]));
  metal_option #(.VALUE(METAL_REVISION[1])) u_metal_1 (.value(metal_revision[1]));
  metal_option #(.VALUE(METAL_REVISION[2])) u_metal_2 (.value(metal_revision[2]));
  metal_option #(.VALUE(METAL_REVISION[3])) u_metal_3 (.value(metal_revision[3]));

  // read pipeline; between reads cfg_raddr rests on 0x80, where every channel
  // reads 0, so that the channels' read multiplexers stay still and their
  // read registers are clocked only for a read
  logic        read_clk;
  logic        read_address_stage;
  logic        read_data_stage;
  logic        read_global;
  logic [1:0]  read_channel;
  logic [7:0]  read_addr;
  logic [15:0] global_rdata;
  logic [15:0] read_drops;

  assign read_busy = readback_valid || read_address_stage || read_data_stage;

  clock_gate u_read_gate (
    .clk    (clk),
    .en     (!rst_n || do_read || read_address_stage || read_data_stage),
    .test_en(scan_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address_stage <= 1'b0;
      read_data_stage <= 1'b0;
      cfg_raddr <= ADDR_PARKED;
      read_global <= 1'b0;
      read_channel <= '0;
      read_addr <= '0;
      global_rdata <= '0;
    end else begin
      read_address_stage <= read_accept;
      read_data_stage <= read_address_stage;
      cfg_raddr <= read_accept ? op_addr : ADDR_PARKED;
      if (read_accept) begin
        read_global <= is_global;
        read_channel <= is_all ? 2'd0 : op_target[1:0];
        read_addr <= op_addr;
        case (op_addr)
          ADDR_ID:            global_rdata <= CHIP_ID;
          ADDR_READ_DROPS:    global_rdata <= read_drops;
          ADDR_LINK_DISCARDS: global_rdata <= link_discards;
          ADDR_MBIST_STATUS:  global_rdata <= mbist_status;
          ADDR_REVISION:      global_rdata <= {BASE_REVISION, 4'h0, metal_revision};
          default:            global_rdata <= 16'h0000;
        endcase
      end
    end
  end

  // read drops
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_drops <= '0;
    end else if (read_drop && (read_drops != 16'hFFFF)) begin
      read_drops <= read_drops + 16'd1;
    end
  end

  // holding register; an address from 0x80 up reads 0 on every target, and
  // global_rdata holds that 0 while the channels keep their last value
  logic [15:0] read_value;
  logic [2:0]  read_target_field;
  logic        readback_clk;

  assign read_value = (read_global || read_addr[7]) ? global_rdata : cfg_rdata[read_channel];
  assign read_target_field = read_global ? TARGET_GLOBAL : {1'b0, read_channel};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_valid <= 1'b0;
    end else if (read_data_stage) begin
      readback_valid <= 1'b1;
    end else if (readback_ready) begin
      readback_valid <= 1'b0;
    end
  end

  clock_gate u_readback_gate (
    .clk    (clk),
    .en     (!rst_n || read_data_stage),
    .test_en(scan_en),
    .gclk   (readback_clk)
  );

  always_ff @(posedge readback_clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_data <= '0;
    end else if (read_data_stage) begin
      readback_data <= {read_global ? 2'd0 : read_channel, 2'd1, read_target_field, 1'b0, read_addr, 32'h0, read_value};
    end
  end

endmodule
