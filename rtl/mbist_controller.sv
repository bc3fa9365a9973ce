module mbist_controller (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,

  // broadcast bus to the collars
  output logic       bist_en,
  output logic       bist_op_valid,
  output logic       bist_op_write,
  output logic       bist_op_read,
  output logic [8:0] bist_addr,
  output logic       bist_data_one,
  output logic       bist_checker,
  output logic       bist_clear,
  input  logic [8:0] fail_bits,

  // results
  output logic       done,
  output logic       fail,
  output logic [15:0] status,

  // datapath control
  output logic       hold,
  output logic       flush
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE,
    RESTART
  } state_t;

  // march c- elements; elements 3 and 4 run downward
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t     state;
  logic       start_sync;
  logic       start_previous;
  logic       start_rise;
  logic [4:0] wait_count;
  logic       background;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] addr;
  logic       descending;
  logic       single_op;
  logic       last_addr;
  logic       element_end;
  logic [8:0] fail_latched;

  // the synchronizer and the edge detector reset high, so a pin already high at reset is no edge
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start),
    .q     (start_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
    end else begin
      start_previous <= start_sync;
    end
  end

  assign start_rise = start_sync && !start_previous;

  // a rise after done, while the held resets finish, waits for IDLE
  logic start_held;
  logic start_request;

  assign start_request = start_rise || start_held;

  // controller clock, stopped in IDLE until a start
  logic run_clk;

  clock_gate u_run_gate (
    .clk    (clk),
    .en     (!rst_n || start_request || (state != IDLE)),
    .test_en(scan_en),
    .gclk   (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_held <= 1'b0;
    end else begin
      start_held <= start_request && done && (state != IDLE);
    end
  end

  // address order and op count of the current element
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign single_op = (element == 3'd0) || (element == LAST_ELEMENT);
  assign last_addr = descending ? (addr == 9'd0) : (addr == 9'd511);
  assign element_end = last_addr && (single_op || second_op);

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      background <= 1'b0;
      element <= '0;
      second_op <= 1'b0;
      addr <= '0;
      hold <= 1'b0;
      flush <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_latched <= '0;
      bist_en <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      flush <= 1'b0;
      bist_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start_request) begin
            state <= ENTER;
            wait_count <= '0;
            hold <= 1'b1;
            done <= 1'b0;
            fail <= 1'b0;
            fail_latched <= '0;
            bist_clear <= 1'b1;
          end
        end
        ENTER: begin
          // let functional sram traffic finish before the collars switch over
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'd7) begin
            bist_en <= 1'b1;
          end
          if (wait_count == 5'd15) begin
            state <= MARCH;
            background <= 1'b0;
            element <= '0;
            second_op <= 1'b0;
            addr <= '0;
          end
        end
        MARCH: begin
          if (single_op || second_op) begin
            addr <= descending ? addr - 9'd1 : addr + 9'd1;
          end
          second_op <= !single_op && !second_op;
          if (element_end) begin
            second_op <= 1'b0;
            if (element == LAST_ELEMENT) begin
              element <= '0;
              addr <= '0;
              if (background) begin
                state <= DRAIN;
                wait_count <= '0;
              end else begin
                background <= 1'b1;
              end
            end else begin
              element <= element + 3'd1;
              addr <= (element == 3'd2) || (element == 3'd3) ? 9'd511 : 9'd0;
            end
          end
        end
        DRAIN: begin
          // the last compares leave the collar pipelines
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'd11) begin
            fail_latched <= fail_bits;
            bist_en <= 1'b0;
          end
          if (wait_count == 5'd15) begin
            state <= LEAVE;
            wait_count <= '0;
            done <= 1'b1;
            fail <= |fail_latched;
          end
        end
        LEAVE: begin
          // the held soft resets go on for 16 more cycles, then the record path restarts empty
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'd15) begin
            state <= RESTART;
            flush <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          hold <= 1'b0;
        end
      endcase
    end
  end

  // bus registers
  logic read_op;
  logic expect_one;

  assign read_op = (element != 3'd0) && !second_op;
  always_comb begin
    case (element)
      3'd1:    expect_one = read_op ? 1'b0 : 1'b1;
      3'd2:    expect_one = read_op ? 1'b1 : 1'b0;
      3'd3:    expect_one = read_op ? 1'b0 : 1'b1;
      3'd4:    expect_one = read_op ? 1'b1 : 1'b0;
      default: expect_one = 1'b0;
    endcase
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_op_valid <= 1'b0;
      bist_op_write <= 1'b0;
      bist_op_read <= 1'b0;
      bist_addr <= '0;
      bist_data_one <= 1'b0;
      bist_checker <= 1'b0;
    end else begin
      bist_op_valid <= (state == MARCH);
      bist_op_write <= (state == MARCH) && !read_op;
      bist_op_read <= (state == MARCH) && read_op;
      bist_addr <= addr;
      bist_data_one <= expect_one;
      bist_checker <= background;
    end
  end

  assign status = {fail, done, 5'b00000, fail_latched};

endmodule
