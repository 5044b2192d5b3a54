include = ["signoff/txgb.limits.toml", "signoff/txgb_common.toml"]
design = "design.json"

[files]
synth = "build/synth/txgb.v"
def = "build/eco/txgb_eco.def"
gds = "build/gds/txgb.gds"
