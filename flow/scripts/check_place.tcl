source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl
set stage $::env(PLACE_STAGE)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# constraints that match nothing
# The SDC is the one the flow was given, not the flow's rewritten copy, which
# drops what matched nothing. Each pattern of each query is tried alone. A
# query with -quiet says that an empty match is expected, so it is not held.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [::checked_COMMAND {*}$args]
    set options [lrange $args 0 end-1]
    if {[lsearch -exact $args -quiet] >= 0} {
      return $result
    }
    if {[lsearch -glob $args -of_objects] < 0} {
      foreach pattern [lindex $args end] {
        if {[llength [::checked_COMMAND -quiet {*}$options $pattern]] == 0} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    } elseif {[llength $result] == 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
foreach query $unmatched {
  fail "constraint matches nothing: $query"
}

# unconstrained endpoints
estimate_parasitics -placement
set unconstrained {}
foreach pin [sta::endpoints] {
  if {[get_property $pin slack_max] eq "INF" && [get_property $pin slack_min] eq "INF"} {
    lappend unconstrained [get_full_name $pin]
  }
}
if {[llength $unconstrained] > 0} {
  fail "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

# macros: fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name is not inside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "macros checked: [llength $macros]"

# supply pins of every instance on a supply net, and each grid joined up
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supply < 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_supply
    }
  }
}
if {$open_supply > 5} {
  fail "[expr {$open_supply - 5}] more supply pins are not on a supply net"
}
# before legalization the cells are off the rails, so only the grid is checked
set grid_only [expr {$stage in {2_floorplan 3_3_place_gp} ? "-floorplanning" : ""}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] {*}$grid_only} message]} {
      fail "supply net [$net getName]: $message"
    }
  }
}

if {$failures > 0} {
  utl::error FLW 950 "$failures checks failed at $stage"
}
utl::info FLW 951 "constraints, endpoints, macros and supplies hold at $stage"
