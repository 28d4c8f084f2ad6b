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
set period [dict get {func 1111 shift 10000} $mode]

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# the register files have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# drivers and loads
# Timing views are written with IWA_VIEWS=1, since write_timing_model would
# count the port's driving cell into every arc.
if {![info exists ::env(IWA_VIEWS)] || !$::env(IWA_VIEWS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# partition pins
# Both sides of a partition pin are registered. An input arrives by 60% of
# the period and an output leaves by 25%, which leaves 35% for the top's wires.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$core -max [expr {ceil(0.60 * $period)}] $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max [expr {ceil(0.75 * $period)}] $outputs
set_output_delay {*}$core -min 0 $outputs
