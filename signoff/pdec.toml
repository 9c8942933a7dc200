include = "signoff/pdec.limits.toml"
design = "design.json"

[files]
synth = "build/pdec/synth.v"
def = "build/pdec/final.def"
gds = "build/pdec/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdec_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
