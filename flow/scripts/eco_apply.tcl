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

# A held cell or net, such as a port buffer or a net of the scan_en tree,
# takes the ECO's pins all the same, and stays held against repair.
proc attach {iterm net} {
  set held [[$iterm getInst] isDoNotTouch]
  [$iterm getInst] setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched_nets $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  [$iterm getInst] setDoNotTouch $held
  lappend ::touched_nets $net
}

# patch
set new_nets [dict create]
set touched_nets {}
set new_insts {}
set new_flops {}
set flop_clock [dict create]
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
      dict set flop_clock $inst $clock_source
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
      # A port buffer is held against repair, not against the ECO, which only
      # moves its output to a net of its own.
      set held [[$iterm getInst] isDoNotTouch]
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $prior
      [$iterm getInst] setDoNotTouch $held
      foreach load [scan_loads $net] {
        set load_held [[$load getInst] isDoNotTouch]
        [$load getInst] setDoNotTouch 0
        $load disconnect
        $load connect $prior
        [$load getInst] setDoNotTouch $load_held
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
          attach $iterm $moved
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
# A gate in front of a new flop belongs to that flop's clock.
set cell_clock $flop_clock
foreach inst $new_insts {
  if {[dict exists $cell_clock $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[dict exists $flop_clock [$load getInst]]} {
        dict set cell_clock $inst [dict get $flop_clock [$load getInst]]
      }
    }
  }
}

# A cell wired to base cells stands among those alone, so that a quasi-static
# control path cannot pull a gate off the data path that it sits on. A cell
# wired only to new cells follows them.
set placed [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    set base_x 0
    set base_y 0
    set base_count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      # a reset or enable that spans the die would pull a cell to its middle
      if {[llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        # A synchronizer's first flop and its gate stand beside its second,
        # away from the flop of the other clock that feeds them.
        if {[dict exists $cell_clock $inst] && [dict exists $cell_clock $neighbour]
            && [dict get $cell_clock $inst] ne [dict get $cell_clock $neighbour]} {
          continue
        }
        if {[lsearch -exact $new_insts $neighbour] >= 0} {
          if {![dict exists $placed [$neighbour getName]]} {
            continue
          }
          lassign [dict get $placed [$neighbour getName]] x y
        } else {
          lassign [center $neighbour] x y
          set base_x [expr {$base_x + $x}]
          set base_y [expr {$base_y + $y}]
          incr base_count
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$base_count > 0} {
      dict set placed [$inst getName] [list [expr {$base_x / $base_count}] [expr {$base_y / $base_count}]]
    } elseif {$count > 0} {
      dict set placed [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
# A new flop goes beside the flop of its clock nearest to where its logic
# puts it, so that it lands among the sinks of a clock leaf. Where its logic
# lay between the partitions, 67 um from the nearest flop, every leaf in
# reach went past the slew limit.
foreach flop $new_flops {
  lassign [dict get $placed [$flop getName]] x y
  set nearest ""
  foreach peer_name [dict get $peers [plain [$flop getName]]] {
    lassign [center [find_inst $peer_name]] px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq "" || $d < $nearest_distance} {
      set nearest $peer_name
      set nearest_distance $d
      set nearest_at [list [expr {$px + 1200}] $py]
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 983 "no flop of the clock of [$flop getName] to stand beside"
  }
  dict set placed [$flop getName] $nearest_at
  utl::info FLW 983 [format "%s placed beside %s, %.1f um from where its logic put it" [$flop getName] $nearest \
    [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
}

# The first flop of a synchronizer, with the gate in front of it, goes
# beside the second, so that the two are joined by a short wire and share
# the second's clock leaves.
proc fed_by_new {inst} {
  # new cells that drive this cell's inputs, and new flops one gate further
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [lsearch -exact $::new_insts [$driver getInst]] >= 0} {
        lappend found [$driver getInst]
      }
    }
  }
  return $found
}
foreach second $new_flops {
  foreach gate [fed_by_new $second] {
    set first [expr {[dict exists $flop_clock $gate] ? $gate : ""}]
    if {$first eq ""} {
      foreach candidate [fed_by_new $gate] {
        if {[dict exists $flop_clock $candidate]} {
          set first $candidate
        }
      }
    }
    if {$first eq "" || [dict get $flop_clock $first] ne [dict get $flop_clock $second]} {
      continue
    }
    # a flop of another clock within four new gates in front
    set launch 0
    set cone [fed_by_new $first]
    for {set depth 0} {$depth < 4 && !$launch} {incr depth} {
      set next {}
      foreach cell $cone {
        if {[dict exists $flop_clock $cell]} {
          if {[dict get $flop_clock $cell] ne [dict get $flop_clock $first]} {
            set launch 1
          }
          continue
        }
        lappend next {*}[fed_by_new $cell]
      }
      set cone $next
    }
    if {!$launch} {
      continue
    }
    lassign [dict get $placed [$second getName]] x y
    dict set placed [$first getName] [list [expr {$x - 1200}] $y]
    foreach source [fed_by_new $first] {
      if {![dict exists $flop_clock $source]} {
        dict set placed [$source getName] [list [expr {$x - 2400}] $y]
      }
    }
    if {$gate ne $first} {
      dict set placed [$gate getName] [list [expr {$x - 600}] $y]
    }
    utl::info FLW 982 "[$first getName] placed beside [$second getName], the synchronizer flop that it feeds"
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

# clock and scan of new flops
# A new flop goes on the clock leaf that keeps the lowest slew with it, among
# the leaves of the flops of its clock nearest to it, and into the chain
# right after the nearest flop of that leaf. A flop that ends its chain is
# skipped, so that no chain changes its last flop. Three flops that all
# joined the leaf of their nearest flop took its slew past the limit.
proc distance {first second} {
  lassign [center $first] x1 y1
  lassign [center $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
proc leaf_slew {net} {
  estimate_parasitics -placement
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set base_slew 0.0
foreach pin [all_registers -clock_pins] {
  set base_slew [expr {max($base_slew, [get_property $pin slew_max])}]
}
set slew_limit $::env(ECO_CLOCK_SLEW)
utl::info FLW 979 [format "slowest register clock pin before the ECO: %.1f ps, limit for a leaf %.1f ps" \
  $base_slew $slew_limit]

set leaf_reach 12
set chained {}
foreach flop $new_flops {
  set name [$flop getName]
  set clock_pin [$flop findITerm CLK]
  set candidates {}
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
    lappend candidates [list [distance $flop $peer] $peer $next]
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 971 "no scan flop of the clock of $name to follow"
  }

  # trial of each near leaf, by its slew with the new flop on it
  set best NULL
  set tried {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate d peer next
    set leaf [[$peer findITerm CLK] getNet]
    if {[dict exists $tried [$leaf getName]]} {
      continue
    }
    if {[dict size $tried] >= $leaf_reach} {
      break
    }
    if {[$clock_pin getNet] ne "NULL"} {
      $clock_pin disconnect
    }
    $clock_pin connect $leaf
    set slew [leaf_slew $leaf]
    dict set tried [$leaf getName] $slew
    if {$best eq "NULL" || $slew < $best_slew} {
      set best $peer
      set best_slew $slew
      set best_next $next
      set best_distance $d
    }
  }
  $clock_pin disconnect
  if {$best_slew > $slew_limit} {
    utl::error FLW 980 [format "%s: no leaf within reach keeps its slew under %.1f ps; best %.1f ps, %.1f um away, tried %s" \
      $name $slew_limit $best_slew [expr {$best_distance / double([$block getDbUnitsPerMicron])}] $tried]
  }

  lappend chained [plain [$best getName]]
  attach $clock_pin [[$best findITerm CLK] getNet]
  attach [$flop findITerm SE] [[$best findITerm SE] getNet]
  attach [$flop findITerm SI] [[$best findITerm QN] getNet]
  attach $best_next [[$flop findITerm QN] getNet]
  utl::info FLW 972 [format "%s: clock %s (slew %.1f ps, flop %.1f um away), chain after %s" $name \
    [[$clock_pin getNet] getName] $best_slew [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [$best getName]]
}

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
