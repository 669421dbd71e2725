# =============================================================================
# report_timing.tcl    Placed timing at the slow corner
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "3_place"}]

open_stage $stage
set_parasitics_model
read_sdc $sdc_func
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

# Clocks are ideal before the tree, so hold is shown for reference only.
with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts -nonewline $summary
set channel [open $report_dir/${stage}_timing_summary.txt w]
puts -nonewline $channel $summary
close $channel

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_setup_paths.txt
report_checks -path_delay max -group_path_count 500 -format end -sort_by_slack \
    > $report_dir/${stage}_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -digits 1 \
    > $report_dir/${stage}_hold_paths.txt
