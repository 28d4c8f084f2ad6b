# times in ps, loads in fF

# sign-off names the mode; other tools take IWA_MODE, else func
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(IWA_MODE)]} {
    set mode $::env(IWA_MODE)
}
set core_period [dict get {func 1111 shift 10000} $mode]
set apb_period 10000

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# scan_en is held low in func. In shift it switches between loads and
# captures, and is timed as an input like the others. The flow may set
# IWA_SCAN_EN=free, so that its hold repair sees the shift paths.
if {$mode eq "func" && (![info exists ::env(IWA_SCAN_EN)] || $::env(IWA_SCAN_EN) ne "free")} {
    # scan_en is 0 in functional operation
    set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeram_256x128 fakeregfile_64x64} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late 1.10 -cell_delay $cells
    }
}

# drivers and loads
# Timing views are written with IWA_VIEWS=1, since write_timing_model would
# count the port's driving cell into every arc.
if {![info exists ::env(IWA_VIEWS)] || !$::env(IWA_VIEWS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

proc port_budget {reference inputs outputs delay} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $delay $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $delay $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

proc ports_of {direction patterns} {
    get_ports -quiet -filter "direction == $direction" $patterns
}

# scan chain 15 holds the apb_clk flops, so its ports are timed on apb_clk
set apb_chain 15
set core_scan {scan_en}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set apb_scan [list "scan_in\[$apb_chain\]" "scan_out\[$apb_chain\]"]

if {$mode eq "func"} {
    set budgets [list ig* 600 eg* 450 {upd_* cpl_*} 550 $core_scan 445]
} else {
    set budgets [list [concat {ig* eg* upd_* cpl_*} $core_scan] 4000]
}
foreach {patterns delay} $budgets {
    port_budget $core [ports_of input $patterns] [ports_of output $patterns] $delay
}

# apb
port_budget $apb [ports_of input [concat apb_p* $apb_scan]] [ports_of output [concat apb_p* $apb_scan]] 4000

# In shift, scan_en also enables chain 15 and releases the APB reset, so it
# is timed against apb_clk as well, with the APB pins' budget.
if {$mode eq "shift"} {
    set_input_delay {*}$apb -max 4000 -add_delay [get_ports scan_en]
    set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
    # The tester moves scan_en in step with both clocks, so its launch on clk
    # is bounded by one shift period on the APB side, where apb_clk times it.
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks apb_clk]
    # the same for its launch on apb_clk into the core, where clk times it
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks clk]
}

# clock-domain crossings
# The APB bridge passes Gray-coded pointers and held words between the two
# clocks. Each crossing is bounded below one core period so that pointer bits
# land within one destination cycle of each other.
set crossing 1000
# bridge, core to apb side
set_max_delay -ignore_clock_latency $crossing -from [get_clocks clk] -to [get_clocks apb_clk]
# bridge, no common edge for hold
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# bridge, apb to core side
set_max_delay -ignore_clock_latency $crossing -from [get_clocks apb_clk] -to [get_clocks clk]
# bridge, no common edge for hold
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# reset synchronizers
# rst_n and apb_rst_n are asynchronous at the pins and reach only the clear
# pins of their own domain's reset synchronizer. Their wires get the same
# bound as a crossing, and no hold check, which has no launching clock.
foreach reset {rst_n apb_rst_n} {
    # asynchronous reset pin, bounded
    set_max_delay -ignore_clock_latency $crossing -from [get_ports $reset]
    # asynchronous reset pin, no launching clock
    set_false_path -hold -from [get_ports $reset]
}
