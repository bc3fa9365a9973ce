module adc_capture (
  input  logic        adc_clk,
  input  logic        rst_n,
  input  logic [6:0]  pins,
  input  logic        flash,
  output logic        sample_valid,
  output logic [14:0] sample
);

  // pad capture
  logic [6:0] high_fall;
  logic [6:0] low_rise;
  logic [6:0] high_rise;
  logic       flash_rise;

  always_ff @(negedge adc_clk) begin
    high_fall <= pins;
  end

  // the flash level has already spent two cycles in the timebase
  // synchronizer, and this register adds the third that puts it on sample k-2
  always_ff @(posedge adc_clk) begin
    low_rise <= pins;
    high_rise <= high_fall;
    flash_rise <= flash;
  end

  // the first valid sample waits until the flash synchronizer has been
  // clocked out of reset, so no sample carries its reset value
  logic [2:0] started;

  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= '0;
    end else begin
      started <= {started[1:0], 1'b1};
    end
  end

  assign sample_valid = started[2];

  assign sample = {flash_rise, high_rise, low_rise};

endmodule
