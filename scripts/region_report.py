# -----------------------------------------------------------------------------
# region_report.py : standard cell density by floorplan region
# -----------------------------------------------------------------------------

# Usage: openroad -python region_report.py DB [OUT]
#
# The regions follow the macros of the floorplan (Specification, section 8): the south band under the FIFO
# rows, the FIFO band beside and between the FIFO macros, the gap between the FIFO rows and the north macros,
# the compare channels between facing data macros, the pin channels between the tag column and the data
# macros, and the centre north between the two channels' data macros. Each cell counts in the region that
# holds its centre. Free area is the region's area outside the macros and their halos; room is free area less
# the cells in it; fill and decap cells are not counted. Hold buffers are the cells that timing repair names hold*.

import os
import re
import sys

import numpy
import odb

HALO = 2.0
STEP = 0.054

path = sys.argv[1]
out = open(sys.argv[2], "w") if len(sys.argv) > 2 else sys.stdout
if not os.path.exists(path):
    print(f"region_report: no database {path}")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
core = block.getCoreArea()
x0, y0, x1, y1 = core.xMin() / 1000, core.yMin() / 1000, core.xMax() / 1000, core.yMax() / 1000


def box_um(inst):
    box = inst.getBBox()
    return box.xMin() / 1000, box.yMin() / 1000, box.xMax() / 1000, box.yMax() / 1000


macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        side = "cha" if re.search(r"(^|[/._])cha([/._]|$)", inst.getName()) else "chb"
        macros.setdefault((side, inst.getMaster().getName()), []).append(box_um(inst))
if len(sum(macros.values(), [])) != 22:
    print(f"region_report: {len(sum(macros.values(), []))} macros, not 22")
    sys.exit(1)

fifo = sum((macros[(side, "fakeregfile_64x64")] for side in ("cha", "chb")), [])
data = {side: sorted(macros[(side, "fakeram_256x128")]) for side in ("cha", "chb")}
tags = {side: macros[(side, "fakeram7_256x32")] for side in ("cha", "chb")}
fifo_bottom = min(box[1] for box in fifo)
fifo_top = max(box[3] for box in fifo)
data_bottom = min(box[1] for side in data for box in data[side])
centre = (data["cha"][-1][2], data["chb"][0][0])

# Regions as lists of rectangles, in the order in which a cell is assigned
regions = []
compare = []
for side in ("cha", "chb"):
    boxes = data[side]
    for first, second in ((boxes[0], boxes[1]), (boxes[2], boxes[3])):
        compare.append((first[2], data_bottom, second[0], y1))
regions.append(("compare channels", compare))
pin_channels = []
for side in ("cha", "chb"):
    tag = tags[side][0]
    if side == "cha":
        pin_channels.append((tag[2], data_bottom, data[side][0][0], y1))
    else:
        pin_channels.append((data[side][-1][2], data_bottom, tag[0], y1))
regions.append(("tag pin channels", pin_channels))
regions.append(("centre north", [(centre[0], fifo_top + HALO, centre[1], y1)]))
regions.append(("data to FIFO gap", [(x0, fifo_top + HALO, x1, data_bottom)]))
regions.append(("FIFO band", [(x0, fifo_bottom - HALO, x1, fifo_top + HALO)]))
regions.append(("south band", [(x0, y0, x1, fifo_bottom - HALO)]))

# Free area on a raster of the core, outside every macro and its halo
columns = int(round((x1 - x0) / STEP))
rows = int(round((y1 - y0) / STEP))
free = numpy.ones((rows, columns), dtype=bool)


def cells(rect):
    return (slice(max(0, int(round((rect[1] - y0) / STEP))), max(0, int(round((rect[3] - y0) / STEP)))),
            slice(max(0, int(round((rect[0] - x0) / STEP))), max(0, int(round((rect[2] - x0) / STEP)))))


for box in sum(macros.values(), []):
    free[cells((box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO))] = False
owner = numpy.full((rows, columns), -1, dtype=int)
for index, (_, rects) in reversed(list(enumerate(regions))):
    for rect in rects:
        owner[cells(rect)] = index

cell_area = [0.0] * len(regions)
hold_area = [0.0] * len(regions)
hold_count = [0] * len(regions)
unassigned = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced() or master.isFiller() or master.getName().startswith(("FILLER", "DECAP")):
        continue
    left, bottom, right, top = box_um(inst)
    row = min(rows - 1, max(0, int(((bottom + top) / 2 - y0) / STEP)))
    column = min(columns - 1, max(0, int(((left + right) / 2 - x0) / STEP)))
    area = (right - left) * (top - bottom)
    index = owner[row, column]
    if index < 0:
        unassigned += area
        continue
    cell_area[index] += area
    if inst.getName().startswith("hold"):
        hold_area[index] += area
        hold_count[index] += 1

print(f"Region density of {path}", file=out)
print(f"{'region':<20} {'area um2':>9} {'free um2':>9} {'cells um2':>10} {'density':>8} {'room um2':>9} "
      f"{'hold buffers':>13}", file=out)
total_free = total_cells = 0.0
for index, (name, rects) in enumerate(regions):
    area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in rects)
    region_free = float(((owner == index) & free).sum()) * STEP * STEP
    total_free += region_free
    total_cells += cell_area[index]
    density = cell_area[index] / region_free if region_free else 0.0
    print(f"{name:<20} {area:9.1f} {region_free:9.1f} {cell_area[index]:10.1f} {density:8.1%} "
          f"{region_free - cell_area[index]:9.1f} {hold_count[index]:6d} {hold_area[index]:6.1f}", file=out)
print(f"{'core':<20} {(x1 - x0) * (y1 - y0):9.1f} {total_free:9.1f} {total_cells:10.1f} "
      f"{total_cells / total_free:8.1%} {total_free - total_cells:9.1f}", file=out)
print(f"bands: FIFO row {fifo_bottom:.2f} to {fifo_top:.2f} um, data from {data_bottom:.2f} um, "
      f"centre {centre[0]:.2f} to {centre[1]:.2f} um; cells in halos {unassigned:.1f} um2", file=out)
