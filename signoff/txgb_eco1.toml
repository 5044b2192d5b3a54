include = ["signoff/txgb.limits.toml", "signoff/txgb_common.toml"]
design = "eco/txgb_eco1.json"

[files]
synth = "build/eco1/synth/txgb.v"
def = "build/eco1/eco/txgb_eco.def"
gds = "build/eco1/gds/txgb.gds"
