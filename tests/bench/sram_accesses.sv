`timescale 1ns/1ps

// Bound into every SRAM wrapper, since atrium_tb itself may not reach into
// the design. Counts the cycles of the workload's flash burst in which the
// macro is enabled for a functional access (A_MEN with A_WEN or A_REN), by
// kind, and prints them when the burst ends.
module sram_accesses (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_men
);

  int cycles = 0;
  int enabled = 0;
  int reads = 0;
  int writes = 0;
  int bist = 0;

  always @(posedge clk) begin
    if (atrium_tb.burst_start >= 0.0 && atrium_tb.burst_end < 0.0) begin
      cycles++;
      if (men)
        enabled++;
      if (men && wen)
        writes++;
      else if (men && ren)
        reads++;
      if (bist_men)
        bist++;
    end
  end

  initial begin
    wait (atrium_tb.burst_end >= 0.0);
    $display("sram accesses %m: %0d reads, %0d writes, %0d of %0d cycles enabled, %0d bist", reads, writes,
             enabled, cycles, bist);
  end

endmodule

bind sram_512x64 sram_accesses u_accesses (.clk(clk), .men(men), .wen(wen), .ren(ren), .bist_men(bist_men));
