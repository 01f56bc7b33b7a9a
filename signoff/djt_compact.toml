include = ["signoff/djt_compact.limits.toml", "signoff/djt_compact_bumps.toml", "signoff/djt_common.toml"]
design = "build/djt_tag_sum/src/design.json"
patience = 4

[files]
synth = "build/djt_compact/synth.v"
odb = "build/djt_compact/final.odb"
gds = "build/djt_compact/final.gds"

# release 1.1's tag word in the patched copy
[[fault]]
name = "tag_word_max"
patch = "eco/faults/tag_max.patch"
fails = "bench"
