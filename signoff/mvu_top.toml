# Magdalena-MVU top, as implemented

include = "signoff/mvu_top.limits.toml"
design = "design.json"

[files]
synth = "build/mvu_top/synth.v"
def = "build/mvu_top/final.def"
gds = "build/mvu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mvu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvu_top.shift.sdc"]
