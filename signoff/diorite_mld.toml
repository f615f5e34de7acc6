include = "signoff/diorite_mld.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/diorite_mld.v"
def = "build/flow/final/diorite_mld.def"
gds = "build/flow/final/diorite_mld.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
