# ============================================================================
# scan_order_faults.tcl    Scan chains walked backwards, for the hop check
# ============================================================================

# The clock-tree stage's scan order, run again on its own database with
# every chain walked backwards but for its last flop, so that nearly every
# hop between leaves goes from an earlier leaf to a later one. Reports go to
# CHECK_DIR and the database is not written.
source flow/settings.tcl

set chain_report $report_dir/scan_chains.txt
if {![info exists ::env(CHECK_DIR)]} {
    error "scan order fault: CHECK_DIR is not set"
}
set report_dir $::env(CHECK_DIR)
file mkdir $report_dir
file copy -force $chain_report $report_dir/scan_chains.txt

set ::clock_tree_built 1
open_stage_scenes 4_cts
set_parasitics_model
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

proc scan_order_fault {orders} {
    puts "scan order fault: every chain walked backwards but for its last flop"
    return [lmap order $orders {
        concat [lreverse [lrange $order 0 end-1]] [list [lindex $order end]]
    }]
}

source flow/scan_order.tcl
