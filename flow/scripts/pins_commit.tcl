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

# The top brings ports 0 to 2 over the slices on M6, so the west pins are on
# M6 too and need no via stacks in the channel. The M6 straps reach the die
# edge, so pins in their bands, with 0.1 um to spare, drop to M4.
set strap_band [list M6 [expr {$core_low + 4.32 - 0.144 - 0.1}] 8.64 [expr {2 * 0.288 + 0.096 + 0.2}]]
place_edge_clear west {M6 M4} [concat [port_lane 0] [port_lane 1] [port_lane 2]] $core_high $core_low \
  [list $strap_band]

# decisions, revokes and releases from and to the slices, with clock, reset and scan
place_edge south {M5} [concat \
  [ports_matching clk rst_n scan_*] \
  [ports_matching dec_* rev_* rel_*]] [expr {$x0 + 2.0}] [expr {$x1 - 2.0}]

# egress 0 over egress 1
place_edge east {M4} [ports_matching eg0_*] $core_high [expr {($core_low + $core_high) / 2.0}]
place_edge east {M4} [ports_matching eg1_*] [expr {($core_low + $core_high) / 2.0}] $core_low

check_all_pins_placed
