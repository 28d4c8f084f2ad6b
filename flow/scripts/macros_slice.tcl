source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

# The two halves of the filter are stacked on the west edge and centred in
# height. MY turns the pins, which the macro has on its left edge, to the logic.
set rams [instances_of fakeram_256x128*]
if {[llength $rams] != 2} {
  utl::error FLW 910 "expected two fakeram_256x128, found [llength $rams]"
}
lassign [die_box] x0 y0 x1 y1
# The two stand 0.5 um apart: abutted, the lowest pin of the upper one was
# hemmed in by the obstruction of the lower one, and kept a spacing fault.
set height [microns [[[lindex $rams 0] getMaster] getHeight]]
set pitch [expr {$height + 0.5}]
set bottom [expr {($y1 - 2 * $pitch) / 2.0}]
set i 0
foreach ram $rams {
  place_fixed $ram $x0 [expr {$bottom + $i * $pitch}] MY
  incr i
}

# Hold buffers on the address and data inputs need about five cells an
# input, so a 4 um band on the pin side is kept free of logic. The band is
# soft, and the legalizer can still put the buffers there.
set width [microns [[[lindex $rams 0] getMaster] getWidth]]
set reserve 4.0
set reserve_from [expr {$width + $::env(MACRO_ROWS_HALO_X)}]
set blockage [odb::dbBlockage_create [ord::get_db_block] \
  [dbu $reserve_from] [dbu $bottom] \
  [dbu [expr {$reserve_from + $reserve}]] [dbu [expr {$bottom + 2 * $pitch}]]]
$blockage setSoft
