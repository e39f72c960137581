# MODE
# The flow times the functional clock with the test inputs left free, so that
# shift paths get hold repair too. Sign-off names the mode in SIGNOFF_MODE.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CORE CLOCK
if {$mode eq "shift"} {
    set period 10000.0
} else {
    set period 1204.8
}
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 36 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their own delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# TEST MODES
if {$mode eq "func"} {
    # Functional mode holds scan shift and test clocking off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode holds the scan enable high.
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVE AND LOAD
# Timing views are written without the driver, because the top's own cells
# drive these pins.
if {![info exists ::env(PWS_VIEW_SDC)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Every slice port is registered on both sides of the boundary, so one
# budget serves every interface. The derivation is in the budget document.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
if {$mode eq "shift"} {
    set budget [expr {0.4 * $period}]
} else {
    set budget 450
}

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [all_outputs]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# The top returns each slice's notification and refill-request valid to
# its own ready through the column arbiter in the same cycle, with a long
# wire each way. These ports get the tighter budget of the budget document.
if {$mode ne "shift"} {
    set_output_delay {*}$outside -max 950 [get_ports {ntf_valid rfq_valid}]
    set_input_delay {*}$outside -max 800 [get_ports {ntf_ready rfq_ready}]
}
