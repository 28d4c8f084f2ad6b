# arguments: level, output folder, sources
lassign $argv level out
set sources [lrange $argv 2 end]
set_thread_count $::env(SYNTH_THREADS)
file mkdir $out

# slow corner
# SYNTH_LIBS lists the kit's SS libraries, Vts in the flow's order, and the
# macros' last. The first library gives the time unit (ps).
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# wires
read_lef {*}$::env(SYNTH_LEFS)

# cells
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the swap to
# SDFH. Scan flops and clock gates come only from the layout and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers
# Registers keep their names and polarity, including constant and equal ones,
# so that the RTL check pairs them without retiming entries.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set boxes {}
set resets {rst_n}
if {$level eq "iwa"} {
    set boxes {iwa_slice iwa_commit}
    lappend resets apb_rst_n
}
set_reset_inputs $resets
set options [list -top $level]
foreach box $boxes {
    lappend options -blackbox $box
}
read_rtl {*}$options $sources

# constraints
read_sdc -read_dir /opt/signoff [file join constraints $level.sdc]
# Port budgets count from the registers' mean clock arrival, not from the
# clock pin, so no tree depth is charged to them. The uncertainty covers skew.
set_clock_latency 0 [all_clocks]

# build
file delete -force $out/stages
synthesize -stages $out/stages
write_netlist $out/netlist.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt

# counts
# Buffers and ties are counted apart, as sign-off's logic_cells leaves them out.
set flops 0
set latches 0
foreach register [all_registers -cells] {
    if {[get_property $register is_macro]} continue
    if {[string match DFF* [get_property $register ref_name]]} {
        incr flops
    } else {
        incr latches
    }
}
set cells 0
set buffers 0
set ties 0
set macros 0
set area 0.0
set macro_area 0.0
array set per_vt {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} {
        set cell_area 0.0
    }
    if {[get_property $cell is_macro] || $master in $boxes} {
        incr macros
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    set area [expr {$area + $cell_area}]
    incr cells
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match TIE* $master]} {
        incr ties
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        incr per_vt($vt)
    }
}
set report [open $out/counts.txt w]
puts $report "level $level"
puts $report "cells $cells"
puts $report "logic_cells [expr {$cells - $buffers - $ties}]"
puts $report "flops $flops"
puts $report "latches $latches"
puts $report "macros $macros"
puts $report "area_um2 [format %.1f $area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
foreach vt {R L SL} {
    puts $report "share_[string tolower $vt]vt_pct [format %.1f [expr {$cells ? 100.0 * $per_vt($vt) / $cells : 0}]]"
}
close $report
