include tools/tools.mk

DESIGN := pdec
BUILD := build/$(DESIGN)
THREADS ?= 8
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/pdec.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SETUP := flow/setup.tcl

export BUILD_DIR := $(BUILD)
export SDC_FILE := $(FLOW_SDC)

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place flow-ci equivalence check-floorplan check-floorplan-bad images clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
equivalence: $(BUILD)/equivalence.pass
flow-ci: place equivalence check-floorplan

# a stage is redone when the checksum of its inputs changes, whatever their dates
define inputs_sum
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS) $(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# synthesis
$(BUILD)/synth.sum: $(RTL_FILES) $(SDC_FILES) $(TOOL_FILES) FORCE
	$(call inputs_sum,$(RTL_FILES))

$(BUILD)/synth.v: $(BUILD)/synth.sum
	printf '%s\n' $(RTL_FILES) > $(BUILD)/rtl.f
	/usr/bin/time -f 'synth: %e s' $(call synthesize,$(BUILD)/rtl.f,$(FLOW_SDC),$@,$(BUILD)/synth_stages,$(BUILD)/reports) > $(BUILD)/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth.log; exit 1; }
	@tail -1 $(BUILD)/synth.log
	@grep -h '^cells\|^area\|^registers' $(BUILD)/reports/synth_results.txt
	@grep -oE '_ASAP7_75t_(SL|L|R) ' $@ | sed 's/_ASAP7_75t_//' | sort | uniq -c | awk '{ count[$$2] = $$1; total += $$1 } \
	  END { for (vt in count) printf "cells %s %d (%.1f%%)\n", vt, count[vt], 100 * count[vt] / total }'

# floorplan, with the scan flops swapped in
$(BUILD)/floorplan.sum: $(BUILD)/synth.v $(SETUP) flow/floorplan.tcl flow/scan_swap.tcl $(SDC_FILES) FORCE
	$(call inputs_sum)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sum
	NETLIST=$(BUILD)/synth.v /usr/bin/time -f 'floorplan: %e s' $(call layout,flow/floorplan.tcl,$(BUILD)/floorplan.log) > /dev/null
	@grep '^floorplan: cells\|^floorplan: keep-out\|^scan_swap' $(BUILD)/floorplan.log

# power grid
$(BUILD)/pdn.sum: $(BUILD)/2_floorplan.odb $(SETUP) flow/pdn.tcl $(SDC_FILES) FORCE
	$(call inputs_sum)

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.sum
	INPUT_DB=$(BUILD)/2_floorplan.odb /usr/bin/time -f 'pdn: %e s' $(call layout,flow/pdn.tcl,$(BUILD)/pdn.log) > /dev/null

# global placement, scan stitching and the netlist written from it
$(BUILD)/place.sum: $(BUILD)/3_pdn.odb $(SETUP) flow/place.tcl flow/scan_stitch.tcl $(SDC_FILES) FORCE
	$(call inputs_sum)

$(BUILD)/4_place.odb: $(BUILD)/place.sum
	INPUT_DB=$(BUILD)/3_pdn.odb /usr/bin/time -f 'place: %e s' $(call layout,flow/place.tcl,$(BUILD)/place.log) > /dev/null
	@cat $(BUILD)/reports/place_figures.txt

$(BUILD)/4_place.v $(BUILD)/4_place.def $(BUILD)/scan_chains.txt: $(BUILD)/4_place.odb

# equivalence of the placed netlist and the RTL
$(BUILD)/equivalence.sum: $(BUILD)/4_place.v $(RTL_FILES) $(TOOL_FILES) FORCE
	$(call inputs_sum,$(RTL_FILES))

$(BUILD)/equivalence.pass: $(BUILD)/equivalence.sum
	rm -f $@
	/usr/bin/time -f 'equivalence: %e s' $(call equivalence,$(BUILD),$(BUILD)/4_place.v,$(BUILD)/synth_stages,$(RTL_FILES)) > $(BUILD)/equivalence.log 2>&1 \
	  || { tail -5 $(BUILD)/equivalence.log; exit 1; }
	@tail -2 $(BUILD)/equivalence.log
	touch $@

# floorplan and scan targets on the placed layout
check-floorplan: $(BUILD)/4_place.def
	python3 scripts/check_floorplan.py --def $(BUILD)/4_place.def --settings $(BUILD)/floorplan.json \
	  --netlist $(BUILD)/synth.v --chains $(BUILD)/scan_chains.txt

# the same check must fail on a macro moved into the keep-out
check-floorplan-bad: $(BUILD)/4_place.def
	python3 tests/floorplan_bad_macro.py $(BUILD)/4_place.def $(BUILD)/floorplan.json $(BUILD)/bad_macro.def
	python3 scripts/check_floorplan.py --def $(BUILD)/bad_macro.def --settings $(BUILD)/floorplan.json \
	  --netlist $(BUILD)/synth.v --chains $(BUILD)/scan_chains.txt > $(BUILD)/bad_macro.txt; \
	  status=$$?; grep FAIL $(BUILD)/bad_macro.txt; \
	  if [ $$status -eq 1 ] && grep -q 'FAIL  no instance in the keep-out' $(BUILD)/bad_macro.txt; then echo 'check-floorplan-bad: the check failed as it must'; \
	  else echo 'check-floorplan-bad: the check did not catch the macro in the keep-out'; exit 1; fi

# pictures of the placement, drawn from the DEF
images: $(BUILD)/4_place.def
	mkdir -p $(BUILD)/images
	DEF=$(BUILD)/4_place.def SETTINGS=$(BUILD)/floorplan.json IMAGES=$(BUILD)/images QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/images.tcl > $(BUILD)/images.log 2>&1 || { tail -5 $(BUILD)/images.log; exit 1; }
	ls $(BUILD)/images

clean:
	rm -rf $(BUILD)

FORCE:

# verification and CI
SIGNOFF_CONFIG := signoff/pdec.toml
FAKERAM_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
.PHONY: ci model-test bench signoff-early check-reset check-reset-bad

model-test:
	python3 model/test_model.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# no control output may be unknown after both resets, in four-state simulation
$(BUILD)/reset_x.f: design.json
	@mkdir -p $(@D)
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $@
	echo tb/models/ICGx1_ASAP7_75t_L.v >> $@
	echo $(FAKERAM_MODEL) >> $@
	echo tests/reset_x/reset_x_tb.sv >> $@

check-reset: $(BUILD)/reset_x.f
	$(call simulate,$(BUILD)/reset_x.f,reset_x_tb,) > $(BUILD)/reset_x.log 2>&1 || { tail -5 $(BUILD)/reset_x.log; exit 1; }
	grep 'RESET_X PASS' $(BUILD)/reset_x.log

# the same check with no reset at all must fail
check-reset-bad: $(BUILD)/reset_x.f
	if $(call simulate,$(BUILD)/reset_x.f,reset_x_tb,+reset_cycles=0) > $(BUILD)/reset_x_bad.log 2>&1; then \
	  echo 'check-reset-bad: the check passed without a reset'; exit 1; \
	else grep -m1 'RESET_X FAIL' $(BUILD)/reset_x_bad.log; echo 'check-reset-bad: the check failed as it must'; fi

signoff-early: $(BUILD)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.def

ci: model-test bench flow-ci check-floorplan-bad check-reset check-reset-bad signoff-early
