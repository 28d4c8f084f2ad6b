set top $::env(FLAT_TOP)
set check $::env(FLAT_CHECK)
set corner $::env(FLAT_CORNER)
set mode func
if {[info exists ::env(IWA_MODE)]} {
  set mode $::env(IWA_MODE)
}
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set prefix $reports/$check\_$mode\_$corner
puts "flat: session $top $check $mode $corner"

# inputs
# Parasitics come as INSTANCE=FILE words, the top under its own name, so that
# a copy whose file is missing shows as an empty word and not as a shift.
set missing 0
set netlists $::env(FLAT_NETLISTS)
set libraries $::env(FLAT_LIBERTY)
set sdc $::env(FLAT_SDC)
set parasitics {}
foreach word $::env(FLAT_PARASITICS) {
  lassign [split $word =] instance file
  if {$file eq ""} {
    puts "flat: missing parasitics of $instance"
    incr missing
  }
  dict set parasitics $instance $file
}
if {![dict exists $parasitics $top]} {
  puts "flat: missing parasitics of $top"
  incr missing
}
foreach file [concat $netlists $libraries [dict values $parasitics] [list $sdc]] {
  if {$file ne "" && (![file isfile $file] || [file size $file] == 0)} {
    puts "flat: missing file $file"
    incr missing
  }
}
if {[llength $netlists] == 0 || [llength $libraries] == 0} {
  puts "flat: missing netlists or libraries"
  incr missing
}
if {$missing} {
  exit 1
}

# design
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top

set partitions [get_cells -quiet -filter "is_hierarchical == 1" *]
foreach instance $partitions {
  set name [get_full_name $instance]
  if {![dict exists $parasitics $name]} {
    puts "flat: missing parasitics of $name"
    incr missing
  }
  puts "flat: partition $name [get_property $instance ref_name]"
}
if {$missing} {
  exit 1
}

# parasitics, then constraints
# The SDC counts port budgets from the mean clock arrival, which needs the
# wires, and a load set after the top's parasitics is timed wrongly until they
# are read again, so the top's file is read on both sides of the SDC. Note
# that the mean is taken here over the registers of every level, not over the
# top's own as in the top's sign-off.
dict for {instance file} $parasitics {
  if {$instance eq $top} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
  puts "flat: parasitics $instance $file"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef [dict get $parasitics $top]

if {[info exists ::env(FLAT_ECO)] && $::env(FLAT_ECO) ne ""} {
  source $::env(FLAT_ECO)
  puts "flat: eco $::env(FLAT_ECO)"
}

# annotation
# Drivers of nets that reach no load have nothing to annotate and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set counted 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) } $line]} {
    incr counted
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set loads 0
    foreach net [get_nets -quiet -of_objects $pin] {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
    if {$loads > 0} {
      lappend unannotated $name
    }
  }
}
if {$counted != 2} {
  error "annotation report not understood: $annotation"
}
puts "flat: annotation [llength $unannotated] unannotated drivers with loads"
foreach name [lrange $unannotated 0 9] {
  puts "flat: unannotated $name"
}

# setup and hold
# Flat, two kinds of pin show as endpoints with nothing to time: the register
# files' write clock pins, which end the tree with no check of their own, and
# gate inputs that a path reaches but whose cell is held by a constant of the
# mode, so that none of its outputs has an arrival. Both are counted apart
# from unconstrained data pins.
if {$check eq "timing"} {
  set count 0
  set unconstrained {}
  foreach side {max min} {
    set worst($side) INF
    set total($side) 0.0
    set failing($side) 0
  }
  set clock_ends 0
  set held_ends 0
  foreach pin [sta::endpoints] {
    set slack(max) [get_property $pin slack_max]
    set slack(min) [get_property $pin slack_min]
    if {$slack(max) eq "INF" && $slack(min) eq "INF"} {
      set held 0
      if {![get_property $pin is_port] && [get_property $pin arrival_max_rise] ni {-INF INF ""}} {
        set outputs [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == output"]
        set held [expr {[llength $outputs] > 0}]
        foreach output $outputs {
          if {[get_property $output arrival_max_rise] ni {-INF INF ""}} {
            set held 0
          }
        }
      }
      if {[get_property $pin is_clock]} {
        incr clock_ends
      } elseif {$held} {
        incr held_ends
      } else {
        lappend unconstrained [get_full_name $pin]
      }
      continue
    }
    incr count
    foreach side {max min} {
      if {$slack($side) eq "INF"} {
        continue
      }
      if {$worst($side) eq "INF" || $slack($side) < $worst($side)} {
        set worst($side) $slack($side)
      }
      if {$slack($side) < 0} {
        set total($side) [expr {$total($side) + $slack($side)}]
        incr failing($side)
      }
    }
  }
  puts "flat: endpoints $count unconstrained [llength $unconstrained] clock $clock_ends held $held_ends"
  foreach name [lrange $unconstrained 0 9] {
    puts "flat: unconstrained $name"
  }
  foreach {side check_name} {max setup min hold} {
    puts [format "flat: %s wns %s tns %.1f violators %d" $check_name \
      [expr {$worst($side) eq "INF" ? "INF" : [format %.1f $worst($side)]}] $total($side) $failing($side)]
    set paths {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
      lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    foreach path [lrange [lsort -real -index 0 $paths] 0 4] {
      puts [format "flat: path %s %.1f %s %s" $check_name {*}$path]
    }
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $prefix\_$check_name.rpt
  }
}

# clock arrival at every register and macro clock pin
# Clock gates belong to the tree, so their clock pins are no sinks. Macro
# clock pins are taken by name, because the register files' write clock has
# no clock-to-output arc and is no register clock to the timer.
if {$check eq "clocks"} {
  set macros $::env(FLAT_MACROS)
  set sinks {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set master [get_property [get_property $pin instance] ref_name]
    if {$master in $macros} {
      continue
    }
    set gate 0
    foreach pattern $::env(FLAT_CLOCK_GATES) {
      if {[string match $pattern $master]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  set macro_count 0
  foreach master $macros {
    foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
      incr macro_count
      set found 0
      foreach name $::env(FLAT_MACRO_CLOCK_PINS) {
        set pin [get_pins -quiet [get_full_name $instance]/$name]
        if {$pin ne ""} {
          lappend sinks $pin
          incr found
        }
      }
      if {!$found} {
        puts "flat: unclocked [get_full_name $instance] (no clock pin)"
      }
    }
  }

  set port [get_property [get_ports clk] arrival_max_rise]
  set stream [open $prefix\_sinks.txt w]
  set unclocked {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] == 0 || $arrival eq "INF" || $arrival eq "-INF" || $arrival eq ""} {
      lappend unclocked $name
      continue
    }
    set parts [split $name /]
    set level $top
    if {[llength $parts] > 2} {
      set level [get_property [get_cells [lindex $parts 0]] ref_name]:[lindex $parts 0]
    }
    foreach clock $clocks {
      set insertion [expr {$arrival - $port}]
      lappend times($clock) [list $insertion $level $name]
      puts $stream [format "%s %.1f %s %s" $clock $insertion $level $name]
    }
  }
  close $stream

  puts "flat: sinks [llength $sinks] macros $macro_count unclocked [llength $unclocked] port $port"
  foreach name [lrange $unclocked 0 9] {
    puts "flat: unclocked $name"
  }
  foreach clock [lsort [array names times]] {
    set by_level {}
    set sorted [lsort -real -index 0 $times($clock)]
    set early [lindex $sorted 0 0]
    set late [lindex $sorted end 0]
    puts [format "flat: clock %s sinks %d insertion %.1f %.1f skew %.1f" $clock [llength $sorted] \
      $early $late [expr {$late - $early}]]
    foreach item $sorted {
      lassign $item insertion level
      dict lappend by_level $level $insertion
    }
    foreach level [lsort [dict keys $by_level]] {
      set values [lsort -real [dict get $by_level $level]]
      puts [format "flat: level %s %s sinks %d insertion %.1f %.1f" $clock $level \
        [llength $values] [lindex $values 0] [lindex $values end]]
    }
    foreach item [lrange $sorted 0 2] {
      lassign $item insertion level name
      puts [format "flat: earliest %s %.1f %s %s" $clock $insertion $level $name]
    }
    foreach item [lreverse [lrange $sorted end-2 end]] {
      lassign $item insertion level name
      puts [format "flat: latest %s %.1f %s %s" $clock $insertion $level $name]
    }
  }
}

puts "flat: done"
