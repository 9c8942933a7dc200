include = "signoff/pdec.limits.toml"
name = "pdec_eco1"
design = "$build/src/design.json"

# release 1.2: release 1.1's routed database with CTRL.marks_off added by a metal-only ECO on the spare cells
[vars]
build = "build/pdec_eco1"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# a metal-only change: every cell of release 1.1 in its place, the pins, outline and grid as they were
[frozen]
start = "build/pdec/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V8"]
except = ["spare_38_flop", "spare_31_flop", "spare_33_flop"]
reason = "the three spare flops that hold CTRL.marks_off and its synchronizer move from the gated clock nets that release 1.0 gave them to free-running leaves of hclk and clk, so they are new sinks of the clock tree"

# the ECO adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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

# clock-domain crossings between clk and hclk (see the specification, Crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.fabric_enable", "u_ahb_regs.fabric_parity_inject", "u_ahb_regs.fabric_request", "u_ctrl_core.core_acknowledge", "u_ctrl_core.parity_error", "rst_q"]
reason = "levels into two-flop synchronizers: enable, parity inject and the request to clk; the acknowledge, the sticky parity error and the core's reset state to hclk"

# CTRL.marks_off from release 1.2: the fabric register is the spare flop of cluster 38, and the two stages are
# the spare flops of clusters 31 and 33 beside the enable sample (see the specification, ECO)
[[crossing]]
scheme = "synchroniser"
from = ["spare_38_flop"]
reason = "CTRL.marks_off, a level held in the fabric register, into its own two-flop synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.fabric_kind", "u_ahb_regs.fabric_line", "u_ahb_regs.fabric_chunk", "u_ahb_regs.fabric_tag"]
reason = "request data held in the fabric from before the request rises until the acknowledge has crossed back; the core samples it only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_core.core_tag", "u_ctrl_core.core_word"]
reason = "acknowledge data held in the core while the acknowledge is high; the fabric samples it only behind the synchronized acknowledge"

# inputs that the function does not need
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register is wider than 12 bits, and htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which a slave without bursts treats alike"

# the plan's test-mode port, which no logic reads since the core reset is registered in both modes
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the core reset comes from rst_q in test mode too, so that no port takes a transfer at an edge at which the logic behind it is in reset; rst_q is a scan flop, so the reset stays controllable in test without a bypass from the pin, and the port stays for the core's test controller and the shift mode's constraints"

# scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# the core's bumps: each rail on a 50 um lattice, VSS offset by 25 um in x and y, each point on that rail's nearest M9 strap (flow/pdn.tcl writes the same list)
[power]
sources.VDD = [["M9", 27.480, 26.080], ["M9", 70.680, 26.080], ["M9", 124.680, 26.080], ["M9", 178.680, 26.080], ["M9", 221.880, 26.080], ["M9", 275.880, 26.080], ["M9", 27.480, 76.080], ["M9", 70.680, 76.080], ["M9", 124.680, 76.080], ["M9", 178.680, 76.080], ["M9", 221.880, 76.080], ["M9", 275.880, 76.080]]
sources.VSS = [["M9", 46.280, 51.080], ["M9", 100.280, 51.080], ["M9", 154.280, 51.080], ["M9", 197.480, 51.080], ["M9", 251.480, 51.080], ["M9", 46.280, 101.080], ["M9", 100.280, 101.080], ["M9", 154.280, 101.080], ["M9", 197.480, 101.080], ["M9", 251.480, 101.080]]

# hand-off views of release 1.2, copied from the ECO's build by make eco-views-commit
[[rebuilt]]
committed = "views/eco1/pdec.lef"
built = "$build/views/pdec.lef"

[[rebuilt]]
committed = "views/eco1/pdec_ss.lib"
built = "$build/views/pdec_ss.lib"

[[rebuilt]]
committed = "views/eco1/pdec_ff.lib"
built = "$build/views/pdec_ff.lib"
