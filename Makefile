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

# the layout closes at the 1.1 GHz grade and is signed off at both grades; the period in ps
export CLK_PERIOD ?= 909

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place flow-ci equivalence check-floorplan check-floorplan-bad images clean FORCE
.PHONY: cts route eco leakage final gds views grades layout layout-images

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
equivalence: $(BUILD)/equivalence.pass
flow-ci: place equivalence check-floorplan
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/7_eco.odb
leakage: $(BUILD)/8_leakage.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/views/pdec_ss.lib $(BUILD)/views/pdec_ff.lib $(BUILD)/views/pdec.lef $(BUILD)/views/pdec.gds
layout: gds views grades

# a stage is redone when the checksum of its inputs changes, whatever their dates
define inputs_sum
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS) $(1) CLK_PERIOD=$(CLK_PERIOD)'; } > $@.new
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
$(BUILD)/floorplan.sum: $(BUILD)/synth.v $(SETUP) flow/floorplan.tcl flow/pins.tcl flow/pin_plan.csv flow/scan_swap.tcl $(SDC_FILES) FORCE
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
$(BUILD)/place.sum: $(BUILD)/3_pdn.odb $(SETUP) flow/place.tcl flow/path_groups.tcl flow/stations.tcl flow/scan_stitch.tcl flow/spares.tcl $(SDC_FILES) FORCE
	$(call inputs_sum)

$(BUILD)/4_place.odb: $(BUILD)/place.sum
	INPUT_DB=$(BUILD)/3_pdn.odb /usr/bin/time -f 'place: %e s' $(call layout,flow/place.tcl,$(BUILD)/place.log) > /dev/null
	@cat $(BUILD)/reports/place_figures.txt

$(BUILD)/4_place.v $(BUILD)/4_place.def $(BUILD)/scan_chains.txt: $(BUILD)/4_place.odb

# clock tree, then port budgets from it and timing repair
$(BUILD)/cts.sum: $(BUILD)/4_place.odb $(SETUP) flow/clock.tcl flow/ports.tcl $(SDC_FILES) FORCE
	$(call inputs_sum)

$(BUILD)/5_cts.odb: $(BUILD)/cts.sum
	INPUT_DB=$(BUILD)/4_place.odb /usr/bin/time -f 'cts: %e s' $(call layout,flow/clock.tcl,$(BUILD)/cts.log) > /dev/null
	@cat $(BUILD)/reports/cts_figures.txt

# global route with repair, detailed route and fillers
$(BUILD)/route.sum: $(BUILD)/5_cts.odb $(SETUP) flow/route.tcl flow/ports.tcl $(SDC_FILES) FORCE
	$(call inputs_sum)

$(BUILD)/6_route.odb: $(BUILD)/route.sum
	INPUT_DB=$(BUILD)/5_cts.odb /usr/bin/time -f 'route: %e s' $(call layout,flow/route.tcl,$(BUILD)/route.log) > /dev/null
	@cat $(BUILD)/reports/global_route_figures.txt
	@grep 'GRT-9010\|GRT-9011' $(BUILD)/route.log | tail -2

# repair of the last misses on extracted wires, routed again; the stage fails where setup or hold stays under its margin
$(BUILD)/eco.sum: $(BUILD)/6_route.odb $(SETUP) flow/eco.tcl flow/ports.tcl $(SDC_FILES) FORCE
	$(call inputs_sum)

$(BUILD)/7_eco.odb: $(BUILD)/eco.sum
	INPUT_DB=$(BUILD)/6_route.odb /usr/bin/time -f 'eco: %e s' $(call layout,flow/eco.tcl,$(BUILD)/eco.log) > /dev/null \
	  || { cat $(BUILD)/reports/eco_figures.txt; tail -2 $(BUILD)/eco.log; exit 1; }
	@cat $(BUILD)/reports/eco_figures.txt

# cells back to a higher threshold voltage where the ECO stage's margins allow
$(BUILD)/leakage.sum: $(BUILD)/7_eco.odb $(SETUP) flow/leakage.tcl $(SDC_FILES) FORCE
	$(call inputs_sum)

$(BUILD)/8_leakage.odb: $(BUILD)/leakage.sum
	INPUT_DB=$(BUILD)/7_eco.odb /usr/bin/time -f 'leakage: %e s' $(call layout,flow/leakage.tcl,$(BUILD)/leakage.log) > /dev/null
	@cat $(BUILD)/reports/leakage_figures.txt

# final database, DEF, netlist, parasitics and reports
$(BUILD)/final.sum: $(BUILD)/8_leakage.odb $(SETUP) flow/finish.tcl $(SDC_FILES) FORCE
	$(call inputs_sum)

$(BUILD)/final.odb: $(BUILD)/final.sum
	INPUT_DB=$(BUILD)/8_leakage.odb /usr/bin/time -f 'final: %e s' $(call layout,flow/finish.tcl,$(BUILD)/final.log) > /dev/null
	@cat $(BUILD)/reports/final_figures.txt

# parasitics of the final layout as sign-off extracts them. The router's extractor reads other values than
# sign-off's from the same rules (the flow's setup), so the open extractor writes this view.
$(BUILD)/final_rcx.spef: $(BUILD)/final.odb flow/final_rcx.tcl
	/usr/bin/time -f 'final extraction: %e s' openroad -threads $(THREADS) -no_init -exit flow/final_rcx.tcl \
	  > $(BUILD)/final_rcx.log 2>&1 || { tail -3 $(BUILD)/final_rcx.log; exit 1; }

# setup and hold of each grade on that extraction, which the flow holds against sign-off's
grades: $(BUILD)/reports/final_grades.txt
$(BUILD)/reports/final_grades.txt: $(BUILD)/final_rcx.spef flow/final_timing.tcl $(SETUP) $(SDC_FILES)
	INPUT_DB=$(BUILD)/final.odb /usr/bin/time -f 'final timing: %e s' $(call layout,flow/final_timing.tcl,$(BUILD)/final_timing.log) > /dev/null \
	  || { tail -3 $(BUILD)/final_timing.log; exit 1; }
	@cat $@

# make keeps the old dates of these files within a run, so the steps after them depend on final.odb
$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.sdc $(BUILD)/final.spef: $(BUILD)/final.odb

# GDS of the routed DEF with the cells' layouts merged in; the fakeram has an abstract only
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x64.lef
GDS_CELLS := $(foreach vt,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final.gds: $(BUILD)/final.odb flow/merge_gds.py
	/usr/bin/time -f 'gds: %e s' klayout -zz -r flow/merge_gds.py -rd def_file=$(BUILD)/final.def -rd out=$@ \
	  -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty='fakeram_256x64' \
	  > $(BUILD)/gds.log 2>&1 || { tail -5 $(BUILD)/gds.log; exit 1; }
	@grep '^merge_gds' $(BUILD)/gds.log

# the merge must fail on a DEF streamed without the technology LEF, whose vias are then lost
.PHONY: check-gds-bad
check-gds-bad: $(BUILD)/final.odb flow/merge_gds.py
	mkdir -p $(BUILD)/gds_bad
	if klayout -zz -r flow/merge_gds.py -rd def_file=$(BUILD)/final.def -rd out=$(BUILD)/gds_bad/final.gds \
	  -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(filter-out %_tech_1x_201209.lef,$(GDS_LEFS))" -rd cells="$(GDS_CELLS)" \
	  -rd empty='fakeram_256x64' > $(BUILD)/gds_bad/merge.log 2>&1; then \
	  echo 'check-gds-bad: the merge passed without the technology LEF'; exit 1; \
	else grep '^merge_gds: .* vias of the DEF have no layout' $(BUILD)/gds_bad/merge.log && echo 'check-gds-bad: the merge failed as it must'; fi

# hand-off views, the Liberty of each corner written in a session of its own
$(BUILD)/views/pdec_ss.lib: $(BUILD)/final.odb flow/views.tcl scripts/post_views.py $(SDC_FILES)
	VIEWS_DIR=$(BUILD)/views VIEW_CORNER=slow /usr/bin/time -f 'views slow: %e s' $(call layout,flow/views.tcl,$(BUILD)/views_slow.log) > /dev/null
	@grep '^views:' $(BUILD)/views_slow.log
	python3 scripts/post_views.py lib $@

$(BUILD)/views/pdec_ff.lib: $(BUILD)/final.odb flow/views.tcl scripts/post_views.py $(SDC_FILES)
	VIEWS_DIR=$(BUILD)/views VIEW_CORNER=fast /usr/bin/time -f 'views fast: %e s' $(call layout,flow/views.tcl,$(BUILD)/views_fast.log) > /dev/null
	python3 scripts/post_views.py lib $@

# the slow session also writes the abstract with every occupied layer closed, and what lies over the keep-out;
# the steps after them depend on the Liberty view for the reason given at final.odb
$(BUILD)/abstract.lef $(BUILD)/reports/views_keepout.txt $(BUILD)/views/pdec.v $(BUILD)/views/pdec.spef $(BUILD)/views/pdec.sdc: $(BUILD)/views/pdec_ss.lib

$(BUILD)/views/pdec.lef: $(BUILD)/views/pdec_ss.lib scripts/post_views.py
	python3 scripts/post_views.py lef $(BUILD)/abstract.lef $@ --settings $(BUILD)/floorplan.json --contents $(BUILD)/reports/views_keepout.txt

$(BUILD)/views/pdec.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# the abstract keeps M1 to M3 open over the keep-out and has its supplies on M9, and no view has an input-to-output arc
.PHONY: check-views check-views-bad views-commit
VIEW_CHECK = python3 scripts/check_views.py --def $(BUILD)/final.def --settings $(BUILD)/floorplan.json

check-views: $(BUILD)/views/pdec.lef $(BUILD)/views/pdec_ss.lib $(BUILD)/views/pdec_ff.lib
	$(VIEW_CHECK) --lef $(BUILD)/views/pdec.lef --lib $(BUILD)/views/pdec_ss.lib --lib $(BUILD)/views/pdec_ff.lib

# the check must fail on a damaged copy with the message given: LEF or Liberty option, FAIL line pattern, what it must catch
define views_must_fail
	$(VIEW_CHECK) $(1) > $(BUILD)/views_bad/$(3).txt; \
	  status=$$?; grep FAIL $(BUILD)/views_bad/$(3).txt; \
	  if [ $$status -eq 1 ] && grep -q '$(2)' $(BUILD)/views_bad/$(3).txt; then echo 'check-views-bad: the check failed on $(3) as it must'; \
	  else echo 'check-views-bad: the check did not catch $(3)'; exit 1; fi
endef

# on the abstract before the keep-out is opened, on the abstract without its VDD pin, and on a Liberty view whose
# first clock-to-output arc is made combinational
check-views-bad: $(BUILD)/views/pdec.lef $(BUILD)/views/pdec_ss.lib
	mkdir -p $(BUILD)/views_bad
	$(call views_must_fail,--lef $(BUILD)/abstract.lef,^FAIL  M2 open over the keep-out,closed_keepout)
	sed '/^  PIN VDD$$/,/^  END VDD$$/d' $(BUILD)/views/pdec.lef > $(BUILD)/views_bad/no_vdd.lef
	! cmp -s $(BUILD)/views/pdec.lef $(BUILD)/views_bad/no_vdd.lef
	$(call views_must_fail,--lef $(BUILD)/views_bad/no_vdd.lef,^FAIL  VDD pin,no_vdd)
	sed '0,/timing_type : rising_edge;/s//timing_type : combinational;/' $(BUILD)/views/pdec_ss.lib > $(BUILD)/views_bad/through.lib
	! cmp -s $(BUILD)/views/pdec_ss.lib $(BUILD)/views_bad/through.lib
	$(call views_must_fail,--lib $(BUILD)/views_bad/through.lib,^FAIL  .*no combinational arc from an input,through)

# every signal pin of the abstract PIN_LEF in its slot of the specification's pin plan, on its edge and layer
PIN_LEF ?= $(BUILD)/views/pdec.lef
PIN_CHECK = python3 scripts/check_pins.py check --spec doc/spec.rst --pin-plan flow/pin_plan.csv
.PHONY: check-pins check-pins-bad check-pins-committed check-pins-committed-bad

define pins_check
	$(PIN_CHECK) --lef $(PIN_LEF)
endef

# the same check on a copy of the abstract with fill_valid one slot further north must fail on that pin alone
define pins_must_fail
	mkdir -p $(BUILD)/views_bad
	python3 tests/pins_bad_moved.py $(PIN_LEF) $(BUILD)/views_bad/$@.lef fill_valid
	$(PIN_CHECK) --lef $(BUILD)/views_bad/$@.lef > $(BUILD)/views_bad/$@.txt; \
	  status=$$?; cat $(BUILD)/views_bad/$@.txt; \
	  if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL' $(BUILD)/views_bad/$@.txt)" -eq 1 ] && grep -q '^FAIL  pin fill_valid differs' $(BUILD)/views_bad/$@.txt; \
	  then echo '$@: the check failed on the moved pin as it must'; \
	  else echo '$@: the check did not catch the moved pin alone'; exit 1; fi
endef

check-pins: $(PIN_LEF) doc/spec.rst flow/pin_plan.csv
	$(pins_check)

check-pins-bad: $(PIN_LEF) doc/spec.rst flow/pin_plan.csv
	$(pins_must_fail)

# CI has no routed layout, so it holds the committed abstract
check-pins-committed check-pins-committed-bad: override PIN_LEF := views/pdec.lef

check-pins-committed: views/pdec.lef doc/spec.rst flow/pin_plan.csv
	$(pins_check)

check-pins-committed-bad: views/pdec.lef doc/spec.rst flow/pin_plan.csv
	$(pins_must_fail)

# the committed abstract and timing views, copied from the build for the integration
VIEWS_COMMITTED := views
views-commit: $(BUILD)/views/pdec.lef $(BUILD)/views/pdec_ss.lib $(BUILD)/views/pdec_ff.lib
	cp $^ $(VIEWS_COMMITTED)/

# tables of the integration notes from a sign-off run and the build it signed off, named by RUN and COMMIT,
# for example RUN='signoff_5, layout_5' COMMIT=1234567; NO_SPARES=1 for a layout without the spare-cell stage.
# GRADE=1100mhz writes the grade's own tables from the run of pdec_1100mhz on the same build; FAILED names
# the checks that failed in that run for a listed cause, for example FAILED=bench,coverage
GRADE ?=
SIGNOFF_OUT ?= build/signoff/$(DESIGN)$(if $(GRADE),_$(GRADE))
FIGURES_OUT ?= doc/integration_figures$(if $(GRADE),_$(GRADE)).rst
.PHONY: integration-figures
integration-figures:
	@if [ -z '$(RUN)' ] || [ -z '$(COMMIT)' ]; then echo 'integration-figures: give RUN and COMMIT'; exit 1; fi
	python3 scripts/integration_figures.py --run '$(RUN)' --commit '$(COMMIT)' --signoff $(SIGNOFF_OUT) --build $(BUILD) \
	  $(if $(NO_SPARES),--no-spares) $(if $(FAILED),--failed '$(FAILED)') --out $(FIGURES_OUT) \
	  $(if $(GRADE),--grade-only,--pins-out doc/integration_pins.rst)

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

# the floorplan check on a damaged copy of the placed DEF must fail with the item given: DEF, FAIL line pattern, what it must catch
define floorplan_must_fail
	python3 scripts/check_floorplan.py --def $(1) --settings $(BUILD)/floorplan.json \
	  --netlist $(BUILD)/synth.v --chains $(BUILD)/scan_chains.txt > $(1:.def=.txt); \
	  status=$$?; grep FAIL $(1:.def=.txt); \
	  if [ $$status -eq 1 ] && grep -q '$(2)' $(1:.def=.txt); then echo 'check-floorplan-bad: the check failed as it must'; \
	  else echo 'check-floorplan-bad: the check did not catch $(3)'; exit 1; fi
endef

# the same check must fail on a macro moved into the keep-out, on a chain input of the wrong polarity, on two bits
# of a bus that trade places, on two bits of the redirect out that trade places, out of line with the redirect in,
# and on release 2.0's die, over the ceiling
check-floorplan-bad: $(BUILD)/4_place.def
	python3 tests/floorplan_bad_macro.py $(BUILD)/4_place.def $(BUILD)/floorplan.json $(BUILD)/bad_macro.def
	$(call floorplan_must_fail,$(BUILD)/bad_macro.def,FAIL  no instance in the keep-out,the macro in the keep-out)
	python3 tests/floorplan_bad_chain.py $(BUILD)/4_place.def $(BUILD)/bad_chain.def
	$(call floorplan_must_fail,$(BUILD)/bad_chain.def,FAIL  chain 0 runs from scan_in\[0\],the inverted chain input)
	python3 tests/floorplan_bad_pins.py $(BUILD)/4_place.def $(BUILD)/bad_bus_order.def fill_data 100 101
	$(call floorplan_must_fail,$(BUILD)/bad_bus_order.def,FAIL  bus fill_data (256 bits) ascends,the two fill_data bits out of order)
	python3 tests/floorplan_bad_pins.py $(BUILD)/4_place.def $(BUILD)/bad_feedthrough.def redir_out_addr 6 7
	$(call floorplan_must_fail,$(BUILD)/bad_feedthrough.def,FAIL  feedthrough redir_in_addr to redir_out_addr,the redirect out bits off the redirect in heights)
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 280044 126360 ) ;/' $(BUILD)/4_place.def > $(BUILD)/bad_outline.def
	! cmp -s $(BUILD)/4_place.def $(BUILD)/bad_outline.def
	$(call floorplan_must_fail,$(BUILD)/bad_outline.def,FAIL  die 280.044 x 126.360 um,the die of release 2.0)

# pictures of the placement, drawn from the DEF
images: $(BUILD)/4_place.def
	mkdir -p $(BUILD)/images
	DEF=$(BUILD)/4_place.def SETTINGS=$(BUILD)/floorplan.json IMAGES=$(BUILD)/images QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/images.tcl > $(BUILD)/images.log 2>&1 || { tail -5 $(BUILD)/images.log; exit 1; }
	ls $(BUILD)/images

# pictures of the routed layout, copied into runs/ for the README: the routed picture at two sizes, and a plan
# picture without wires in which macros, keep-out, cell density and pins stand apart
layout-images: $(BUILD)/final.odb scripts/plan_picture.py
	mkdir -p $(BUILD)/images
	DEF=$(BUILD)/final.def IMAGES=$(BUILD)/images QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_init -exit flow/route_images.tcl > $(BUILD)/route_images.log 2>&1 || { tail -5 $(BUILD)/route_images.log; exit 1; }
	python3 scripts/plan_picture.py --def $(BUILD)/final.def $(foreach lef,$(filter-out %_tech_1x_201209.lef,$(GDS_LEFS)),--lef $(lef)) \
	  --settings $(BUILD)/floorplan.json --out $(BUILD)/images/layout_plan_small.png
	cp $(BUILD)/images/layout.png $(BUILD)/images/layout_small.png $(BUILD)/images/layout_plan_small.png runs/

clean:
	rm -rf $(BUILD)

FORCE:

# verification and CI; the 1.0 GHz grade's configuration and the 1.1 GHz grade's, on the same build
SIGNOFF_CONFIG := signoff/pdec.toml
GRADE_CONFIGS := signoff/pdec.toml signoff/pdec_1100mhz.toml
FAKERAM_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
.PHONY: ci model-test bench signoff-early check-reset check-reset-bad check-reset-ports check-reset-ports-bad

model-test:
	python3 model/test_model.py

# the 1.1 GHz grade's design file is design.json with the core clock's period and target at 0.909 ns
.PHONY: check-designs
check-designs:
	python3 scripts/check_designs.py design.json designs/pdec_1100mhz.json --clock clk --period 0.909

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-bench
	signoff run signoff/pdec_1100mhz.toml --only lock,design,bench --out $(BUILD)/signoff-bench-1100mhz

# file list of the whole block with the clock-gate and macro models, and the given testbench
define block_files
	@mkdir -p $(@D)
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $@
	echo tb/models/ICGx1_ASAP7_75t_L.v >> $@
	echo $(FAKERAM_MODEL) >> $@
	echo $(1) >> $@
endef

# no control output may be unknown after both resets, in four-state simulation
$(BUILD)/reset_x.f: design.json
	$(call block_files,tests/reset_x/reset_x_tb.sv)

check-reset: $(BUILD)/reset_x.f
	$(call simulate,$(BUILD)/reset_x.f,reset_x_tb,) > $(BUILD)/reset_x.log 2>&1 || { tail -5 $(BUILD)/reset_x.log; exit 1; }
	grep 'RESET_X PASS' $(BUILD)/reset_x.log

# the same check with no reset at all must fail
check-reset-bad: $(BUILD)/reset_x.f
	if $(call simulate,$(BUILD)/reset_x.f,reset_x_tb,+reset_cycles=0) > $(BUILD)/reset_x_bad.log 2>&1; then \
	  echo 'check-reset-bad: the check passed without a reset'; exit 1; \
	else grep -m1 'RESET_X FAIL' $(BUILD)/reset_x_bad.log; echo 'check-reset-bad: the check failed as it must'; fi

# no port takes a transfer at an edge at which the core logic is in reset, in either mode
$(BUILD)/reset_ports.f: design.json
	$(call block_files,tests/reset_ports/reset_ports_tb.sv)

check-reset-ports: $(BUILD)/reset_ports.f
	for mode in 0 1; do \
	  $(call simulate,$(BUILD)/reset_ports.f,reset_ports_tb,+test_mode=$$mode) > $(BUILD)/reset_ports_$$mode.log 2>&1 || { tail -5 $(BUILD)/reset_ports_$$mode.log; exit 1; }; \
	  grep 'RESET_PORTS PASS' $(BUILD)/reset_ports_$$mode.log || exit 1; \
	done

# the same check on a copy whose test mode takes the core reset straight from the pin must fail
check-reset-ports-bad: $(BUILD)/reset_ports.f
	mkdir -p $(BUILD)/reset_ports_bad
	sed 's/assign core_rst = rst_q;/assign core_rst = test_mode ? ~rst_n : rst_q;/' rtl/pdec.sv > $(BUILD)/reset_ports_bad/pdec.sv
	! cmp -s rtl/pdec.sv $(BUILD)/reset_ports_bad/pdec.sv
	sed 's|^rtl/pdec.sv$$|$(BUILD)/reset_ports_bad/pdec.sv|' $(BUILD)/reset_ports.f > $(BUILD)/reset_ports_bad/run.f
	if $(call simulate,$(BUILD)/reset_ports_bad/run.f,reset_ports_tb,+test_mode=1) > $(BUILD)/reset_ports_bad/run.log 2>&1; then \
	  echo 'check-reset-ports-bad: the check passed with the pin driving the test-mode reset'; exit 1; \
	else grep -m1 'RESET_PORTS FAIL' $(BUILD)/reset_ports_bad/run.log; echo 'check-reset-ports-bad: the check failed as it must'; fi

signoff-early: $(BUILD)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.def --out $(BUILD)/signoff-early
	signoff run signoff/pdec_1100mhz.toml --early $(BUILD)/4_place.def --out $(BUILD)/signoff-early-1100mhz

ci: model-test check-designs unit bench flow-ci check-floorplan-bad check-stations check-stations-bad check-layout check-layout-bad \
  check-scan check-scan-bad check-reset check-reset-bad check-reset-ports check-reset-ports-bad signoff-early \
  check-pins-committed check-pins-committed-bad

# bus stations, layout targets and scan shift, on the placed layout or with LAYOUT_STAGE=routed on the final one
LAYOUT_STAGE ?= placed
LAYOUT_DEF = $(if $(filter routed,$(LAYOUT_STAGE)),$(BUILD)/final.def,$(BUILD)/4_place.def)
SCAN_NETLIST = $(if $(filter routed,$(LAYOUT_STAGE)),$(BUILD)/final.v,$(BUILD)/4_place.v)
.PHONY: check-stations check-stations-bad check-layout check-layout-bad check-scan check-scan-bad

check-stations: $(LAYOUT_DEF) flow/stations.tcl
	python3 scripts/check_stations.py --def $(LAYOUT_DEF) --plan flow/stations.tcl --stage $(LAYOUT_STAGE) > $(BUILD)/stations.txt; \
	  status=$$?; cat $(BUILD)/stations.txt; exit $$status

# the station check must fail on one register moved 20 um, and on a bus wire on M8
check-stations-bad: $(BUILD)/4_place.def flow/stations.tcl
	python3 tests/stations_bad_cases.py $(BUILD)/4_place.def flow/stations.tcl $(BUILD)/stations_bad
	python3 scripts/check_stations.py --def $(BUILD)/stations_bad/moved.def --plan flow/stations.tcl --stage placed > $(BUILD)/stations_bad/moved.txt; \
	  status=$$?; grep FAIL $(BUILD)/stations_bad/moved.txt; \
	  if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL' $(BUILD)/stations_bad/moved.txt)" -eq 1 ] && grep -q '^FAIL .* 1 beyond 10 um' $(BUILD)/stations_bad/moved.txt; \
	  then echo 'check-stations-bad: the check failed on the moved register as it must'; \
	  else echo 'check-stations-bad: the check did not catch the moved register alone'; exit 1; fi
	python3 scripts/check_stations.py --def $(BUILD)/stations_bad/layer.def --plan flow/stations.tcl --stage routed > $(BUILD)/stations_bad/layer.txt; \
	  status=$$?; grep FAIL $(BUILD)/stations_bad/layer.txt; \
	  if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL' $(BUILD)/stations_bad/layer.txt)" -eq 1 ] && grep -q '^FAIL .* no wire above M7' $(BUILD)/stations_bad/layer.txt; \
	  then echo 'check-stations-bad: the check failed on the M8 wire as it must'; \
	  else echo 'check-stations-bad: the check did not catch the M8 wire alone'; exit 1; fi

check-layout: $(LAYOUT_DEF)
	python3 scripts/check_layout.py --def $(LAYOUT_DEF) --settings $(BUILD)/floorplan.json --stage $(LAYOUT_STAGE)

# each layout target must fail on a copy spoiled for it
check-layout-bad: $(BUILD)/4_place.def
	python3 tests/layout_bad_cases.py $(BUILD)/4_place.def $(BUILD)/floorplan.json $(BUILD)/layout_bad

check-scan: $(SCAN_NETLIST) $(BUILD)/scan_chains.txt
	python3 tests/scan_shift/setup_run.py $(SCAN_NETLIST) $(BUILD)/scan_chains.txt $(BUILD)/scan_shift
	$(call simulate_netlist,$(BUILD)/scan_shift/run.f,scan_shift_tb,) > $(BUILD)/scan_shift/run.log 2>&1; \
	  status=$$?; grep '^chain\|scan shift' $(BUILD)/scan_shift/run.log; exit $$status

# the shift must fail on a netlist with two chain flops swapped
check-scan-bad: $(SCAN_NETLIST) $(BUILD)/scan_chains.txt
	python3 tests/scan_shift/swap_flops.py $(SCAN_NETLIST) $(BUILD)/scan_chains.txt $(BUILD)/scan_bad.v
	python3 tests/scan_shift/setup_run.py $(BUILD)/scan_bad.v $(BUILD)/scan_chains.txt $(BUILD)/scan_bad
	if $(call simulate_netlist,$(BUILD)/scan_bad/run.f,scan_shift_tb,) > $(BUILD)/scan_bad/run.log 2>&1; then \
	  echo 'check-scan-bad: the shift passed on swapped flops'; exit 1; \
	elif grep -q '^chain 0: .* [1-9][0-9]* wrong' $(BUILD)/scan_bad/run.log; then \
	  grep '^chain 0' $(BUILD)/scan_bad/run.log; echo 'check-scan-bad: the check failed as it must'; \
	else tail -5 $(BUILD)/scan_bad/run.log; echo 'check-scan-bad: the shift failed for another reason'; exit 1; fi

# the whole block from a clean checkout: the layout to GDS and views, the own checks on the routed layout, and
# sign-off of the one layout at both grades; both configurations run even if the first fails
.PHONY: signoff
signoff: layout
	$(MAKE) check-floorplan check-reset check-reset-ports
	$(MAKE) check-stations check-layout check-scan LAYOUT_STAGE=routed
	$(MAKE) check-views check-views-bad check-pins check-pins-bad
	status=0; for config in $(GRADE_CONFIGS); do signoff run $$config || status=1; done; exit $$status

# unit benches, each at both window sizes where it has them
UNIT := $(BUILD)/unit
DECODE_RTL := rtl/clock_gate.sv rtl/byte_class.sv rtl/displacement_offset.sv rtl/opcode_decode.sv rtl/len_byte.sv rtl/len_decode.sv
FILL_RTL := $(DECODE_RTL) rtl/fill_in.sv rtl/start_block.sv rtl/start_chain.sv rtl/branch_extract.sv rtl/mark_pack.sv
BANKS_RTL := rtl/clock_gate.sv rtl/mark_sram.sv rtl/line_valid.sv rtl/mark_banks.sv
CONTROL_RTL := rtl/clock_gate.sv rtl/sync_2ff.sv rtl/ahb_regs.sv rtl/ctrl_core.sv
.PHONY: unit

# the kit's model ORs a write into the old word; the units are simulated with a plain write
$(UNIT)/fakeram_256x64.v: $(FAKERAM_MODEL)
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

unit: $(UNIT)/fakeram_256x64.v
	@mkdir -p $(UNIT)
	printf '%s\n' tb/models/ICGx1_ASAP7_75t_L.v $(DECODE_RTL) tb/unit/len_decode_tb.sv > $(UNIT)/decode.f
	printf '%s\n' tb/models/ICGx1_ASAP7_75t_L.v $(FILL_RTL) tb/unit/fill_pipe_tb.sv > $(UNIT)/fill.f
	printf '%s\n' tb/models/ICGx1_ASAP7_75t_L.v $(UNIT)/fakeram_256x64.v $(BANKS_RTL) tb/unit/mark_banks_tb.sv > $(UNIT)/banks.f
	printf '%s\n' tb/models/ICGx1_ASAP7_75t_L.v $(CONTROL_RTL) tb/unit/ctrl_handshake_tb.sv > $(UNIT)/control.f
	for bytes in 32 16; do \
	  $(call simulate_sized,$(UNIT)/decode.f,len_decode_tb,$$bytes,+cases=tests/cases) > $(UNIT)/decode_$$bytes.log 2>&1 || { tail -5 $(UNIT)/decode_$$bytes.log; exit 1; }; \
	  $(call simulate_sized,$(UNIT)/fill.f,fill_pipe_tb,$$bytes,+lines=tests/cases/fill_lines.hex +marks=tests/cases/fill_marks.hex) > $(UNIT)/fill_$$bytes.log 2>&1 || { tail -5 $(UNIT)/fill_$$bytes.log; exit 1; }; \
	  $(call simulate_sized,$(UNIT)/banks.f,mark_banks_tb,$$bytes,) > $(UNIT)/banks_$$bytes.log 2>&1 || { tail -5 $(UNIT)/banks_$$bytes.log; exit 1; }; \
	  echo "unit benches at $$bytes-byte windows: pass"; \
	done
	$(call simulate,$(UNIT)/control.f,ctrl_handshake_tb,) > $(UNIT)/control.log 2>&1 || { tail -5 $(UNIT)/control.log; exit 1; }
	tail -1 $(UNIT)/control.log
