source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(METAL_START).odb $::env(METAL_START).sdc
source $::env(METAL_CHANGE)
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [ord::get_db_block]

# every cell's master and place, compared at the end
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set start_places [cell_places $block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# places of the cells on an existing net
proc net_points {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    return {}
  }
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [center [$iterm getInst]]
  }
  return $points
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set n [llength $points]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# free spares by kind, with the master prefix that serves each kind
set prefix {nand2 NAND2x nor2 NOR2x nand3 NAND3x nor3 NOR3x inv INVx buf BUFx aoi21 AOI21x oai21 OAI21x
  xor2 XOR2x ao22 AO22x flop SDFHx}
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  dict for {kind master} $prefix {
    if {[string match $master* [[$inst getMaster] getName]]} {
      dict lappend free $kind $inst
    }
  }
}

proc take_spare {kind point} {
  if {![dict exists $::free $kind] || [llength [dict get $::free $kind]] == 0} {
    utl::error FLW 990 "no free spare $kind is left"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $::free $kind] {
    lassign [center $inst] x y
    set d [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  lappend ::taken [$best getName]
  utl::info FLW 991 "$kind on [$best getName], [format %.1f [microns $best_distance]] um from its nets"
  return $best
}

# The loads that a drive moves are taken before any spare joins the net.
set drive_loads [dict create]
foreach drive $metal_drives {
  lassign $drive old new
  set net [$block findNet $old]
  if {$net eq "NULL"} {
    utl::error FLW 992 "no net $old to drive anew"
  }
  dict set drive_loads $old [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set iterm
  }]
}

set taken {}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set touched {}

# flops first, beside the cells that the whole change reads
set anchor_points {}
foreach gate $metal_gates {
  foreach {pin net} [lindex $gate 2] {
    lappend anchor_points {*}[net_points $net]
  }
}
set anchor [mean $anchor_points]
set flop_qn [dict create]
foreach flop $metal_flops {
  lassign $flop name d
  set inst [take_spare flop $anchor]
  set d_pin [$inst findITerm D]
  lappend touched [$d_pin getNet]
  $d_pin disconnect
  dict set flop_d $name [list $inst $d]
  dict set flop_qn "@${name}_qn" [[[$inst findITerm QN] getNet] getName]
  lappend touched [[$inst findITerm QN] getNet]
}

proc net_of {name} {
  if {[dict exists $::flop_qn $name]} {
    set name [dict get $::flop_qn $name]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL" && [string match metal_* $name]} {
    set net [odb::dbNet_create $::block $name]
  } elseif {$net eq "NULL"} {
    utl::error FLW 998 "no net $name in the database"
  }
  return $net
}

# gates, each on the nearest free spare of its kind to the cells it joins
foreach gate $metal_gates {
  lassign $gate name kind pins output
  set points {}
  foreach {pin net} $pins {
    if {[dict exists $flop_qn $net]} {
      set net [dict get $flop_qn $net]
    }
    lappend points {*}[net_points $net]
  }
  if {[llength $points] == 0} {
    set points [list $anchor]
  }
  set inst [take_spare $kind [mean $points]]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    lappend touched [$iterm getNet]
    $iterm disconnect
    $iterm connect [net_of $net]
    lappend touched [net_of $net]
  }
  set out [$inst findITerm Y]
  $out connect [net_of $output]
  lappend touched [net_of $output]
}

# flop inputs, once their nets exist
dict for {name item} $flop_d {
  lassign $item inst d
  [$inst findITerm D] connect [net_of $d]
  lappend touched [net_of $d]
}

# drives
foreach drive $metal_drives {
  lassign $drive old new
  lappend touched [$block findNet $old]
  foreach iterm [dict get $drive_loads $old] {
    $iterm disconnect
    $iterm connect [net_of $new]
  }
}

# routes
# Nets whose pins changed lose their wires, and the router draws them anew.
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -droute_end_iter 64 -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  # DRT-1231 names pins without access on nets that the change did not
  # touch: those lose their wires too, and the route runs again.
  if {![regexp {DRT-1231} $message]} {
    error $message
  }
  utl::warn FLW 993 "detailed route stopped: $message"
  foreach net [$block getNets] {
    if {[string first [$net getName] $message] >= 0 && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}

# The change is in metal only: every cell keeps its master and its place,
# and none is added or removed.
set changed 0
set end_places [cell_places $block]
if {[dict size $end_places] != [dict size $start_places]} {
  utl::error FLW 994 "[dict size $end_places] cells against [dict size $start_places] at the start"
}
dict for {name place} $start_places {
  if {![dict exists $end_places $name] || [dict get $end_places $name] ne $place} {
    utl::warn FLW 995 "$name changed: $place"
    incr changed
  }
}
if {$changed} {
  utl::error FLW 996 "$changed cells changed master or place"
}
estimate_parasitics -placement
utl::info FLW 997 "[llength $metal_gates] gates and [llength $metal_flops] flops taken from the spares, [llength $touched] nets routed anew, [dict size $start_places] cells as they were"

set stream [open $::env(RESULTS_DIR)/metal_spares.txt w]
puts $stream [join [lsort $taken] \n]
close $stream
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
