include tools/tools.mk

FILE_LIST := rtl/files.f
RTL := $(shell cat $(FILE_LIST))
FLOW := build/flow
STAMPS := $(FLOW)/stamps
RESULTS := $(FLOW)/results/asap7/ipcd/base
REPORTS := $(FLOW)/reports/asap7/ipcd/base
SDC_FUNC := constraints/ipcd_clocks.sdc constraints/ipcd_func.sdc constraints/ipcd_layout.sdc
FLOW_SCRIPTS := flow/config.mk flow/floorplan.tcl flow/macro_placement.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl \
  flow/floorplan_checks.tcl flow/scan_stitch.tcl flow/placement_reports.tcl
NETLIST := $(FLOW)/synth/ipcd.v
PLACED_DEF := $(RESULTS)/3_4_place_resized.def
PLACED_NETLIST := $(RESULTS)/3_4_place_resized.v
SIGNOFF_FILES := signoff/ipcd.toml signoff/ipcd.limits.toml design.json constraints/ipcd_shift.sdc constraints/ipcd_func_scan.sdc $(SDC_FUNC)
BENCH_FILES := $(FILE_LIST) $(RTL) $(wildcard tb/*.sv tb/files.f tb/models/*.sv tests/cases/* signoff/pending) $(SIGNOFF_FILES)

.PHONY: synth floorplan place layout early check-floorplan model model-test bench equivalence picture signoff ci FORCE

# content stamps
# every stamp is brought up to date on each call, and its date moves only when the content of its inputs does
$(STAMPS)/synth: FORCE
	scripts/stamp.sh $@ $(FILE_LIST) $(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk

$(STAMPS)/floorplan: $(NETLIST) FORCE
	scripts/stamp.sh $@ $(NETLIST) $(SDC_FUNC) $(FLOW_SCRIPTS) tools/tools.mk

$(STAMPS)/equivalence: FORCE
	scripts/stamp.sh $@ $(wildcard tools/*.sh) tools/tools.mk

$(STAMPS)/early: FORCE
	scripts/stamp.sh $@ $(SIGNOFF_FILES)

$(STAMPS)/check-floorplan: FORCE
	scripts/stamp.sh $@ scripts/check_floorplan.py flow/config.mk

$(STAMPS)/bench: FORCE
	scripts/stamp.sh $@ $(BENCH_FILES)

$(STAMPS)/model-test: FORCE
	scripts/stamp.sh $@ $(wildcard model/*.py tests/*.py tests/cases/*)

# synthesis
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth
	rm -rf $(FLOW)/synth
	mkdir -p $(FLOW)/synth
	$(synthesize) $(FLOW)/synth $(FILE_LIST) $(SDC_FUNC) > $(FLOW)/synth/synth.log 2>&1 || (tail -20 $(FLOW)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^cells|^area" $(FLOW)/synth/synth.log

# floorplan, macros, pins, taps, power grid and scan flops
# each floorplan starts from an empty results folder, since the flow takes the netlist as given. the flow reads
# the functional mode from one file
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	rm -rf $(FLOW)/results $(FLOW)/logs $(FLOW)/reports $(FLOW)/objects
	mkdir -p $(RESULTS)
	cat $(SDC_FUNC) > $(FLOW)/ipcd.sdc
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW)/ipcd.sdc $(RESULTS)/1_2_yosys.sdc
	$(layout) floorplan
	! $(layout_unmatched) $(layout_logs)/1_synth.log

# global placement and the electrical repair after it
place: $(PLACED_DEF)

$(PLACED_DEF): $(RESULTS)/2_floorplan.odb
	$(layout) 3_4_place_resized
	cat $(REPORTS)/3_4_place_resized_clocks.rpt

# clock trees, routing, fill, the final report and the GDS
FINAL_DEF := $(RESULTS)/6_final.def
FINAL_GDS := $(RESULTS)/6_final.gds

LAYOUT_SCRIPTS := flow/layout.mk flow/post_cts.tcl flow/final_report.tcl

layout: $(FINAL_GDS)

$(STAMPS)/layout: $(PLACED_DEF) FORCE
	scripts/stamp.sh $@ $(PLACED_DEF) $(LAYOUT_SCRIPTS)

# every layout run starts again from the placed database
$(FINAL_GDS): $(STAMPS)/layout
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_* $(RESULTS)/route.guide
	$(layout) finish

# constraints and taps of the placed layout, by the sign-off command
early: $(FLOW)/early.passed

$(FLOW)/early.passed: $(PLACED_DEF) $(STAMPS)/early
	rm -f $@
	signoff run signoff/ipcd.toml -j $(THREADS) --early $(PLACED_DEF) --out $(FLOW)/signoff/early
	touch $@

check-floorplan: $(FLOW)/check-floorplan.passed

$(FLOW)/check-floorplan.passed: $(PLACED_DEF) $(NETLIST) $(STAMPS)/check-floorplan
	rm -f $@
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(NETLIST) --config flow/config.mk --stitched
	touch $@

# equivalence of the placed netlist with the RTL
equivalence: $(FLOW)/equivalence.passed

$(FLOW)/equivalence.passed: $(PLACED_DEF) $(STAMPS)/synth $(STAMPS)/equivalence
	rm -f $@
	$(equivalence) $(PLACED_NETLIST) $(FLOW)/synth/stages $(FILE_LIST) $(FLOW)/equivalence
	touch $@

# testbench and its mutants on the RTL, by the sign-off command. items listed in signoff/pending leave it open
bench: $(FLOW)/bench.passed

$(FLOW)/bench.passed: $(STAMPS)/bench
	rm -f $@
	signoff run signoff/ipcd.toml -j $(THREADS) --only lock,design,bench,mutants --out $(FLOW)/signoff/bench
	touch $@

model:
	$(MAKE) -C model/murphi

# reference model tests
model-test: $(FLOW)/model-test.passed

$(FLOW)/model-test.passed: $(STAMPS)/model-test
	rm -f $@
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py
	touch $@

picture: $(FLOW)/placed.png

$(FLOW)/placed.png: $(PLACED_DEF) scripts/picture.tcl
	DEF=$(PLACED_DEF) IMAGE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl

# the flow ends after placement: clock tree, routing, the final views and the GDS are not written yet, so a
# full sign-off run cannot pass and this target fails after it
signoff: place
	-signoff run signoff/ipcd.toml -j $(THREADS) --out $(FLOW)/signoff/full
	@echo "make signoff: the flow stops after placement"
	@false

ci: bench model-test place equivalence early check-floorplan
