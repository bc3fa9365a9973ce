module record_count #(
  parameter int WAIT_LIMIT = 54,
  parameter int TEMPLATE_LENGTH = 16
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   config_rst_n,
  input  logic [63:0]                            a_rdata,
  input  logic [63:0]                            b_rdata,
  input  logic [20:0]                            words_written,
  input  logic [15:0]                            writer_window,
  input  logic [15:0]                            saturated_windows,
  input  logic [15:0]                            staged_threshold,
  input  logic [3:0]                             staged_limit,
  input  logic [5:0]                             staged_offset,
  input  logic [3:0][15:0]                       staged_gains,
  input  logic [TEMPLATE_LENGTH-1:0][7:0]        staged_template,
  input  logic                                   pending,
  input  logic [15:0]                            pending_tag,
  input  logic                                   credit_clear,
  input  logic                                   credit_return,
  input  logic [23:0]                            flash_last,
  input  logic [23:0]                            flash_previous,
  input  logic                                   rec_ready
);

  // engine and builder on one channel reset, wired as in the channel
  logic               found;
  logic [16:0]        found_window;
  logic [7:0]         found_index;
  logic signed [15:0] found_amplitude;
  logic signed [7:0]  found_fine_time;
  logic signed [2:0]  found_phase;
  logic [2:0]         found_pass;
  logic [3:0]         found_flags;
  logic               rec_valid;
  logic [63:0]        rec_data;

  subtraction_engine #(
    .TEMPLATE_LENGTH(TEMPLATE_LENGTH)
  ) u_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .config_rst_n     (config_rst_n),
    .scan_en          (1'b0),
    .a_read           (),
    .a_addr           (),
    .a_rdata          (a_rdata),
    .b_read           (),
    .b_write          (),
    .b_addr           (),
    .b_wdata          (),
    .b_rdata          (b_rdata),
    .words_written    (words_written),
    .writer_window    (writer_window),
    .saturated_windows(saturated_windows),
    .staged_threshold (staged_threshold),
    .staged_limit     (staged_limit),
    .staged_offset    (staged_offset),
    .staged_gains     (staged_gains),
    .staged_template  (staged_template),
    .pending          (pending),
    .pending_tag      (pending_tag),
    .switched         (),
    .credit_clear     (credit_clear),
    .credit_return    (credit_return),
    .record_taken     (rec_valid && rec_ready),
    .record_valid     (found),
    .record_window    (found_window),
    .record_index     (found_index),
    .record_amplitude (found_amplitude),
    .record_fine_time (found_fine_time),
    .record_phase     (found_phase),
    .record_pass      (found_pass),
    .record_flags     (found_flags),
    .busy             (),
    .window           (),
    .drop_count       ()
  );

  record_builder u_records (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .found         (found),
    .found_window  (found_window),
    .found_index   (found_index),
    .amplitude     (found_amplitude),
    .fine_time     (found_fine_time),
    .phase         (found_phase),
    .pass_number   (found_pass),
    .flags         (found_flags),
    .flash_last    (flash_last),
    .flash_previous(flash_previous),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready)
  );

  // cycles the offered record has waited, from 0 again for a new record
  logic [7:0] waited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waited <= '0;
    end else if (found || !rec_valid || rec_ready) begin
      waited <= '0;
    end else begin
      waited <= waited + 8'd1;
    end
  end

  // the run starts in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // environment
  always_comb begin
    if (!started) begin
      assume (!rst_n && !config_rst_n);
    end
    if (rec_valid && (waited >= 8'(WAIT_LIMIT))) begin
      assume (rec_ready);
    end
  end

  // found records not yet taken
  always_comb begin
    count_held : assert (u_engine.in_engine <= 2'd1);
  end

endmodule
