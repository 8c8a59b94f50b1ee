# -----------------------------------------------------------------------------
# floorplan.py : outline, rows, macros, pins and keep-outs
# -----------------------------------------------------------------------------

import math
import os
import re
import sys

import odb
import openroad

# The outline's figures, from flow/outline/$(OUTLINE).mk: the core, its margin to the die, the gap between the
# FIFO rows and the north macros, and channel A's PHY pin span from the west die edge
def figure(name, count=1):
    words = os.environ.get(name, "").split()
    if len(words) != count:
        print(f"floorplan: {name} must hold {count} number(s), not '{os.environ.get(name, '')}'")
        sys.exit(1)
    values = tuple(float(word) for word in words)
    return values if count > 1 else values[0]


CORE_WIDTH         = figure("CORE_WIDTH")
CORE_HEIGHT        = figure("CORE_HEIGHT")
CORE_MARGIN        = figure("CORE_MARGIN")
FIFO_DATA_GAP      = figure("FIFO_DATA_GAP")
PHY_PIN_SPAN       = figure("PHY_PIN_SPAN", 2)

MACRO_HALO         = 2.0
PIN_CHANNEL        = 8.0
DATA_CHANNEL       = 12.0
CENTRE_GAP         = 2.0
MOUTH_DEPTH        = 6.0
TAP_DISTANCE       = 25.0

if FIFO_DATA_GAP < 2 * MACRO_HALO:
    print(f"floorplan: FIFO_DATA_GAP {FIFO_DATA_GAP} um is under the two macro halos ({2 * MACRO_HALO} um)")
    sys.exit(1)

# Stacked tag macros keep one M4 pitch apart, because the upper macro's lowest pin lies 48 nm
# above its edge and needs the 72 nm wide-metal spacing from the lower macro's M4 obstruction.
STACK_GAP          = 0.048

# Macro origins on the M4 pin tracks in y and on the site and M5 grids in x
ROW_HEIGHT         = 0.27
Y_GRID             = 0.048
X_GRID             = 0.432


def um(value):
    return int(round(value * 1000))


def snap(value, grid):
    return round(value / grid) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def fail(message):
    print(f"floorplan: {message}")
    sys.exit(1)


# =============================================================================
# Read
# =============================================================================

db = openroad.get_db()
odb.read_db(db, os.environ["IN"])
block = openroad.get_db_block()
site = next(s for lib in db.getLibs() for s in lib.getSites() if s.getName() == os.environ["SITE"])
tap_master = db.findMaster(os.environ["TAP_CELL"])

# =============================================================================
# Placed area against the fixed outline
# =============================================================================

def master_area(master):
    return master.getWidth() * master.getHeight() / 1e6


scan_twin = {}
for lib in db.getLibs():
    for master in lib.getMasters():
        found = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master.getName())
        if found:
            twin = db.findMaster(f"SDFHx{found[1]}_ASAP7_75t_{found[2]}")
            scan_twin[master.getName()] = master_area(twin) - master_area(master)

cell_area = 0.0
scan_growth = 0.0
macro_area = 0.0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += master_area(master)
        macros.append(inst)
    else:
        cell_area += master_area(master)
        scan_growth += scan_twin.get(master.getName(), 0.0)

# Taps, one a row at each end and one every TAP_DISTANCE
core_width, core_height = CORE_WIDTH, CORE_HEIGHT
rows = core_height / ROW_HEIGHT
tap_area = rows * (core_width / TAP_DISTANCE + 2) * master_area(tap_master)

placed_area = cell_area + scan_growth + tap_area + macro_area
core_area = core_width * core_height

print("Outline derivation")
print(f"  standard cells, synthesized   {cell_area:10.1f} um2")
print(f"  scan replacement growth       {scan_growth:10.1f} um2")
print(f"  taps, estimated               {tap_area:10.1f} um2")
print(f"  macros ({len(macros):2d})                   {macro_area:10.1f} um2")
print(f"  placed total                  {placed_area:10.1f} um2")
print(f"  core, fixed for the outline   {core_area:10.1f} um2")
print(f"  core {core_width:.3f} x {core_height:.3f} um, aspect {core_width / core_height:.2f}, "
      f"utilization {placed_area / core_area:.1%}")

# =============================================================================
# Die, core and rows
# =============================================================================

die_width = core_width + 2 * CORE_MARGIN
die_height = core_height + 2 * CORE_MARGIN
block.setDieArea(odb.Rect(0, 0, um(die_width), um(die_height)))
block.setCoreArea(odb.Rect(um(CORE_MARGIN), um(CORE_MARGIN), um(CORE_MARGIN + core_width), um(CORE_MARGIN + core_height)))

core_x0, core_y0 = CORE_MARGIN, CORE_MARGIN
core_x1, core_y1 = core_x0 + core_width, core_y0 + core_height
row_count = int(round(core_height / ROW_HEIGHT))
site_count = int(um(core_width) // site.getWidth())
for row in range(row_count):
    odb.dbRow_create(block, f"ROW_{row}", site, um(core_x0), um(core_y0) + row * site.getHeight(),
                     "R0" if row % 2 == 0 else "MX", "HORIZONTAL", site_count, site.getWidth())

# Track grids as the kit's make_tracks.tcl gives them
patterns = set()
for line in open(os.environ["MAKE_TRACKS"]):
    words = line.split()
    if len(words) < 10 or words[0] != "make_tracks":
        continue
    layer = db.getTech().findLayer(words[1])
    grid = block.findTrackGrid(layer) or odb.dbTrackGrid_create(block, layer)
    options = dict(zip(words[2::2], map(float, words[3::2])))
    for axis, extent in (("x", die_width), ("y", die_height)):
        offset, pitch = options[f"-{axis}_offset"], options[f"-{axis}_pitch"]
        if (words[1], axis, offset, pitch) in patterns:
            continue
        patterns.add((words[1], axis, offset, pitch))
        add = grid.addGridPatternX if axis == "x" else grid.addGridPatternY
        add(um(offset), int((extent - offset) / pitch) + 1, um(pitch))

# =============================================================================
# Macros by master and channel
# =============================================================================

def channel_of(inst):
    name = inst.getName()
    sides = {side for side in ("cha", "chb") if re.search(rf"(^|[/._]){side}([/._]|$)", name)}
    if len(sides) != 1:
        fail(f"macro {name} belongs to no single channel")
    return sides.pop()


def natural_key(inst):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", inst.getName())]


groups = {}
for inst in macros:
    groups.setdefault((channel_of(inst), inst.getMaster().getName()), []).append(inst)

expected = {"fakeregfile_64x64": 5, "fakeram_256x128": 4, "fakeram7_256x32": 2}
for side in ("cha", "chb"):
    for master, count in expected.items():
        found = len(groups.get((side, master), []))
        if found != count:
            fail(f"{side} has {found} {master}, expected {count}")
for members in groups.values():
    members.sort(key=natural_key)

placements = []


def place(inst, x, y, orient, side):
    """Place at a west-half position and orientation, mirrored about the centre line for channel B."""
    width = inst.getMaster().getWidth() / 1000
    x = snap(x - core_x0, X_GRID) + core_x0
    if side == "chb":
        x = snap_down(core_x1 - x - width - core_x0 + 1e-6, X_GRID) + core_x0
        orient = {"R0": "MY", "MY": "R0"}[orient]
    y = snap_down(y + 1e-6, Y_GRID)
    inst.setOrient(orient)
    inst.setLocation(um(x), um(y))
    inst.setPlacementStatus("FIRM")
    placements.append((inst, side))


half_width = core_width / 2
for side in ("cha", "chb"):
    tags = groups[(side, "fakeram7_256x32")]
    data = groups[(side, "fakeram_256x128")]
    fifo = groups[(side, "fakeregfile_64x64")]
    tag_width = tags[0].getMaster().getWidth() / 1000
    tag_height = tags[0].getMaster().getHeight() / 1000
    data_width = data[0].getMaster().getWidth() / 1000
    data_height = data[0].getMaster().getHeight() / 1000
    fifo_width = fifo[0].getMaster().getWidth() / 1000
    fifo_height = fifo[0].getMaster().getHeight() / 1000

    # Tag column against the outer edge, pins towards the centre
    for index, inst in enumerate(tags):
        place(inst, core_x0, core_y1 - (index + 1) * tag_height - index * STACK_GAP, "MY", side)

    # Data macros as two facing pairs around their compare channels
    x = core_x0 + tag_width + PIN_CHANNEL
    for pair in range(2):
        place(data[2 * pair], x, core_y1 - data_height, "MY", side)
        place(data[2 * pair + 1], x + data_width + DATA_CHANNEL, core_y1 - data_height, "R0", side)
        x += 2 * data_width + DATA_CHANNEL
    north_band_end = x

    # FIFO row under the centre, each macro behind its own pin channel
    slot = PIN_CHANNEL + fifo_width
    fifo_y = core_y1 - data_height - FIFO_DATA_GAP - fifo_height
    fifo_x = core_x0 + half_width - CENTRE_GAP - len(fifo) * slot + PIN_CHANNEL
    for index, inst in enumerate(fifo):
        place(inst, fifo_x + index * slot, fifo_y, "R0", side)

south_band = fifo_y - core_y0 - MACRO_HALO
print(f"Bands: south {south_band:.1f} um, FIFO row {fifo_height:.0f} um at y {fifo_y:.2f}, "
      f"data {data_height:.0f} um flush north, centre gap {2 * (half_width - north_band_end + core_x0):.1f} um")
if south_band < 10.0:
    fail(f"south band of {south_band:.1f} um leaves no room for the capture logic")

for inst, side in placements:
    box = inst.getBBox()
    if box.xMin() < um(core_x0) or box.xMax() > um(core_x1) or box.yMin() < um(core_y0) or box.yMax() > um(core_y1):
        fail(f"macro {inst.getName()} lies outside the core")
    for other, _ in placements:
        near = other.getBBox()
        if other is not inst and min(box.xMax(), near.xMax()) > max(box.xMin(), near.xMin()) \
                and min(box.yMax(), near.yMax()) > max(box.yMin(), near.yMin()):
            fail(f"macros {inst.getName()} and {other.getName()} overlap")
    odb.dbBox_create(inst, -um(MACRO_HALO), -um(MACRO_HALO), um(MACRO_HALO), um(MACRO_HALO))

# =============================================================================
# Soft blockages at the channel mouths
# =============================================================================

# The compare and FIFO pin channels stay open where their buses leave, so that repair buffers find room there.
for inst, side in placements:
    master = inst.getMaster().getName()
    box = inst.getBBox()
    pins_west = inst.getOrient() == "R0"
    if master == "fakeram_256x128" and pins_west:
        x0, x1 = box.xMin() - um(DATA_CHANNEL), box.xMin()
    elif master == "fakeram_256x128":
        x0, x1 = box.xMax(), box.xMax() + um(DATA_CHANNEL)
    elif master == "fakeregfile_64x64" and pins_west:
        x0, x1 = box.xMin() - um(PIN_CHANNEL), box.xMin()
    elif master == "fakeregfile_64x64":
        x0, x1 = box.xMax(), box.xMax() + um(PIN_CHANNEL)
    else:
        continue
    blockage = odb.dbBlockage_create(block, x0, box.yMin() - um(MOUTH_DEPTH), x1, box.yMin())
    blockage.setSoft()

# =============================================================================
# Pins by interface and edge
# =============================================================================

def bus(name):
    """The port's bits in index order, or the scalar port."""
    bits = [bterm for bterm in block.getBTerms() if re.fullmatch(rf"{re.escape(name)}(\[\d+\])?", bterm.getName())]
    if not bits:
        fail(f"no port {name}")
    return sorted(bits, key=lambda bterm: int(re.search(r"\[(\d+)\]", bterm.getName() + "[0]")[1]))


def make_pin(bterm, edge, layer_name, location):
    """A pin on the layer's nearest track, reaching in from the die edge."""
    layer = db.getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    along = location[0] if edge in ("south", "north") else location[1]
    tracks = grid.getGridX() if edge in ("south", "north") else grid.getGridY()
    centre = min(tracks, key=lambda track: abs(track - um(along)))
    half = layer.getWidth() // 2
    depth = 4 * layer.getPitch()
    if edge == "south":
        rect = (centre - half, 0, centre + half, depth)
    elif edge == "north":
        rect = (centre - half, um(die_height) - depth, centre + half, um(die_height))
    elif edge == "west":
        rect = (0, centre - half, depth, centre + half)
    else:
        rect = (um(die_width) - depth, centre - half, um(die_width), centre + half)
    if centre in used_tracks.setdefault(edge, set()):
        fail(f"pins of {edge} edge share a track at {centre / 1000:.3f} um")
    used_tracks[edge].add(centre)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *rect)
    pin.setPlacementStatus("FIRM")


used_tracks = {}


def spread(bterms, start, end, edge, layer):
    """Pins evenly over an edge span, centred on the span's tracks."""
    pitch = (end - start) / len(bterms)
    for index, bterm in enumerate(bterms):
        along = start + (index + 0.5) * pitch
        if edge in ("south", "north"):
            location = (along, 0.0 if edge == "south" else die_height)
        else:
            location = (0.0 if edge == "west" else die_width, along)
        make_pin(bterm, edge, layer, location)


def phy_group(side):
    """A channel's PHY pins, with its clock and reset at the centre of the group."""
    names = [f"{side}_{field}" for field in ("dq", "dbi_n", "edc", "ca")]
    lower = [bit for name in names for bit in bus(name)[: len(bus(name)) // 2]]
    upper = [bit for name in reversed(names) for bit in bus(name)[len(bus(name)) // 2:]]
    return lower + bus(f"{side}_clk") + bus(f"{side}_rst_n") + upper


spread(phy_group("cha"), *PHY_PIN_SPAN, "south", "M5")
spread(list(reversed(phy_group("chb"))), die_width - PHY_PIN_SPAN[1], die_width - PHY_PIN_SPAN[0], "south", "M5")

trace = bus("trace_tdata")
trace = trace[:64] + bus("trace_tvalid") + bus("core_clk") + bus("core_rst_n") + bus("trace_tready") + trace[64:]
trace_span = 0.25 * die_width
spread(trace, die_width / 2 - trace_span / 2, die_width / 2 + trace_span / 2, "north", "M5")

ring = bus("ring_in_data") + bus("ring_in_valid") + bus("ring_clk") + bus("ring_rst_n") + bus("ring_out_valid") + bus("ring_out_data")
spread(ring, core_y0 + 0.3 * core_height, core_y0 + 0.6 * core_height, "west", "M4")

scan = bus("scan_en") + bus("test_mode") + [bit for pair in zip(bus("scan_in"), bus("scan_out")) for bit in pair]
spread(scan, core_y0 + 0.2 * core_height, core_y0 + 0.8 * core_height, "east", "M4")

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    fail(f"ports without a pin: {' '.join(unplaced[:8])}")

# =============================================================================
# Report and database
# =============================================================================

print(f"Floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, {row_count} rows")
for inst, side in sorted(placements, key=lambda item: item[0].getName()):
    box = inst.getBBox()
    print(f"  {inst.getName():<60} {inst.getOrient():<3} {box.xMin() / 1000:8.3f} {box.yMin() / 1000:8.3f}")

odb.write_db(db, os.environ["OUT"])
