source $::env(FLOW_SCRIPTS)/floorplan_util.tcl
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# true if the net reaches a clock port through buffers and inverters alone
proc ungated {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# leaves of the register tree that clock rising-edge flops and pass no gate
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] && ![string match DFFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![ungated $net] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  dict set leaves [$net getName] [$driver getInst]
}

# Each macro gets a buffer of its own, on the net that feeds the parent of
# the nearest leaf, so that it can be sized to meet the registers' arrival
# from either side. Hung on the leaf itself, 25 fF a pin slowed the leaf's
# edge and the registers behind it; on the leaf's parent net, the macros
# came out 15 to 30 ps late after routing.
set copies 0
set ::macro_clock_copies {}
foreach inst_name [lsort -unique [lmap item $::macro_clock_pins {lindex $item 0}]] {
  set inst [$block findInst $inst_name]
  set pins [lmap item $::macro_clock_pins {expr {[lindex $item 0] eq $inst_name ? [lindex $item 1] : [continue]}}]
  lassign [center [[$inst findITerm [lindex $pins 0]] getBBox]] x y
  set best NULL
  set best_distance 1e18
  dict for {name leaf} $leaves {
    lassign [center [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 961 "no register clock leaf near $inst_name"
  }

  set tap [[$best findITerm A] getNet]
  set parent [driver_of $tap]
  if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
    set tap [[[$parent getInst] findITerm A] getNet]
  }
  set copy [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_$copies"]
  set net [odb::dbNet_create $block "clknet_macro_$copies"]
  $net setSigType CLOCK
  [$copy findITerm A] connect $tap
  [$copy findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  # beside the clock pin, so that the long wire is the parent's
  set box [$inst getBBox]
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  $copy setLocation [expr {$x + $side * [dbu 3.0]}] $y
  $copy setPlacementStatus PLACED
  utl::info FLW 962 "$inst_name clocked from [$tap getName], near [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
  lappend ::macro_clock_copies [list $copy $best [lindex $pins 0] $inst]
  incr copies
}
global_connect
detailed_placement

# Port budgets count from the mean clock arrival at the registers, which
# exists only now: the constraints are read again with the tree built.
# The flow leaves scan enable free so that hold repair sees the shift paths,
# and cuts the paths from the enable itself, which sign-off times in shift
# only, against the 10 ns shift clock; timed at the functional period they
# drew repair. The enable has a planned tree of its own, and the views leave
# this line out.
proc read_constraints {} {
  set ::clock_tree_built 1
  source $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
  set_false_path -from [get_ports scan_en]
  estimate_parasitics -placement
}
read_constraints

# Each buffer takes the size whose edge meets the macro nearest the time
# that the leaf's registers see, less MACRO_CLOCK_LEAD: routing adds more
# to these long clock wires than the estimate, and the SRAM inputs need
# 50 ps of hold.
foreach item $::macro_clock_copies {
  lassign $item copy leaf pin inst
  set sink [lindex [get_pins -of_objects [get_nets -of_objects [get_pins [$leaf getName]/Y]] \
    -filter "direction == input"] 0]
  set target [expr {[get_property $sink arrival_max_rise] - $::env(MACRO_CLOCK_LEAD)}]
  set macro_pin [get_pins [$inst getName]/$pin]
  set best ""
  foreach size $::env(MACRO_CLOCK_BUFFERS) {
    replace_cell [get_cells [$copy getName]] [lindex [get_lib_cells */$size] 0]
    set miss [expr {abs([get_property $macro_pin arrival_max_rise] - $target)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $size $miss]
    }
  }
  replace_cell [get_cells [$copy getName]] [lindex [get_lib_cells */[lindex $best 0]] 0]
  utl::info FLW 963 "[$copy getName] is [lindex $best 0], [format %.1f [lindex $best 1]] ps from its aim"
}
detailed_placement

# The router's own balancing of the tree, now that the macros are on it.
# The budgets are read once more, since the mean arrival moves with it.
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  source $::env(CLOCK_BALANCE_TCL)
  read_constraints
}

repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew -digits 1 > $::env(REPORTS_DIR)/4_clock_skew.rpt
report_clock_latency -digits 1 >> $::env(REPORTS_DIR)/4_clock_skew.rpt
