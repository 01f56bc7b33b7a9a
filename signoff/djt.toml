include = ["signoff/djt.limits.toml", "signoff/djt_bumps.toml", "signoff/djt_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/djt/synth.v"
odb = "build/djt/final.odb"
gds = "build/djt/final.gds"
