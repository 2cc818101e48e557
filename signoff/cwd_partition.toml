include = "signoff/cwd_partition.limits.toml"
design = "designs/cwd_partition.json"

[files]
synth = "build/cwd_partition/synth/netlist.v"
def = "build/cwd_partition/layout/final.def"
gds = "build/cwd_partition/layout/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
