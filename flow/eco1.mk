# eco 1 settings

# registers whose next state the patch changes: the read data and error response of the register file
export ECO_REGISTERS = u_registers.u_core.response_data* u_registers.u_core.response_error*

# cells that the patched RTL instantiates, which are never shared with the release by structure
export ECO_NAMED_CELLS = *.u_metal_revision.*

export ECO_CONES = $(CURDIR)/scripts/eco_cones.py
export ECO_SPARES_TCL = $(CURDIR)/flow/eco1_spares.tcl

eco_lef_dir = $(FLOW_HOME)/platforms/asap7/lef
export ECO_LEFS = $(foreach flavor,R L SL,$(eco_lef_dir)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeregfile_128x64 fakeram7_128x64 fakeram_256x128,$(eco_lef_dir)/$(macro).lef)
