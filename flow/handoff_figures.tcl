# ------------------------------------------------------------------------------
# handoff_figures.tcl  Timing figures that identify a set of constraints
# ------------------------------------------------------------------------------

# Worst and total slack for setup and hold, and the clocks, as the reports
# print them
proc timing_figures {} {
    set figures {}
    foreach command {
        {report_worst_slack -max -digits 3}
        {report_worst_slack -min -digits 3}
        {report_tns -max -digits 3}
        {report_tns -min -digits 3}
        {report_clock_properties}
    } {
        sta::redirect_string_begin
        {*}$command
        set text [sta::redirect_string_end]
        lappend figures "$command: [regsub -all {\s+} [string trim $text] { }]"
    }
    return [join $figures \n]
}
