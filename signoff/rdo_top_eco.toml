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
