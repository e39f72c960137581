# STAGE REPORT
# Slack, unconstrained ends, electrical limits and area of the stage just
# finished, in REPORTS_DIR/STAGE_timing.rpt.
proc write_stage_report {stage} {
    set commands {
        {report_tns}
        {report_wns}
        {report_worst_slack -max}
        {report_worst_slack -min}
        {check_setup -verbose}
        {report_check_types -max_slew -max_capacitance -max_fanout -violators}
        {report_design_area}
        {report_checks -path_delay max -group_path_count 10 -format end}
        {report_checks -path_delay max -fields {fanout capacitance slew} -digits 1}
        {report_checks -path_delay min -digits 1}
    }
    set report [open $::env(REPORTS_DIR)/${stage}_timing.rpt w]
    puts $report "stage $stage"
    foreach command $commands {
        with_output_to_variable text $command
        puts $report "\n>>> $command\n$text"
    }
    close $report
}
