tb/rosehip_tb_pkg.sv
tb/rosehip_tb_ahb.sv
tb/rosehip_tb.sv
