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

# the reset controller is a neighbour on the north edge (see the specification, Resets)
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.25]

# scan ports are static in functional mode; they take the shift mode's share of the period
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.2]
