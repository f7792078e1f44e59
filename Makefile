include tools/tools.mk
include tools/eco1.mk
include tools/eco2.mk
include flow/eco1.mk
include flow/eco2.mk

FILE_LIST := rtl/files.f
RTL := $(shell cat $(FILE_LIST))
FLOW := build/flow
STAMPS := $(FLOW)/stamps
RESULTS := $(FLOW)/results/asap7/ipcd/base
REPORTS := $(FLOW)/reports/asap7/ipcd/base
SDC_FUNC := constraints/ipcd_clocks.sdc constraints/ipcd_func.sdc constraints/ipcd_layout.sdc
SDC_FUNC_MODE := $(filter-out constraints/ipcd_layout.sdc,$(SDC_FUNC)) constraints/ipcd_func_test.sdc
SDC_SHIFT_MODE := constraints/ipcd_shift.sdc
FLOW_SCRIPTS := flow/config.mk flow/floorplan.tcl flow/macro_placement.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl \
  flow/floorplan_checks.tcl flow/scan_stitch.tcl flow/clock_generator.tcl flow/placement_reports.tcl
NETLIST := $(FLOW)/synth/ipcd.v
PLACED_DEF := $(RESULTS)/3_4_place_resized.def
PLACED_NETLIST := $(RESULTS)/3_4_place_resized.v
SIGNOFF_FILES := signoff/ipcd.toml signoff/ipcd.limits.toml design.json constraints/ipcd_shift.sdc constraints/ipcd_func_test.sdc $(SDC_FUNC)
BENCH_FILES := $(FILE_LIST) $(RTL) $(wildcard tb/*.sv tb/files.f tb/models/*.sv tests/cases/* signoff/pending) $(SIGNOFF_FILES) \
  signoff/ipcd_eco2.toml eco/eco1.patch eco/eco2.patch

.PHONY: synth unit-cells floorplan place layout early check-floorplan model model-test bench equivalence picture signoff release ci FORCE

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
	scripts/stamp.sh $@ $(wildcard model/*.py tests/*.py tests/cases/*) eco/eco1.patch eco/eco2.patch

# synthesis
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth
	rm -rf $(FLOW)/synth
	mkdir -p $(FLOW)/synth
	$(synthesize) $(FLOW)/synth $(FILE_LIST) $(SDC_FUNC) > $(FLOW)/synth/synth.log 2>&1 || (tail -20 $(FLOW)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^cells|^area" $(FLOW)/synth/synth.log

# cells and registers of each unit in the synthesized netlist, as the specification tables them
unit-cells: $(NETLIST)
	python3 scripts/unit_cells.py --netlist $(NETLIST) --cells $(FLOW)/synth/cells.txt --parts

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

# clock trees, routing and filler cells
ROUTED_ODB := $(RESULTS)/5_route.odb
HOLD_ODB := $(RESULTS)/6_1_fill.odb
BASE_GDS := $(RESULTS)/6_final.gds

LAYOUT_SCRIPTS := flow/layout.mk flow/post_cts.tcl flow/final_report.tcl

layout: $(BASE_GDS)

$(STAMPS)/layout: $(PLACED_DEF) FORCE
	scripts/stamp.sh $@ $(PLACED_DEF) $(LAYOUT_SCRIPTS)

# every layout run starts again from the placed database, and a new placement has removed the last layout
$(ROUTED_ODB): $(STAMPS)/layout $(PLACED_DEF)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_* $(RESULTS)/route.guide
	$(layout) route

# hold repair of the routed block in both sign-off modes
# it stands in place of the flow's fill step, which only copies the routed database here, so the flow's final
# report and GDS take its result
$(STAMPS)/hold: FORCE
	scripts/stamp.sh $@ flow/eco_hold.tcl $(SDC_FUNC_MODE) $(SDC_SHIFT_MODE) tools/tools.mk

$(HOLD_ODB): $(ROUTED_ODB) $(STAMPS)/hold
	rm -f $(RESULTS)/6_* $(layout_logs)/6_*
	ECO_FUNC_SDC="$(SDC_FUNC_MODE)" ECO_SHIFT_SDC="$(SDC_SHIFT_MODE)" \
	  $(layout) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold > /dev/null \
	  || (grep -E -A8 '^scene' $(layout_logs)/6_0_eco_hold.log; grep '^Error' $(layout_logs)/6_0_eco_hold.log; exit 1)
	grep -E -A8 '^scene' $(layout_logs)/6_0_eco_hold.log
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc

# final report and GDS
$(BASE_GDS): $(HOLD_ODB)
	rm -f $(RESULTS)/6_final.* $(RESULTS)/6_1_merged.gds
	$(layout) finish

# eco 1: the patched copy of the RTL and its tests, its synthesis, and the change made on the routed database of
# release 1.2, which the files above rebuild as they stand
ECO := build/eco1
ECO_PATCH := eco/eco1.patch
ECO_SOURCE := $(ECO)/source
ECO_DESIGN := $(ECO)/design.json
ECO_SYNTH := $(ECO)/synth/ipcd.v
ECO_RESULTS := $(FLOW)/results/asap7/ipcd/eco1
ECO_LOGS := $(FLOW)/logs/asap7/ipcd/eco1
ECO_SOURCE_FILES := $(FILE_LIST) $(RTL) design.json $(shell find tb model tests -type f -not -path '*/__pycache__/*' | sort)

.PHONY: eco1-source eco1-synth eco1 eco1-except spares-negative

$(STAMPS)/eco1-source: FORCE
	scripts/stamp.sh $@ $(ECO_PATCH) $(ECO_SOURCE_FILES)

# the copy's paths in the design file lead into the copy
eco1-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(STAMPS)/eco1-source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r --parents $(ECO_SOURCE_FILES) $(ECO_SOURCE)
	patch -d $(ECO_SOURCE) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	sed -E 's#"(rtl|tb|tests|model)/#"$(ECO_SOURCE)/\1/#' $(ECO_SOURCE)/design.json > $@

# the release's synthesis is run again to write the choices that the patched synthesis follows, and must give the
# same netlist
$(STAMPS)/eco1-synth: FORCE
	scripts/stamp.sh $@ tools/synth_eco1.tcl tools/synth.tcl tools/tools.mk $(SDC_FUNC)

eco1-synth: $(ECO_SYNTH)

$(ECO)/synth_base/choices.txt: $(NETLIST) $(STAMPS)/eco1-synth
	rm -rf $(ECO)/synth_base
	mkdir -p $(ECO)/synth_base
	SYNTH_CHOICES=$(CURDIR)/$@ $(synthesize_eco) $(CURDIR)/$(ECO)/synth_base $(FILE_LIST) $(SDC_FUNC) \
	  > $(ECO)/synth_base/synth.log 2>&1 || (tail -20 $(ECO)/synth_base/synth.log; exit 1)
	cmp $(ECO)/synth_base/ipcd.v $(NETLIST)

$(ECO_SYNTH): $(ECO_DESIGN) $(ECO)/synth_base/choices.txt
	rm -rf $(ECO)/synth
	mkdir -p $(ECO)/synth
	cd $(ECO_SOURCE) && SYNTH_LIKE=$(CURDIR)/$(ECO)/synth_base/choices.txt $(synthesize_eco) $(CURDIR)/$(ECO)/synth \
	  $(FILE_LIST) $(addprefix $(CURDIR)/,$(SDC_FUNC)) > $(CURDIR)/$(ECO)/synth/synth.log 2>&1 \
	  || (tail -20 $(CURDIR)/$(ECO)/synth/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-063|^cells|^area" $(ECO)/synth/synth.log

# the change, the spare cells, incremental routing and the timing repair, on the hold-repaired database. the
# flow's final report and GDS merge then run on its result by their own targets, which build nothing before them
ECO_SCRIPTS := flow/eco1.tcl flow/eco1_spares.tcl flow/eco1.mk scripts/eco_cones.py
ECO_ODB := $(ECO_RESULTS)/6_1_fill.odb

$(STAMPS)/eco1: FORCE
	scripts/stamp.sh $@ $(ECO_SCRIPTS) $(SDC_FUNC_MODE) $(SDC_SHIFT_MODE) tools/tools.mk

$(ECO_ODB): $(HOLD_ODB) $(BASE_GDS) $(ECO_SYNTH) $(STAMPS)/eco1
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(FLOW)/reports/asap7/ipcd/eco1 $(FLOW)/objects/asap7/ipcd/eco1
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(RESULTS)/scan_chains.tsv $(ECO_RESULTS)/
	ECO_BASE_ODB=$(CURDIR)/$(HOLD_ODB) ECO_SYNTH_BASE=$(CURDIR)/$(NETLIST) ECO_SYNTH_PATCHED=$(CURDIR)/$(ECO_SYNTH) \
	  ECO_FUNC_SDC="$(SDC_FUNC_MODE)" ECO_SHIFT_SDC="$(SDC_SHIFT_MODE)" \
	  $(eco_layout) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=eco1 > /dev/null \
	  || (grep -E '^(eco1|scene|func_|shift_|Error)' $(ECO_LOGS)/eco1.log; exit 1)
	grep -E '^(eco1|scene|func_|shift_)' $(ECO_LOGS)/eco1.log

eco1: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_ODB)
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	$(eco_layout) do-6_report do-6_final.sdc do-gds

# the cells that the eco removes, as the frozen table of signoff/ipcd_eco1.toml lists them
eco1-except: $(ECO_ODB)
	grep '^remove ' $(FLOW)/objects/asap7/ipcd/eco1/eco1_plan.txt | cut -d' ' -f2 | sort

# the spare cell script must stop on a spare input left open
spares-negative: $(HOLD_ODB)
	mkdir -p $(ECO)/spares_negative
	ECO_SPARES_IN=$(CURDIR)/$(HOLD_ODB) ECO_SPARES_OUT=$(CURDIR)/$(ECO)/spares_negative/spares.odb \
	  ECO_SPARES_OPEN_PIN=spare_042_nand3/B $(eco_layout) run RUN_SCRIPT=$(CURDIR)/flow/eco1_spares.tcl \
	  RUN_LOG_NAME_STEM=spares_negative > $(ECO)/spares_negative/run.log 2>&1 || true
	grep -E '^(eco1_spares|Error)' $(ECO)/spares_negative/run.log
	grep -q 'spare_042_nand3/B is not connected' $(ECO)/spares_negative/run.log
	test ! -f $(ECO)/spares_negative/spares.odb

# eco 2: the mends of the dictionary store and the sequencer as a second patch on the copy of eco 1, and their
# change made on the routed database of release 1.3, which the files above rebuild as they stand
ECO2 := build/eco2
ECO2_PATCH := eco/eco2.patch
ECO2_SOURCE := $(ECO2)/source
ECO2_DESIGN := $(ECO2)/design.json
ECO2_SYNTH := $(ECO2)/synth/ipcd.v
ECO2_RESULTS := $(FLOW)/results/asap7/ipcd/eco2
ECO2_LOGS := $(FLOW)/logs/asap7/ipcd/eco2
ECO2_ODB := $(ECO2_RESULTS)/6_1_fill.odb

.PHONY: eco2-source eco2-synth eco2 eco2-except

$(STAMPS)/eco2-source: FORCE
	scripts/stamp.sh $@ $(ECO2_PATCH)

# the bench runs from the project's root, so each of its runs is also told where the copy's test cases are
eco2-source: $(ECO2_DESIGN)

$(ECO2_DESIGN): $(ECO_DESIGN) $(STAMPS)/eco2-source
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2)
	cp -r $(ECO_SOURCE) $(ECO2_SOURCE)
	patch -d $(ECO2_SOURCE) -p1 --quiet --no-backup-if-mismatch < $(ECO2_PATCH)
	sed -E -e 's#"(rtl|tb|tests|model)/#"$(ECO2_SOURCE)/\1/#' \
	  -e 's#"\+test=([a-z0-9_]+)"#"+test=\1 +cases=$(ECO2_SOURCE)/tests/cases"#' $(ECO2_SOURCE)/design.json > $@

# synthesis steered by the release's choices, as for eco 1. the layout follows the netlist's content, so that a
# change of the tests alone does not redo it
eco2-synth: $(ECO2_SYNTH)

$(ECO2_SYNTH): $(ECO2_DESIGN) $(ECO)/synth_base/choices.txt
	rm -rf $(ECO2)/synth
	mkdir -p $(ECO2)/synth
	cd $(ECO2_SOURCE) && SYNTH_LIKE=$(CURDIR)/$(ECO)/synth_base/choices.txt $(synthesize_eco) $(CURDIR)/$(ECO2)/synth \
	  $(FILE_LIST) $(addprefix $(CURDIR)/,$(SDC_FUNC)) > $(CURDIR)/$(ECO2)/synth/synth.log 2>&1 \
	  || (tail -20 $(CURDIR)/$(ECO2)/synth/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-063|^cells|^area" $(ECO2)/synth/synth.log

$(STAMPS)/eco2-netlist: $(ECO2_SYNTH) FORCE
	scripts/stamp.sh $@ $(ECO2_SYNTH)

# the change, incremental routing and the timing repair, on the routed database of eco 1. the final report and
# GDS merge run on its result by their own targets, as for eco 1
ECO2_SCRIPTS := flow/eco2.tcl flow/eco2.mk scripts/eco_cones.py

$(STAMPS)/eco2: FORCE
	scripts/stamp.sh $@ $(ECO2_SCRIPTS) $(SDC_FUNC_MODE) $(SDC_SHIFT_MODE) tools/tools.mk tools/eco2.mk

$(ECO2_ODB): $(ECO_ODB) $(ECO_RESULTS)/6_final.gds $(STAMPS)/eco2-netlist $(STAMPS)/eco2
	rm -rf $(ECO2_RESULTS) $(ECO2_LOGS) $(FLOW)/reports/asap7/ipcd/eco2 $(FLOW)/objects/asap7/ipcd/eco2
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/scan_chains.tsv $(ECO2_RESULTS)/
	ECO_BASE_ODB=$(CURDIR)/$(ECO_ODB) ECO_SYNTH_BASE=$(CURDIR)/$(NETLIST) ECO_SYNTH_PATCHED=$(CURDIR)/$(ECO2_SYNTH) \
	  ECO_REGISTERS='$(ECO2_REGISTERS)' ECO_NAMED_CELLS='$(ECO2_NAMED_CELLS)' ECO_CLOCK_LIKE='$(ECO2_CLOCK_LIKE)' \
	  ECO_FUNC_SDC="$(SDC_FUNC_MODE)" ECO_SHIFT_SDC="$(SDC_SHIFT_MODE)" \
	  $(eco2_layout) run RUN_SCRIPT=$(CURDIR)/flow/eco2.tcl RUN_LOG_NAME_STEM=eco2 > /dev/null \
	  || (grep -E '^(eco2|scene|func_|shift_|Error)' $(ECO2_LOGS)/eco2.log; exit 1)
	grep -E '^(eco2|scene|func_|shift_)' $(ECO2_LOGS)/eco2.log

eco2: $(ECO2_RESULTS)/6_final.gds

$(ECO2_RESULTS)/6_final.gds: $(ECO2_ODB)
	rm -f $(ECO2_RESULTS)/6_final.* $(ECO2_RESULTS)/6_1_merged.gds
	$(eco2_layout) do-6_report do-6_final.sdc do-gds

# the cells that eco 2 removes and the register that it adds, as the frozen table of signoff/ipcd_eco2.toml lists them
eco2-except: $(ECO2_ODB)
	grep -E '^remove ' $(FLOW)/objects/asap7/ipcd/eco2/eco2_plan.txt | cut -d' ' -f2 | sort
	grep -E '^cell u_' $(FLOW)/objects/asap7/ipcd/eco2/eco2_plan.txt | cut -d' ' -f2 | sort

# the layout handed over is that of eco 2
FINAL_RESULTS := $(ECO2_RESULTS)
FINAL_SOURCE := $(ECO2_SOURCE)
FINAL_DEF := $(FINAL_RESULTS)/6_final.def
FINAL_GDS := $(FINAL_RESULTS)/6_final.gds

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

# the lock of the release, and the testbench with its coverage and mutants on the patched copy of the RTL, by the
# sign-off command. the release's RTL and testbench are locked, so their own results cannot move. items listed in
# signoff/pending leave it open
bench: $(FLOW)/bench.passed

$(FLOW)/bench.passed: $(STAMPS)/bench $(ECO2_DESIGN)
	rm -f $@
	signoff run signoff/ipcd.toml -j $(THREADS) --only lock --out $(FLOW)/signoff/lock
	signoff run signoff/ipcd_eco2.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(FLOW)/signoff/bench
	touch $@

model:
	$(MAKE) -C model/murphi

# reference model tests
model-test: $(FLOW)/model-test.passed

$(FLOW)/model-test.passed: $(STAMPS)/model-test $(ECO2_DESIGN)
	rm -f $@
	python3 -m pytest -q -p no:cacheprovider $(ECO2_SOURCE)/tests/test_model.py
	touch $@

# the picture is drawn from the routed DEF as it stands and never starts a layout run
picture: $(FLOW)/layout.png

$(FLOW)/layout.png: scripts/picture.tcl $(FINAL_DEF)
	DEF=$(FINAL_DEF) IMAGE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl

# own checks of the routed layout
CHECKS := $(FLOW)/checks
FINAL_NETLIST := $(FINAL_RESULTS)/6_final.v
FINAL_SPEF := $(FINAL_RESULTS)/6_final.spef

.PHONY: clock-report cell-share views

clock-report: $(CHECKS)/clock.passed

# hold of the crossings at FF, in a session of its own
$(CHECKS)/clock/crossings_ff.tsv: $(FINAL_GDS) scripts/crossing_slack.tcl scripts/crossings.tcl $(SDC_FUNC_MODE)
	mkdir -p $(CHECKS)/clock
	LIBERTY="$(call corner_libs,FF)" NETLIST=$(FINAL_NETLIST) SPEF=$(FINAL_SPEF) SDC="$(SDC_FUNC_MODE)" CORNER=ff \
	  CROSSINGS_OUT=$@ $(timer) scripts/crossing_slack.tcl > $(CHECKS)/clock/crossings_ff.log 2>&1 \
	  || (tail -20 $(CHECKS)/clock/crossings_ff.log; exit 1)

$(CHECKS)/clock.passed: $(FINAL_GDS) scripts/clock_report.tcl scripts/crossings.tcl $(SDC_FUNC_MODE) $(CHECKS)/clock/crossings_ff.tsv
	rm -f $@
	mkdir -p $(CHECKS)
	DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SDC="$(SDC_FUNC_MODE)" REPORT_DIR=$(CHECKS)/clock HOLD_CROSSINGS=$(CHECKS)/clock/crossings_ff.tsv \
	  $(timer) scripts/clock_report.tcl > $(CHECKS)/clock.log 2>&1 || (grep -E '^(FAIL|Error)' $(CHECKS)/clock.log; exit 1)
	grep -E '^PASS' $(CHECKS)/clock.log
	touch $@

cell-share: $(CHECKS)/cell_share.passed

$(CHECKS)/cell_share.passed: $(FINAL_GDS) scripts/cell_share.py
	rm -f $@
	mkdir -p $(CHECKS)
	python3 scripts/cell_share.py --def $(FINAL_DEF) --output $(CHECKS)/cell_share.rst
	touch $@

# hand-off views: GDS, LEF, netlist, SPEF, constraints of each mode, Liberty at SS, TT and FF, and the crossing
# report. chip integration reads them on another system, so none of them sources anything
VIEWS := $(FLOW)/views
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
macro_names := fakeram7_64x256 fakeregfile_128x64 fakeram7_128x64 fakeram_256x128
macro_libs = $(foreach macro,$(macro_names),$(KIT_LIB)/$(macro).lib)
kit_groups = AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz
corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,$(kit_groups),\
  $(KIT_LIB)/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group)))) $(macro_libs)
view_lefs := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,$(macro_names),$(KIT)/lef/$(macro).lef)
SDC_SHIFT_MODE := constraints/ipcd_shift.sdc
view_timer := sta -no_init -exit

.PHONY: views-timing lef-check crossing-report

views: $(VIEWS)/ipcd.gds $(VIEWS)/ipcd.v $(VIEWS)/ipcd.spef $(VIEWS)/ipcd_func.sdc $(VIEWS)/ipcd_shift.sdc $(VIEWS)/ipcd.lef \
  $(VIEWS)/ipcd_ss.lib $(VIEWS)/ipcd_tt.lib $(VIEWS)/ipcd_ff.lib crossing-report

$(VIEWS)/ipcd.gds: $(FINAL_GDS)
	mkdir -p $(VIEWS)
	cp $(FINAL_GDS) $@
	cp $(FINAL_NETLIST) $(VIEWS)/ipcd.v

$(VIEWS)/ipcd.v: $(VIEWS)/ipcd.gds

$(VIEWS)/ipcd.spef: $(VIEWS)/ipcd.gds flow/handoff_spef.tcl
	LEF="$(view_lefs)" DEF=$(FINAL_DEF) RCX_RULES=$(KIT)/rcx_patterns.rules SPEF_OUT=$@ \
	  openroad -no_init -exit flow/handoff_spef.tcl > $(VIEWS)/spef.log 2>&1 || (tail -20 $(VIEWS)/spef.log; exit 1)

# one file a mode, with the port budgets resolved to reference pins of the hand-off netlist
handoff_sdc = LIBERTY_SS="$(call corner_libs,SS)" LIBERTY_FF="$(call corner_libs,FF)" HANDOFF_NETLIST=$(VIEWS)/ipcd.v \
  HANDOFF_SPEF=$(VIEWS)/ipcd.spef MODE=$(1) MODE_SDC="$(2)" HANDOFF_SDC_OUT=$(VIEWS)/ipcd_$(1).sdc \
  $(view_timer) flow/handoff_sdc.tcl > $(VIEWS)/sdc_$(1).log 2>&1 || (tail -20 $(VIEWS)/sdc_$(1).log; exit 1)

$(VIEWS)/ipcd_func.sdc: $(VIEWS)/ipcd.spef flow/handoff_sdc.tcl $(SDC_FUNC_MODE)
	$(call handoff_sdc,func,$(SDC_FUNC_MODE))

$(VIEWS)/ipcd_shift.sdc: $(VIEWS)/ipcd.spef flow/handoff_sdc.tcl $(SDC_SHIFT_MODE)
	$(call handoff_sdc,shift,$(SDC_SHIFT_MODE))

# the Liberty models are timed without the driving cell
$(VIEWS)/views.sdc: $(VIEWS)/ipcd_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/ipcd_ss.lib: $(VIEWS)/ipcd.spef $(VIEWS)/views.sdc flow/views.tcl
	VIEW_ODB=$(FINAL_RESULTS)/6_final.odb VIEW_SDC=$(VIEWS)/views.sdc VIEW_SPEF=$(VIEWS)/ipcd.spef VIEW_CORNER=ss \
	  VIEW_LIBERTY="$(call corner_libs,SS)" VIEW_LIBERTY_OUT=$@ VIEW_LEF_OUT=$(VIEWS)/ipcd.lef \
	  $(timer) flow/views.tcl > $(VIEWS)/ss.log 2>&1 || (tail -20 $(VIEWS)/ss.log; exit 1)

$(VIEWS)/ipcd.lef: $(VIEWS)/ipcd_ss.lib

$(VIEWS)/ipcd_%.lib: $(VIEWS)/ipcd.spef $(VIEWS)/views.sdc flow/views.tcl
	VIEW_ODB=$(FINAL_RESULTS)/6_final.odb VIEW_SDC=$(VIEWS)/views.sdc VIEW_SPEF=$(VIEWS)/ipcd.spef VIEW_CORNER=$* \
	  VIEW_LIBERTY="$(call corner_libs,$(shell echo $* | tr a-z A-Z))" VIEW_LIBERTY_OUT=$@ \
	  $(timer) flow/views.tcl > $(VIEWS)/$*.log 2>&1 || (tail -20 $(VIEWS)/$*.log; exit 1)

# the views timed alone, setup at SS and hold at FF in each mode, against the sign-off figures of the same layout
# (signoff run signoff/ipcd_eco2.toml --only slack --out $(FLOW)/signoff/slack)
SIGNOFF_SLACK ?= $(FLOW)/signoff/slack/report.json
SLACK_TOLERANCE ?= 3
VIEW_CHECKS := $(CHECKS)/views

views-timing: $(VIEW_CHECKS)/timing.passed

# run-time copies of the kit's sequential Liberty. the clock gate's arcs carry a when condition on its enables, and
# OpenSTA then passes no clock through a gate whose SE is held at 1, which leaves the registers behind every unit
# gate untimed in shift mode. the copies drop the condition, as sign-off's own copies do
TIMING_LIB := $(VIEW_CHECKS)/liberty
timing_libs = $(patsubst $(KIT_LIB)/asap7sc7p5t_SEQ_%,$(TIMING_LIB)/asap7sc7p5t_SEQ_%,$(call corner_libs,$(1)))

$(TIMING_LIB)/%.lib: $(KIT_LIB)/%.lib
	mkdir -p $(TIMING_LIB)
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@

$(VIEW_CHECKS)/%.tsv: $(VIEWS)/ipcd_func.sdc $(VIEWS)/ipcd_shift.sdc scripts/handoff_timing.tcl \
  $(filter $(TIMING_LIB)/%,$(call timing_libs,SS) $(call timing_libs,FF))
	mkdir -p $(VIEW_CHECKS)
	LIBERTY="$(call timing_libs,$(shell echo $* | cut -d_ -f2 | tr a-z A-Z))" HANDOFF_NETLIST=$(VIEWS)/ipcd.v \
	  HANDOFF_SPEF=$(VIEWS)/ipcd.spef HANDOFF_SDC=$(VIEWS)/ipcd_$(firstword $(subst _, ,$*)).sdc \
	  MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) SLACK_OUT=$@ \
	  $(view_timer) scripts/handoff_timing.tcl > $(VIEW_CHECKS)/$*.log 2>&1 || (tail -20 $(VIEW_CHECKS)/$*.log; exit 1)

$(VIEW_CHECKS)/timing.passed: $(foreach mode,func shift,$(foreach corner,ss ff,$(VIEW_CHECKS)/$(mode)_$(corner).tsv)) \
  scripts/compare_slack.py $(wildcard $(SIGNOFF_SLACK))
	rm -f $@
	python3 scripts/compare_slack.py --signoff $(SIGNOFF_SLACK) --tolerance $(SLACK_TOLERANCE) \
	  --output $(VIEW_CHECKS)/timing.txt $(filter %.tsv,$^)
	touch $@

# crossings among the synchronous clocks, from the views: setup at SS, hold at FF, one corner a session
crossing-report: $(VIEW_CHECKS)/crossings.passed

$(VIEW_CHECKS)/crossings_%.tsv: $(VIEWS)/ipcd_func.sdc scripts/crossing_slack.tcl scripts/crossings.tcl
	mkdir -p $(VIEW_CHECKS)
	LIBERTY="$(call corner_libs,$(shell echo $* | tr a-z A-Z))" NETLIST=$(VIEWS)/ipcd.v SPEF=$(VIEWS)/ipcd.spef \
	  SDC=$(VIEWS)/ipcd_func.sdc CORNER=$* CROSSINGS_OUT=$@ $(timer) scripts/crossing_slack.tcl > $(VIEW_CHECKS)/crossings_$*.log 2>&1 \
	  || (tail -20 $(VIEW_CHECKS)/crossings_$*.log; exit 1)

$(VIEW_CHECKS)/crossings.passed: $(VIEW_CHECKS)/crossings_ss.tsv $(VIEW_CHECKS)/crossings_ff.tsv scripts/crossing_report.py
	rm -f $@
	python3 scripts/crossing_report.py --setup $(VIEW_CHECKS)/crossings_ss.tsv --hold $(VIEW_CHECKS)/crossings_ff.tsv \
	  --target 80 --csv $(VIEWS)/ipcd_crossings.csv --text $(VIEWS)/ipcd_crossings.txt
	touch $@

# pins, supply pins and obstructions of the abstract
lef-check: $(VIEW_CHECKS)/lef.passed

$(VIEW_CHECKS)/lef.passed: $(VIEWS)/ipcd.lef $(VIEWS)/ipcd.v scripts/check_lef.py flow/pdn.tcl
	rm -f $@
	mkdir -p $(VIEW_CHECKS)
	python3 scripts/check_lef.py --lef $(VIEWS)/ipcd.lef --netlist $(VIEWS)/ipcd.v --output $(VIEW_CHECKS)/lef.txt
	touch $@

# the whole sign-off of the routed block: the layout from the committed files, the hand-off views, the
# project's own checks, and the sign-off command's full run. every step runs, and the target fails if any does
SIGNOFF_THREADS ?= 4
own_checks := check-floorplan clock-report cell-share lef-check scan-sim reset-x-sim reset-random-sim spares-negative

signoff: eco2
	status=0; \
	$(MAKE) --no-print-directory views || { echo "make signoff: views failed"; status=1; }; \
	for check in $(own_checks); do \
	  $(MAKE) --no-print-directory $$check SIM_NETLIST=$(FINAL_NETLIST) SIM_SOURCE=$(FINAL_SOURCE) \
	    || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	signoff run signoff/ipcd_eco2.toml -j $(SIGNOFF_THREADS) --record --out $(FLOW)/signoff/full || status=1; \
	$(MAKE) --no-print-directory views-timing SIGNOFF_SLACK=$(FLOW)/signoff/full/report.json \
	  || { echo "make signoff: views-timing failed"; status=1; }; \
	exit $$status

ci: bench model-test place equivalence early check-floorplan

# the release bars of the sign-off command on the same layout, where nothing may stay open
release:
	signoff run signoff/ipcd_eco2.toml -j $(SIGNOFF_THREADS) --release --out $(FLOW)/signoff/release
