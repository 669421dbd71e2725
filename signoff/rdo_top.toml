# =============================================================================
# rdo_top.toml    Sign-off configuration of the rdo_top block
# =============================================================================

include = ["signoff/rdo_top.limits.toml", "signoff/rdo_top.power.toml"]
design  = "design.json"

[files]
synth = "build/synth/rdo_top.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# -----------------------------------------------------------------------------
# Release 1.5 goals
# -----------------------------------------------------------------------------

# Workload power no higher than release 1.3's, spare cells included, and the
# setup slack of the functional mode at SS that release 1.2 had.
[[goal]]
figure = "power_mw"
max    = 80.42

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.030

# Hold over both modes and corners, from the hold margins of the flow.
[[goal]]
figure = "hold_slack_ns"
min    = 0.002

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
to     = ["u_core_rst.meta"]
reason = "outside pin, asynchronous; sampled on clk by the one rdo_reset_sync of the core, whose last stage also drives the stream handshake gates"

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
