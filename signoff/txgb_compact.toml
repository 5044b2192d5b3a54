include = ["signoff/txgb_compact.limits.toml", "signoff/txgb_common.toml"]
design = "eco/txgb_eco2.json"

[files]
synth = "build/eco2/synth/txgb.v"
def = "build/compact/eco/txgb_eco.def"
gds = "build/compact/gds/txgb.gds"

# TARGETS
# Written before the level's first sign-off run, against release 1.4's figures
# of r19. The saved die area must not come back as repair buffers, so the cell
# area may grow by at most 2%, and the shorter outline must shorten the wires.
[[goal]]
figure = "cell_area_um2"
max = 5841.2

[[goal]]
figure = "wire_length_um"
max = 246913

# Power on the same workload, recorded as a ratio to release 1.4's 87.60 mW.
[[goal]]
figure = "power_to_release_1_4"
value = "power_mw / 87.6025"
