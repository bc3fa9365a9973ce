`timescale 1ns/1ps

// atrium_tb may not reach into the design, so the SRAM faults are forced from
// this wrapper around it. A flat netlist names each macro by its RTL path in one
// escaped identifier: define NETLIST there.
`ifdef NETLIST
`define CH0_A bench.dut.\u_core.u_ch0.u_buffers.u_deconv.u_mem .i_SRAM_1P_behavioral_bm_bist
`define CH0_B bench.dut.\u_core.u_ch0.u_buffers.u_residual.u_mem .i_SRAM_1P_behavioral_bm_bist
`define CH1_A bench.dut.\u_core.u_ch1.u_buffers.u_deconv.u_mem .i_SRAM_1P_behavioral_bm_bist
`define CH1_B bench.dut.\u_core.u_ch1.u_buffers.u_residual.u_mem .i_SRAM_1P_behavioral_bm_bist
`define CH2_A bench.dut.\u_core.u_ch2.u_buffers.u_deconv.u_mem .i_SRAM_1P_behavioral_bm_bist
`define CH2_B bench.dut.\u_core.u_ch2.u_buffers.u_residual.u_mem .i_SRAM_1P_behavioral_bm_bist
`define CH3_A bench.dut.\u_core.u_ch3.u_buffers.u_deconv.u_mem .i_SRAM_1P_behavioral_bm_bist
`define CH3_B bench.dut.\u_core.u_ch3.u_buffers.u_residual.u_mem .i_SRAM_1P_behavioral_bm_bist
`define RECORDS bench.dut.\u_core.u_records.u_fifo_ram.u_mem .i_SRAM_1P_behavioral_bm_bist
`else
`define CH0_A bench.dut.u_core.u_ch0.u_buffers.u_deconv.u_mem.i_SRAM_1P_behavioral_bm_bist
`define CH0_B bench.dut.u_core.u_ch0.u_buffers.u_residual.u_mem.i_SRAM_1P_behavioral_bm_bist
`define CH1_A bench.dut.u_core.u_ch1.u_buffers.u_deconv.u_mem.i_SRAM_1P_behavioral_bm_bist
`define CH1_B bench.dut.u_core.u_ch1.u_buffers.u_residual.u_mem.i_SRAM_1P_behavioral_bm_bist
`define CH2_A bench.dut.u_core.u_ch2.u_buffers.u_deconv.u_mem.i_SRAM_1P_behavioral_bm_bist
`define CH2_B bench.dut.u_core.u_ch2.u_buffers.u_residual.u_mem.i_SRAM_1P_behavioral_bm_bist
`define CH3_A bench.dut.u_core.u_ch3.u_buffers.u_deconv.u_mem.i_SRAM_1P_behavioral_bm_bist
`define CH3_B bench.dut.u_core.u_ch3.u_buffers.u_residual.u_mem.i_SRAM_1P_behavioral_bm_bist
`define RECORDS bench.dut.u_core.u_records.u_fifo_ram.u_mem.i_SRAM_1P_behavioral_bm_bist
`endif

// one read data bit of the model held at the stuck value, a different bit in
// each SRAM
`define STUCK(sram, bit, on) \
  if (!(on)) release sram.dr_r[bit]; \
  else if (bench.fault_stuck) force sram.dr_r[bit] = 1'b1; \
  else force sram.dr_r[bit] = 1'b0;

module mbist_fault_tb;

  atrium_tb bench ();

  initial bench.fault_injector = 1'b1;

  always @(bench.fault_mask or bench.fault_stuck) begin
    `STUCK(`CH0_A, 3, bench.fault_mask[0])
    `STUCK(`CH0_B, 10, bench.fault_mask[1])
    `STUCK(`CH1_A, 17, bench.fault_mask[2])
    `STUCK(`CH1_B, 24, bench.fault_mask[3])
    `STUCK(`CH2_A, 31, bench.fault_mask[4])
    `STUCK(`CH2_B, 38, bench.fault_mask[5])
    `STUCK(`CH3_A, 45, bench.fault_mask[6])
    `STUCK(`CH3_B, 52, bench.fault_mask[7])
    `STUCK(`RECORDS, 59, bench.fault_mask[8])
  end

endmodule
