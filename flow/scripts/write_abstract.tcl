source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_STAGE)

# Views are written one corner a session. With two loaded, the fast view
# would take the slow clock-to-output and hide hold misses at the top.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 940 "abstract views take one corner a session, got: $corner"
}

# write_timing_model adds the clock port's driving cell to every arc, so the
# views are written from the constraints without driving cells
# write_sdc continues long commands on a second line, so continued lines
# are joined before the filters below match whole commands
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set lines [split [string map [list "\\\n" " "] [read $source]] "\n"]
close $source
set sdc [open $::env(RESULTS_DIR)/views_$stage.sdc w]
set lines [lsearch -all -inline -not $lines "*set_driving_cell*"]
# the flow's own relaxation of scan enable stays out of the views
set lines [lsearch -all -inline -not $lines "set_false_path*scan_en*"]
puts $sdc [join $lines "\n"]
close $sdc
load_design $stage.odb views_$stage.sdc

set out $::env(ABSTRACT_DIR)
file mkdir $out

# Exact shapes, so that the top keeps the free tracks over the block. The
# LEF is written ahead of extraction, which drops the router's patches.
if {$corner eq "slow"} {
  set lef $out/$::env(DESIGN_NAME).lef
  if {[info exists ::env(ABSTRACT_LEF_TCL)]} {
    source $::env(ABSTRACT_LEF_TCL)
  } else {
    write_abstract_lef -bloat_factor 0 $lef
  }

  # The block's cuts within the band of exact shapes become obstructions
  # too. The abstract has metal alone, and the top's router put V4 cuts into
  # the partitions' pins and pin wires 24 nm from the block's own (33 nm
  # required), up to 0.6 um inside the edge.
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set margin [expr {round(1.0 * $units)}]
  set inner [list [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
    [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]
  set cuts [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set reach [$wire getBBox]
    if {[$reach xMin] > [lindex $inner 0] && [$reach yMin] > [lindex $inner 1] &&
        [$reach xMax] < [lindex $inner 2] && [$reach yMax] < [lindex $inner 3]} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set boxes [[$decoder getTechVia] getBoxes]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set boxes [[$decoder getVia] getBoxes]
      } else {
        continue
      }
      lassign [$decoder getPoint] x y
      foreach box $boxes {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "CUT"} {
          continue
        }
        set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        if {[lindex $rect 2] > [lindex $inner 0] && [lindex $rect 3] > [lindex $inner 1] &&
            [lindex $rect 0] < [lindex $inner 2] && [lindex $rect 1] < [lindex $inner 3]} {
          continue
        }
        dict lappend cuts [$layer getName] [lmap value $rect {format %.3f [expr {double($value) / $units}]}]
      }
    }
    $decoder -delete
  }

  # The abstract writes each pin's own metal near the edge as obstruction
  # too: a copy of the pin and the block's wire that leaves it. The router's
  # check at the top then reads a wire that ends on the pin as meeting
  # another net's metal (Lef58EolKeepOut). Metal that overlaps or abuts a pin
  # on its layer can only be that pin's net, so it joins the pin.
  set source [open $lef]
  set lines [split [read $source] "\n"]
  close $source

  # pin shapes, binned by layer and micron
  set bins [dict create]
  set section ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set section pin
        set pin [lindex $words 1]
      }
      OBS { set section obs }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$section eq "pin"} {
          lassign [lrange $words 1 4] x0 y0 x1 y1
          for {set i [expr {int($x0)}]} {$i <= int($x1)} {incr i} {
            for {set j [expr {int($y0)}]} {$j <= int($y1)} {incr j} {
              dict lappend bins "$layer $i $j" [list $pin $x0 $y0 $x1 $y1]
            }
          }
        }
      }
    }
  }

  # obstructions that belong to a pin
  set joined [dict create]
  set moved 0
  set kept {}
  set section ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      OBS { set section obs }
      LAYER { set layer [lindex $words 1] }
      RECT {
        lassign [lrange $words 1 4] x0 y0 x1 y1
        if {$section eq "obs" && ($x1 - $x0) * ($y1 - $y0) < 1.0} {
          set owner ""
          for {set i [expr {int($x0)}]} {$i <= int($x1) && $owner eq ""} {incr i} {
            for {set j [expr {int($y0)}]} {$j <= int($y1) && $owner eq ""} {incr j} {
              if {![dict exists $bins "$layer $i $j"]} {
                continue
              }
              foreach shape [dict get $bins "$layer $i $j"] {
                lassign $shape name px0 py0 px1 py1
                if {($x0 <= $px1 && $px0 <= $x1 && $y0 < $py1 && $py0 < $y1) ||
                    ($x0 < $px1 && $px0 < $x1 && $y0 <= $py1 && $py0 <= $y1)} {
                  set owner $name
                  break
                }
              }
            }
          }
          if {$owner ne ""} {
            dict lappend joined $owner [list $layer $x0 $y0 $x1 $y1]
            incr moved
            continue
          }
        }
      }
      END {
        if {$section eq "obs" && [llength $words] == 1} {
          dict for {name rects} $cuts {
            lappend kept "    LAYER $name ;"
            foreach rect [lsort -unique $rects] {
              lappend kept "     RECT  [join $rect { }] ;"
            }
          }
          set section ""
        }
      }
    }
    lappend kept $line
  }

  # joined metal into each pin's port
  set result {}
  set pin ""
  foreach line $kept {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "PIN"} {
      set pin [lindex $words 1]
    } elseif {[lindex $words 0] eq "END" && [llength $words] == 1 && [dict exists $joined $pin]} {
      foreach shape [dict get $joined $pin] {
        lassign $shape layer x0 y0 x1 y1
        lappend result "      LAYER $layer ;" "        RECT  $x0 $y0 $x1 $y1 ;"
      }
      dict unset joined $pin
    }
    lappend result $line
  }
  if {[dict size $joined] > 0} {
    utl::error FLW 941 "abstract: no port found for pins [dict keys $joined]"
  }
  # A block whose supply pins are the straps of one layer over its whole
  # area (the top's M9) keeps every strap as a pin shape, where the
  # abstract keeps one, and its obstruction on that layer leaves them free.
  if {[info exists ::env(ABSTRACT_SUPPLY_LAYER)]} {
    set supply_layer $::env(ABSTRACT_SUPPLY_LAYER)
    set straps [dict create]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $supply_layer} {
            continue
          }
          dict lappend straps [$bterm getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            {format %.3f [expr {double($value) / $units}]}]
        }
      }
    }
    if {[dict size $straps] == 0} {
      utl::error FLW 942 "abstract: no supply pin shape on $supply_layer"
    }
    set all_straps [concat {*}[dict values $straps]]
    set supplied {}
    set section ""
    set pin ""
    foreach line $result {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        PIN {
          set section pin
          set pin [lindex $words 1]
        }
        OBS { set section obs }
        LAYER { set layer [lindex $words 1] }
        PORT {
          lappend supplied $line
          if {$section eq "pin" && [dict exists $straps $pin]} {
            lappend supplied "      LAYER $supply_layer ;"
            foreach rect [lsort -unique [dict get $straps $pin]] {
              lappend supplied "        RECT  [join $rect { }] ;"
            }
          }
          continue
        }
        RECT {
          if {$section eq "obs" && $layer eq $supply_layer} {
            set pieces [list [lrange $words 1 4]]
            foreach strap $all_straps {
              lassign $strap sx0 sy0 sx1 sy1
              set next {}
              foreach piece $pieces {
                lassign $piece x0 y0 x1 y1
                if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} {
                  lappend next $piece
                  continue
                }
                if {$x0 < $sx0} { lappend next [list $x0 $y0 $sx0 $y1] }
                if {$sx1 < $x1} { lappend next [list $sx1 $y0 $x1 $y1] }
                set mx0 [expr {max($x0, $sx0)}]
                set mx1 [expr {min($x1, $sx1)}]
                if {$y0 < $sy0} { lappend next [list $mx0 $y0 $mx1 $sy0] }
                if {$sy1 < $y1} { lappend next [list $mx0 $sy1 $mx1 $y1] }
              }
              set pieces $next
            }
            foreach piece $pieces {
              lappend supplied "     RECT  [join $piece { }] ;"
            }
            continue
          }
        }
      }
      lappend supplied $line
    }
    set result $supplied
    puts "abstract: [llength $all_straps] supply straps on $supply_layer kept as pin shapes"
  }

  set sink [open $lef w]
  puts -nonewline $sink [join $result "\n"]
  close $sink
  puts "abstract: $moved obstruction shapes joined their pins, cuts near the edge on [dict size $cuts] layers"
}

if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
if {[string match 6_* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/views_$stage.spef
  read_spef $::env(RESULTS_DIR)/views_$stage.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $out/$::env(DESIGN_NAME)_$corner.lib
