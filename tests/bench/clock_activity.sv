`timescale 1ns/1ps

// Bound into every clock gate cell, since atrium_tb itself may not reach into
// the design. Each instance finds its gate from its own path, which the RTL
// hierarchy and a flat netlist's cell names share. A gate of the MBIST collars
// or controller must keep its clock stopped from the release of rst_n until
// mbist_start rises. A gate of the SRAM buffers or the record FIFO may run in
// at most 0.55 of the core cycles of the workload's flash burst, above which
// a gate costs more than it saves. A gate in front of registers with a reset
// must pass a clock edge while rst_n is low, since from a start in which a
// reset synchronizer is low the reset acts only at an edge. Other gates are
// not checked.
package clock_activity_count;
  int idle_gates = 0;
  int duty_gates = 0;
  int reset_gates = 0;
endpackage

module clock_activity (
  input logic clk,
  input logic gclk
);

  localparam real MOST_OPEN = 0.55;

  // the chip reset leaves the core within three edges of the pin
  localparam int RELEASE_EDGES = 4;

  bit idle_gate = 1'b0;
  bit duty_gate = 1'b0;
  bit reset_gate = 1'b0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string path;
    bit mine;
    path = $sformatf("%m");
    mine = contains(path, "u_buffers.") || contains(path, "u_core.u_records.") || contains(path, "u_core.u_mbist.");
    idle_gate = mine && (contains(path, "u_bist_gate") || contains(path, "u_check_gate") || contains(path, "u_run_gate"));
    duty_gate = mine && !idle_gate;
    reset_gate = mine && (idle_gate || contains(path, "u_index_gate") || contains(path, "u_saturation_gate")
      || contains(path, "u_count_gate") || contains(path, "u_deconv_address_gate") || contains(path, "u_write_gate")
      || contains(path, "u_access_gate") || contains(path, "u_out_gate"));
    if (idle_gate)
      clock_activity_count::idle_gates++;
    if (duty_gate)
      clock_activity_count::duty_gates++;
    if (reset_gate)
      clock_activity_count::reset_gates++;
  end

  // during the reset, counting only edges from a known low, since a clock
  // unknown at the start acts as a reset edge in simulation but not in silicon
  int reset_edges = 0;
  logic last_gclk = 1'bx;

  always @(negedge atrium_tb.rst_n)
    reset_edges = 0;

  always @(gclk) begin
    if (last_gclk === 1'b0 && gclk === 1'b1 && !atrium_tb.rst_n)
      reset_edges++;
    last_gclk = gclk;
  end

  always @(posedge atrium_tb.rst_n) begin
    if (clock_activity_count::reset_gates == 0)
      atrium_tb.fail($sformatf("%m: no gate in front of reset registers found"));
    else if (reset_gate && reset_edges == 0)
      atrium_tb.fail($sformatf("%m: clock stopped through the whole reset"));
  end

  // without a test
  int released = 0;
  bit started = 1'b0;

  always @(posedge clk or negedge atrium_tb.rst_n) begin
    if (!atrium_tb.rst_n)
      released <= 0;
    else if (released < RELEASE_EDGES)
      released <= released + 1;
  end

  always @(posedge atrium_tb.mbist_start or negedge atrium_tb.rst_n) begin
    if (!atrium_tb.rst_n)
      started <= 1'b0;
    else
      started <= 1'b1;
  end

  always @(posedge gclk) begin
    if (idle_gate && released == RELEASE_EDGES && !started && !atrium_tb.scan_en)
      atrium_tb.fail($sformatf("%m: clock runs with no MBIST test started"));
  end

  // duty over the flash burst
  int cycles = 0;
  int edges = 0;

  always @(posedge clk) begin
    if (atrium_tb.burst_start >= 0.0 && atrium_tb.burst_end < 0.0)
      cycles++;
  end

  always @(posedge gclk) begin
    if (atrium_tb.burst_start >= 0.0 && atrium_tb.burst_end < 0.0)
      edges++;
  end

  initial begin
    wait (atrium_tb.burst_end >= 0.0);
    if (clock_activity_count::idle_gates == 0 || clock_activity_count::duty_gates == 0)
      atrium_tb.fail($sformatf("%m: no gate of the MBIST logic or of the buffers found"));
    else if (duty_gate && cycles == 0)
      atrium_tb.fail($sformatf("%m: no core cycle counted in the flash burst"));
    else if (duty_gate && real'(edges) > MOST_OPEN * real'(cycles))
      atrium_tb.fail($sformatf("%m: clock runs in %0d of %0d burst cycles", edges, cycles));
  end

endmodule

bind sg13g2_slgcp_1 clock_activity u_activity (.clk(CLK), .gclk(GCLK));
