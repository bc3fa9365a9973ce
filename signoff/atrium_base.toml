include = ["signoff/atrium.limits.toml", "signoff/sources.toml"]
design = "design.json"

# a flat chip of 81,000 cells and 165,000 fill cells: every tool gets twice its time
patience = 2

[files]
synth = "build/synth/atrium.v"
def = "build/layout/atrium.def"
gds = "build/layout/atrium.gds"

# kit views with the pads and bond pads added
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# corners of the kit, with the pad views
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the SRAM fault run: a bound model holds one read-data bit stuck, which
# design.json's bench may not do since it reaches into the design
[[extra_bench]]
top = "atrium_tb"
files = ["tb/atrium_tb.sv", "tb/sram_fault.sv"]
plusargs = ["+test=mbist_fault"]

# the record and configuration paths with their clock gates held open by a
# bound module: every gated bank there must still load on its own condition
[[extra_bench]]
top = "atrium_tb"
files = ["tb/atrium_tb.sv", "tests/bench/gates_open.sv"]
plusargs = ["+test=random +gates_open", "+test=config +gates_open", "+test=readback +gates_open", "+test=linkreset +gates_open", "+test=resets +gates_open", "+test=mbist +gates_open"]

# the engines' gated banks start away from their reset values while rst_n is
# low from time zero, so a gate that stays shut in reset fails the run
[[extra_bench]]
top = "atrium_tb"
files = ["tb/atrium_tb.sv", "tests/bench/engine_start.sv"]
plusargs = ["+test=readback"]

# clock gate activity in the workload: the MBIST logic keeps its clocks
# stopped with no test, and the other gates of the SRAM buffers and the
# record FIFO run in at most 0.55 of the flash burst's core cycles
[[extra_bench]]
top = "atrium_tb"
files = ["tb/atrium_tb.sv", "tests/bench/clock_activity.sv"]
plusargs = ["+test=workload"]

# one case for each repair of the channel datapath and the engine in
# revision C; the design's bench holds at most twelve runs
[[extra_bench]]
top = "atrium_tb"
files = ["tb/atrium_tb.sv"]
plusargs = ["+test=blr_start", "+test=blr_dip", "+test=blr_window", "+test=blr_level", "+test=blr_tail", "+test=blr_tailstart", "+test=blr_clip", "+test=blr_settle", "+test=blr_pileup", "+test=blr_hold", "+test=blr_train", "+test=blr_shift", "+test=section_zero", "+test=edge_limit", "+test=drop_tail"]

# two false paths of the reset constraints inside core_clk: no reset
# synchronizer stage falls at a clock edge, and a channel is in reset at
# every core edge after a cycle with its soft reset asserted
[[extra_bench]]
top = "atrium_tb"
files = ["tb/atrium_tb.sv", "tests/bench/reset_paths.sv"]
plusargs = ["+test=resets", "+test=resetsweep", "+test=mbist"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# power at the workload's flash burst, fed at the core supply pads
# (signoff/sources.toml)
[power]
workload = "test=workload"
mode = "func"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"

# memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# board drivers, and the tester's load on the MBIST status pins, which the
# specification leaves open
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["mbist_done", "mbist_fail"]
load_ff = 10000.0

# tester timing in scan shift and capture, against the core_clk pin: inputs
# change 10 to 20 ns after the clock edge and outputs are strobed 20 ns before
# the next
[[timing.port]]
name = ["flash_gate", "mbist_start", "adc0_data", "adc1_data", "adc2_data", "adc3_data", "link_in_valid", "link_in_data", "link_out_ready"]
modes = ["shift", "capture"]
input_ns = [10.0, 20.0]

[[timing.port]]
name = ["mbist_done", "mbist_fail", "link_out_data", "link_out_valid"]
modes = ["shift", "capture"]
output_ns = [0.0, 20.0]

# flash_gate changes like an ADC high half, against the adc_clk pin, which
# is the default for a port with a pad (Atrium-PUD Integration, section
# Board timing at the pins)
[[timing.port]]
name = ["flash_gate"]
modes = ["func", "mbist"]
input_ns = [1.0, 4.5]

# output pads
[[timing.macro_pin]]
name = ["u_pad_link_out_data_*/pad", "u_pad_link_out_valid/pad", "u_pad_mbist_done/pad", "u_pad_mbist_fail/pad"]
reason = "the board load of 10 pF lies above the pad's Liberty limit of 2.1 pF, while its delay tables reach 15 pF"

# chip reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "chip reset pin, asserted at once and released by a reset_sync in each clock domain"

# asynchronous pins
[[crossing]]
scheme = "synchroniser"
from = ["flash_gate"]
reason = "beam flash gate pin, two flops into adc_clk in the timebase"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
reason = "MBIST start pin, two flops into core_clk ahead of the controller's edge detector"

# sample fifos, adc_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ch*.u_fifo.wr_gray*", "u_core.u_ch*.u_fifo.rd_gray*"]
reason = "Gray pointers of the sample FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ch*.u_fifo.wr_running*", "u_core.u_ch*.u_fifo.rd_running*"]
reason = "each side of a sample FIFO tells the other that it is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ch*.u_fifo.slots*"]
reason = "sample words are read only after the synchronized write pointer has passed them"

# channel soft resets into adc_clk, and the overflow flag back
[[crossing]]
scheme = "reset"
from = ["u_core.channel_soft_reset*"]
to = ["u_core.u_ch*.u_adc_reset.stages*"]
reason = "soft reset of each channel, asserted at once into its adc_clk reset synchronizer so that it also takes hold while adc_clk is stopped; the release waits for the synchronized copy and passes the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.channel_soft_reset*"]
reason = "soft reset of each channel, from the configuration registers or the MBIST controller, into the channel's adc_clk side"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ch*.overflow_seen*"]
reason = "sticky sample FIFO overflow flag, read as channel status on core_clk"

# configuration operations, link_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.u_op_fifo.wr_gray*", "u_core.u_link_rx.u_op_fifo.rd_gray*", "u_core.u_link_rx.u_op_fifo.wr_alive*", "u_core.u_link_rx.u_op_fifo.rd_alive*"]
reason = "Gray pointers and running flags of the link receiver's operation FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_rx.u_op_fifo.storage*"]
reason = "operation words are read only after the synchronized write pointer has passed them"

# records, core_clk to link_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_tx.u_fifo.wr_gray*", "u_core.u_link_tx.u_fifo.rd_gray*", "u_core.u_link_tx.u_fifo.wr_alive*", "u_core.u_link_tx.u_fifo.rd_alive*"]
reason = "Gray pointers and running flags of the link transmitter's record FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_tx.u_fifo.storage*"]
reason = "record words are read only after the synchronized write pointer has passed them"

# link transmitter soft reset
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_tx.reset_request*", "u_core.u_link_tx.reset_ack*"]
reason = "request and acknowledge of the link transmitter's soft reset"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_tx.link_discards*"]
reason = "the discard count is sampled by core_clk only after the acknowledge has passed its synchronizer, and it holds until the next request"

# scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching places where a chain passes from one clock tree to the next; each drives only the scan data pin of the following flop, so it acts in scan shift alone"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and chains are added by the layout flow, and compare in functional mode"

# the record count check with an offered record left waiting 56 cycles: a
# trace with two records in the engine, not any failure of the proof's run
[[fault]]
name = "record_count_wait_56"
patch = "tests/faults/record_count_wait_56.patch"
command = "make record-count"
says = "record count: FAIL at wait limit 56, count of 2"

# the arbiter's bound one below its least limit: a trace of a record left waiting
[[fault]]
name = "record_wait_4"
patch = "tests/faults/record_wait_4.patch"
command = "make record-wait"
says = "record wait: FAIL at wait limit 4, channel"

# each fix of FR-1 to FR-3 taken back out: the bench's cases of that fault fail
[[fault]]
name = "without_template_load_fix"
patch = "tests/faults/without_template_load_fix.patch"
fails = "bench"

[[fault]]
name = "without_mbist_restart_fix"
patch = "tests/faults/without_mbist_restart_fix.patch"
fails = "bench"

[[fault]]
name = "without_link_write_fix"
patch = "tests/faults/without_link_write_fix.patch"
fails = "bench"

# the flash spacing of the timestamps taken back out
[[fault]]
name = "without_timestamp_fix"
patch = "tests/faults/without_timestamp_fix.patch"
fails = "bench"

# the channel soft reset into a stopped adc_clk taken back out (FR-5)
[[fault]]
name = "without_adc_halt_reset_fix"
patch = "tests/faults/without_adc_halt_reset_fix.patch"
fails = "bench"

# the shaper set completed by a channel reset after the engine switch taken back out (FR-6)
[[fault]]
name = "without_shaper_reset_fix"
patch = "tests/faults/without_shaper_reset_fix.patch"
fails = "bench"

# the reset of the MBIST fail bits taken out: the SRAM fault run reads the
# last test's fail bits in MBIST_STATUS after a chip reset
[[fault]]
name = "without_mbist_fail_reset"
patch = "tests/faults/without_mbist_fail_reset.patch"
command = "make mbist-fault"
says = "target 7 addr 04 data 00aa"
