# group, level, side of the registers, place, setup reserve (ps), register patterns
set groups {
  s3 iwa_slice to "slice S3" 60
    {s3_* u_conflict.valid* u_conflict.g_entry*.stored_line* u_tracker.valid* u_tracker.revoked*
     u_tracker.g_entry*.stored_*}
  header_in iwa to "ingress header" 100
    {g_port*.u_ingress.entry_addr* g_port*.u_ingress.entry_force* g_port*.u_ingress.pin_addr_q*
     g_port*.u_ingress.pin_attr_q* g_port*.u_ingress.head_target_q*}
  header_out iwa from "ingress header" 100
    {g_port*.u_ingress.entry_addr* g_port*.u_ingress.entry_force* g_port*.u_ingress.pin_addr_q*
     g_port*.u_ingress.pin_attr_q* g_port*.u_ingress.head_target_q*}
  apb_side iwa to "APB decode" 100
    {u_apb_slave.* u_request_fifo.entry* u_request_fifo.write_*}
  core_side iwa to "APB decode" 100
    {u_core_registers.control_q* u_response_fifo.entry* u_response_fifo.write_* u_request_fifo.read_*}
}

proc worst_of {paths} {
  lindex [lsort -real -index 1 [lmap {end value} $paths {list $end {*}$value}]] 0
}

if {[info exists ::env(RESERVES_TABLE)]} {
  # both revisions of each level, as group, endpoint, slack and startpoint
  set dir [file dirname $::env(RESERVES_TABLE)]
  foreach level {iwa_slice iwa} {
    foreach revision {base eco} {
      set file $dir/$level-$revision.tsv
      if {![file exists $file]} {
        error "no measurement $file"
      }
      set stream [open $file]
      foreach line [split [string trim [read $stream]] \n] {
        lassign [split $line \t] group end slack start
        dict set measured $revision $group $end [list $slack $start]
      }
      close $stream
    }
  }

  set lines {}
  lappend lines "Setup slack at SS in func mode, in ps. The cost is taken at the endpoint of the ECO's worst path."
  lappend lines ""
  lappend lines [format "%-12s %-16s %-5s %8s %8s %8s %8s  %s" group place paths base eco cost reserve "base revision"]
  set places {}
  foreach {group level side place reserve patterns} $groups {
    lassign [worst_of [dict get $measured base $group]] base_end base
    lassign [worst_of [dict get $measured eco $group]] eco_end eco
    if {[dict exists $measured base $group $eco_end]} {
      set cost [format %.1f [expr {[lindex [dict get $measured base $group $eco_end] 0] - $eco}]]
    } else {
      set cost new
    }
    if {$base >= $reserve} {
      set verdict met
    } else {
      set verdict [format "short by %.1f" [expr {$reserve - $base}]]
    }
    if {![dict exists $places $place] || $base < [lindex [dict get $places $place] 1]} {
      dict set places $place [list $reserve $base]
    }
    set paths [dict get {to in from out} $side]
    lappend lines [format "%-12s %-16s %-5s %8.1f %8.1f %8s %8d  %s" $group $place $paths $base $eco $cost $reserve $verdict]
  }
  foreach level {iwa_slice iwa} {
    lassign [worst_of [dict get $measured base $level]] end base
    lassign [worst_of [dict get $measured eco $level]] end eco
    lappend lines [format "%-12s %-16s %-5s %8.1f %8.1f" $level "whole level" all $base $eco]
  }

  lappend lines ""
  lappend lines [format "%-12s %-5s %8s  %s" group rev slack "worst path"]
  foreach group [dict keys [dict get $measured base]] {
    foreach revision {base eco} {
      lassign [worst_of [dict get $measured $revision $group]] end slack start
      lappend lines [format "%-12s %-5s %8.1f  %s -> %s" $group $revision $slack $start $end]
    }
  }

  lappend lines ""
  dict for {place value} $places {
    lassign $value reserve base
    set verdict [expr {$base >= $reserve ? "met" : "not met"}]
    lappend lines [format "%s: reserve of %d ps %s, %.1f ps in the base revision" $place $reserve $verdict $base]
  }

  set stream [open $::env(RESERVES_TABLE) w]
  puts $stream [join $lines \n]
  close $stream
  return
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESERVES_DB)
source $::env(LAYER_PARASITICS_FILE)

set out $::env(RESERVES_OUT)
file mkdir [file dirname $out]

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/reserves.spef
read_spef $::env(OBJECTS_DIR)/reserves.spef

# The committed constraints are read with the tree built, as at sign-off, so
# that port budgets count from the routed mean clock arrival. scan_en is held
# by their case analysis, which the flow's setting would leave out. A load set
# by the constraints is timed rightly only once the SPEF is read again.
unset -nocomplain ::env(IWA_SCAN_EN)
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(OBJECTS_DIR)/reserves.spef

# worst path to each endpoint, as {endpoint {slack startpoint pin}}
proc endpoint_slacks {args} {
  set worst {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
    set pin [get_property $path endpoint]
    set end [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
      dict set worst $end [list $slack [get_full_name [get_property $path startpoint]] [get_property $pin lib_pin_name]]
    }
  }
  if {![dict size $worst]} {
    error "no constrained setup path $args"
  }
  return $worst
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# whole level
set rows [list [join [concat $::env(DESIGN_NAME) [lrange [worst_of [endpoint_slacks -group_path_count 1]] 0 2]] \t]]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out.rpt

# groups of this level
foreach {group level side place reserve patterns} $groups {
  if {$level ne $::env(DESIGN_NAME)} {
    continue
  }
  set cells {}
  foreach pattern $patterns {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
      if {[dict exists $registers [get_full_name $cell]]} {
        lappend found $cell
      }
    }
    if {![llength $found]} {
      error "$group: no register matches $pattern"
    }
    lappend cells {*}$found
  }

  # Scan shift paths into SI are left out, since scan_en is held at 0.
  puts "$group: [llength $cells] registers"
  dict for {end value} [endpoint_slacks -$side $cells] {
    lassign $value slack start pin
    if {$pin ne "SI"} {
      lappend rows [join [list $group $end $slack $start] \t]
    }
  }
  report_checks -path_delay max -$side $cells -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $out.rpt
}

set stream [open $out.tsv w]
puts $stream [join $rows \n]
close $stream
