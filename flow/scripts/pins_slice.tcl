source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

lassign [die_box] x0 y0 x1 y1
set logic_from 20.0

# headers and credits from the crossbar
place_edge north {M5} [ports_matching hdr_* fifo_credit admit_credit*] $logic_from $x1

# clock, reset and scan at the west end of the south edge, then status,
# notices and completions in, decisions, revokes and releases
place_edge south {M5} [concat \
  [ports_matching clk rst_n scan_*] \
  [ports_matching filter_enable parity_inject init_done ev_*] \
  [ports_matching ntc_* cpl_* rel_*] \
  [ports_matching dec_* rev_*]] $logic_from $x1

check_all_pins_placed
