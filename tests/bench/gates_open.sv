`timescale 1ns/1ps

package gates_open_list;

  // gates whose banks keep their own load condition, below u_core
  localparam int GATES = 36;

  localparam string PATHS [GATES] = '{
    "u_soft_reset_gate",
    "u_link_rx.u_decode_gate", "u_link_rx.u_emit_gate",
    "u_link_rx.u_op_fifo.u_write_gate", "u_link_rx.u_op_fifo.u_read_gate",
    "u_link_tx.u_control_gate", "u_link_tx.u_link_control_gate",
    "u_link_tx.u_fifo.u_write_gate", "u_link_tx.u_fifo.u_read_gate",
    "u_arbiter.u_record_gate",
    "u_config.u_strobe_gate", "u_config.u_write_gate", "u_config.u_commit_gate",
    "u_config.u_soft_reset_gate", "u_config.u_read_gate", "u_config.u_readback_gate",
    "u_ch0.u_records.u_record_gate", "u_ch1.u_records.u_record_gate",
    "u_ch2.u_records.u_record_gate", "u_ch3.u_records.u_record_gate",
    "u_ch0.u_config.u_narrow_gate", "u_ch0.u_config.u_status_gate", "u_ch0.u_config.u_read_gate",
    "u_ch1.u_config.u_narrow_gate", "u_ch1.u_config.u_status_gate", "u_ch1.u_config.u_read_gate",
    "u_ch2.u_config.u_narrow_gate", "u_ch2.u_config.u_status_gate", "u_ch2.u_config.u_read_gate",
    "u_ch3.u_config.u_narrow_gate", "u_ch3.u_config.u_status_gate", "u_ch3.u_config.u_read_gate",
    "u_ch0.u_restorer.u_acquire_gate", "u_ch1.u_restorer.u_acquire_gate",
    "u_ch2.u_restorer.u_acquire_gate", "u_ch3.u_restorer.u_acquire_gate"
  };

  int opened = 0;

endpackage

// Bound into every clock gate cell. Each instance finds its gate from its own
// path, which the RTL hierarchy and a flat netlist's cell names share. With
// +gates_open the listed gates are held open, so their banks are clocked in
// every cycle and the run passes only if each bank still loads on its own
// condition alone.
module gates_open;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  string path = $sformatf("%m");

  initial begin
    if ($test$plusargs("gates_open"))
      for (int i = 0; i < gates_open_list::GATES; i++)
        if (contains(path, {"u_core.", gates_open_list::PATHS[i], ".u_cell"})) begin
          force sg13g2_slgcp_1.GATE = 1'b1;
          gates_open_list::opened++;
          break;
        end
  end

endmodule

// bound into the bench, so that a run whose gates were not all found fails
module gates_open_check;

  initial begin
    #(1.0);
    if ($test$plusargs("gates_open") && gates_open_list::opened != gates_open_list::GATES)
      atrium_tb.fail($sformatf("%0d of the %0d listed clock gates held open", gates_open_list::opened,
                               gates_open_list::GATES));
  end

endmodule

bind sg13g2_slgcp_1 gates_open u_open ();
bind atrium_tb gates_open_check u_gates_open_check ();
