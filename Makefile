include tools/tools.mk

FILE_LIST ?= rtl/files.f
FLOW := build/flow
RESULTS := $(FLOW)/results/asap7/ipcd/base
REPORTS := $(FLOW)/reports/asap7/ipcd/base
SDC_FUNC := constraints/ipcd_clocks.sdc constraints/ipcd_func.sdc
FLOW_SCRIPTS := flow/config.mk $(wildcard flow/*.tcl)
NETLIST := $(FLOW)/synth/ipcd.v
PLACED_DEF := $(RESULTS)/3_3_place_gp.def
PLACED_NETLIST := $(RESULTS)/3_3_place_gp.v

.PHONY: synth floorplan place early check-floorplan model bench equivalence picture signoff ci

# synthesis
synth: $(NETLIST)

$(NETLIST): $(FILE_LIST) $(shell cat $(FILE_LIST) 2>/dev/null) $(SDC_FUNC) tools/synth.tcl
	mkdir -p $(FLOW)/synth
	$(synthesize) $(FLOW)/synth $(FILE_LIST) $(SDC_FUNC) > $(FLOW)/synth/synth.log 2>&1 || (tail -20 $(FLOW)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^cells|^area" $(FLOW)/synth/synth.log

# the flow reads the functional mode from one file
$(FLOW)/ipcd.sdc: $(SDC_FUNC)
	mkdir -p $(FLOW)
	cat $(SDC_FUNC) > $@

# floorplan, macros, pins, taps, power grid and scan flops
# each floorplan starts from an empty results folder, since the flow takes the netlist as given
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(NETLIST) $(FLOW)/ipcd.sdc $(FLOW_SCRIPTS)
	rm -rf $(FLOW)/results $(FLOW)/logs $(FLOW)/reports $(FLOW)/objects
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW)/ipcd.sdc $(RESULTS)/1_2_yosys.sdc
	$(layout) floorplan
	! $(layout_unmatched) $(layout_logs)/1_synth.log

# global placement
place: $(PLACED_DEF)

$(PLACED_DEF): $(RESULTS)/2_floorplan.odb
	$(layout) 3_3_place_gp
	cat $(REPORTS)/3_3_place_gp_clocks.rpt

# constraints and taps of the placed layout, by the sign-off command
early: $(PLACED_DEF)
	signoff run signoff/ipcd.toml -j $(THREADS) --early $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(NETLIST) --config flow/config.mk

model:
	$(MAKE) -C model/murphi

bench:
	signoff run signoff/ipcd.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench

equivalence: $(PLACED_DEF)
	$(equivalence) $(PLACED_NETLIST) $(FLOW)/synth/stages $(FILE_LIST) $(FLOW)/equivalence

picture: $(FLOW)/placed.png

$(FLOW)/placed.png: $(PLACED_DEF) scripts/picture.tcl
	DEF=$(PLACED_DEF) IMAGE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl

# the flow ends at global placement: clock tree, routing, the final views and the GDS are not written yet, so
# a full sign-off run cannot pass and this target fails after it
signoff: place
	-signoff run signoff/ipcd.toml -j $(THREADS)
	@echo "make signoff: the flow stops after global placement"
	@false

ci: bench place equivalence early check-floorplan
