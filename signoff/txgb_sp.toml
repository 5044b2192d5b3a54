include = ["signoff/txgb_sp.limits.toml", "signoff/txgb_common.toml"]
design = "eco/txgb_sp.json"

[files]
synth = "build/sp/synth/txgb.v"
def = "build/sp/eco/txgb_eco.def"
gds = "build/sp/gds/txgb.gds"

# The kit gives the SRAM as a black box, so the level's patch carries its model.
[[macro]]
name = "fakeram7_128x64"
model = ["build/sp/src/rtl/models/fakeram7_128x64.v"]

# TARGETS
# Written before the level's first sign-off run, from the estimates of the specification's
# section Single-port banks (release 3.0).

# The outline fixed at the level's RTL freeze: 163.08 x 81.54 um, 60% of the first synthesis
# over the core.
[[goal]]
figure = "die_area_um2"
min = 13297
max = 13298

# At most 2% over the estimate of 6,000 um2: release 2.1's cells, the holding registers and
# multiplexers after the scan swap, and hold cells at the macro inputs.
[[goal]]
figure = "cell_area_um2"
max = 6120

# At most 2% over the estimate of 231,500 um: release 2.1's wire scaled by the longer die, and
# the west bank column's nets across a macro twice as wide.
[[goal]]
figure = "wire_length_um"
max = 236130

# Power on the same workload, recorded as a ratio to release 2.1's 51.83 mW.
[[goal]]
figure = "power_to_release_2_1"
value = "power_mw / 51.8274"

# The hold cells are no sign-off figure. The project's own count (hold_cells in the clock tree
# and ECO reports) is recorded against release 2.1's in the run record.
