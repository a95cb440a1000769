# ECO 1 (release 1.1): the decision-change count CHANGES, by functional ECO
# on the routed database of release 1.0. The design is the patched copy that
# make eco-copy writes under the ECO's build folder; the layout is the ECO
# stage's. Everything else is as in signoff/mrc.toml.
include = "signoff/mrc.limits.toml"
name = "mrc-eco1"
design = "$build/src/design.json"
patience = 3

# A scratch build is judged with -D build=FOLDER, and a scratch release 1.0
# build as the start with -D start=FOLDER.
[vars]
build = "build/eco1"
start = "build/mrc"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrc_shift.sdc"]

# MACROS
# The kit's models OR a write into the old word, so our own models stand in.
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_fifo.write_gray", "u_capture.u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each bit into a two-flop synchronizer of the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_fifo.arm_request", "u_capture.u_fifo.flush_request", "u_capture.u_fifo.flush_ack", "u_capture.rx_gate_request"]
reason = "levels of the arm and flush handshakes and the rx gate request"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.command_request", "u_regs.reset_ack", "u_sequencer.done", "u_sequencer.core_ok"]
reason = "four-phase command request and acknowledge, and the done and core-ready levels"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst", "rx_rst"]
reason = "the core and rx resets, synchronous to their own clocks, are seen by the other side as levels"

[[crossing]]
scheme = "synchroniser"
from = ["host_reset_hclk"]
to = ["u_host_to_core_sync.sync_meta"]
modes = ["func"]
reason = "the AHB reset, registered once on hclk, reaches the core as a level, while the register file takes the pin synchronously as it comes"

[[crossing]]
scheme = "qualified"
from = ["u_capture.u_fifo.storage"]
reason = "FIFO words are read only under the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.command_op", "u_regs.command_record", "u_regs.passes", "u_regs.step", "u_regs.start", "u_regs.pairs", "u_regs.target_taps", "u_regs.length"]
to = ["u_sequencer.capture_record", "u_sequencer.last_pass", "u_sequencer.step_shift", "u_sequencer.window_start", "u_sequencer.window_pairs", "u_sequencer.target", "u_sequencer.record_length", "u_sequencer.pass_pairs", "u_sequencer.state", "u_sequencer.coef_load", "u_sequencer.capture_start"]
reason = "the sequencer's copy registers sit behind its copy clock gate, which opens only in the cycle that accepts a synchronized request, and OP is decoded in that cycle alone. The AHB side refuses writes to these registers from the command write until done"

[[crossing]]
scheme = "qualified"
from = ["coef_init"]
to = ["u_adapt.accumulator", "u_adapt.copy0", "u_adapt.copy1"]
reason = "the initial coefficients (coef_init) are loaded only by the coefficient load of an accepted RUN, and the AHB side refuses COEF writes from the command write until done"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.result_length", "u_sequencer.result_overrun", "u_sequencer.result_capture_err", "u_sequencer.result_offset0", "u_sequencer.result_offset2", "u_adapt.accumulator"]
to = ["u_regs.length", "u_regs.overrun", "u_regs.capture_err", "u_regs.offset0", "u_regs.offset2", "coef_init"]
reason = "results and adapted coefficients are copied into hclk registers under the synchronized done event, while the core holds them still"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.result_changes"]
to = ["u_regs.changes"]
reason = "the decision-change count (CHANGES, release 1.1) is copied into its hclk register under the synchronized done event of a RUN, as OFFSETS is; the sequencer loads it when the last pass ends, before done rises, and holds it until the last pass of the next RUN"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_host_sync.release_meta", "u_core_reset_host_sync.release_stable"]
modes = ["func"]
reason = "the register file's own synchronizer of the core reset, asserted at once and released through two hclk flops, so that a command is refused from the first cycles of a short pulse"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "asynchronous at the pins, asserted at once and released through two flops of the domain clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so that the tester drives each domain reset directly"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the register file ignores burst and protection, and takes a transfer on htrans[1] alone"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow builds the scan flops, chains and lockup latches after the floorplan, and the RTL ties the scan outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between chain segments of different clocks or edges hold the data for half a scan cycle"

# POWER
# Every macro counts as active at the specification's figure, which bounds five active at once.
[power]
workload = "test=workload"
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 1.5

# ECO
# The layout starts from release 1.0's routed database. Only the patch's
# cells are added and placed, and no release 1.0 cell moves; ports, pins,
# their order, the outline and the clock tree stay as they were. The except
# list is written by scripts/eco_except.py from the ECO stage's reports
# (eco_removed.tsv, eco_clock_sinks.tsv) and pasted here.
[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds 116 flops (the count, its result and register copies, the old decisions of the 32 output FIFO entries and their source copy), each hung on the release 1.0 clock leaf net of its nearest flop of the same clock; and it removes the release 1.0 gates whose logic the patched netlist replaces, with the delay cells and buffers that were left driving nothing once the scan chains took the new flops in"
except = [
  # 116 new flops, clock sinks added on release 1.0 leaf nets
  "u_adapt.decision_copy*",
  "u_output.changed_count*",
  "u_output.changes*",
  "u_output.g_entry*.previous_value*",
  "u_regs.changes*",
  "u_sequencer.result_changes*",
  # 163 release 1.0 cells removed: gates the patched netlist replaces,
  # and delay cells and buffers left driving nothing by it
  "_4507_",
  "_4512_",
  "_4521_",
  "_4522_",
  "_4572_",
  "_4574_",
  "_4586_",
  "_4587_",
  "_4608_",
  "_4610_",
  "_4614_",
  "_4626_",
  "_4629_",
  "_4636_",
  "_4637_",
  "_4638_",
  "_4657_",
  "_4663_",
  "_4730_",
  "_4748_",
  "_4749_",
  "_4751_",
  "_4785_",
  "_4787_",
  "_4788_",
  "_4790_",
  "_4791_",
  "_4807_",
  "_4808_",
  "_4824_",
  "_4825_",
  "_4826_",
  "_4827_",
  "_4828_",
  "_4830_",
  "_4831_",
  "_4832_",
  "_4860_",
  "_4863_",
  "_4877_",
  "_4878_",
  "_4880_",
  "_4895_",
  "_4899_",
  "_4902_",
  "_4903_",
  "_4922_",
  "hold5228",
  "hold5362",
  "hold5678",
  "hold5710",
  "hold5723",
  "hold5733",
  "hold5743",
  "hold5752",
  "hold5758",
  "hold5764",
  "hold5767",
  "hold5800",
  "hold5809",
  "hold5810",
  "hold5812",
  "hold5813",
  "hold5821",
  "hold5825",
  "hold5828",
  "hold5840",
  "hold5847",
  "hold5861",
  "hold5863",
  "hold5891",
  "hold5901",
  "hold5907",
  "hold5909",
  "hold5917",
  "hold5935",
  "hold5946",
  "hold5980",
  "hold5991",
  "hold6007",
  "hold6019",
  "hold6036",
  "hold6062",
  "hold6070",
  "hold6077",
  "hold6092",
  "hold6096",
  "hold6147",
  "hold6161",
  "hold6271",
  "hold6273",
  "hold6275",
  "hold6293",
  "hold6313",
  "hold6468",
  "hold6551",
  "hold6556",
  "hold6620",
  "hold6629",
  "hold6661",
  "hold7288",
  "hold7306",
  "hold7523",
  "hold7573",
  "hold7730",
  "hold7805",
  "hold7979",
  "hold7998",
  "hold8003",
  "hold8046",
  "hold8047",
  "hold8049",
  "hold8057",
  "hold8063",
  "hold8112",
  "hold8146",
  "hold8201",
  "hold8216",
  "hold8242",
  "hold8256",
  "hold8291",
  "hold8317",
  "hold8325",
  "hold8346",
  "hold8353",
  "hold8370",
  "hold8378",
  "hold8394",
  "hold8416",
  "hold8423",
  "hold8426",
  "hold8429",
  "hold8442",
  "hold8511",
  "hold8538",
  "hold8560",
  "hold8564",
  "hold8565",
  "hold8568",
  "hold8614",
  "hold8616",
  "hold8618",
  "hold8624",
  "hold8682",
  "hold8683",
  "hold8740",
  "hold8828",
  "hold8848",
  "hold8855",
  "hold8881",
  "hold8902",
  "hold8998",
  "hold9104",
  "hold9121",
  "hold9163",
  "hold9242",
  "hold9262",
  "hold9264",
  "hold9350",
  "hold9365",
  "output4543",
  "output4568",
  "output4570",
]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 3000

# Hold at FF and setup at SS keep release 1.0's margin of 10 ps in both modes.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.010
