module timebase (
  input  logic adc_clk,
  input  logic adc_rst_n,
  input  logic flash_gate,
  output logic adc_flash
);

  sync_2ff #(
    .WIDTH (1)
  ) u_flash_sync (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (flash_gate),
    .q     (adc_flash)
  );

endmodule
