source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

lassign [die_box] x0 y0 x1 y1
set inset 2.0

# ingress on the north edge in port order, port 0 westmost
set quarter [expr {($x1 - $x0) / 4.0}]
for {set p 0} {$p < 4} {incr p} {
  set from [expr {$x0 + $p * $quarter + $inset}]
  place_edge north {M5} [ports_matching ig${p}_*] $from [expr {$from + $quarter - 2 * $inset}]
}

# egress down the east edge, with update and completion at its south end
set south_end [expr {$y0 + 40.0}]
set middle [expr {($y1 + $south_end) / 2.0}]
place_edge east {M4} [ports_matching eg0_*] [expr {$y1 - $inset}] [expr {$middle + 1.0}]
place_edge east {M4} [ports_matching eg1_*] [expr {$middle - 1.0}] $south_end
place_edge east {M4} [ports_matching upd_* cpl_*] [expr {$south_end - 2.0}] [expr {$y0 + $inset}]

# clocks, resets, scan and APB at the southwest corner, where the hub's
# clock spine taps
place_edge west {M4} [concat \
  [ports_matching clk rst_n apb_clk apb_rst_n] \
  [ports_matching scan_*] \
  [ports_matching apb_*]] [expr {$y0 + $inset}] 50.0

check_all_pins_placed
