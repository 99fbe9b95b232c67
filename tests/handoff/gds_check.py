# The rtm stream read back: top cell, outline, and the 47 SRAMs as empty abstract cells
#   python tests/handoff/gds_check.py GDS LEF DESIGN

import re
import sys

import klayout.db as db

gds_path, lef_path, design = sys.argv[1:4]
layout = db.Layout()
layout.read(gds_path)
faults = []

with open(lef_path) as lef:
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", lef.read())
width, height = float(size.group(1)), float(size.group(2))

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    faults.append(f"top cells {tops}, not {design} alone")
else:
    top = layout.cell(design)
    box = top.dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
        faults.append(f"outline {box}, LEF {width} x {height} um")
    macros = {}
    filled = 0
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("fakeram"):
            macros[cell.name] = macros.get(cell.name, 0) + instance.size()
            if not cell.is_empty():
                faults.append(f"{cell.name} has shapes, though the kit has no layout of it")
        elif not cell.is_empty():
            filled += instance.size()
    count = sum(macros.values())
    if count != 47:
        faults.append(f"{count} SRAM instances, not 47")
    if filled == 0:
        faults.append("no cell with shapes under the top cell")
    print(f"INFO gds: top cell {design}, {box.width():.3f} x {box.height():.3f} um, {filled} instances with shapes")
    print("INFO gds: empty SRAM abstracts " + ", ".join(f"{name} {number}" for name, number in sorted(macros.items())))

for fault in faults:
    print(f"FAIL gds: {fault}")
print("gds_check: " + ("FAIL" if faults else "PASS"))
sys.exit(1 if faults else 0)
