# synthesis, layout and equivalence commands

SYNTH_SCRIPT := tools/synth.tcl
EQUIVALENCE_SCRIPT := tools/eqcheck.sh

# synthesis from a file list, constraints, netlist, stages folder and reports folder
synthesize = gatesyn $(SYNTH_SCRIPT) pdec $(1) $(2) $(3) $(4) $(5) $(THREADS)

# one layout stage from its script, with its log
export LAYOUT_SETTINGS := tools/layout_settings.tcl
layout = laypnr -threads $(THREADS) -no_init -exit -log $(2) $(1)

# equivalence of a netlist and the RTL, given the build folder, netlist, synthesis stages and RTL files
equivalence = $(EQUIVALENCE_SCRIPT) $(1) $(2) $(3) $(THREADS) $(4)

# versions go into the input checksums, so a new release of a tool reruns its stages
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)
TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT) $(EQUIVALENCE_SCRIPT) $(LAYOUT_SETTINGS)

# four-state simulation: file list, top, plusargs
simulate = poppy sim -f $(1) --top $(2) $(3)

# a gate-level netlist on the kit's cell models, with their timing blocks left out
simulate_netlist = $(call simulate,$(1),$(2),--timescale 1ns/10ps -nospecify --threads 4 $(3))

# four-state simulation at a window size: file list, top, SCAN_BYTES, plusargs
simulate_sized = $(call simulate,$(1),$(2),-GSCAN_BYTES=$(3) $(4))
