# =============================================================================
# rdo_top_eco.toml    Sign-off configuration of release 1.3, an ECO of rdo_top
# =============================================================================

# Release 1.3 is a functional ECO on the release 1.2 layout: the patched
# RTL and bench (eco/release_1_3.patch, applied by make to build/eco/src),
# its synthesis as the reference of equivalence, and the layout that
# flow/eco_function.tcl made from the release 1.2 final database. The rest
# equals signoff/rdo_top.toml.

include = ["signoff/rdo_top.limits.toml", "signoff/rdo_top.power.toml"]
design  = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/rdo_top.v"
def   = "build/eco/flow/6_final.def"
gds   = "build/eco/flow/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen base
# -----------------------------------------------------------------------------

# Against the release 1.2 final layout. The new gate stands on fill sites;
# fill and decap cells are not counted as cells here, so none is listed.
[frozen]
start = "build/flow/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# -----------------------------------------------------------------------------
# ECO goals, from the plan (doc/plan.rst, section 12)
# -----------------------------------------------------------------------------

# Plan: one gate added, no logic cell removed, three nets routed again (the
# new net and the two whose pins changed); the goals allow twice that, and
# no cell of the base may move. Threshold swaps count as resized cells,
# which the plan puts at about 16 and no goal bounds.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The kit's model of fakeram_256x64 ORs a write into the old word, and
# fakeram7_128x64 ships none, so both use the project's own models.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement; the RTL declares the ports, reads no scan_in and drives scan_out low"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_rst.meta", "u_port_rst.meta"]
reason = "outside pin, asynchronous; sampled on clk by two rdo_reset_sync, one for the core and one for the stream handshake gates"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_rst.meta"]
reason = "outside pin, asynchronous; sampled by the two flops of rdo_reset_sync on apb_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_cdc.request", "u_apb_regs.u_cdc.acknowledge", "u_apb_regs.u_cdc.alive"]
reason = "request, acknowledge and core-alive flags of the configuration handshake; each is a flop output into a two-flop rdo_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_cdc.config_hold", "u_apb_regs.u_cdc.counter_copy"]
reason = "copies held still by the sending side; the receiving side loads them only on its synchronized request (configuration) or acknowledge (counters)"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register is wider than 16 bits, and unused bits read 0 as the interface datasheet (section 7) specifies"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB slave decodes paddr[11:2] and ignores bits 1:0; writes to unused bits 31:16 are ignored (interface datasheet, section 7)"
