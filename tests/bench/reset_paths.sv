`timescale 1ns/1ps

// Checks behind two false paths of the reset constraints. A synchronizer
// stage never falls at a clock edge, so its output falls only through the
// clear arc. At every core edge that follows a cycle with the channel soft
// reset asserted outside test mode, the registers that the soft reset clears
// are held in reset, so nothing reaches them through the clear arcs in time
// to be captured.
module reset_stage_check;

  always @(posedge reset_sync.clk) begin
    if (reset_sync.rst_n && reset_sync.stages[1] && !reset_sync.stages[0]) begin
      $error("reset stage %m: stage 1 would fall at a clock edge");
    end
  end

endmodule

module soft_reset_check;

  int unsigned edges_in_reset = 0;

  always @(posedge channel.clk) begin
    if (channel.soft_reset && !channel.test_mode) begin
      edges_in_reset++;
      if (channel.channel_rst_n) begin
        $error("soft reset %m: a core edge in the soft reset finds the channel out of reset");
      end
    end
  end

  final begin
    if (edges_in_reset == 0) begin
      $error("soft reset %m: the run never asserted this channel's soft reset");
    end
  end

endmodule

bind reset_sync reset_stage_check u_reset_stage_check ();
bind channel soft_reset_check u_soft_reset_check ();
