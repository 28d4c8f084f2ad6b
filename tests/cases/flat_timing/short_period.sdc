# the block's constraints with clk at 889 ps, 20% faster than specified
source constraints/iwa.sdc
create_clock -name clk -period 889 [get_ports clk]
