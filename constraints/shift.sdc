# ============================================================================
# shift.sdc    Scan shift mode constraints of rdo_top
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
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

# Every scan flop's enable is held high, so each takes its scan input. The
# constant is put on the flops' SE pins, not on scan_en: the timer passes no
# clock edge through a clock gate whose SE is held at 1, which would leave
# every register behind a gate unclocked. The clock gates, all on clk, take
# scan_en as a signal timed with its input budget. The way from scan_en to
# the flops' enables, the chain on apb_clk included, is timed by the
# project's scan enable check.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]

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
source constraints/scan_chains.tcl

set core_inputs  [get_ports -filter "direction == input"  [concat {s_* m_dec_* scan_en} [dict get $scan_inputs clk]]]
set core_outputs [get_ports -filter "direction == output" [concat {s_* m_dec_*} [dict get $scan_outputs clk]]]

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -min 0    $core_inputs
set_input_delay  {*}$outside -max 4000 $core_inputs
set_output_delay {*}$outside -min 0    $core_outputs
set_output_delay {*}$outside -max 4000 $core_outputs

# ----------------------------------------------------------------------------
# Ports on apb_clk
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports -filter "direction == input"  [concat apb_p* [dict get $scan_inputs apb_clk]]]
set apb_outputs [get_ports -filter "direction == output" [concat apb_p* [dict get $scan_outputs apb_clk]]]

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
