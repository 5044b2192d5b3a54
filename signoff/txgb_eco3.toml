include = ["signoff/txgb_sp.limits.toml", "signoff/txgb_common.toml"]
design = "eco/txgb_eco3.json"

[files]
synth = "build/eco3/synth/txgb.v"
def = "build/eco3/eco/txgb_eco.def"
gds = "build/eco3/gds/txgb.gds"

# The kit gives the SRAM as a black box, so release 3.0's patch carries its model.
[[macro]]
name = "fakeram7_128x64"
model = ["build/eco3/src/rtl/models/fakeram7_128x64.v"]

# FROZEN
# Release 3.0's routed database is the start. The change adds cells in free sites, and lane 2's
# output registers, whose replacements with a reset take their origins, and their scan buffers
# go. The new registers and the two filled flags are new sinks of their clock trees.
[frozen]
start = "build/sp/eco/txgb_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_lane2_out.lane_data*", "lane2_scan_buffer_*", "u_ring.ack_sync_filled*"]
reason = "lane 2's output registers are replaced by registers with an asynchronous reset at their origins, and their scan buffers go with them from the chain; the ring's two filled flags are new flops on its clock tree"

# TARGETS
# Written from the stage's first layout before the ECO's first whole sign-off run. The change
# adds 64 registers with their 64 tie cells, the reset's three cells and four buffers for lane
# 2, and the ring's eight cells, 143 in all, and removes lane 2's 64 scan flops and 64 scan
# buffers. At most lane 2's 64 port inverters and three chain cells change master in place,
# and no cell moves. The stage reroutes 238 nets by its own count.
[[goal]]
figure = "cells_added"
max = 143

[[goal]]
figure = "cells_removed"
max = 128

[[goal]]
figure = "cells_resized"
max = 67

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 260

# Release 3.0's figures (its sign-off record), held within 2%, and its outline exactly.
[[goal]]
figure = "die_area_um2"
min = 13297
max = 13298

[[goal]]
figure = "cell_area_um2"
min = 5865.2
max = 6104.6

[[goal]]
figure = "wire_length_um"
min = 229075
max = 238425

[[goal]]
figure = "power_mw"
min = 51.14
max = 53.23

[[goal]]
figure = "bench_latency_worst_pin_ns"
max = 24.96

[[goal]]
figure = "bench_latency_spread_ns"
max = 1.991

# Power on the same workload, recorded as a ratio to release 3.0's 52.18 mW.
[[goal]]
figure = "power_to_release_3_0"
value = "power_mw / 52.1837"

# FAULTS
# Release 3.0.1's lane 2 registers and ring load in this copy, each caught by its new run.
[[fault]]
patch = "tests/cases/eco3_lane_pins_ungated.patch"
fails = "bench:run/test=latency,seed=2,then=lane2_stop"

[[fault]]
patch = "tests/cases/eco3_ring_ack_unguarded.patch"
fails = "bench:run/test=ring_reset_update"
