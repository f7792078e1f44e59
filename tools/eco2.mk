# layout steps of eco 2: the flow on laypnr, in a variant folder of its own
eco2_layout = $(layout) FLOW_VARIANT=eco2
