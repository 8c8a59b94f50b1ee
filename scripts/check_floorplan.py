# -----------------------------------------------------------------------------
# check_floorplan.py : floorplan and scan targets on the placed database
# -----------------------------------------------------------------------------

import os
import re
import sys

import odb

# The outline's figures, from flow/outline/$(OUTLINE).mk: its core and margin, its utilization band in percent,
# its die area band in um2 and channel A's PHY pin span
def figure(name, count):
    words = os.environ.get(name, "").split()
    if len(words) != count:
        print(f"check_floorplan: {name} must hold {count} number(s), not '{os.environ.get(name, '')}'")
        sys.exit(1)
    return tuple(float(word) for word in words)


(CORE_WIDTH,)    = figure("CORE_WIDTH", 1)
(CORE_HEIGHT,)   = figure("CORE_HEIGHT", 1)
(CORE_MARGIN,)   = figure("CORE_MARGIN", 1)
UTILIZATION      = figure("UTILIZATION_BAND", 2)
DIE_AREA_UM2     = figure("DIE_AREA_BAND", 2)
PHY_PIN_SPAN_UM  = figure("PHY_PIN_SPAN", 2)
DIE_UM           = (0.0, 0.0, CORE_WIDTH + 2 * CORE_MARGIN, CORE_HEIGHT + 2 * CORE_MARGIN)
CORE_UM          = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + CORE_WIDTH, CORE_MARGIN + CORE_HEIGHT)
ASPECT           = (1.8, 0.1)
MACRO_HALO_UM    = 2.0
ORIENTATIONS     = {"R0", "MY"}
SIGNAL_TOP       = "M7"
SUPPLY_TOP       = "M9"

# Plan edge of every port
EDGES = [
    (r"(cha|chb)_(dq|dbi_n|edc|ca|clk|rst_n)(\[\d+\])?", "south"),
    (r"trace_(tdata|tvalid|tready)(\[\d+\])?",            "north"),
    (r"core_(clk|rst_n)",                                  "north"),
    (r"ring_(in_data|in_valid|out_data|out_valid|clk|rst_n)(\[\d+\])?", "west"),
    (r"(scan_in|scan_out)(\[\d+\])?|scan_en|test_mode",    "east"),
]

results = []


def item(name, passed, detail):
    results.append((name, passed, detail))


def load(path):
    if not path or not os.path.exists(path):
        item(f"database {path}", False, "missing")
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


def area_um2(master):
    return master.getWidth() * master.getHeight() / 1e6


def settings(path):
    values = {}
    for line in open(path):
        found = re.match(r"^([A-Z_]+)\s*[:?]?=\s*(\S+)", line)
        if found:
            values[found[1]] = found[2]
    return values


def rect_um(rect):
    return tuple(value / 1000 for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def outline_item(name, rect, fixed):
    found = rect_um(rect)
    item(name, all(abs(a - b) < 0.0005 for a, b in zip(found, fixed)),
         f"({found[0]:.2f}, {found[1]:.2f}) to ({found[2]:.2f}, {found[3]:.2f}) um "
         f"(fixed ({fixed[0]:.2f}, {fixed[1]:.2f}) to ({fixed[2]:.2f}, {fixed[3]:.2f}))")


# =============================================================================
# Outline and utilization at the floorplan
# =============================================================================

floorplan = load(os.environ.get("FLOORPLAN_DB"))
if floorplan:
    block = floorplan.getChip().getBlock()
    outline_item("die", block.getDieArea(), DIE_UM)
    die_area = block.getDieArea().dx() * block.getDieArea().dy() / 1e6
    item("die area", DIE_AREA_UM2[0] <= die_area <= DIE_AREA_UM2[1],
         f"{die_area:.1f} um2 (band {DIE_AREA_UM2[0]:.0f} to {DIE_AREA_UM2[1]:.0f} um2)")
    core = block.getCoreArea()
    outline_item("core", core, CORE_UM)
    # Flip-flops count at their scan twin's size, as in the Specification, section 8, so that a floorplan from
    # before the scan swap gives the same figure.
    def scan_size(master):
        found = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master.getName())
        return floorplan.findMaster(f"SDFHx{found[1]}_ASAP7_75t_{found[2]}") if found else master
    used = sum(area_um2(scan_size(inst.getMaster())) for inst in block.getInsts())
    utilization = 100.0 * used / (core.dx() * core.dy() / 1e6)
    item("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
         f"{utilization:.1f}% of the core (band {UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f}%)")
    aspect = core.dx() / core.dy()
    item("aspect", abs(aspect - ASPECT[0]) <= ASPECT[1] and core.dx() > core.dy(),
         f"{core.dx() / 1000:.2f} x {core.dy() / 1000:.2f} um, {aspect:.2f} with the long side south")

placed = load(os.environ.get("PLACED_DB"))
if not placed:
    block = None
else:
    block = placed.getChip().getBlock()
    tech = placed.getTech()
    die = block.getDieArea()
    grid = tech.getManufacturingGrid()

# =============================================================================
# Macros
# =============================================================================

if block:
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    item("macros", len(macros) == 22, f"{len(macros)} placed (22 expected)")

    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ORIENTATIONS]
    item("macro orientation", not wrong, "R0 or MY only" if not wrong else "; ".join(wrong))

    off_grid = [inst.getName() for inst in macros
                if inst.getBBox().xMin() % grid or inst.getBBox().yMin() % grid or not inst.isFixed()]
    item("macro grid", not off_grid, "fixed on the manufacturing grid" if not off_grid else " ".join(off_grid))

    halo = int(MACRO_HALO_UM * tech.getDbUnitsPerMicron())
    bare = [inst.getName() for inst in macros
            if inst.getHalo() is None or min(-inst.getHalo().xMin(), -inst.getHalo().yMin(),
                                              inst.getHalo().xMax(), inst.getHalo().yMax()) < halo]
    soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    item("keep-outs", not bare and soft,
         f"{len(macros) - len(bare)} macros with a {MACRO_HALO_UM} um halo, {len(soft)} soft blockages"
         + (f"; no halo: {' '.join(bare[:4])}" if bare else ""))

# =============================================================================
# Macro pin access
# =============================================================================

def placed_box(inst, box):
    """A master box as (x0, y0, x1, y1) in block coordinates, since the binding transforms points only."""
    transform = inst.getTransform()
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    for corner in corners:
        transform.apply(corner)
    xs = sorted(corner.x() for corner in corners)
    ys = sorted(corner.y() for corner in corners)
    return xs[0], ys[0], xs[1], ys[1]


def pin_boxes(inst):
    """Signal pin shapes of a macro on routing layers, with the pin name."""
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    yield mterm.getName(), layer, placed_box(inst, box)


def spacing_need(layer, first, second):
    """Gap between two shapes and the spacing that the layer's table asks for them."""
    gap_x = max(first[0], second[0]) - min(first[2], second[2])
    gap_y = max(first[1], second[1]) - min(first[3], second[3])
    width = max(min(first[2] - first[0], first[3] - first[1]), min(second[2] - second[0], second[3] - second[1]))
    if gap_x <= 0 and gap_y <= 0:
        return 0, layer.getSpacing()
    if gap_x <= 0 or gap_y <= 0:
        run = -min(gap_x, gap_y)
        return max(gap_x, gap_y), layer.getSpacing(width, run)
    return int((gap_x ** 2 + gap_y ** 2) ** 0.5), layer.getSpacing()


if block:
    tracks = {}
    off_track = []
    for inst in macros:
        for name, layer, box in pin_boxes(inst):
            if layer.getName() not in tracks:
                track_grid = block.findTrackGrid(layer)
                horizontal = layer.getDirection() == "HORIZONTAL"
                tracks[layer.getName()] = (horizontal, set(track_grid.getGridY() if horizontal else track_grid.getGridX())
                                           if track_grid else set())
            horizontal, centres = tracks[layer.getName()]
            centre = (box[1] + box[3]) // 2 if horizontal else (box[0] + box[2]) // 2
            if centre not in centres:
                off_track.append(f"{inst.getName()}/{name} at {centre / 1000:.3f}")
    item("macro pin tracks", not off_track, "every macro signal pin centred on its layer's track"
         if not off_track else "; ".join(off_track[:4]) + f" ({len(off_track)} off track)")

    # Each macro's pins against the obstructions and pins of every macro within a micron
    reach = int(tech.getDbUnitsPerMicron())
    crowded = []
    closest = None
    for inst in macros:
        outline = inst.getBBox()
        for other in macros:
            near = other.getBBox()
            if other is inst or near.xMin() - outline.xMax() > reach or outline.xMin() - near.xMax() > reach \
                    or near.yMin() - outline.yMax() > reach or outline.yMin() - near.yMax() > reach:
                continue
            shapes = [(box.getTechLayer(), placed_box(other, box)) for box in other.getMaster().getObstructions()]
            shapes += [(layer, box) for _, layer, box in pin_boxes(other)]
            for name, layer, box in pin_boxes(inst):
                for other_layer, other_box in shapes:
                    if other_layer is None or other_layer.getName() != layer.getName():
                        continue
                    gap, need = spacing_need(layer, box, other_box)
                    if gap - need > reach:
                        continue
                    if closest is None or gap - need < closest[0]:
                        closest = (gap - need, f"{inst.getName()}/{name} {gap} nm from {other.getName()} ({need} nm needed)")
                    if gap < need:
                        crowded.append(f"{inst.getName()}/{name} {gap} nm from {other.getName()} on {layer.getName()} "
                                       f"({need} nm needed)")
    item("macro pin spacing", not crowded, ("; ".join(crowded[:3]) + f" ({len(crowded)} pins)") if crowded else
         (f"closest {closest[1]}" if closest else "no macro within a micron of another's pins"))

# =============================================================================
# Pins
# =============================================================================

def edge_of(box):
    touching = []
    if box.yMin() <= die.yMin():
        touching.append("south")
    if box.yMax() >= die.yMax():
        touching.append("north")
    if box.xMin() <= die.xMin():
        touching.append("west")
    if box.xMax() >= die.xMax():
        touching.append("east")
    return touching


if block:
    misplaced = []
    phy_outside = []
    high = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        plan = next((edge for pattern, edge in EDGES if re.fullmatch(pattern, name)), None)
        pins = bterm.getBPins()
        if plan is None or not pins:
            misplaced.append(f"{name} (no plan edge or no pin)")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                if plan not in edge_of(box):
                    misplaced.append(f"{name} on {','.join(edge_of(box)) or 'no edge'}")
                if box.getTechLayer().getRoutingLevel() > tech.findLayer(SIGNAL_TOP).getRoutingLevel():
                    high.append(name)
                if plan == "south" and not name.endswith(("clk", "rst_n")):
                    x = (box.xMin() + box.xMax()) / 2 / 1000
                    span = PHY_PIN_SPAN_UM if name.startswith("cha") else \
                        (die.xMax() / 1000 - PHY_PIN_SPAN_UM[1], die.xMax() / 1000 - PHY_PIN_SPAN_UM[0])
                    if not span[0] <= x <= span[1]:
                        phy_outside.append(f"{name} at {x:.1f}")
    item("pin sides", not misplaced, "every port on its plan edge" if not misplaced else "; ".join(misplaced[:6]))
    item("PHY pin span", not phy_outside,
         f"channel A within {PHY_PIN_SPAN_UM[0]:.0f} to {PHY_PIN_SPAN_UM[1]:.0f} um, channel B mirrored"
         if not phy_outside else "; ".join(phy_outside[:6]))

# =============================================================================
# Routing layers
# =============================================================================

values = settings(os.environ["SETTINGS"])
item("signal layer limit", values.get("MAX_ROUTING_LAYER") == SIGNAL_TOP and not (block and high),
     f"flow MAX_ROUTING_LAYER {values.get('MAX_ROUTING_LAYER')}, pins above {SIGNAL_TOP}: {len(high) if block else '-'}")
if block:
    levels = {wire.getTechLayer().getName()
              for net in block.getNets() if net.isSpecial()
              for swire in net.getSWires() for wire in swire.getWires() if wire.getTechLayer()}
    supply_top = max(levels, key=lambda name: tech.findLayer(name).getRoutingLevel(), default="none")
    item("supply layer limit", values.get("TOP_SUPPLY_LAYER") == SUPPLY_TOP and supply_top == SUPPLY_TOP,
         f"flow TOP_SUPPLY_LAYER {values.get('TOP_SUPPLY_LAYER')}, grid tops out on {supply_top}")

# =============================================================================
# Scan chains
# =============================================================================

def buffered(net):
    """A net and every net behind repair buffers, and the scan output gates, on it."""
    found = [net]
    for current in found:
        for term in current.getITerms():
            inst = term.getInst()
            if term.isInputSignal() and (inst.getMaster().getName().startswith("BUF") or
                                         inst.getName().startswith("scan_out_gate_")):
                output = term.getInst().findITerm("Y").getNet()
                if output is not None and output not in found and len(found) < 64:
                    found.append(output)
    return found


def scan_loads(net):
    """The scan input or lockup latch that a net feeds, looking through repair buffers."""
    for current in buffered(net):
        for term in current.getITerms():
            master = term.getInst().getMaster().getName()
            if (master.startswith("SDFH") and term.getMTerm().getName() == "SI") or \
                    (master.startswith("DLL") and term.getMTerm().getName() == "D"):
                return term.getInst()
    return None


def reaches_scan_out(net):
    return any(port.getName().startswith("scan_out") for current in buffered(net) for port in current.getBTerms())


def chain_length(bterm):
    """Scan flip-flops from a scan_in port to a scan_out port, through lockup latches."""
    net = bterm.getNet()
    count = 0
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        inst = scan_loads(net)
        if inst is None:
            return None
        count += inst.getMaster().getName().startswith("SDFH")
        net = (inst.findITerm("QN") or inst.findITerm("Q")).getNet()
        if net is not None and reaches_scan_out(net):
            return count
    return None


# Before placement the chains are not stitched yet: a run on the floorplan (SCAN_CHAINS_STITCHED=0) says so and
# judges no chain.
stitched = os.environ.get("SCAN_CHAINS_STITCHED", "1") != "0"
if block and not stitched:
    print("not run: scan chains, since the database is from before the stitch (SCAN_CHAINS_STITCHED=0)")
if block and stitched:
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    starts = [block.findBTerm(f"scan_in[{index}]") for index in range(int(values.get("SCAN_CHAINS", 16)))]
    chains = [chain_length(bterm) if bterm else None for bterm in starts]
    complete = [length for length in chains if length]
    if not any(length is not None for length in chains):
        item("scan chains", False, f"unstitched (no scan_in reaches any of {len(flops)} scan flip-flops)")
    else:
        covered = sum(complete)
        item("scan chains", len(complete) == len(chains) and covered == len(flops),
             f"{len(complete)} of {len(chains)} chains end on scan_out, {covered} of {len(flops)} flip-flops, "
             f"lengths {min(complete, default=0)} to {max(complete, default=0)}")

# =============================================================================
# Verdict
# =============================================================================

for name, passed, detail in results:
    print(f"{'pass' if passed else 'FAIL':<5} {name:<20} {detail}")
failures = sum(1 for _, passed, _ in results if not passed)
print(f"check_floorplan: {failures} of {len(results)} items failed")
sys.exit(1 if failures else 0)
