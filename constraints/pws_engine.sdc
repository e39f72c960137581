# MODE
# The flow times the functional clocks with the test inputs left free, so
# that shift paths get hold repair too. Sign-off names the mode in
# SIGNOFF_MODE.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
# axi_aclk is divided by two from the source of clk and edge-aligned with it
# at the ports, so the two clocks are timed together. In shift the tester
# drives both in phase at 10 ns.
if {$mode eq "shift"} {
    set core_period 10000.0
    set axi_period 10000.0
} else {
    set core_period 1204.8
    set axi_period 2409.6
}
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_aclk]
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

proc budget {outside max_delay inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $max_delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $max_delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

if {$mode eq "shift"} {
    set core_inputs [get_ports -filter "direction == input" {upd* arm_* snp_* rfq_* rfd_* ntf_* test_mode}]
    set core_outputs [get_ports -filter "direction == output" {upd* arm_* snp_* rfq_* rfd_* ntf_*}]
    budget $core_outside [expr {0.4 * $core_period}] $core_inputs $core_outputs
    budget $axi_outside [expr {0.4 * $axi_period}] \
        [get_ports -filter "direction == input" s_axi_*] [get_ports -filter "direction == output" s_axi_*]
} else {
    # West edge: update ports
    budget $core_outside 480 [get_ports -filter "direction == input" {upd0_* upd1_*}] \
        [get_ports -filter "direction == output" {upd0_* upd1_*}]

    # East edge: wait-arm and notification
    budget $core_outside 540 [get_ports -filter "direction == input" {arm_* ntf_*}] \
        [get_ports -filter "direction == output" {arm_* ntf_*}]

    # East edge: refill request and refill data
    budget $core_outside 600 [get_ports -filter "direction == input" {rfq_* rfd_*}] \
        [get_ports -filter "direction == output" {rfq_* rfd_*}]

    # East edge: snoop and snoop response
    budget $core_outside 660 [get_ports -filter "direction == input" snp_*] \
        [get_ports -filter "direction == output" snp_*]

    # North edge: AXI4-Lite
    budget $axi_outside 1205 [get_ports -filter "direction == input" s_axi_*] \
        [get_ports -filter "direction == output" s_axi_*]

    # Test inputs, which the flow leaves free
    if {$mode eq "flow"} {
        budget $core_outside [expr {0.4 * $core_period}] [get_ports {scan_en test_mode}] {}

        # scan_en and test_mode change only in test, where every clock runs
        # at 10 ns and the shift mode times them. The flow drops their setup
        # checks at the functional clocks and keeps hold, so that shift paths
        # still get hold repair.
        set_false_path -setup -from [get_ports {scan_en test_mode}]
    }
}

# SCAN PORTS
# The last chain runs on the AXI tree and the others on the core tree; the
# tester's ports get 40% of their clock's period.
set chains [llength [get_ports scan_in*]]
set axi_chain [expr {$chains - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $axi_chain} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
budget $core_outside [expr {0.4 * $core_period}] $core_scan_in $core_scan_out
budget $axi_outside [expr {0.4 * $axi_period}] [get_ports "scan_in\[$axi_chain\]"] [get_ports "scan_out\[$axi_chain\]"]

# ASYNCHRONOUS RESETS
# rst_n and axi_aresetn are asynchronous and each enters a two-stage
# synchronizer of its own clock. Each path to the first stage keeps a bound
# of one period of that clock and no hold check, because the arrival is
# unrelated to the clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $axi_period -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
