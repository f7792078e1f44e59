THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# synthesis: gatesyn at the slow corner
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl

# layout: the OpenROAD flow scripts on laypnr, from gatesyn's netlist
# the flow would synthesize again on every call, so make is told that its netlist and constraints are current
layout_results = $(CURDIR)/build/flow/results/asap7/ipcd/base
layout_logs = $(CURDIR)/build/flow/logs/asap7/ipcd/base
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/build/flow OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(THREADS) \
  -o $(layout_results)/1_2_yosys.v -o $(layout_results)/1_2_yosys.sdc

# hold repair of the routed block (flow/eco_hold.tcl): laypnr also pads every end that already meets the margin
# unless it is told to keep nothing in hand there. at a margin of 5 ps it added 1,532 buffers without the option
# and 30 with it
export ECO_HOLD_OPTIONS = -hold_missed_only

# laypnr only warns when a constraint names nothing (STA-0349 to STA-0369 for objects, STA-0470 to STA-0479 for
# an exception left empty), so the log of the first session that reads the SDC is searched for these
layout_unmatched = grep -H -E '\[WARNING STA-0(349|3[56][0-9]|47[0-9])\]'

# timing scripts of the project's own (clock report, hand-off views): laypnr, which takes OpenROAD's commands
timer = laypnr -exit

# equivalence: eqcheck, of the flow's last netlist against the RTL
equivalence = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/eqcheck.sh

# gate-level checks of the project's own: scan shift and unknown outputs after reset
include $(dir $(lastword $(MAKEFILE_LIST)))simulate.mk

# mutant proofs of the framer: eqcheck against gatesyn's netlist of the mutant
mutant_proof = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/mutant_proof.sh
MUTANT_OUT ?= build/mutant_proof
mutant_default_goal := $(.DEFAULT_GOAL)

.PHONY: mutant-proof mutant-proof-negative

# mutant 7 of the sign-off draw: the last-lane term at position 5 stuck at 0 in end_partial
mutant-proof:
	$(mutant_proof) 5 $(MUTANT_OUT)/position_5

# the same term at position 1, which clean_end reads, must give a difference
mutant-proof-negative:
	mkdir -p $(MUTANT_OUT)
	$(mutant_proof) 1 $(MUTANT_OUT)/position_1 > $(MUTANT_OUT)/position_1.txt || true
	cat $(MUTANT_OUT)/position_1.txt
	grep -q '^mutant proof: fail, the mutant at position 1 differs' $(MUTANT_OUT)/position_1.txt

.DEFAULT_GOAL := $(mutant_default_goal)
