// the bus inputs reach their pads bit by bit through inout pins, which lint reads as unused
/* verilator lint_off UNUSEDSIGNAL */
module atrium (
  input  wire         core_clk,
  input  wire         adc_clk,
  input  wire         link_clk,
  input  wire         rst_n,
  input  wire         flash_gate,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         mbist_start,
  output wire         mbist_done,
  output wire         mbist_fail,
  input  wire  [6:0]  adc0_data,
  input  wire  [6:0]  adc1_data,
  input  wire  [6:0]  adc2_data,
  input  wire  [6:0]  adc3_data,
  input  wire         link_in_valid,
  input  wire  [7:0]  link_in_data,
  output wire  [15:0] link_out_data,
  output wire         link_out_valid,
  input  wire         link_out_ready
);
  /* verilator lint_on UNUSEDSIGNAL */

  // pads leave their supply pins to the ring abutment, which the floorplan connects, and the
  // kit models declare every pad pin inout, so the lint checks for both are off around them
  /* verilator lint_off PINMISSING */
  /* verilator lint_off ASSIGNIN */

  logic        core_clk_pad;
  logic        adc_clk_pad;
  logic        link_clk_pad;
  logic        rst_n_pad;
  logic        flash_gate_pad;
  logic        test_mode_pad;
  logic        scan_en_pad;
  logic        mbist_start_pad;
  logic        mbist_done_core;
  logic        mbist_fail_core;
  logic [6:0]  adc0_data_pad;
  logic [6:0]  adc1_data_pad;
  logic [6:0]  adc2_data_pad;
  logic [6:0]  adc3_data_pad;
  logic        link_in_valid_pad;
  logic [7:0]  link_in_data_pad;
  logic [15:0] link_out_data_core;
  logic [15:0] link_out_data_mux;
  logic        link_out_valid_core;
  logic        link_out_ready_pad;
  logic [7:0]  scan_out;

  // control and clock pads
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_pad));
  sg13g2_IOPadIn u_pad_adc_clk (.pad(adc_clk), .p2c(adc_clk_pad));
  sg13g2_IOPadIn u_pad_link_clk (.pad(link_clk), .p2c(link_clk_pad));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_pad));
  sg13g2_IOPadIn u_pad_flash_gate (.pad(flash_gate), .p2c(flash_gate_pad));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_pad));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_pad));
  sg13g2_IOPadIn u_pad_mbist_start (.pad(mbist_start), .p2c(mbist_start_pad));
  sg13g2_IOPadOut16mA u_pad_mbist_done (.pad(mbist_done), .c2p(mbist_done_core));
  sg13g2_IOPadOut16mA u_pad_mbist_fail (.pad(mbist_fail), .c2p(mbist_fail_core));

  // adc pads
  sg13g2_IOPadIn u_pad_adc0_data_0 (.pad(adc0_data[0]), .p2c(adc0_data_pad[0]));
  sg13g2_IOPadIn u_pad_adc0_data_1 (.pad(adc0_data[1]), .p2c(adc0_data_pad[1]));
  sg13g2_IOPadIn u_pad_adc0_data_2 (.pad(adc0_data[2]), .p2c(adc0_data_pad[2]));
  sg13g2_IOPadIn u_pad_adc0_data_3 (.pad(adc0_data[3]), .p2c(adc0_data_pad[3]));
  sg13g2_IOPadIn u_pad_adc0_data_4 (.pad(adc0_data[4]), .p2c(adc0_data_pad[4]));
  sg13g2_IOPadIn u_pad_adc0_data_5 (.pad(adc0_data[5]), .p2c(adc0_data_pad[5]));
  sg13g2_IOPadIn u_pad_adc0_data_6 (.pad(adc0_data[6]), .p2c(adc0_data_pad[6]));
  sg13g2_IOPadIn u_pad_adc1_data_0 (.pad(adc1_data[0]), .p2c(adc1_data_pad[0]));
  sg13g2_IOPadIn u_pad_adc1_data_1 (.pad(adc1_data[1]), .p2c(adc1_data_pad[1]));
  sg13g2_IOPadIn u_pad_adc1_data_2 (.pad(adc1_data[2]), .p2c(adc1_data_pad[2]));
  sg13g2_IOPadIn u_pad_adc1_data_3 (.pad(adc1_data[3]), .p2c(adc1_data_pad[3]));
  sg13g2_IOPadIn u_pad_adc1_data_4 (.pad(adc1_data[4]), .p2c(adc1_data_pad[4]));
  sg13g2_IOPadIn u_pad_adc1_data_5 (.pad(adc1_data[5]), .p2c(adc1_data_pad[5]));
  sg13g2_IOPadIn u_pad_adc1_data_6 (.pad(adc1_data[6]), .p2c(adc1_data_pad[6]));
  sg13g2_IOPadIn u_pad_adc2_data_0 (.pad(adc2_data[0]), .p2c(adc2_data_pad[0]));
  sg13g2_IOPadIn u_pad_adc2_data_1 (.pad(adc2_data[1]), .p2c(adc2_data_pad[1]));
  sg13g2_IOPadIn u_pad_adc2_data_2 (.pad(adc2_data[2]), .p2c(adc2_data_pad[2]));
  sg13g2_IOPadIn u_pad_adc2_data_3 (.pad(adc2_data[3]), .p2c(adc2_data_pad[3]));
  sg13g2_IOPadIn u_pad_adc2_data_4 (.pad(adc2_data[4]), .p2c(adc2_data_pad[4]));
  sg13g2_IOPadIn u_pad_adc2_data_5 (.pad(adc2_data[5]), .p2c(adc2_data_pad[5]));
  sg13g2_IOPadIn u_pad_adc2_data_6 (.pad(adc2_data[6]), .p2c(adc2_data_pad[6]));
  sg13g2_IOPadIn u_pad_adc3_data_0 (.pad(adc3_data[0]), .p2c(adc3_data_pad[0]));
  sg13g2_IOPadIn u_pad_adc3_data_1 (.pad(adc3_data[1]), .p2c(adc3_data_pad[1]));
  sg13g2_IOPadIn u_pad_adc3_data_2 (.pad(adc3_data[2]), .p2c(adc3_data_pad[2]));
  sg13g2_IOPadIn u_pad_adc3_data_3 (.pad(adc3_data[3]), .p2c(adc3_data_pad[3]));
  sg13g2_IOPadIn u_pad_adc3_data_4 (.pad(adc3_data[4]), .p2c(adc3_data_pad[4]));
  sg13g2_IOPadIn u_pad_adc3_data_5 (.pad(adc3_data[5]), .p2c(adc3_data_pad[5]));
  sg13g2_IOPadIn u_pad_adc3_data_6 (.pad(adc3_data[6]), .p2c(adc3_data_pad[6]));

  // link input pads
  sg13g2_IOPadIn u_pad_link_in_valid (.pad(link_in_valid), .p2c(link_in_valid_pad));
  sg13g2_IOPadIn u_pad_link_in_data_0 (.pad(link_in_data[0]), .p2c(link_in_data_pad[0]));
  sg13g2_IOPadIn u_pad_link_in_data_1 (.pad(link_in_data[1]), .p2c(link_in_data_pad[1]));
  sg13g2_IOPadIn u_pad_link_in_data_2 (.pad(link_in_data[2]), .p2c(link_in_data_pad[2]));
  sg13g2_IOPadIn u_pad_link_in_data_3 (.pad(link_in_data[3]), .p2c(link_in_data_pad[3]));
  sg13g2_IOPadIn u_pad_link_in_data_4 (.pad(link_in_data[4]), .p2c(link_in_data_pad[4]));
  sg13g2_IOPadIn u_pad_link_in_data_5 (.pad(link_in_data[5]), .p2c(link_in_data_pad[5]));
  sg13g2_IOPadIn u_pad_link_in_data_6 (.pad(link_in_data[6]), .p2c(link_in_data_pad[6]));
  sg13g2_IOPadIn u_pad_link_in_data_7 (.pad(link_in_data[7]), .p2c(link_in_data_pad[7]));

  // link output pads
  sg13g2_IOPadOut16mA u_pad_link_out_data_0 (.pad(link_out_data[0]), .c2p(link_out_data_mux[0]));
  sg13g2_IOPadOut16mA u_pad_link_out_data_1 (.pad(link_out_data[1]), .c2p(link_out_data_mux[1]));
  sg13g2_IOPadOut16mA u_pad_link_out_data_2 (.pad(link_out_data[2]), .c2p(link_out_data_mux[2]));
  sg13g2_IOPadOut16mA u_pad_link_out_data_3 (.pad(link_out_data[3]), .c2p(link_out_data_mux[3]));
  sg13g2_IOPadOut16mA u_pad_link_out_data_4 (.pad(link_out_data[4]), .c2p(link_out_data_mux[4]));
  sg13g2_IOPadOut16mA u_pad_link_out_data_5 (.pad(link_out_data[5]), .c2p(link_out_data_mux[5]));
  sg13g2_IOPadOut16mA u_pad_link_out_data_6 (.pad(link_out_data[6]), .c2p(link_out_data_mux[6]));
  sg13g2_IOPadOut16mA u_pad_link_out_data_7 (.pad(link_out_data[7]), .c2p(link_out_data_mux[7]));
  sg13g2_IOPadOut16mA u_pad_link_out_data_8 (.pad(link_out_data[8]), .c2p(link_out_data_mux[8]));
  sg13g2_IOPadOut16mA u_pad_link_out_data_9 (.pad(link_out_data[9]), .c2p(link_out_data_mux[9]));
  sg13g2_IOPadOut16mA u_pad_link_out_data_10 (.pad(link_out_data[10]), .c2p(link_out_data_mux[10]));
  sg13g2_IOPadOut16mA u_pad_link_out_data_11 (.pad(link_out_data[11]), .c2p(link_out_data_mux[11]));
  sg13g2_IOPadOut16mA u_pad_link_out_data_12 (.pad(link_out_data[12]), .c2p(link_out_data_mux[12]));
  sg13g2_IOPadOut16mA u_pad_link_out_data_13 (.pad(link_out_data[13]), .c2p(link_out_data_mux[13]));
  sg13g2_IOPadOut16mA u_pad_link_out_data_14 (.pad(link_out_data[14]), .c2p(link_out_data_mux[14]));
  sg13g2_IOPadOut16mA u_pad_link_out_data_15 (.pad(link_out_data[15]), .c2p(link_out_data_mux[15]));
  sg13g2_IOPadOut16mA u_pad_link_out_valid (.pad(link_out_valid), .c2p(link_out_valid_core));
  sg13g2_IOPadIn u_pad_link_out_ready (.pad(link_out_ready), .p2c(link_out_ready_pad));

  // supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();

  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINMISSING */

  // scan chains 0 to 7 leave on the low link bits in test mode
  assign link_out_data_mux[15:8] = link_out_data_core[15:8];
  assign link_out_data_mux[7:0] = test_mode_pad ? scan_out : link_out_data_core[7:0];

  atrium_core u_core (
    .core_clk(core_clk_pad),
    .adc_clk(adc_clk_pad),
    .link_clk(link_clk_pad),
    .rst_n(rst_n_pad),
    .flash_gate(flash_gate_pad),
    .test_mode(test_mode_pad),
    .scan_en(scan_en_pad),
    .mbist_start(mbist_start_pad),
    .mbist_done(mbist_done_core),
    .mbist_fail(mbist_fail_core),
    .adc0_data(adc0_data_pad),
    .adc1_data(adc1_data_pad),
    .adc2_data(adc2_data_pad),
    .adc3_data(adc3_data_pad),
    .link_in_valid(link_in_valid_pad),
    .link_in_data(link_in_data_pad),
    .link_out_data(link_out_data_core),
    .link_out_valid(link_out_valid_core),
    .link_out_ready(link_out_ready_pad),
    .scan_in(link_in_data_pad),
    .scan_out(scan_out)
  );

endmodule
