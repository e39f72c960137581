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

# The memories have a typical view only, so their delays get 10% and their
# setup and hold checks grow by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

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
# Outside delays by interface, in ps from the mean clock arrival at the
# slice's registers, set once from the worst of the eight placements in the
# first assembly's flat timing. The derivation and the figures behind each
# number are in the budget document. Each row gives the ports, then the
# latest and least delay in functional mode and in shift mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set budgets {
    {{req_valid req_kind* req_addr* req_operand* req_cond* req_index*} 860 20 4000 20}
    {req_ready 550 -10 4000 -10}
    {{snp_valid snp_addr* snp_id*} 380 15 4000 15}
    {snp_rsp_* 680 -25 4000 -25}
    {{rfq_entry* rfq_addr*} 590 -25 4000 -25}
    {rfd_ready 350 -25 4000 -25}
    {{rfd_valid rfd_entry* rfd_data*} 440 20 4000 20}
    {{ntf_index* ntf_status* ntf_value*} 520 -25 4000 -25}
    {cfg_retry_limit* 750 110 4000 110}
    {stat_* 320 -30 4000 -30}
    {idle 650 -5 4000 -5}
    {rst_n 320 40 4000 40}
    {{test_mode scan_en} 450 0 4000 0}
    {scan_in* 800 75 5190 75}
    {scan_out* 990 50 4510 50}
}

# The top returns each slice's notification and refill-request valid to
# its own ready through the column arbiter in the same cycle. These four
# ports share one period between the slice's launch, the top's arbiter and
# wires, and the slice's capture.
lappend budgets {ntf_valid 990 20 4000 20} {ntf_ready 670 50 4000 50}
lappend budgets {rfq_valid 980 -5 4000 -5} {rfq_ready 740 35 4000 35}

# Every port but the clock takes the delays of exactly one row.
set rows_of_port [dict create]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    foreach row $budgets {
        foreach pattern [lindex $row 0] {
            if {[string match $pattern $name]} { dict lappend rows_of_port $name $row; break }
        }
    }
    if {![dict exists $rows_of_port $name] || [llength [dict get $rows_of_port $name]] != 1} {
        error "port $name has no budget row or more than one"
    }
    lassign [lindex [dict get $rows_of_port $name] 0] patterns func_max func_min shift_max shift_min
    if {$mode eq "shift"} {
        set latest $shift_max
        set least $shift_min
    } else {
        set latest $func_max
        set least $func_min
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$outside -max $latest $port
        set_input_delay {*}$outside -min $least $port
    } else {
        set_output_delay {*}$outside -max $latest $port
        set_output_delay {*}$outside -min $least $port
    }
}
