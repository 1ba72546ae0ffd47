include = ["signoff/ipf.limits.toml", "signoff/ipf.power.toml", "signoff/ipf.common.toml"]
design = "design.json"

[files]
synth = "build/ipf/synth/ipf.v"
odb = "build/ipf/final/ipf.odb"
gds = "build/ipf/final/ipf.gds"
