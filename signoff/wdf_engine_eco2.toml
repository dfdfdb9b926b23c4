# Release 1.2: the functional ECO on the routed layout of release 1.1, against the same limits
include = ["signoff/wdf_engine.limits.toml", "signoff/wdf_engine_eco2.frozen.toml"]
design = "build/wdf_engine_eco2/sources/design.json"
patience = 3

# the ECO's build folder and release 1.1's, which make passes on
[vars]
build = "build/wdf_engine_eco2"
release = "build/wdf_engine_eco1"

[files]
synth = "$build/synth/wdf_engine.v"
def = "$build/final/wdf_engine.def"
gds = "$build/final/wdf_engine.gds"

# The ECO starts from release 1.1's routed layout, whose ports, pins, outline, placement and
# clock tree it keeps. The cells that it removes are listed by the ECO stage, and the list is
# committed in the file included above, which must equal the rebuilt one.
[frozen]
start = "$release/final/wdf_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "removed: the core reset's bypass gate that the kit cells replace, the buffers that fed it and a set pin, and the tie cell of the first stage's constant data, swept by the ECO stage"
[[rebuilt]]
committed = "signoff/wdf_engine_eco2.frozen.toml"
built = "$build/frozen_except.toml"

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

# core_rst_n clears in_ready and out_valid at once, so that no beat is taken or offered on the
# edges that the synchronizer takes. Their clears release while the synchronized reset still
# holds them low, so a release near a clock edge changes neither.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_ingress.in_ready", "u_egress.out_valid"]
reason = "asynchronous clear of the handshake outputs, released under the synchronized reset"

# The APB synchronizer's second stage is set at once when apb_rst_n falls, so the assertion
# reaches the APB half's synchronous resets without a clock edge. Release comes from the second
# stage on a clock edge. Nothing in the APB half keeps a value through the reset behind a
# register that the reset clears, and the reset is held for at least 100 ns.
[[crossing]]
scheme = "other"
from = ["apb_rst_n"]
to = ["u_apb_bridge.u_slave.*"]
reason = "asynchronous assertion through the synchronizer's set into the APB half's synchronous resets, synchronous release"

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

# Review findings planted in release 1.0's RTL, which make carries into the patched copy, each of
# which a bench run must catch
[[fault]]
patch = "tests/faults/lane_lockstep.patch"
build = "make eco2-sources"
fails = "bench:run/test=workload"


[[fault]]
patch = "tests/faults/pivot_floor.patch"
build = "make eco2-sources"
fails = "bench:run/test=circuits"

[[fault]]
patch = "tests/faults/pivot_sign.patch"
build = "make eco2-sources"
fails = "bench:run/test=circuits"

[[fault]]
patch = "tests/faults/pivot_threshold.patch"
build = "make eco2-sources"
fails = "bench:run/test=circuits"

# Planted in the patched copy: release 1.1's guard with its exponent test one bit short,
# in_ready cleared only on a clock edge (as release 1.0's fault, on release 1.2's clear), and
# release 1.2's core reset asserted at once again
[[fault]]
patch = "tests/faults/eco2_guard_exponent.patch"
fails = "bench:run/test=edges"

[[fault]]
patch = "tests/faults/eco2_ready_in_reset.patch"
fails = "bench:run/test=resets,seed=1"

[[fault]]
patch = "tests/faults/eco2_async_reset.patch"
fails = "bench:run/test=resets,seed=1"

# The ECO's own bounds, from its trial on release 1.1's layout (document *Hasparren-WDF engine
# specification*, section *Release 1.2*)
[[goal]]
figure = "cells_added"
max = 13

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 32
