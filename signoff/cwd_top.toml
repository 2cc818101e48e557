include = "signoff/cwd_top.limits.toml"
design = "designs/cwd_top.json"

[files]
synth = "build/cwd_top/synth/netlist.v"
def = "build/cwd_top/layout/final.def"
gds = "build/cwd_top/layout/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
