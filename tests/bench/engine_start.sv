`timescale 1ns/1ps

// The bench holds rst_n low from time zero, so an asynchronous reset acts
// only at the first clock edge that reaches its register. This module puts
// values other than the reset values into gated banks of every engine at
// time zero and leaves them there; a gate that stays shut during reset keeps
// them, and the run fails.
module engine_start;

  initial begin
    // SWEEP, as the enum's type is not visible from here
    force subtraction_engine.mode = subtraction_engine.mode.last();
    force subtraction_engine.deciding = 1'b0;
    force subtraction_engine.next_window = 17'h0A5A5;
    force subtraction_engine.left = 16'sh3C3C;
    force subtraction_engine.in_record_path = 8'd200;
    force subtraction_engine.threshold = 16'sh7FFF;
    force subtraction_engine.u_lane_low.product = 26'sh0155555;
    force subtraction_engine.u_lane_high.product = 26'sh0155555;
    #1;
    release subtraction_engine.mode;
    release subtraction_engine.deciding;
    release subtraction_engine.next_window;
    release subtraction_engine.left;
    release subtraction_engine.in_record_path;
    release subtraction_engine.threshold;
    release subtraction_engine.u_lane_low.product;
    release subtraction_engine.u_lane_high.product;
  end

endmodule

bind subtraction_engine engine_start u_engine_start ();
