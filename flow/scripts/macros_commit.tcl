source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

# One column of four register files per port, as two back-to-back pairs:
# ports 0 and 1 west of centre, ports 2 and 3 east of it. The pins are on the
# macro's left edge, so the west column of a pair stays R0 and the east one
# is mirrored; every column then faces a logic channel.
set files [instances_of fakeregfile_64x64*]
if {[llength $files] != 16} {
  utl::error FLW 911 "expected 16 fakeregfile_64x64, found [llength $files]"
}
set master [[lindex $files 0] getMaster]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
lassign [die_box] x0 y0 x1 y1
# The middle channel holds the logic of ports 1 and 2, the outer ones one
# port each with the input or egress registers, so it gets the larger share.
set free [expr {$x1 - $x0 - 4 * $width}]
set west_channel [expr {0.30 * $free}]
set middle_channel [expr {0.40 * $free}]
set pair_a [expr {$x0 + $west_channel}]
set pair_b [expr {$pair_a + 2 * $width + $middle_channel}]
set columns [list \
  [list $pair_a R0] \
  [list [expr {$pair_a + $width}] MY] \
  [list $pair_b R0] \
  [list [expr {$pair_b + $width}] MY]]
# Banks of a column stand 0.5 um apart. The height is no whole number of M4
# tracks, so abutted banks could not all go on track, and a pin at the foot
# of a bank is hemmed in by the obstruction of the bank below.
set pitch [expr {$height + 0.5}]
set bottom [expr {($y1 - 4 * $pitch) / 2.0}]

# in name order the files come port by port, four banks each
set i 0
foreach inst $files {
  lassign [lindex $columns [expr {$i / 4}]] x orient
  place_fixed $inst $x [expr {$bottom + ($i % 4) * $pitch}] $orient
  incr i
}

# a soft band for hold buffers on the pin side of each column, as in the slice
set reserve 4.0
set halo $::env(MACRO_ROWS_HALO_X)
foreach column $columns {
  lassign $column x orient
  if {$orient eq "R0"} {
    set from [expr {$x - $halo - $reserve}]
  } else {
    set from [expr {$x + $width + $halo}]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [dbu $from] [dbu $bottom] [dbu [expr {$from + $reserve}]] [dbu [expr {$bottom + 4 * $pitch}]]]
  $blockage setSoft
}
