source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

set db [ord::get_db]
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ ""} $name]
}

# The base database holds bus brackets escaped, as read from the netlist, and
# the DEF, Verilog and SPEF writers pass names on as held. New cells and nets
# take the same form, so that the three files agree on them.
proc stored {name} {
  return [string map {[ \\[ ] \\]} [plain $name]]
}

# base cells and their places, kept for the checks at the end
set base_places [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$inst getName]]} {
    continue
  }
  dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# checksums of the supply grid and the pins, compared at the end
proc grid_sum {block} {
  set count 0
  set sum 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr count
        set sum [expr {$sum + [$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]}]
      }
    }
  }
  return [list $count $sum]
}
proc pin_sum {block} {
  set sum 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set sum [expr {$sum + [$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]}]
      }
    }
  }
  return [list [llength [$block getBTerms]] $sum]
}
set base_grid [grid_sum $block]
set base_pins [pin_sum $block]

# cells of the clock tree
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [[$iterm getInst] getName]
    }
  }
}
set clock_cells [lsort -unique $clock_cells]

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "patch names instance $name, which the database lacks"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 961 "instance $inst_name has no pin $pin"
  }
  return $iterm
}

# a net of the patch: {new NAME}, {port NAME} or {pin INSTANCE PIN} for the
# net that an existing output drives
proc resolve {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      if {![dict exists $::new_nets $name]} {
        set net [odb::dbNet_create $::block [stored $name]]
        if {$net eq "NULL"} {
          utl::error FLW 962 "net $name exists already"
        }
        dict set ::new_nets $name $net
        lappend ::touched_nets $net
      }
      return [dict get $::new_nets $name]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 963 "patch names port $name, which the database lacks"
      }
      return [$bterm getNet]
    }
    pin {
      set iterm [find_iterm $name $pin]
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        utl::error FLW 964 "$name/$pin drives no net"
      }
      return [$iterm getNet]
    }
  }
  utl::error FLW 965 "patch reference $reference is not understood"
}

# Scan inputs stay on the old value of a net that the patch takes over,
# since the chains were stitched on it and the RTL knows nothing of them.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {SI SE}} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets $net
}

# patch
set new_nets [dict create]
set touched_nets {}
set new_insts {}
set new_flops {}
set peers [dict create]
set removals {}
set source [open $::env(ECO_PATCH)]
set records [split [string trim [read $source]] "\n"]
close $source
foreach record $records {
  switch [lindex $record 0] {
    cell {
      lassign $record kind name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 966 "no master $master_name"
      }
      lappend new_insts [odb::dbInst_create $block $master [stored $name]]
    }
    flop {
      # plain flops become scan flops of the same edge, drive and Vt
      lassign $record kind name master_name clock_source
      if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
        set master_name SDF${edge}x${drive}_ASAP7_75t_$vt
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 966 "no master $master_name"
      }
      set inst [odb::dbInst_create $block $master [stored $name]]
      lappend new_insts $inst
      lappend new_flops $inst
    }
    peers {
      dict set peers [lindex $record 1] [lindex $record 2]
    }
    redrive {
      # The new logic drives the old net, which keeps its name and loads. The
      # old driver moves to a net of its own, which the patch may still read.
      lassign $record kind driver replacement
      set iterm [find_iterm [lindex $driver 1] [lindex $driver 2]]
      set net [$iterm getNet]
      set name [lindex $replacement 1]
      set prior [odb::dbNet_create $block [stored ${name}_prior]]
      $iterm disconnect
      $iterm connect $prior
      foreach load [scan_loads $net] {
        $load disconnect
        $load connect $prior
      }
      dict set new_nets $name $net
      lappend touched_nets $net $prior
    }
    takeover {
      # the loads of an input's or a flop's net move to the new net
      lassign $record kind source replacement
      set net [resolve $source]
      set moved [resolve $replacement]
      set scan [scan_loads $net]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [lsearch -exact $scan $iterm] < 0} {
          $iterm disconnect
          $iterm connect $moved
        }
      }
      lappend touched_nets $net
    }
    connect {
      lassign $record kind name pin reference
      attach [find_iterm $name $pin] [resolve $reference]
    }
    rewire {
      lassign $record kind name pin reference
      attach [find_iterm $name $pin] [resolve $reference]
    }
    remove {
      lappend removals [lindex $record 1]
    }
    default {
      utl::error FLW 967 "patch line not understood: $record"
    }
  }
}

# dead gates
# A removed cell may drive only other removed cells.
set doomed [lmap name $removals {find_inst $name}]
foreach inst $doomed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend touched_nets $net
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      utl::error FLW 968 "[$inst getName] still drives port [$net getName]"
    }
    foreach load [$net getITerms] {
      if {[lsearch -exact $doomed [$load getInst]] < 0} {
        utl::error FLW 968 "[$inst getName] still drives [$net getName] to [[$load getInst] getName]"
      }
    }
  }
}
foreach inst $doomed {
  dict unset base_places [$inst getName]
  odb::dbInst_destroy $inst
}
set live_nets {}
foreach net [lsort -unique $touched_nets] {
  if {[catch {$net getName}]} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend live_nets $net
  }
}
set touched_nets $live_nets
utl::info FLW 969 "patch: [llength $new_insts] cells added, [llength $removals] removed, [llength $touched_nets] nets touched"

# places
# Each new cell starts at the mean of the cells it is wired to, those of
# the base first; cells wired only to new ones follow in later rounds.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[lsearch -exact $new_insts $neighbour] >= 0} {
          if {![dict exists $placed [$neighbour getName]]} {
            continue
          }
          lassign [dict get $placed [$neighbour getName]] x y
        } else {
          lassign [center $neighbour] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set placed [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    utl::error FLW 970 "[$inst getName] is wired to nothing placed"
  }
  lassign [dict get $placed [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# clock and scan of new flops
# A new flop goes on the clock leaf net of the nearest flop of its clock and
# into that flop's chain, right after it. A flop that ends its chain is
# skipped, so that no chain changes its last flop.
proc distance {first second} {
  lassign [center $first] x1 y1
  lassign [center $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
set chained {}
foreach flop $new_flops {
  set name [$flop getName]
  set best NULL
  set best_distance 0
  foreach peer_name [dict get $peers [plain $name]] {
    set peer [find_inst $peer_name]
    set out [[$peer findITerm QN] getNet]
    set next NULL
    foreach iterm [$out getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $flop} {
        set next $iterm
      }
    }
    if {$next eq "NULL" || [lsearch -exact $chained $peer_name] >= 0} {
      continue
    }
    set d [distance $flop $peer]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $peer
      set best_distance $d
      set best_next $next
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 971 "no scan flop of the clock of $name to follow"
  }
  lappend chained [plain [$best getName]]
  attach [$flop findITerm CLK] [[$best findITerm CLK] getNet]
  attach [$flop findITerm SE] [[$best findITerm SE] getNet]
  attach [$flop findITerm SI] [[$best findITerm QN] getNet]
  attach $best_next [[$flop findITerm QN] getNet]
  utl::info FLW 972 "$name: clock [[[$flop findITerm CLK] getNet] getName], chain after [$best getName]"
}
global_connect

# legalize with every base cell held
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# repair of the touched nets
# Base cells and untouched nets are dont_touch, so that repair sizes and
# buffers the new logic and the touched nets alone, and moves nothing else.
# Slew and load are mended always, timing where the new paths keep less
# than the flow's margins.
proc worst_slack_of {delay} {
  set names [lmap inst $::new_insts {$inst getName}]
  set outputs [get_pins -of_objects [get_cells $names] -filter "direction == output"]
  set inputs [get_pins -of_objects [get_cells $names] -filter "direction == input"]
  set worst 1e9
  foreach end [concat [find_timing_paths -through $outputs -path_delay $delay -group_path_count 1000] \
      [find_timing_paths -to $inputs -path_delay $delay -group_path_count 1000]] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set setup [worst_slack_of max]
set hold [worst_slack_of min]
utl::info FLW 973 "paths through the new cells before repair: setup slack $setup, hold slack $hold"

set frozen_nets {}
foreach net [$block getNets] {
  if {[lsearch -exact $touched_nets $net] < 0 && [$net getSigType] ni {POWER GROUND}} {
    lappend frozen_nets [$net getName]
  }
}
set frozen_cells [lmap inst $held {$inst getName}]
set_dont_touch $frozen_cells
set_dont_touch $frozen_nets
repair_design
estimate_parasitics -placement
if {[worst_slack_of max] < $::env(SETUP_SLACK_MARGIN) || [worst_slack_of min] < $::env(HOLD_SLACK_MARGIN)} {
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves
}
unset_dont_touch $frozen_cells
unset_dont_touch $frozen_nets

# Repair may also take out or rebuild cells of the patch, so the new cells
# are gathered again.
set patched [llength $new_insts]
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $base_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" \
      && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend touched_nets [$iterm getNet]
      }
    }
  }
}

foreach inst $held {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
estimate_parasitics -placement
utl::info FLW 978 "paths through the new cells after repair: setup slack [worst_slack_of max], hold slack [worst_slack_of min], $patched new cells before repair and [llength $new_insts] after"

# routes
# Nets whose pins changed lose their wires, and the router draws them anew.
foreach net $touched_nets {
  if {![catch {$net getName}] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  # DRT-1231 names pins without access on nets that the patch did not touch:
  # those lose their wires too, and the route runs again.
  if {![regexp {DRT-1231} $message]} {
    error $message
  }
  utl::warn FLW 974 "detailed route stopped: $message"
  foreach net [$block getNets] {
    if {[string first [$net getName] $message] >= 0 && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# names in the base's form
foreach inst $new_insts {
  if {[$inst getName] ne [stored [$inst getName]]} {
    utl::error FLW 981 "new cell [$inst getName] is not named as the base's cells are"
  }
}
foreach net $touched_nets {
  if {[catch {$net getName} name] || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {$name ne [stored $name]} {
    utl::error FLW 981 "net $name is not named as the base's nets are"
  }
}

# the frozen parts
set moved 0
dict for {name place} $base_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 0 2]} {
    utl::warn FLW 975 "$name moved"
    incr moved
  }
}
foreach name $clock_cells {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 976 "clock tree cell $name is gone"
  }
}
if {[grid_sum $block] ne $base_grid} {
  utl::error FLW 979 "the supply grid changed: [grid_sum $block] against $base_grid shapes and checksum"
}
if {[pin_sum $block] ne $base_pins} {
  utl::error FLW 980 "the pins changed: [pin_sum $block] against $base_pins ports and checksum"
}
utl::info FLW 977 "[dict size $base_places] base cells, $moved moved by the ECO stage; grid and pins as they were"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
