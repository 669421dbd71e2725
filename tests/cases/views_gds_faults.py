# ============================================================================
# views_gds_faults.py    Layout spoiled for the layout check's test
# ============================================================================

# Deliberate bad input: python views_gds_faults.py GOOD.gds BAD.gds writes a
# copy of the layout that has lost one SRAM instance and the layout of the
# scan flop SDFHx1_ASAP7_75t_L, as a merge without its cell library would.
# check_views_gds.py must fail on the instance count and the empty master.

import sys

import klayout.db as db

good, bad = sys.argv[1:3]
layout = db.Layout()
layout.read(good)
top = layout.top_cell()

for instance in top.each_inst():
    if instance.cell.name == "fakeram_256x64":
        instance.delete()
        break

layout.cell("SDFHx1_ASAP7_75t_L").clear()

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(bad, options)
