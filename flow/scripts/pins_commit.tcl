source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

# the ingress signals of one port, each bus being four ports wide
proc port_lane {p} {
  set lane {}
  foreach bus {beat_valid beat_second slot_free beat_slot head_valid head_slot head_addr head_attr beat_data} {
    set width [expr {[llength [ports_matching "$bus\\\[*"]] / 4}]
    lappend lane {*}[bits $bus [expr {$width * $p}] [expr {$width * ($p + 1) - 1}]]
  }
  return $lane
}

lassign [die_box] x0 y0 x1 y1
set core_low [expr {$y0 + 1.08}]
set core_high [expr {$y1 - 1.08}]

# Port 3 comes straight down from the north channel; ports 0 to 2 arrive
# from the west over the slices, port 0 northmost.
place_edge north {M5} [port_lane 3] [expr {$x1 - 70.0}] [expr {$x1 - 2.0}]
place_edge west {M4} [concat [port_lane 0] [port_lane 1] [port_lane 2]] $core_high $core_low

# decisions, revokes and releases from and to the slices, with clock, reset and scan
place_edge south {M5} [concat \
  [ports_matching clk rst_n scan_*] \
  [ports_matching dec_* rev_* rel_*]] [expr {$x0 + 2.0}] [expr {$x1 - 2.0}]

# egress 0 over egress 1
place_edge east {M4} [ports_matching eg0_*] $core_high [expr {($core_low + $core_high) / 2.0}]
place_edge east {M4} [ports_matching eg1_*] [expr {($core_low + $core_high) / 2.0}] $core_low

check_all_pins_placed
