include = ["signoff/txgb.limits.toml", "signoff/txgb_common.toml"]
design = "eco/txgb_eco1.json"

[files]
synth = "build/eco1/synth/txgb.v"
def = "build/eco1/eco/txgb_eco.def"
gds = "build/eco1/gds/txgb.gds"

# FROZEN
# The released routed database is the start. Only the ECO's two gates and the
# five nets that they join may change. No entry needs an exception: the six
# fillers taken out from under the new gates are not placed cells here, and
# the stage lists them in its report.
[frozen]
start = "build/eco/txgb_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# TARGETS
# Written from the planned patch before the ECO's first sign-off run. The patch
# adds two gates and reroutes the five nets that they join, so the ceilings
# leave a margin of two cells and five nets. No cell may move or change size.
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "nets_rerouted"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Release 1.1's figures (r14), held within 2%. Slack is held within 2% of the
# period, which for func would allow less than zero, so the slack check keeps
# func at zero and the lane skew report keeps the lane windows.
[[goal]]
figure = "cell_area_um2"
min = 5571.1
max = 5798.5

[[goal]]
figure = "wire_length_um"
min = 241450
max = 251306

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
[[fault]]
patch = "tests/cases/eco1_counter_wraps.patch"
fails = "bench:run/test=credit,then=saturate"
