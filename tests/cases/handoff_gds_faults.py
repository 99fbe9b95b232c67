# Broken copy of the rtm stream: one SRAM instance of the type fakeram7_256x34 is
# removed.
#   python tests/cases/handoff_gds_faults.py GDS_IN GDS_OUT

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for instance in top.each_inst():
    if instance.cell.name == "fakeram7_256x34":
        instance.delete()
        break
layout.write(sys.argv[2])
