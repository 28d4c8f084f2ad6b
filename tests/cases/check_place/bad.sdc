# the slice's constraints with two faults that the placement check must catch
source [file join [file dirname [info script]] .. .. .. constraints iwa_slice.sdc]

# a port that the slice does not have
set_input_delay 100 -clock clk [get_ports no_such_port]

# an output left without a timed path
set_false_path -to [get_ports init_done]
