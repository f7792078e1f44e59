tb/ipcd_tb_axi_slave.sv
tb/ipcd_tb_batch_sink.sv
tb/ipcd_tb.sv
