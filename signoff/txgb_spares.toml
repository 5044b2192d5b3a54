include = ["signoff/txgb.limits.toml", "signoff/txgb_common.toml"]
design = "eco/txgb_eco1.json"

[files]
synth = "build/eco1/synth/txgb.v"
def = "build/spares/eco/txgb_eco.def"
gds = "build/spares/gds/txgb.gds"

# FROZEN
# Release 1.2's routed database is the start. The kit takes free sites alone,
# so every placed cell and the clock trees stay as they are. The fillers taken
# out from under the kit are listed in the stage's report.
[frozen]
start = "build/eco1/eco/txgb_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_g*_dff_*"]
reason = "the 30 spare flops are new flops, which clock_tree counts, but their clock pins are tied low and no tree drives them"

# TARGETS
# Written from the planned kit before the base's first sign-off run: 15 groups
# of 21 gates and 4 tie cells. Only the 60 tie nets are new, and the ceiling
# leaves room for ten neighbouring nets that the router may touch.
[[goal]]
figure = "cells_added"
min = 375
max = 375

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 70

# Release 1.2's figures (r16), held within 2%, as for ECO 1. Slack is held
# within 2% of the period, which for func would allow less than zero, so the
# slack check keeps func at zero and the lane skew report keeps the lane windows.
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
# The base carries ECO 1's logic, so ECO 1's fault must still be caught.
[[fault]]
patch = "tests/cases/eco1_counter_wraps.patch"
fails = "bench:run/test=credit,then=saturate"
