include = ["signoff/txgb.limits.toml", "signoff/txgb_common.toml"]
design = "eco/txgb_eco2.json"

[files]
synth = "build/eco2/synth/txgb.v"
def = "build/eco2/eco/txgb_eco.def"
gds = "build/eco2/gds/txgb.gds"

# FROZEN
# The spare-cell base of release 1.3 is the start. The change rewires two
# spare gates and one AOI21 in metal, so the base layers stay as they are. The
# spares' clocks are not used, so the clock trees need no exception.
# The three nets that the gates join, and the kit's tie nets, have wires on M1
# to M4 with V1 to V3, which the change removes, and the new wires are routed on
# M2 to M4, so those seven masks may change. Every layer above them is held.
[frozen]
start = "build/spares/eco/txgb_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# TARGETS
# Written from the planned change before its first sign-off run: no cell is
# added, removed, moved or resized. It reroutes the three nets that the gates
# join, the two new nets and at most four tie nets, so nine at most, and the
# ceiling is ten.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10

# Release 1.2's figures (r16), held within 2%, as for ECO 1 and the base.
[[goal]]
figure = "cell_area_um2"
min = 5571.3
max = 5798.7

[[goal]]
figure = "wire_length_um"
min = 241457
max = 251313

[[goal]]
figure = "power_mw"
min = 85.85
max = 89.35

[[goal]]
figure = "ir_drop_pct"
max = 0.988

[[goal]]
figure = "clock_latency_ns"
max = 0.2397

[[goal]]
figure = "clock_skew_ns"
max = 0.0283

[[goal]]
figure = "port_skew_ns"
max = 0.01184

[[goal]]
figure = "bench_latency_worst_pin_ns"
max = 24.96

[[goal]]
figure = "bench_latency_spread_ns"
max = 1.991

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.278

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0.513

# FAULTS
# Release 1.2's first status load, caught by the status-handshake bench, and
# release 1.1's count in this copy, caught by sign-off's bench.
[[fault]]
patch = "tests/cases/eco2_status_early.patch"
command = "make eco2-handshake"
says = "torn capture"

[[fault]]
patch = "tests/cases/eco2_counter_wraps.patch"
fails = "bench:run/test=credit,then=saturate"
