include = ["signoff/smvd.limits.toml", "signoff/smvd_power.toml", "signoff/smvd_design.toml"]
design = "design.json"

[files]
synth = "build/smvd/synth.v"
odb = "build/smvd/final.odb"
gds = "build/smvd/final.gds"
