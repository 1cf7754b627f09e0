tb/rosehip_tb_gates.sv
