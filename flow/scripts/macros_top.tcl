source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

# slices 0 to 3 from the west, then the commit unit, all R0
set partitions [concat [instances_of iwa_slice] [instances_of iwa_commit]]
if {[llength $partitions] != 5} {
  utl::error FLW 913 "expected four slices and a commit unit, found [llength $partitions] partitions"
}
# The partitions' pins are on their own tracks, which are the top's where a
# partition stands on a multiple of 0.192 um, the common pitch of M4 (0.048)
# and M6 (0.064) in y and a multiple of M5's in x. The die height leaves
# 11.904 um to the north and south, and the 12 um channels in x keep to it.
lassign [die_box] x0 y0 x1 y1
set channel $::env(CHANNEL)
set x [expr {$x0 + $channel}]
foreach partition $partitions {
  set y [expr {($y1 - $y0 - [microns [[$partition getMaster] getHeight]]) / 2.0}]
  place_fixed $partition $x $y R0 1
  set x [expr {$x + [microns [[$partition getMaster] getWidth]] + $channel}]
}
if {abs($x - $x1) > 0.01} {
  utl::error FLW 914 "partitions and channels end at $x, the die at $x1"
}
