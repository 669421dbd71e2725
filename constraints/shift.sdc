# ============================================================================
# shift.sdc    Scan shift mode constraints of rdo_top
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Clocks stay ideal until the tree is built. The flow sets clock_tree_built
# and reads this file again once the tree stands.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable high, so every flop takes its scan input
# and every clock gate is open. Timed here, scan_en would cross from clk to
# the 154 flops of chain 8 on apb_clk with its 4.0 ns budget, which no bound
# of at most 1.0 ns on a crossing can hold. Its tree is timed against one
# shift period by the project's scan enable check instead.
set_case_analysis 1 [get_ports scan_en]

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
# Ports on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_inputs  [get_ports -filter "direction == input"  {s_* m_dec_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports -filter "direction == output" {s_* m_dec_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -min 0    $core_inputs
set_input_delay  {*}$outside -max 4000 $core_inputs
set_output_delay {*}$outside -min 0    $core_outputs
set_output_delay {*}$outside -max 4000 $core_outputs

# ----------------------------------------------------------------------------
# Ports on apb_clk
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports -filter "direction == input"  {apb_p* scan_in[8]}]
set apb_outputs [get_ports -filter "direction == output" {apb_p* scan_out[8]}]

set outside [at_mean_arrival apb_clk]
set_input_delay  {*}$outside -min 0    $apb_inputs
set_input_delay  {*}$outside -max 4000 $apb_inputs
set_output_delay {*}$outside -min 0    $apb_outputs
set_output_delay {*}$outside -max 4000 $apb_outputs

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

# The clocks stay asynchronous in shift mode, and no chain mixes them. The
# functional crossings keep the bound of functional mode, without the tree
# latency and without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# The same bound for the opposite direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
