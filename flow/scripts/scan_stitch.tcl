source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [ord::get_db_block]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# synthesis ties an unused scan_out, sometimes through a buffer
proc tied_off {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {![string match BUF* $master] || $input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# the tie and buffers that fed a scan_out, once nothing else reads them
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set driver [driver_iterm $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
  }
}

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst bterm} {
  lassign [location [$inst findITerm CLK]] x y
  set box [$bterm getBBox]
  return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

# A level owns the scan_out bits that synthesis left tied. The other bits
# pass through to partitions.
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  if {[tied_off [$bterm getNet]]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
  utl::error FLW 930 "no scan_out bit is tied, so no chain is left to stitch"
}

# scan flops by clock
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    utl::error FLW 931 "no clock port found behind [$inst getName]"
  }
  dict lappend groups $root $inst
}

# A chain that passes through a partition ends at the top's scan_out pin,
# which may stand far from the partition's own pin. Its tail is the top flop
# of the same clock nearest the top's pin, so the long wire from the
# partition ends at a register and has the whole cycle, and the port is
# driven from close by within its output budget.
set tails {}
if {[info exists ::env(SCAN_PARTITION_TAILS)] && $::env(SCAN_PARTITION_TAILS)} {
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] || $index in $chains} {
      continue
    }
    # back through the port's buffers to the partition's pin
    set load $bterm
    set driver [driver_iterm [$bterm getNet]]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set load [[$driver getInst] findITerm A]
      set driver [driver_iterm [$load getNet]]
    }
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set flops [dict get $groups clk]
    set best ""
    set best_distance 0
    foreach inst $flops {
      if {[string match *stage1* [$inst getName]]} {
        continue
      }
      set d [distance $inst $bterm]
      if {$best eq "" || $d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
    dict set groups clk [lsearch -all -inline -not -exact $flops $best]
    dict set tails $index [list $best $driver $load]
  }
}

# chains per clock, in proportion to the flops and at least one each, with
# apb_clk last
set clocks [lsort [dict keys $groups]]
set apb [lsearch -exact $clocks apb_clk]
if {$apb >= 0} {
  set clocks [concat [lreplace $clocks $apb $apb] apb_clk]
}
if {[llength $clocks] > [llength $chains]} {
  utl::error FLW 932 "[llength $clocks] clocks but only [llength $chains] chains"
}
set total 0
dict for {clock flops} $groups {
  incr total [llength $flops]
}
set share {}
set left [llength $chains]
foreach clock $clocks {
  set others [expr {[llength $clocks] - [llength $share] - 1}]
  set count [expr {max(1, int(round(double([llength [dict get $groups $clock]]) / $total * [llength $chains])))}]
  set count [expr {min($count, $left - $others)}]
  if {$clock eq [lindex $clocks end]} {
    set count $left
  }
  dict set share $clock $count
  incr left -$count
}

# Each clock's flops are cut into vertical strips, one a chain, and each strip
# is walked in a snake of 10 um bands. With SCAN_CHAIN_HEADS, each chain
# starts on the flop of its clock nearest its scan_in pin, so that a strip
# far from the pins is reached from a register and not from the port. A
# chain must not end on the first stage of a synchronizer.
set band [dbu 10.0]
set heads [expr {[info exists ::env(SCAN_CHAIN_HEADS)] && $::env(SCAN_CHAIN_HEADS)}]
set next_chain 0
foreach clock $clocks {
  set flops [dict get $groups $clock]
  set count [dict get $share $clock]
  set head_of {}
  if {$heads} {
    for {set c 0} {$c < $count} {incr c} {
      set pin [$block findBTerm "scan_in\[[lindex $chains [expr {$next_chain + $c}]]\]"]
      set best [lindex [lsort -integer -index 1 [lmap inst $flops {list $inst [distance $inst $pin]}]] 0 0]
      set flops [lsearch -all -inline -not -exact $flops $best]
      lappend head_of $best
    }
  }
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [location [$inst findITerm CLK]] 0]}]]
  set per_chain [expr {int(ceil(double([llength $by_x]) / $count))}]
  for {set c 0} {$c < $count} {incr c} {
    set strip [lrange $by_x [expr {$c * $per_chain}] [expr {($c + 1) * $per_chain - 1}]]
    set keyed {}
    foreach item $strip {
      set inst [lindex $item 0]
      lassign [location [$inst findITerm CLK]] x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $along]
    }
    set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]

    set index [lindex $chains $next_chain]
    incr next_chain
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL"} {
      utl::error FLW 933 "no scan_in\[$index\]"
    }

    # The last flop drives scan_out, which is timed in functional mode too,
    # so the chain ends at whichever end of the snake lies nearer that pin.
    if {[distance [lindex $order end] $scan_out] > [distance [lindex $order 0] $scan_out]} {
      set order [lreverse $order]
    }
    if {$heads} {
      set order [linsert $order 0 [lindex $head_of $c]]
    }
    if {[string match *stage1* [[lindex $order end] getName]] && [llength $order] > 1} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $previous
    }
    set k 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${index}_$k"]
        [$inst findITerm QN] connect $previous
      }
      incr k
    }

    # the tie gives way to the last flop
    set out_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_dangling $out_net

    # The input had no load when the ports were buffered, so its buffer
    # comes here; sign-off wants one at every port that switches. Later
    # repair took it out again at the top, hence dont_touch.
    set buffer [insert_buffer -buffer_cell $::env(SCAN_PORT_BUFFER) -net [[$scan_in getNet] getName] \
      -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index]
    set_dont_touch $buffer
    utl::info FLW 934 "chain $index on $clock: [llength $order] flops"
  }
}

# tails of the chains through partitions
dict for {index tail} $tails {
  lassign $tail inst driver load
  [$inst findITerm SI] connect [$driver getNet]
  set tail_net [[$inst findITerm QN] getNet]
  if {$tail_net eq "NULL"} {
    set tail_net [odb::dbNet_create $block "scan_tail_$index"]
    [$inst findITerm QN] connect $tail_net
  }
  $load disconnect
  $load connect $tail_net
  utl::info FLW 935 "chain $index: [$inst getName] after [[$driver getInst] getName]/[[$driver getMTerm] getName]"
}
