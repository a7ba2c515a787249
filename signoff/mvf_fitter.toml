include = ["signoff/mvf_fitter.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# Tool time-outs are tripled for a flat block of 140,000 cells.
patience = 3

# The flow's work folder; a trial build elsewhere is judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/mvf_fitter/base/1_2_yosys.v"
odb = "$flow/results/asap7/mvf_fitter/base/6_final.odb"
gds = "$flow/results/asap7/mvf_fitter/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow inserts the scan chains after placement"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

# MODES, CROSSINGS AND SCAN OF THE FLOW

[[mode]]
name = "func"
sdc = ["constraints/mvf_fitter_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvf_fitter_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mvf_fitter_capture.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.release_gray"]
reason = "Gray-coded FIFO pointers, each sampled by a two-flop mvf_sync in the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*.entry_value"]
reason = "FIFO words, read into clk_core only for entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_rx_n", "u_fifo.u_write_reset.stage2"]
reason = "both resets and the FIFO write side's synchronized reset are released through mvf_reset_sync in the receiving clock"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_core_n", "rst_rx_n"]
reason = "test_mode bypasses the reset synchronizers, so the reset ports act directly while the chains shift and capture"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the clk_rx part of a scan chain hands over to clk_core"

[[allow]]
what = "unread_input"
names = ["rx_data[56]", "rx_data[57]", "rx_data[58]", "rx_data[59]"]
reason = "no input word format uses bits 59:56, and the interface specification has the receiver ignore unused bits"

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
