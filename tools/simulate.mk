sim_default_goal := $(.DEFAULT_GOAL)

SIM_NETLIST ?= build/flow/results/asap7/ipcd/base/3_4_place_resized.v
SIM_CHAINS ?= $(dir $(SIM_NETLIST))scan_chains.tsv
SIM_OUT ?= build/simcheck/$(basename $(notdir $(SIM_NETLIST)))
SIM_SEED ?= 1
SIM_THREADS ?= 4
SIM_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: scan-sim reset-x-sim scan-sim-negative reset-x-sim-negative reset-random-sim

# the kit has cell models for RVT only, so the LVT and SLVT models are copies under their own cell names
sim_rvt_cells = $(sort $(wildcard $(SIM_KIT_CELLS)/asap7sc7p5t_*_RVT_*.v))

build/simcheck/cells/cells_%.v: $(sim_rvt_cells)
	test -n "$(sim_rvt_cells)"
	mkdir -p $(@D)
	cat $^ | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.tmp
	mv $@.tmp $@

sim_cells = $(sim_rvt_cells) build/simcheck/cells/cells_L.v build/simcheck/cells/cells_SL.v

# poppy runs the netlist from X in four states, without timing
poppy_gate = poppy sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --seed $(SIM_SEED) $(SIM_OUT)/netlist.v $(sim_cells) $(wildcard tb/models/*.sv)

# the layout results are rebuilt often, so each run takes its own copy
sim_copy = mkdir -p $(SIM_OUT) && cp $(SIM_NETLIST) $(SIM_OUT)/netlist.v

scan-sim: $(sim_cells)
	$(sim_copy)
	cp $(SIM_CHAINS) $(SIM_OUT)/scan_chains.tsv
	$(poppy_gate) tb/ipcd_scan_tb.sv --top ipcd_scan_tb +chains=$(SIM_OUT)/scan_chains.tsv > $(SIM_OUT)/scan.log 2>&1 \
	  || (tail -30 $(SIM_OUT)/scan.log; exit 1)
	grep -E '^(CHAIN|FIGURE)' $(SIM_OUT)/scan.log
	grep -q '^SCAN PASS' $(SIM_OUT)/scan.log

reset-x-sim: $(sim_cells)
	$(sim_copy)
	$(poppy_gate) tb/ipcd_reset_x_tb.sv --top ipcd_reset_x_tb > $(SIM_OUT)/reset_x.log 2>&1 \
	  || (grep -E '^(ERROR|KNOWN|FIGURE|FATAL)' $(SIM_OUT)/reset_x.log | tail -40; exit 1)
	grep -E '^(KNOWN|FIGURE)' $(SIM_OUT)/reset_x.log
	grep -q '^RESET X PASS' $(SIM_OUT)/reset_x.log

# each bench must fail on a bad input: chain 7 one flop short in the table, and rst_n held for 2 core cycles,
# which leaves the phase registers and so clk_quarter_out unknown
scan-sim-negative: $(sim_cells)
	$(sim_copy)
	awk -F'\t' 'NR == FNR { if ($$1 == 7 && $$4 == "flop") last = FNR; next } FNR != last' $(SIM_CHAINS) $(SIM_CHAINS) \
	  > $(SIM_OUT)/scan_chains_short.tsv
	! $(poppy_gate) tb/ipcd_scan_tb.sv --top ipcd_scan_tb +chains=$(SIM_OUT)/scan_chains_short.tsv \
	  > $(SIM_OUT)/scan_negative.log 2>&1
	grep -E '^ERROR.*chain 7: measured length' $(SIM_OUT)/scan_negative.log
	! grep -q '^SCAN PASS' $(SIM_OUT)/scan_negative.log

reset-x-sim-negative: $(sim_cells)
	$(sim_copy)
	! $(poppy_gate) tb/ipcd_reset_x_tb.sv --top ipcd_reset_x_tb +core_reset_cycles=2 \
	  > $(SIM_OUT)/reset_x_negative.log 2>&1
	grep -m 1 -E '^ERROR.*clk_quarter_out unknown' $(SIM_OUT)/reset_x_negative.log
	! grep -q '^RESET X PASS' $(SIM_OUT)/reset_x_negative.log

# the reset runs of the RTL testbench, each from random register and memory contents of the design in two
# states, on several starts
RANDOM_STARTS ?= 1 2 3 4 5
RANDOM_TESTS ?= reset_core reset_apb reset_both reset_crossings
RANDOM_OUT ?= build/simcheck/random_start

# SIM_SOURCE is a folder that holds rtl/, tb/ and tests/, such as the patched copy of an eco
SIM_SOURCE ?= .

poppy_rtl = cd $(SIM_SOURCE) && poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  -f rtl/files.f $(wildcard tb/models/*.sv) $(sim_rvt_cells) -f tb/files.f --top ipcd_tb

reset-random-sim:
	mkdir -p $(RANDOM_OUT)
	status=0; \
	for start in $(RANDOM_STARTS); do \
	  for test in $(RANDOM_TESTS); do \
	    log=$(RANDOM_OUT)/$$test.$$start.log; \
	    if ($(poppy_rtl) --seed $$start --two-state=random:$$start --two-state-module ipcd +test=$$test) > $$log 2>&1 \
	      && grep -q '^BENCH PASS' $$log; then \
	      echo "PASS $$test start $$start"; \
	    else \
	      echo "FAIL $$test start $$start"; grep -m 5 -E '^(ERROR|BENCH)' $$log; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# the including makefile keeps its own default goal
.DEFAULT_GOAL := $(sim_default_goal)
