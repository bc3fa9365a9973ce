module record_builder #(
  parameter int CHANNEL = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               found,
  input  logic [16:0]        found_window,
  input  logic [7:0]         found_index,
  input  logic signed [15:0] amplitude,
  input  logic signed [7:0]  fine_time,
  input  logic signed [2:0]  phase,
  input  logic [2:0]         pass_number,
  input  logic [3:0]         flags,
  input  logic [23:0]        flash_last,
  input  logic [23:0]        flash_previous,
  output logic               rec_valid,
  output logic [63:0]        rec_data,
  input  logic               rec_ready
);

  // timestamp from the later flash rise unless the peak lies before it
  logic [23:0] sample_index;
  logic [23:0] since_last;
  logic [23:0] since_previous;
  logic [23:0] timestamp;
  logic [2:0]  phase_code;

  assign sample_index = {found_window, 7'd0} + {16'd0, found_index};
  assign since_last = sample_index - flash_last;
  assign since_previous = sample_index - flash_previous;
  assign timestamp = since_last[23] ? since_previous : since_last;
  assign phase_code = 3'(phase + 3'sd2);

  // one record register: peaks come at least a pass apart, and the record
  // fifo always has room for this channel's credits, so the arbiter takes
  // each record well before the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (found) begin
      rec_valid <= 1'b1;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  logic record_clk;

  clock_gate u_record_gate (
    .clk    (clk),
    .en     (!rst_n || found),
    .test_en(scan_en),
    .gclk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
    end else if (found) begin
      rec_data <= {2'(CHANNEL), 2'b00, timestamp, amplitude, fine_time, flags, pass_number, phase_code, 2'b00};
    end
  end

  record_not_lost : assert property (@(posedge clk) found |-> (!rec_valid || rec_ready));

endmodule
