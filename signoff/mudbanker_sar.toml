include = ["signoff/mudbanker_sar.limits.toml", "signoff/mudbanker_sar.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/11_eco.def"
gds = "build/flow/mudbanker_sar.gds"
