root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
macros = fakeram7_64x256 fakeregfile_128x64 fakeram7_128x64 fakeram_256x128

export DESIGN_NAME = ipcd
export DESIGN_NICKNAME = ipcd
export PLATFORM = asap7

# synthesis
# The netlist comes from the project's own synthesis step, at the slow corner with every threshold flavour.
export SYNTH_NETLIST_FILES = $(root)/build/flow/synth/ipcd.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(root)/build/flow/ipcd.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# layout repairs setup at the slow corner and hold at both, as sign-off judges them
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
export ADDITIONAL_LEFS = $(foreach macro,$(macros),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(macros),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# DFFHQx4 has no scan twin, and the platform's list would bar the scan flops from sizing. The platform sets
# this list after the design's settings, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# The fakeregfile ships no layout.
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export PRE_FLOORPLAN_TCL = $(root)/flow/floorplan.tcl
export FOOTPRINT_TCL = $(root)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(root)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(root)/flow/macro_placement.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(root)/flow/pdn.tcl
export POST_PDN_TCL = $(root)/flow/floorplan_checks.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export NUM_CORES = 8

# the scan chains are stitched once global placement has spread the flops, ahead of the electrical repair
export POST_GLOBAL_PLACE_TCL = $(root)/flow/scan_stitch.tcl

# the clock generator is moved to the centroid of the flops ahead of the electrical repair
export PRE_RESIZE_TCL = $(root)/flow/clock_generator.tcl

# the layout is judged after the electrical and setup repair that follow global placement, since the placer's own
# netlist still has weak drivers on long wires
export POST_RESIZE_TCL = $(root)/flow/placement_reports.tcl

# clock tree, routing and the final report
include $(root)/flow/layout.mk
