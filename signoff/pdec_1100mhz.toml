include = ["signoff/pdec_1100mhz.limits.toml", "signoff/pdec_layout.toml"]
name = "pdec_1100mhz"
design = "designs/pdec_1100mhz.json"

# the 1.1 GHz grade, on the same layout
[vars]
clk_period_ps = "909"
