include = ["signoff/txgb_sp.limits.toml", "signoff/txgb_common.toml"]
design = "eco/txgb_eco5.json"

[files]
synth = "build/eco5/synth/txgb.v"
def = "build/eco5/eco/txgb_eco.def"
gds = "build/eco5/gds/txgb.gds"

# The kit gives the SRAM as a black box, so release 3.0's patch carries its model.
[[macro]]
name = "fakeram7_128x64"
model = ["build/eco5/src/rtl/models/fakeram7_128x64.v"]

# POWER
# The bench's workload run goes on to a ring test with the link stopped, so power is taken from
# the workload test alone, as for releases 3.0 to 3.2.
[power]
workload = "+test=workload"

# FROZEN
# Release 3.2's routed database is the start. The change takes nine spares of the kit and joins
# them in metal, so the base layers stay as they are. The two spare flops join a leaf of the
# ring's clock tree. The changed nets' old wires lie on M1 to M5 with V1 to V4, which the change
# removes, and the new wires are routed on M1 to M4, so those nine masks may change. Every layer
# above them is held.
[frozen]
start = "build/eco4/eco/txgb_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_g09_dff_1", "spare_g09_dff_2"]
reason = "the spare flops that hold the request's age and the cleared flag join a leaf of the ring's clock tree"

# TARGETS
# Written from the stage's layout before the ECO's first whole sign-off run. No cell is added,
# removed, moved or resized. The stage routes the 24 nets whose pins change, the five tie nets of
# the spares taken among them, with every other wire held, so no other net may change.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24

# Release 3.2's figures (its sign-off record), held within 2%, and its outline exactly.
[[goal]]
figure = "die_area_um2"
min = 13297
max = 13298

[[goal]]
figure = "cell_area_um2"
min = 5859.7
max = 6098.8

[[goal]]
figure = "wire_length_um"
min = 228745
max = 238081

[[goal]]
figure = "power_mw"
min = 51.05
max = 53.13

[[goal]]
figure = "bench_latency_worst_pin_ns"
max = 24.96

[[goal]]
figure = "bench_latency_spread_ns"
max = 1.991

# Power on the same workload, recorded as a ratio to release 3.2's 52.09 mW.
[[goal]]
figure = "power_to_release_3_2"
value = "power_mw / 52.0895"

# FAULTS
# A clear that ignores the request's age, a pending update that loads after a clear, and a core
# that asks for a copy while it still holds a stale request, each caught by its new bench run. A
# load that the ring's reset leaves standing shows only from a random power-up state, so the
# power-up bench (make eco5-powerup-faults) catches it.
[[fault]]
patch = "tests/cases/eco5_young_request_cut.patch"
fails = "bench:run/test=ppm,then=ring_reset_after_core_reset"

[[fault]]
patch = "tests/cases/eco5_load_after_clear.patch"
fails = "bench:run/test=workload,then=ring_clear_late_ack"

[[fault]]
patch = "tests/cases/eco5_need_while_stale.patch"
fails = "bench:run/test=workload,then=ring_clear_late_ack"
