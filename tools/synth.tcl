# ============================================================================
# synth.tcl    Synthesis of rdo_top at the slow corner
# ============================================================================

# Run from the repository root as: gatesyn tools/synth.tcl RTL_FILES..
# with N_LANES and SYNTH_DIR in the environment.

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

# LVT comes first, so flops and every cell without a faster twin are LVT.
# SLVT has no sequential library here, which keeps all flops LVT.
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $nldm/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $nldm/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $nldm/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $nldm/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz

read_liberty $nldm/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
read_liberty $nldm/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
read_liberty $nldm/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
read_liberty $nldm/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz

# The RVT buffers model the port drivers of the constraints and are never
# used in the netlist.
read_liberty -dont_use *_ASAP7_75t_R $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeram7_128x64.lib

# Cells kept out of the netlist
#
# *xp* and *x1p* are the kit's own bar (DONT_USE_CELLS in the platform's
# config.mk, to ease congestion and pin access in detailed routing). The
# fractional drive cells carry about twice the signal pins per site of the
# other logic cells, and they drive weakly: into 10 fF at SS, NAND2xp33's
# output slew is 353 ps, over the 320 ps limit. HAxp5, MAJIxp5 and the wide
# AOI and OAI cells come in no other drive, so adders are built from FAx1,
# MAJx2 and the x2 XOR and XNOR cells instead. The kit gives the two x1p5
# cells (NAND2x1p5, NOR2x1p5) no reason of their own.
#
# The scan step turns DFFHQN into SDFH and no other flop. DFFHQx4 has a Q
# pin, which no scan flop has, DFFLQ* take the falling edge and DFFASRHQN*
# has a set and a reset. The latches DHL* and DLL* have no scan form, and
# SDF* come from the scan step alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top rdo_top -parameter N_LANES=$::env(N_LANES) {*}$argv

# Registers keep their names, values and count, so the netlist pairs one to
# one with the RTL in the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Every clock gate is the instance u_icg of rdo_clock_gate. A gate whose
# enable synthesis can prove constant would otherwise go.
set_dont_touch [get_cells -hierarchical *u_icg]

# ----------------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------------

set out $::env(SYNTH_DIR)
file delete -force $out/stages

synthesize -stages $out/stages

write_netlist -flat -paths $out/rdo_top.v

report_results                  > $out/results.rpt
report_cell_usage               > $out/cells_by_module.rpt
report_cell_usage -flat         > $out/cells.rpt
report_estimate -path_count 4   > $out/estimate.rpt
report_checks -path_count 20    > $out/paths.rpt

# Cells by instance of the top level, from the flat names
set units [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] < 0 ? "(top)" : [lindex [split $name /] 0]}]
    dict incr units $unit
}
set report [open $out/cells_by_unit.rpt w]
puts $report [format "%-28s %8s" instance cells]
set total 0
foreach unit [lsort -dictionary [dict keys $units]] {
    puts $report [format "%-28s %8d" $unit [dict get $units $unit]]
    incr total [dict get $units $unit]
}
puts $report [format "%-28s %8d" total $total]
close $report
