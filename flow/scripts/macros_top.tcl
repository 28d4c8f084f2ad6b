source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

# slices 0 to 3 from the west, then the commit unit, all R0
set partitions [concat [instances_of iwa_slice] [instances_of iwa_commit]]
if {[llength $partitions] != 5} {
  utl::error FLW 913 "expected four slices and a commit unit, found [llength $partitions] partitions"
}
lassign [die_box] x0 y0 x1 y1
set channel $::env(CHANNEL)
set x [expr {$x0 + $channel}]
foreach partition $partitions {
  place_fixed $partition $x [expr {$y0 + $channel}] R0
  set x [expr {$x + [microns [[$partition getMaster] getWidth]] + $channel}]
}
if {abs($x - $x1) > 0.01} {
  utl::error FLW 914 "partitions and channels end at $x, the die at $x1"
}
