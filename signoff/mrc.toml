include = "signoff/mrc.limits.toml"
design = "design.json"
patience = 3

# A scratch build is judged with -D build=FOLDER.
[vars]
build = "build/mrc"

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

# EXTRA BENCH
# Sequences of commands that the main bench does not play, run on its own
# procedures and checks, with the main bench standing inside.
[[extra_bench]]
top = "mrc_sequence_tb"
files = ["tb/fakeram_256x128.v", "tb/fakeram_256x64.v", "tb/mrc_tb.sv", "tb/mrc_sequence_tb.sv"]
plusargs = ["+test=align_off"]

# POWER
# Every macro counts as active at the specification's figure, which bounds five active at once.
[power]
workload = "test=workload"
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 1.5
