# Two hold buffers between the clock input of u_slice3 and its own tree, so
# that one copy's registers come late against every other level.
set net [get_nets u_slice3/clk]
set loads [get_pins -of_objects $net -filter "direction == input"]
foreach stage {0 1} {
  make_instance u_slice3/clock_delay_$stage HB4xp67_ASAP7_75t_R
  make_net u_slice3/clock_delay_$stage
  connect_pin $net u_slice3/clock_delay_$stage/A
  set net [get_nets u_slice3/clock_delay_$stage]
  connect_pin $net u_slice3/clock_delay_$stage/Y
}
foreach pin $loads {
  disconnect_pin u_slice3/clk $pin
  connect_pin $net $pin
}
