include = ["signoff/txgb_sp.limits.toml", "signoff/txgb_checks.toml"]
design = "eco/txgb_eco3.json"

# MODES
# Release 3.0's constraints, with ECO 3's exception for lane 2's gated pins in func.
[[mode]]
name = "func"
sdc = ["eco/txgb_eco3_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txgb_shift.sdc"]

[files]
synth = "build/eco3/synth/txgb.v"
def = "build/eco3/eco/txgb_eco.def"
gds = "build/eco3/gds/txgb.gds"

# The kit gives the SRAM as a black box, so release 3.0's patch carries its model.
[[macro]]
name = "fakeram7_128x64"
model = ["build/eco3/src/rtl/models/fakeram7_128x64.v"]

# FROZEN
# Release 3.0's routed database is the start. The change adds cells in free sites and takes out
# lane 2's 64 port inverters, whose sites and those that the smaller registers free hold the
# gates. The two filled flags are new sinks of the ring clock's tree.
[frozen]
start = "build/sp/eco/txgb_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_ring.ack_sync_filled[0]$_DFF_P_", "u_ring.ack_sync_filled[1]$_DFF_P_",
  "_33795_", "_33796_", "_33797_", "_33798_", "_33799_", "_33800_", "_33801_", "_33802_",
  "_33803_", "_33804_", "_33805_", "_33806_", "_33807_", "_33808_", "_33809_", "_33810_",
  "_33811_", "_33812_", "_33813_", "_33814_", "_33815_", "_33816_", "_33817_", "_33818_",
  "_33819_", "_33820_", "_33821_", "_33822_", "_33823_", "_33824_", "_33825_", "_33826_",
  "_33827_", "_33828_", "_33829_", "_33831_", "_33832_", "_33833_", "_33834_", "_33835_",
  "_33836_", "_33837_", "_33838_", "_33839_", "_33840_", "_33841_", "_33842_", "_33843_",
  "_33844_", "_33845_", "_33846_", "_33847_", "_33848_", "_33849_", "_33851_", "_33852_",
  "_33853_", "_33854_", "_33855_", "_33857_", "_33858_", "rebuffer618", "rebuffer619",
  "rebuffer620"
]
reason = "the ring's two filled flags are new flops on its clock tree, and lane 2's port inverters, which the stage lists, give their sites to the gates that replace them"

# TARGETS
# Written from the planned change before the ECO's first sign-off run. It adds 64 gates, the
# reset's seven cells and four buffers for lane 2 and the ring's eight cells, 79 in all, and
# removes the 64 inverters. The 64 registers and at most the three chain cells of lane 2 change
# master in place; no cell moves.
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 64

[[goal]]
figure = "cells_resized"
max = 67

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 320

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
