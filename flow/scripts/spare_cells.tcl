set block [ord::get_db_block]
set db [ord::get_db]

# register places
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $registers] == 0} {
  utl::error FLW 985 "no register to place spare cells beside"
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# each register's nearest cluster, as {index distance}
proc nearest {registers centers} {
  set result [lrepeat [llength $registers] {-1 -1}]
  set index 0
  foreach center $centers {
    set result [closer $registers $result $center $index]
    incr index
  }
  return $result
}

proc closer {registers assignment center index} {
  set result {}
  foreach register $registers item $assignment {
    set d [distance $register $center]
    if {[lindex $item 1] < 0 || $d < [lindex $item 1]} {
      lappend result [list $index $d]
    } else {
      lappend result $item
    }
  }
  return $result
}

# New clusters go on the register farthest from all others until every
# register is within the radius.
proc cover {registers centers radius} {
  set assignment [nearest $registers $centers]
  while {1} {
    set worst -1
    set worst_index 0
    set index 0
    foreach item $assignment {
      if {[lindex $item 1] > $worst} {
        set worst [lindex $item 1]
        set worst_index $index
      }
      incr index
    }
    if {$worst <= $radius} {
      return [list $centers $assignment $worst]
    }
    set center [lindex $registers $worst_index]
    set assignment [closer $registers $assignment $center [llength $centers]]
    lappend centers $center
  }
}

# cluster places
# A first cover is taken, then a few rounds move each cluster to the
# register nearest the mean of those it serves, which draws clusters in from
# the edges, and the cover is completed again. A cluster always sits on a
# register, so never on a macro or a partition.
set radius [dbu $::env(SPARE_RADIUS)]
lassign [cover $registers [list [lindex $registers 0]] $radius] centers assignment worst
for {set round 0} {$round < 3} {incr round} {
  set sums [lrepeat [llength $centers] {0 0 0}]
  foreach register $registers item $assignment {
    set index [lindex $item 0]
    lassign [lindex $sums $index] x y n
    lset sums $index [list [expr {$x + [lindex $register 0]}] [expr {$y + [lindex $register 1]}] [incr n]]
  }
  set best [lrepeat [llength $centers] {}]
  set best_distance [lrepeat [llength $centers] -1]
  foreach register $registers item $assignment {
    set index [lindex $item 0]
    lassign [lindex $sums $index] x y n
    set d [distance $register [list [expr {$x / $n}] [expr {$y / $n}]]]
    if {[lindex $best_distance $index] < 0 || $d < [lindex $best_distance $index]} {
      lset best $index $register
      lset best_distance $index $d
    }
  }
  set moved [lsearch -all -inline -not -exact $best {}]
  lassign [cover $registers $moved $radius] centers assignment worst
}

# the clock net with the most register clock pins
set clock_count [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict incr clock_count [$net getName]
  }
}
set clock_net NULL
set most 0
dict for {name count} $clock_count {
  if {$count > $most} {
    set most $count
    set clock_net [$block findNet $name]
  }
}
if {$clock_net eq "NULL"} {
  utl::error FLW 986 "no clock net for the spare flops"
}

# cells of each cluster
# Inputs are tied low and outputs left open. Gates and ties are dont_touch,
# so that repair neither sizes nor removes them. The flops are left free
# because the tree builder refuses a dont_touch sink, and their clock pins
# join the main clock net here so that the tree reaches them. A flop's QN
# feeds its own SI, which its tied SE never selects, because a clocked output
# with no load would be an unconstrained endpoint.
set tie_master [$db findMaster $::env(SPARE_TIE)]
set cells 0
set area 0
set cluster 0
foreach center $centers {
  lassign $center x y
  set tie [odb::dbInst_create $block $tie_master [format "spare_%02d_tie" $cluster]]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block [format "spare_%02d_low" $cluster]]
  [$tie findITerm L] connect $tie_net
  set_dont_touch [get_cells [$tie getName]]
  incr cells
  set area [expr {$area + [[$tie getMaster] getWidth] * [[$tie getMaster] getHeight]}]

  foreach {master_name count} $::env(SPARE_MIX) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 987 "no spare master $master_name"
    }
    set kind [string tolower [lindex [split $master_name _] 0]]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master [format "spare_%02d_%s_%d" $cluster $kind $k]]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      if {[$master isSequential]} {
        [$inst findITerm SI] disconnect
        set loop [odb::dbNet_create $block "[$inst getName]_loop"]
        [$inst findITerm QN] connect $loop
        [$inst findITerm SI] connect $loop
      } else {
        set_dont_touch [get_cells [$inst getName]]
      }
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  incr cluster
}
set_dont_touch [get_nets spare_*_low]
global_connect

set dbu_area [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
utl::info FLW 988 "spare cells: $cluster clusters, $cells cells, [format %.1f [expr {$area / $dbu_area}]] um2, clock net [$clock_net getName]"
utl::info FLW 989 "spare cells: [llength $registers] registers, the farthest [format %.1f [microns $worst]] um from a cluster"
