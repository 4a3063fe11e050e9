# ============================================================================
# layout_picture.py : placed layout picture with units in colour
# ============================================================================
# Usage: layout_picture.py DEF PNG KIT [LEF...]
# Macros are drawn dark, standard cells grey, and the flip-flops of each unit
# in a colour of their own, found from the unit prefix of the register name
# (combinational cells lose their hierarchy in synthesis).
import glob
import re
import struct
import sys
import zlib

import numpy as np

def_file, png_file, kit = sys.argv[1:4]
extra_lefs = sys.argv[4:]

# ----------------------------------------------------------------------------
# Read the placed design
# ----------------------------------------------------------------------------
# Cell sizes come from the LEF SIZE lines; places from the DEF COMPONENTS.
lef_files = (
    [f"{kit}/lef/asap7_tech_1x_201209.lef"]
    + sorted(glob.glob(f"{kit}/lef/asap7sc7p5t_28_*.lef"))
    + [f"{kit}/lef/fakeram7_128x64.lef", f"{kit}/lef/fakeram7_256x32.lef"]
    + extra_lefs
)
size = {}
for lef in lef_files:
    text = open(lef).read()
    for macro, width_um, height_um in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        size[macro] = (float(width_um), float(height_um))

text = open(def_file).read()
design = re.search(r"DESIGN\s+(\S+)\s*;", text).group(1)
units = int(re.search(r"UNITS DISTANCE MICRONS\s+(\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", components)

# ----------------------------------------------------------------------------
# Groups and colours
# ----------------------------------------------------------------------------
groups = [
    ("cells",              (190, 190, 190)),
    ("macros",             (39, 64, 139)),
    ("u_lanes",            (232, 163, 23)),
    ("u_unload",           (199, 21, 133)),
    ("u_code_gen",         (46, 139, 87)),
    ("u_sample_buf",       (139, 69, 19)),
    ("u_back.u_doppler",   (30, 144, 255)),
    ("u_back.u_planes",    (0, 170, 170)),
    ("u_back.u_power",     (153, 50, 204)),
    ("u_back.u_canceller", (220, 20, 60)),
    ("u_back",             (255, 127, 80)),
    ("top",                (232, 163, 23)),
]
colour = dict(groups)
unit_prefixes = [name for name, _ in groups[2:-1]]


def group_of(name, master):
    if master.startswith("fakeram") or master.startswith("cor_rx"):
        return "macros"
    if "DFF" not in master and "SDF" not in master:
        return "cells"
    name = name.replace("\\", "")
    for prefix in unit_prefixes:
        if name.startswith(prefix + "."):
            return prefix
    return "top" if design == "goshenite_cor" else "cells"


# ----------------------------------------------------------------------------
# Raster
# ----------------------------------------------------------------------------
# Cells first, then flip-flops, then macros, so the colours stay visible.
left, bottom, right, top = die
width = 1600
scale = width / (right - left)
height = max(200, int((top - bottom) * scale))
image = np.full((height, width, 3), 255, dtype=np.uint8)

order = {"cells": 0, "macros": 2}
boxes = []
for name, master, x, y, orient in placed:
    if master not in size:
        continue
    cell_width, cell_height = size[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    x0 = int(x) / units
    y0 = int(y) / units
    group = group_of(name, master)
    boxes.append((order.get(group, 1), group, (x0, y0, x0 + cell_width, y0 + cell_height)))
boxes.sort(key=lambda entry: entry[0])

for _, group, (x0, y0, x1, y1) in boxes:
    column0 = int((x0 - left) * scale)
    column1 = max(column0 + 1, int((x1 - left) * scale))
    row0 = height - max(1, int((y1 - bottom) * scale))
    row1 = max(row0 + 1, height - int((y0 - bottom) * scale))
    image[max(0, row0):row1, max(0, column0):min(width, column1)] = colour[group]

image[0, :] = image[-1, :] = 0
image[:, 0] = image[:, -1] = 0

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"layout_picture: {png_file}")
