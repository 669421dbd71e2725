# ============================================================================
# func.sdc    Functional mode constraints of rdo_top
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 1000  [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

source constraints/clock_margins.tcl
set_clock_uncertainty -setup $clock_setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $clock_hold_uncertainty  [all_clocks]

# Clocks stay ideal until the tree is built. The flow sets clock_tree_built
# and reads this file again once the tree stands.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable low, so the scan muxes pass D and the
# clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs and checks carry
# 10% instead of the 5% of the characterized cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# ----------------------------------------------------------------------------
# Core interfaces on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
source constraints/scan_chains.tcl

set core_inputs  [get_ports -filter "direction == input"  [concat {s_* m_dec_* scan_en} [dict get $scan_inputs clk]]]
set core_outputs [get_ports -filter "direction == output" [concat {s_* m_dec_*} [dict get $scan_outputs clk]]]

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -min 0   $core_inputs
set_input_delay  {*}$outside -max 450 $core_inputs
set_output_delay {*}$outside -min 0   $core_outputs
set_output_delay {*}$outside -max 500 $core_outputs

# ----------------------------------------------------------------------------
# APB interface and the scan chain on apb_clk
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports -filter "direction == input"  {apb_p*}]
set apb_outputs [get_ports -filter "direction == output" {apb_p*}]

set outside [at_mean_arrival apb_clk]
set_input_delay  {*}$outside -min 0    $apb_inputs
set_input_delay  {*}$outside -max 4000 $apb_inputs
set_output_delay {*}$outside -min 0    $apb_outputs
set_output_delay {*}$outside -max 4000 $apb_outputs

set_input_delay  {*}$outside -min 0   [get_ports [dict get $scan_inputs apb_clk]]
set_input_delay  {*}$outside -max 450 [get_ports [dict get $scan_inputs apb_clk]]
set_output_delay {*}$outside -min 0   [get_ports [dict get $scan_outputs apb_clk]]
set_output_delay {*}$outside -max 500 [get_ports [dict get $scan_outputs apb_clk]]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and apb_rst_n are asynchronous and reach only the first stage of their
# two-flop synchronizers. A zero input delay on the port's own clock gives the
# paths a start clock, so no endpoint reads as unconstrained.
set_input_delay -clock clk     0 [get_ports rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]

# The bound keeps the reset wires short in place of a setup check, and hold is
# left out because the synchronizer samples the level at any edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and apb_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing is a two-flop synchronizer or
# data held stable under a synchronized request, so each path is bounded to
# 1.0 ns without the tree latency and carries no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# The same bound for the opposite direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
