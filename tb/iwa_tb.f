tb/iwa_tb_pkg.sv
tb/iwa_tb.sv
