# =============================================================================
# layout_hooks.tcl    laypnr commands of the layout stages
# =============================================================================

# Skew bound of the clock tree builder, in ps.
proc tool_clock_tree_options {max_skew} {
    return [list -max_skew $max_skew]
}

# Extraction handed to the timer at once.
proc tool_extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Estimates on placement and global routes that foretell the extraction of
# the rules file, in place of the plain resistance and capacitance of each
# layer. Given after any set_wire_rc, which would end them.
proc tool_estimate_from_rules {rules} {
    set_extraction_rules_file $rules
}

# The router's own check of the wiring, into a report file.
proc tool_check_routing {file} {
    detailed_route -check_only -output_drc $file
}

# Opens, dead ends and loops of the wiring; returns their count.
proc tool_check_wiring {} {
    return [check_wiring]
}

# Options of hold repair. Unasked, the layout tool aims each end that misses
# the margin about 5 ps past it and pads ends that meet the margin narrowly;
# the margins of the flow already carry their guard, so each end is aimed at
# the margin and no end that meets it is padded.
proc tool_hold_repair_options {} {
    return {-hold_beyond 0 -hold_missed_only}
}
