# Sign-off configuration of ilkn_bridge
include = "signoff/ilkn_bridge.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Power from the workload's steady window, without the link bring-up
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched after placement, so the synthesized netlist has no chains"

# Port budgets that the specification leaves to the implementation
[[timing.port]]
name = "link_*"
modes = ["func"]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Shift mode: 20% of the 5 ns scan period on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Receive capture columns, clocked ahead of their groups
[[timing.offset]]
name = ["rx_lanes*.capture.capture_q*"]
reason = "the 128 capture flops time the rx_lane pins against their rx_clk pin; each lane's column takes its clock through one lane buffer beside the pins, about a clock gate and a trunk buffer ahead of the FIFO write registers up to 100 um west, so that the data window needs few delay cells"

# Crossings between the receive groups and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["rx_lanes*.capture.write_pointer_q*", "rx_lanes*.capture.write_active_q*", "rx_lanes*.decode.read_pointer_q*", "rx_lanes*.decode.read_active_q*"]
reason = "Gray-coded FIFO pointers and the reset release handshake of each lane, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["rx_lanes*.capture.entry_q*"]
reason = "FIFO words, taken by the core side only once the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rx_rst_a_n", "rx_rst_b_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through the reset synchronizers of each domain"

# Hand-off views, committed by make handoff from the release build
[[rebuilt]]
committed = "handoff/ilkn_bridge.lef"
built = "build/flow/views/ilkn_bridge.lef"

[[rebuilt]]
committed = "handoff/ilkn_bridge_SS.lib"
built = "build/flow/views/ilkn_bridge_SS.lib"

[[rebuilt]]
committed = "handoff/ilkn_bridge_FF.lib"
built = "build/flow/views/ilkn_bridge_FF.lib"

[[rebuilt]]
committed = "handoff/ilkn_bridge.func.sdc"
built = "build/flow/views/ilkn_bridge.func.sdc"

[[rebuilt]]
committed = "handoff/ilkn_bridge.shift.sdc"
built = "build/flow/views/ilkn_bridge.shift.sdc"
