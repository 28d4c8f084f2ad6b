proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {int(round($microns * [[ord::get_db_tech] getDbUnitsPerMicron]))}]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

# port names matching the patterns, buses in bit order
proc ports_matching {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc bits {bus low high} {
  set names {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend names "$bus\[$i\]"
  }
  return $names
}

# spread pins evenly along one die edge between two offsets (um); several
# layers take turns, so that neighbours sit on different layers
proc place_edge {edge layers names from to} {
  set count [llength $names]
  if {$count == 0} {
    utl::error FLW 901 "no ports for the $edge edge between $from and $to"
  }
  lassign [die_box] x0 y0 x1 y1
  set step [expr {($to - $from) / double($count)}]
  set i 0
  foreach name $names {
    set offset [expr {$from + ($i + 0.5) * $step}]
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    switch $edge {
      north {set location [list $offset $y1]}
      south {set location [list $offset $y0]}
      west  {set location [list $x0 $offset]}
      east  {set location [list $x1 $offset]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr i
  }
}

# As place_edge, but each pin takes the first layer of the list that is free
# at its offset. A blocked band is {layer start pitch width} in um along the
# edge, repeated at the pitch.
proc place_edge_clear {edge layers names from to blocked} {
  set count [llength $names]
  lassign [die_box] x0 y0 x1 y1
  set step [expr {($to - $from) / double($count)}]
  set i 0
  foreach name $names {
    set offset [expr {$from + ($i + 0.5) * $step}]
    set chosen ""
    foreach layer $layers {
      set free 1
      foreach band $blocked {
        lassign $band band_layer start pitch width
        if {$band_layer eq $layer && fmod($offset - $start + 100 * $pitch, $pitch) < $width} {
          set free 0
        }
      }
      if {$free} {
        set chosen $layer
        break
      }
    }
    if {$chosen eq ""} {
      utl::error FLW 903 "no free layer for $name at $offset um on the $edge edge"
    }
    switch $edge {
      north {set location [list $offset $y1]}
      south {set location [list $offset $y0]}
      west  {set location [list $x0 $offset]}
      east  {set location [list $x1 $offset]}
    }
    place_pin -pin_name $name -layer $chosen -location $location -force_to_die_boundary
    incr i
  }
}

# fail on any port that no edge list took
proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 902 "[llength $missing] ports have no place: [lrange $missing 0 9]"
  }
}

# Fixed macro near a lower-left corner in um. place_macro moves it by up to
# a track so that its pins lie on the routing tracks; pins off the tracks
# have no access point, and global routing stops on them.
proc place_fixed {inst x y orient {exact 0}} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient \
    {*}[expr {$exact ? "-exact" : ""}]
  $inst setPlacementStatus FIRM
}

proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

# dictionary order, so that bank 10 follows bank 9
proc compare_names {a b} {
  set names [list [$a getName] [$b getName]]
  if {[$a getName] eq [$b getName]} {
    return 0
  }
  return [expr {[lindex [lsort -dictionary $names] 0] eq [$a getName] ? -1 : 1}]
}
