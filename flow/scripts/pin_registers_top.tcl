source $::env(FLOW_SCRIPTS)/floorplan_util.tcl
set block [ord::get_db_block]

proc first_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The placer pulls the ingress pin registers toward their loads, up to 150
# um from their pins, and their wires then crowd the north edge. Each
# register goes under its pin instead, with the buffers before it beside it.
# The registers of a port are spread over the depth of the north channel, so
# that the wires that leave them eastward use every row of it.
lassign [die_box] x0 y0 x1 y1
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set moved {}
set target {}
set rows [expr {int($::env(CHANNEL) / $row_height) - 4}]
set ports [ports_matching ig*_data* ig*_hdr*]
set k 0
foreach name $ports {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set net [$bterm getNet]
  set load [first_load $net]
  if {$load eq "NULL"} {
    continue
  }
  # through the port buffer and any buffers that the placer's repair added
  set buffers {}
  set inst [$load getInst]
  while {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    lappend buffers $inst
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
  }
  # A header pin also feeds the header queue, so its pin register is found
  # among all the loads behind its buffers, and only the register moves.
  if {![string match SDF* [[$inst getMaster] getName]] || [[$load getMTerm] getName] ne "D"} {
    set buffers {}
    set inst NULL
    set nets [list $net]
    while {[llength $nets] > 0 && $inst eq "NULL"} {
      set next {}
      foreach fanout $nets {
        foreach iterm [$fanout getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set candidate [$iterm getInst]
          set master [[$candidate getMaster] getName]
          if {[regexp {^(BUF|HB)} $master]} {
            lappend next [[$candidate findITerm Y] getNet]
          } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"
                    && [string match {*u_ingress.pin_*} [$candidate getName]]} {
            set inst $candidate
          }
        }
      }
      set nets $next
    }
    if {$inst eq "NULL"} {
      continue
    }
  }
  set row [expr {2 + ($k * 7) % $rows}]
  set width [microns [[$inst getMaster] getWidth]]
  $inst setLocation [dbu [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]] \
    [dbu [expr {$y1 - $row * $row_height}]]
  $inst setPlacementStatus LOCKED
  lappend moved $inst
  dict set target $inst [$inst getLocation]
  set depth 0
  foreach buffer $buffers {
    $buffer setLocation [dbu [expr {min(max($x + 1.2 + 0.4 * $depth, $x0), $x1 - 1.0)}]] [dbu [expr {$y1 - $row * $row_height}]]
    $buffer setPlacementStatus LOCKED
    lappend moved $buffer
    dict set target $buffer [$buffer getLocation]
    incr depth
  }
  incr k
}
utl::info FLW 940 "[llength $moved] ingress pin registers and port buffers placed under their pins"

# The control registers of each port (ready, framing, pointers, counters and
# the head's slice) go beside its valid and last pins, so that the logic that
# those pins drive follows them there. The data path registers stay under
# their own pins or with their loads.
set control {}
for {set p 0} {$p < 4} {incr p} {
  set box [[$block findBTerm ig${p}_valid] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "g_port\[$p\].u_ingress." $name] != 0
        || ![string match SDF* [[$inst getMaster] getName]]
        || [regexp {u_ingress\.(pin_data|pin_addr|pin_attr|channel_|entry_)} $name]
        || $inst in $moved} {
      continue
    }
    dict set control $inst $x
  }
}
set k 0
dict for {inst x} $control {
  set row [expr {2 + ($k * 7) % $rows}]
  $inst setLocation [dbu [expr {min(max($x - 4.0 + ($k % 8), $x0), $x1 - 2.0)}]] [dbu [expr {$y1 - $row * $row_height}]]
  $inst setPlacementStatus LOCKED
  lappend moved $inst
  dict set target $inst [$inst getLocation]
  incr k
}
utl::info FLW 941 "[dict size $control] ingress control registers placed beside the valid and last pins"

# The register behind upd_ready goes beside its pin at the east edge, away
# from the update router that feeds all four slices.
foreach name [ports_matching upd_ready] {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set iterm NULL
  foreach candidate [[$bterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set iterm $candidate
    }
  }
  while {$iterm ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
    set input [[$iterm getInst] findITerm A]
    set iterm NULL
    foreach candidate [[$input getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set iterm $candidate
      }
    }
  }
  if {$iterm eq "NULL" || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    utl::warn FLW 942 "no register found behind $name"
    continue
  }
  set inst [$iterm getInst]
  $inst setLocation [expr {[$box xMin] - [dbu 4.0]}] [expr {[$box yMin] + [dbu 1.0]}]
  $inst setPlacementStatus LOCKED
  lappend moved $inst
  dict set target $inst [$inst getLocation]
  utl::info FLW 943 "[$inst getName] placed beside $name"
}

# The channel stage of ports 0 to 2 goes into the channel east of the slice
# below the port's pins, level with the commit unit's pin that it drives.
# Left to the placer, port 1's stage gathered at the top of the channel
# east of slice 2, and its 330 wires ran along the north channel to that
# corner, where the global router ran short of horizontal tracks.
set commit [$block findInst u_commit]
set row_base [microns [lindex [[lindex [$block getRows] 0] getOrigin] 1]]
foreach row [$block getRows] {
  set row_base [expr {min($row_base, [microns [lindex [$row getOrigin] 1]])}]
}
set stage_count 0
for {set p 0} {$p < 3} {incr p} {
  set west [[$block findInst u_slice$p] getBBox]
  set east [[$block findInst u_slice[expr {$p + 1}]] getBBox]
  # clear of the partitions' 1 um halo
  set left [expr {[microns [$west xMax]] + 1.5}]
  set right [expr {[microns [$east xMin]] - 1.5}]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "g_port\[$p\].u_ingress.channel_" $name] != 0
        || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    # through the inverter and any buffers that timing-driven placement
    # left on the path to the commit unit's pin
    set pin_y ""
    set frontier [list $inst]
    for {set depth 0} {$depth < 12 && $pin_y eq "" && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach cell $frontier {
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach iterm [[$output getNet] getITerms] {
            if {[$iterm getInst] eq $commit} {
              set pin_y [microns [lindex [$iterm getAvgXY] 2]]
            } elseif {[$iterm isInputSignal]
                      && [regexp {^(INV|BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
              lappend next [$iterm getInst]
            }
          }
        }
      }
      set frontier $next
    }
    if {$pin_y eq ""} {
      continue
    }
    # Registers of neighbouring pins take turns across the channel's width,
    # so that their pins do not crowd one side of it.
    set row [expr {int(($pin_y - $row_base) / $row_height)}]
    set width [microns [[$inst getMaster] getWidth]]
    set column [expr {$stage_count % 4}]
    set x [expr {$left + $column * ($right - $left - $width) / 3.0}]
    $inst setLocation [dbu $x] [dbu [expr {$row_base + $row * $row_height}]]
    $inst setPlacementStatus LOCKED
    lappend moved $inst
    dict set target $inst [$inst getLocation]
    incr stage_count
  }
}
utl::info FLW 944 "$stage_count channel stage registers placed level with their commit unit pins"

# The incremental placement's repair took out the buffer of ig0_last, and
# sign-off wants a buffer at every port that switches, so each signal port's
# buffer is held from here on, and a port left without one gets one back.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set cells [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
  if {[llength $cells] == 1 && [regexp {^(BUF|HB)} [[[lindex $cells 0] getMaster] getName]]} {
    return [lindex $cells 0]
  }
  return NULL
}
set signal_ports [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getName}] \
  {^(clk|apb_clk|scan_in\[.*|scan_out\[.*|VDD|VSS)$}]
foreach name $signal_ports {
  set buffer [port_buffer [$block findBTerm $name]]
  if {$buffer ne "NULL"} {
    $buffer setDoNotTouch 1
  }
}

# the rest of the placement makes room around them
global_placement -incremental -density $::env(PLACE_DENSITY) -routability_driven -timing_driven
foreach inst $moved {
  $inst setPlacementStatus PLACED
  $inst setLocation {*}[dict get $target $inst]
}

set restored 0
foreach name $signal_ports {
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [port_buffer $bterm] ne "NULL"} {
    continue
  }
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] \
    -buffer_name port_buffer_$restored -net_name port_buffered_$restored]
  set_dont_touch $buffer
  incr restored
  utl::info FLW 945 "$name had lost its port buffer; one is back"
}
