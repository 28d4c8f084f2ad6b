source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# cells
# RVT buffers are ample for the 10 ns shift clock, and stay out of the SLVT
# share. The mid cell also serves as root and repeater.
set leaf_cell BUFx6f_ASAP7_75t_R
set mid_cell BUFx12f_ASAP7_75t_R
foreach cell [list $leaf_cell $mid_cell] {
  if {[$db findMaster $cell] eq "NULL"} {
    utl::error FLW 936 "no cell $cell for the scan enable tree"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $cell]} {
      utl::error FLW 936 "$cell is a dont-use cell"
    }
  }
}

# tree limits
set leaf_loads 32
set leaf_span [dbu 60]
set mid_fanout 8
set reach [dbu 150]

# pin places as {x y iterm}
proc scan_enable_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y $iterm]
}

# Groups of at most size items, each within span (half-perimeter), made by
# cutting the longer side of the box so that the group count splits evenly.
proc scan_enable_groups {items size span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  set groups [expr {($count + $size - 1) / $size}]
  if {$count == 1 || ($groups == 1 && $width + $height <= $span)} {
    return [list $items]
  }
  set groups [expr {max($groups, 2)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set cut [expr {max(1, int(round(double($count) * ($groups / 2) / $groups)))}]
  return [concat [scan_enable_groups [lrange $sorted 0 $cut-1] $size $span] \
    [scan_enable_groups [lrange $sorted $cut end] $size $span]]
}

# the place nearest to x y, partition pins left out
proc scan_enable_nearest {items x y} {
  set best {}
  set best_distance -1
  foreach item $items {
    if {[[[[lindex $item 2] getInst] getMaster] isBlock]} {
      continue
    }
    set d [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
    if {$best_distance < 0 || $d < $best_distance} {
      set best [lrange $item 0 1]
      set best_distance $d
    }
  }
  if {$best eq ""} {
    return [list $x $y]
  }
  return $best
}

# A buffer at place that drives the pins of items, returned as an item of
# its own. Its cells are held at the end, once the tree is wired, since a
# held cell can't be connected.
set ::scan_enable_cells {}
set ::scan_enable_repeaters {}
proc scan_enable_cell {master name place items} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $net
  foreach item $items {
    [lindex $item 2] connect $net
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  lappend ::scan_enable_cells $inst
  return [concat $place [$inst findITerm A]]
}

# An item farther than reach from a driver at x y is driven through
# repeaters spaced evenly along the way, each on the place nearest its point.
# Returns what the driver connects.
proc scan_enable_repeat {item x y reach master prefix places} {
  lassign $item to_x to_y
  set count [expr {int(ceil(double(abs($to_x - $x) + abs($to_y - $y)) / $reach)) - 1}]
  for {set k $count} {$k >= 1} {incr k -1} {
    set place [scan_enable_nearest $places [expr {$x + ($to_x - $x) * $k / ($count + 1)}] \
      [expr {$y + ($to_y - $y) * $k / ($count + 1)}]]
    dict incr ::scan_enable_repeaters $prefix
    set item [scan_enable_cell $master ${prefix}_[dict get $::scan_enable_repeaters $prefix] $place [list $item]]
  }
  return $item
}

# one buffer for a group, on the place nearest the group's centroid
proc scan_enable_buffer {master name items places reach repeater} {
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
  set place [scan_enable_nearest $places $x $y]
  set items [lmap item $items {scan_enable_repeat $item {*}$place $reach $repeater scan_enable_repeater $places}]
  return [scan_enable_cell $master $name $place $items]
}

# Everything behind a net through buffers and inverters, as {loads cells
# nets turns}: the load pins that take the net as it is, the buffers and
# inverters passed and their output nets, and for the load pins that take it
# inverted, the inverter nearest each. Cells in stops count as loads.
proc scan_enable_walk {net stops} {
  set loads {}
  set cells {}
  set nets {}
  set turns {}
  set front [list [list $net 0 NULL]]
  while {[llength $front]} {
    set front [lassign $front next]
    lassign $next net inverted turn
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master] && ![$inst isDoNotTouch] && $inst ni $stops} {
        lappend cells $inst
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        lappend nets $output
        if {[string match *INV* $master]} {
          lappend front [list $output [expr {!$inverted}] $inst]
        } else {
          lappend front [list $output $inverted $turn]
        }
      } elseif {$inverted} {
        lappend turns $turn
      } else {
        lappend loads [scan_enable_item $iterm]
      }
    }
    if {[llength [$net getBTerms]]} {
      utl::error FLW 937 "scan_en reaches the port [[lindex [$net getBTerms] 0] getName]"
    }
  }
  return [list $loads $cells $nets [lsort -unique $turns]]
}

# root
# The root is the port's own buffer, which the placer's repair may have
# resized, or a new one at the pin.
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 937 "no scan_en port"
}
set port_net [$port getNet]
set root NULL
set port_loads [$port_net getITerms]
if {[llength $port_loads] == 1} {
  set inst [[lindex $port_loads 0] getInst]
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    set root $inst
  }
}
if {$root eq "NULL"} {
  set box [$port getBBox]
  insert_buffer -buffer_cell $mid_cell -net [$port_net getName] \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] \
    -buffer_name scan_enable_root -net_name scan_enable_root_out
  set root [[lindex [$port_net getITerms] 0] getInst]
}

# loads
# The buffers and inverters behind the root, from the placer's repair, are
# taken out. Logic that takes scan_en inverted (the top's reset hold) keeps
# its inverter, which becomes a load of the tree.
set root_net [[$root findITerm Y] getNet]
lassign [scan_enable_walk $root_net {}] loads old_cells old_nets turns
if {[llength $turns]} {
  lassign [scan_enable_walk $root_net $turns] loads old_cells old_nets left
  if {[llength $left]} {
    utl::error FLW 937 "scan_en reaches [llength $left] inverted loads past the inverters kept"
  }
}
if {[llength $loads] == 0} {
  utl::error FLW 937 "scan_en has no load"
}

# leaves
set leaf_master [$db findMaster $leaf_cell]
set mid_master [$db findMaster $mid_cell]
set count 0
set level [lmap group [scan_enable_groups $loads $leaf_loads $leaf_span] {
  scan_enable_buffer $leaf_master scan_enable_leaf_[incr count] $group $group $reach $mid_master
}]
set leaves [llength $level]

# mid levels
# The fewest levels whose even fanout stays within mid_fanout, up to a single
# buffer at the top of the tree. Their buffers stand on loads, so that none
# lands on a macro or a partition.
set mid_levels 0
while {$leaves > 1 && ceil(pow($leaves, 1.0 / ($mid_levels + 1)) - 1e-9) > $mid_fanout} {
  incr mid_levels
}
if {$leaves > 1} {
  incr mid_levels
}
set fanouts {}
for {set depth 1} {$depth <= $mid_levels} {incr depth} {
  set fanout [expr {int(ceil(pow([llength $level], 1.0 / ($mid_levels - $depth + 1)) - 1e-9))}]
  lappend fanouts $fanout
  set count 0
  set level [lmap group [scan_enable_groups $level $fanout Inf] {
    scan_enable_buffer $mid_master scan_enable_mid${depth}_[incr count] $group $loads $reach $mid_master
  }]
}

# trunk from the port to the top of the tree
lassign [$root getLocation] root_x root_y
set top [scan_enable_repeat [lindex $level 0] $root_x $root_y $reach $mid_master scan_enable_trunk $loads]

# the root drives the top of the tree, and the old buffers go
[lindex $top 2] connect $root_net
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $old_nets] {
  odb::dbNet_destroy $net
}

# The port buffer at the top is held already, and a held cell can't be resized.
$root setDoNotTouch 0
$root swapMaster [$db findMaster $mid_cell]
$root rename scan_enable_root
$root_net rename scan_enable_root_out

# Later repair would rebuild the tree as it did before, so every cell and net
# of it is held.
foreach inst [concat $root $::scan_enable_cells] {
  set_dont_touch [$inst getName]
  set_dont_touch [[[$inst findITerm Y] getNet] getName]
}

global_connect

set repeaters [dict merge {scan_enable_trunk 0 scan_enable_repeater 0} $::scan_enable_repeaters]
utl::info FLW 938 "scan enable tree: [llength $loads] loads ([llength $turns] inverters kept),\
  $leaves leaves of up to $leaf_loads, mid fanouts [join $fanouts /],\
  [dict get $repeaters scan_enable_trunk] trunk and [dict get $repeaters scan_enable_repeater] branch repeaters"
