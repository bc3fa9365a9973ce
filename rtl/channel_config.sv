module channel_config #(
  parameter int TEMPLATE_LENGTH = 32
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            channel_rst_n,
  input  logic                            channel_reset,

  // configuration bus
  input  logic                            cfg_wr,
  input  logic [7:0]                      cfg_addr,
  input  logic [15:0]                     cfg_wdata,
  input  logic                            cfg_commit,
  input  logic [15:0]                     cfg_tag,
  input  logic [7:0]                      cfg_raddr,
  output logic [15:0]                     cfg_rdata,

  // status sources
  input  logic                            engine_busy,
  input  logic                            overflow,
  input  logic [15:0]                     drop_count,
  input  logic [15:0]                     window,

  // shaper set, switched at the first sample of a window
  input  logic                            window_start,
  input  logic [15:0]                     writer_window,
  output logic [13:0]                     blr_threshold,
  output logic [3:0]                      blr_shift,
  output logic [15:0]                     s1_zero_c,
  output logic [4:0]                      s1_zero_k,
  output logic [15:0]                     s1_pole_c,
  output logic [4:0]                      s1_pole_k,
  output logic [15:0]                     s2_zero_c,
  output logic [4:0]                      s2_zero_k,
  output logic [15:0]                     s2_pole_c,
  output logic [4:0]                      s2_pole_k,

  // staged engine set, taken by the engine when it switches
  output logic [15:0]                     staged_threshold,
  output logic [3:0]                      staged_limit,
  output logic [5:0]                      staged_offset,
  output logic [3:0][15:0]                staged_gains,
  output logic [TEMPLATE_LENGTH-1:0][7:0] staged_template,
  output logic                            engine_pending,
  output logic [15:0]                     pending_tag,
  input  logic                            engine_switched
);

  localparam int T = TEMPLATE_LENGTH;

  // 16-bit staging registers, each behind its own clock gate
  localparam int WIDE = 10;
  localparam logic [WIDE-1:0][7:0] WIDE_ADDRESS = {
    8'h10, 8'h0F, 8'h0E, 8'h0D, 8'h0A, 8'h08, 8'h06, 8'h04, 8'h02, 8'h00
  };
  localparam logic [WIDE-1:0][15:0] WIDE_RESET = {
    16'h8000, 16'h8000, 16'h8000, 16'h8000, 16'h0200, 16'h0001, 16'h0001, 16'h0001, 16'h0001, 16'h0100
  };

  logic pending;
  logic shaper_pending;
  logic template_address;
  logic [7:0] template_index;
  logic staged_address;
  logic accept;
  logic refuse;

  assign pending = shaper_pending | engine_pending;
  assign template_index = cfg_addr - 8'h20;
  assign template_address = (cfg_addr >= 8'h20) && (template_index < 8'(T));
  assign staged_address = (cfg_addr <= 8'h10) || template_address;
  assign accept = cfg_wr && staged_address && !pending;
  assign refuse = (cfg_wr && staged_address && pending) || (cfg_commit && pending);

  // every gate is open while reset is low, so that a register still takes its
  // reset value when reset is already low as simulation starts
  logic [WIDE-1:0][15:0] wide;

  for (genvar n = 0; n < WIDE; n++) begin : g_wide
    logic        wide_clk;
    logic [15:0] value;

    clock_gate u_gate (
      .clk    (clk),
      .en     (!rst_n || (accept && (cfg_addr == WIDE_ADDRESS[n]))),
      .test_en(scan_en),
      .gclk   (wide_clk)
    );

    always_ff @(posedge wide_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= WIDE_RESET[n];
      end else begin
        value <= cfg_wdata;
      end
    end

    assign wide[n] = value;
  end

  logic [13:0] staged_blr_threshold;
  logic [15:0] staged_s1_zero_c;
  logic [15:0] staged_s1_pole_c;
  logic [15:0] staged_s2_zero_c;
  logic [15:0] staged_s2_pole_c;

  assign staged_blr_threshold = wide[0][13:0];
  assign staged_s1_zero_c = wide[1];
  assign staged_s1_pole_c = wide[2];
  assign staged_s2_zero_c = wide[3];
  assign staged_s2_pole_c = wide[4];
  assign staged_threshold = wide[5];
  assign staged_gains = wide[9:6];

  // narrow staging registers
  logic [3:0] staged_blr_shift;
  logic [4:0] staged_s1_zero_k;
  logic [4:0] staged_s1_pole_k;
  logic [4:0] staged_s2_zero_k;
  logic [4:0] staged_s2_pole_k;

  logic narrow_clk;

  clock_gate u_narrow_gate (
    .clk    (clk),
    .en     (!rst_n || accept),
    .test_en(scan_en),
    .gclk   (narrow_clk)
  );

  always_ff @(posedge narrow_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_blr_shift <= 4'd6;
      staged_s1_zero_k <= '0;
      staged_s1_pole_k <= '0;
      staged_s2_zero_k <= '0;
      staged_s2_pole_k <= '0;
      staged_limit <= 4'd4;
      staged_offset <= 6'd4;
    end else if (accept) begin
      case (cfg_addr)
        8'h01: staged_blr_shift <= cfg_wdata[3:0];
        8'h03: staged_s1_zero_k <= cfg_wdata[4:0];
        8'h05: staged_s1_pole_k <= cfg_wdata[4:0];
        8'h07: staged_s2_zero_k <= cfg_wdata[4:0];
        8'h09: staged_s2_pole_k <= cfg_wdata[4:0];
        8'h0B: staged_limit <= cfg_wdata[3:0];
        8'h0C: staged_offset <= cfg_wdata[5:0];
        default: ;
      endcase
    end
  end

  // template staging, a gate per sample
  for (genvar j = 0; j < T; j++) begin : g_template
    logic       template_clk;
    logic [7:0] value;

    clock_gate u_gate (
      .clk    (clk),
      .en     (!rst_n || (accept && template_address && (template_index == 8'(j)))),
      .test_en(scan_en),
      .gclk   (template_clk)
    );

    always_ff @(posedge template_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= cfg_wdata[7:0];
      end
    end

    assign staged_template[j] = value;
  end

  // commit; the shaper and the engine each clear their half of pending, so a
  // stale tag still switches the shaper when the engine happens to switch first
  logic [15:0] refused_writes;
  logic        shaper_switch;
  logic        shaper_complete;

  assign shaper_switch = window_start && shaper_pending && (signed'(16'(writer_window - pending_tag)) >= 16'sd0);

  // the pending halves sit on the chip reset and a channel reset clears them
  // in its first cycle, where a shaper half left behind by a switched engine
  // loads instead, so that the reset never leaves a new engine set half shaped
  assign shaper_complete = channel_reset && shaper_pending && (!engine_pending || engine_switched);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shaper_pending <= 1'b0;
      engine_pending <= 1'b0;
    end else if (channel_reset) begin
      shaper_pending <= 1'b0;
      engine_pending <= 1'b0;
    end else if (cfg_commit && !pending) begin
      shaper_pending <= 1'b1;
      engine_pending <= 1'b1;
    end else begin
      if (shaper_switch) begin
        shaper_pending <= 1'b0;
      end
      if (engine_switched) begin
        engine_pending <= 1'b0;
      end
    end
  end

  logic status_clk;

  clock_gate u_status_gate (
    .clk    (clk),
    .en     (!channel_rst_n || cfg_commit || refuse),
    .test_en(scan_en),
    .gclk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge channel_rst_n) begin
    if (!channel_rst_n) begin
      pending_tag <= '0;
      refused_writes <= '0;
    end else begin
      if (cfg_commit && !pending) begin
        pending_tag <= cfg_tag;
      end
      if (refuse && (refused_writes != 16'hFFFF)) begin
        refused_writes <= refused_writes + 16'd1;
      end
    end
  end

  // active shaper set
  logic shaper_clk;

  clock_gate u_shaper_gate (
    .clk    (clk),
    .en     (!rst_n || shaper_switch || shaper_complete),
    .test_en(scan_en),
    .gclk   (shaper_clk)
  );

  always_ff @(posedge shaper_clk or negedge rst_n) begin
    if (!rst_n) begin
      blr_threshold <= 14'h0100;
      blr_shift <= 4'd6;
      s1_zero_c <= 16'd1;
      s1_zero_k <= '0;
      s1_pole_c <= 16'd1;
      s1_pole_k <= '0;
      s2_zero_c <= 16'd1;
      s2_zero_k <= '0;
      s2_pole_c <= 16'd1;
      s2_pole_k <= '0;
    end else begin
      blr_threshold <= staged_blr_threshold;
      blr_shift <= staged_blr_shift;
      s1_zero_c <= staged_s1_zero_c;
      s1_zero_k <= staged_s1_zero_k;
      s1_pole_c <= staged_s1_pole_c;
      s1_pole_k <= staged_s1_pole_k;
      s2_zero_c <= staged_s2_zero_c;
      s2_zero_k <= staged_s2_zero_k;
      s2_pole_c <= staged_s2_pole_c;
      s2_pole_k <= staged_s2_pole_k;
    end
  end

  // readback
  logic [7:0]  read_index;
  logic [15:0] read_value;

  assign read_index = cfg_raddr - 8'h20;

  always_comb begin
    read_value = '0;
    case (cfg_raddr)
      8'h00: read_value = {2'b00, staged_blr_threshold};
      8'h01: read_value = {12'd0, staged_blr_shift};
      8'h02: read_value = staged_s1_zero_c;
      8'h03: read_value = {11'd0, staged_s1_zero_k};
      8'h04: read_value = staged_s1_pole_c;
      8'h05: read_value = {11'd0, staged_s1_pole_k};
      8'h06: read_value = staged_s2_zero_c;
      8'h07: read_value = {11'd0, staged_s2_zero_k};
      8'h08: read_value = staged_s2_pole_c;
      8'h09: read_value = {11'd0, staged_s2_pole_k};
      8'h0A: read_value = staged_threshold;
      8'h0B: read_value = {12'd0, staged_limit};
      8'h0C: read_value = {10'd0, staged_offset};
      8'h0D: read_value = staged_gains[0];
      8'h0E: read_value = staged_gains[1];
      8'h0F: read_value = staged_gains[2];
      8'h10: read_value = staged_gains[3];
      8'h60: read_value = {13'd0, overflow, engine_busy, pending};
      8'h61: read_value = drop_count;
      8'h62: read_value = refused_writes;
      8'h63: read_value = window;
      8'h64: read_value = pending_tag;
      default: begin
        for (int j = 0; j < T; j++) begin
          if (read_index == 8'(j)) begin
            read_value = {8'd0, staged_template[j]};
          end
        end
      end
    endcase
  end

  // the read address leaves 0x00 to 0x7F only for a read, and rests at 0x80 otherwise
  logic read_clk;

  clock_gate u_read_gate (
    .clk    (clk),
    .en     (!rst_n || !cfg_raddr[7]),
    .test_en(scan_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (!cfg_raddr[7]) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
