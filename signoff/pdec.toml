include = ["signoff/pdec.limits.toml", "signoff/pdec_layout.toml"]
design = "design.json"

# the 1.0 GHz grade
[vars]
clk_period_ps = "1000"
