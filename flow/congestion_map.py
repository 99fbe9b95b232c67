"""Congestion map of a global route: overflowing gcell edges over the macros, and the
overflow summed by floorplan region. Reads the router's congestion report and the DEF."""

import os
import re
import subprocess
import sys
import tempfile

def read_macros(def_path, lef_sizes):
    die = None
    macros = []
    units = 1000.0
    in_components = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = [n / units for n in numbers]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            fields = line.split()
            if len(fields) > 2 and fields[0] == "-" and fields[2] in lef_sizes:
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                x, y = float(match.group(1)) / units, float(match.group(2)) / units
                width, height = lef_sizes[fields[2]]
                macros.append((fields[2], x, y, x + width, y + height))
    return die, macros

def read_overflow(report_path):
    edges = []
    kind = None
    overflow = 0
    for line in open(report_path):
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip().split()[0]
        elif line.startswith("comment:"):
            match = re.search(r"capacity:(\d+)\s+usage:(\d+)", line)
            overflow = max(0, int(match.group(2)) - int(match.group(1)))
        elif line.startswith("bbox"):
            numbers = [float(n) for n in re.findall(r"-?\d+\.\d+|-?\d+", line)]
            edges.append((kind, overflow, numbers[0], numbers[1], numbers[2], numbers[3]))
    return edges

# Regions of the floorplan: two tiers of data macros, the spine between them, the macro
# group of tracker, wheel and membership at the spine's east end, and both ends of the spine.
def region(x, y, macros):
    data = [m for m in macros if m[0] == "fakeram_256x128"]
    south_top = max(m[4] for m in data if m[2] < 150)
    north_bottom = min(m[2] for m in data if m[2] > 150)
    west = min(m[1] for m in data)
    east = max(m[3] for m in data)
    control = [m for m in macros if m[0] in ("fakeram_256x64", "fakeram7_256x34") or
               (m[0] == "fakeram7_256x32" and m[2] < 150)]
    control_west = min(m[1] for m in control) if control else east
    for m in macros:
        if m[1] <= x <= m[3] and m[2] <= y <= m[4]:
            return "over " + {"fakeram_256x128": "data macros", "fakeram7_256x32": "link or wheel macros",
                              "fakeram_256x64": "tracker macros", "fakeram7_256x34": "membership macro"}[m[0]]
    if y < south_top or y > north_bottom:
        return "tier pin channels"
    if x < west + 10:
        return "spine, west end (intake)"
    if x >= control_west - 10:
        return "spine, east end (tracker and egress)"
    return "spine (write bus and read rails)"

def main():
    report_path, def_path, image_path, lef_dir = sys.argv[1:5]
    sizes = {}
    for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_256x34"):
        text = open(f"{lef_dir}/{name}.lef").read()
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
        sizes[name] = (float(width), float(height))
    die, macros = read_macros(def_path, sizes)
    edges = read_overflow(report_path)

    totals = {}
    for kind, overflow, x0, y0, x1, y1 in edges:
        name = region((x0 + x1) / 2, (y0 + y1) / 2, macros)
        count, summed = totals.get((name, kind), (0, 0))
        totals[(name, kind)] = (count + 1, summed + overflow)
    print(f"{'region':40s} {'direction':10s} {'edges':>6s} {'overflow':>8s}")
    for (name, kind), (count, summed) in sorted(totals.items(), key=lambda item: -item[1][1]):
        print(f"{name:40s} {kind:10s} {count:6d} {summed:8d}")
    print(f"{'total':40s} {'':10s} {len(edges):6d} {sum(e[1] for e in edges):8d}")

    # Picture: 2 pixels a micron, macros grey, overflow red by amount
    scale = 2
    width, height = int(die[2] * scale) + 1, int(die[3] * scale) + 1
    pixels = bytearray([255] * (width * height * 3))
    def paint(x0, y0, x1, y1, colour):
        for py in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(colour)
    for _, x0, y0, x1, y1 in macros:
        paint(x0, y0, x1, y1, (190, 190, 190))
    worst = max([e[1] for e in edges] + [1])
    for _, overflow, x0, y0, x1, y1 in sorted(edges, key=lambda e: e[1]):
        shade = int(200 * (1 - min(overflow, worst) / worst))
        paint(x0 - 0.6, y0 - 0.6, x1 + 0.6, y1 + 0.6, (255, shade, shade))
    with tempfile.TemporaryDirectory() as folder:
        ppm = os.path.join(folder, "map.ppm")
        with open(ppm, "wb") as out:
            out.write(f"P6 {width} {height} 255\n".encode())
            out.write(pixels)
        subprocess.run(["convert", ppm, image_path], check=True)

if __name__ == "__main__":
    main()
