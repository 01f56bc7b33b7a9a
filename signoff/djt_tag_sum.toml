include = ["signoff/djt.limits.toml", "signoff/djt_bumps.toml", "signoff/djt_common.toml"]
design = "build/djt_tag_sum/src/design.json"
patience = 4

[files]
synth = "build/djt_tag_sum/synth.v"
odb = "build/djt_tag_sum/final.odb"
gds = "build/djt_tag_sum/final.gds"

# release 1.1's signed-off layout, changed in metal alone
[frozen]
start = "build/djt/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# the plan's figures for the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16

# release 1.1's tag word in the patched copy
[[fault]]
name = "tag_word_max"
patch = "eco/faults/tag_max.patch"
fails = "bench"
