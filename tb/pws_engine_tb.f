tb/models/fakeram_256x64.sv
tb/models/fakeram_256x128.sv
tb/pws_ref_model.sv
tb/pws_host.sv
tb/axi_lite_master.sv
tb/pws_bench.sv
tb/pws_engine_tb.sv
