# synthesis of the patched RTL: tools/synth.tcl, steered by the choices of the release's synthesis
synthesize_eco = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) gatesyn $(CURDIR)/tools/synth_eco1.tcl

# layout steps of the eco: the flow on laypnr, in a variant folder of its own
eco_layout = $(layout) FLOW_VARIANT=eco1
