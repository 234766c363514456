model/sar_model_pkg.sv
tb/tb_mudbanker_sar.sv
