rtl/ipcd_sync.sv
rtl/ipcd_reset_sync.sv
rtl/ipcd_clock_gate.sv
rtl/ipcd_clock_mux.sv
rtl/ipcd_ram_metadata.sv
rtl/ipcd_ram_staging.sv
rtl/ipcd_ram_region.sv
rtl/ipcd_ram_dictionary.sv
rtl/ipcd_clocks.sv
rtl/ipcd_framer.sv
rtl/ipcd_extractor.sv
rtl/ipcd_reorder.sv
rtl/ipcd_buffer_queue.sv
rtl/ipcd_walker_checker.sv
rtl/ipcd_walker.sv
rtl/ipcd_command_builder.sv
rtl/ipcd_staging.sv
rtl/ipcd_realigner.sv
rtl/ipcd_write_master.sv
rtl/ipcd_scatter_command_queue.sv
rtl/ipcd_scatter.sv
rtl/ipcd_slot_table.sv
rtl/ipcd_dictionary.sv
rtl/ipcd_sequencer.sv
rtl/ipcd_registers_core.sv
rtl/ipcd_registers.sv
rtl/ipcd.sv
