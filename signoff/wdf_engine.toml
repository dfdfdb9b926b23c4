include = "signoff/wdf_engine.limits.toml"
design = "design.json"
patience = 3

# the flow's build folder, which make passes on
[vars]
build = "build/wdf_engine"

[files]
synth = "$build/synth/wdf_engine.v"
def = "$build/final/wdf_engine.def"
gds = "$build/final/wdf_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan stands in the RTL as ports only: the chains are stitched and scan_en reaches the scan
# flops in layout. The function is compared with scan_en held low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
to = ["*reset_sync.*"]
reason = "each port reset enters two-flop synchronizers of the clocks that it resets"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage", "u_apb_reset_sync.second_stage"]
reason = "a domain's reset reaches the other domain only through a two-flop synchronizer of that domain"

# The synchronizer's second stage is set at once when its port reset falls, so the assertion
# reaches the synchronous resets, the clock gates that open for them and the handshake outputs'
# clears without a clock edge. Release comes from the second stage on a clock edge. A flop that
# misses the first edge after assertion takes the reset on a later one, since the reset is held
# for at least 100 ns. The entry names registers and clock gates only: the bank macros' chip
# enables, which the reset also reaches, keep rows through the reset and are left unlisted.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
to = ["g_lane*", "u_regs.*", "u_ingress.*", "u_egress.*", "u_sequencer.*", "u_scheduler.*",
      "u_memory_access.*", "u_apb_bridge.*", "u_*_bank*.apb_state*", "u_*_bank*.bank_slot*.read_issued"]
reason = "asynchronous assertion through the synchronizer's set, synchronous release"

# APB bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.u_slave.request_toggle", "u_apb_bridge.u_core.acknowledge_toggle"]
reason = "request and acknowledge toggles of the APB bridge, two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.u_slave.request_address", "u_apb_bridge.u_slave.request_write", "u_apb_bridge.u_slave.request_write_data"]
reason = "held from a request toggle until its acknowledge, and taken in core_clk when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_memory_access.access_read_data", "u_memory_access.access_error"]
reason = "held from an acknowledge toggle until the next request, and taken in apb_clk when the synchronized acknowledge toggle changes"

# The apb_clk flops head scan chain 0 and hand over to the core_clk flops through a latch that
# holds their last bit through the low phase of apb_clk, so the shift between the trees holds.
[[allow]]
what = "latch"
names = ["scan_lockup_apb"]
reason = "scan lockup latch between the apb_clk and core_clk parts of chain 0"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# power of the sustained workload in its steady state, between the bench's marks
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# review findings planted in the RTL, each of which a bench run must catch
[[fault]]
patch = "tests/faults/lane_lockstep.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/ready_in_reset.patch"
fails = "bench:run/test=resets,seed=1"

[[fault]]
patch = "tests/faults/pivot_floor.patch"
fails = "bench:run/test=circuits"

[[fault]]
patch = "tests/faults/pivot_sign.patch"
fails = "bench:run/test=circuits"

[[fault]]
patch = "tests/faults/pivot_threshold.patch"
fails = "bench:run/test=circuits"
