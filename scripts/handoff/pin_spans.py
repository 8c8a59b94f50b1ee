# -----------------------------------------------------------------------------
# pin_spans.py : pin groups of a hand-off abstract, by interface and edge
# -----------------------------------------------------------------------------

# Usage: python3 pin_spans.py ABSTRACT.lef
#
# Reads each signal pin's rectangles from the abstract and prints, for every interface of the Integration
# Guide's pin table, its edge, layer and span along the edge from the south-west corner, and the position of
# each clock pin. A pin that matches no interface, or an interface without pins, fails the run.

import re
import sys

GROUPS = [
    ("Channel A PHY",               r"cha_(dq|dbi_n|edc|ca|clk|rst_n)(\[\d+\])?"),
    ("Channel B PHY",               r"chb_(dq|dbi_n|edc|ca|clk|rst_n)(\[\d+\])?"),
    ("Trace stream and core clock", r"trace_(tdata|tvalid|tready)(\[\d+\])?|core_(clk|rst_n)"),
    ("Register ring",               r"ring_(in_data|in_valid|out_data|out_valid|clk|rst_n)(\[\d+\])?"),
    ("Scan and test",               r"(scan_in|scan_out)(\[\d+\])?|scan_en|test_mode"),
]
CLOCKS = ["cha_clk", "chb_clk", "core_clk", "ring_clk"]

text = open(sys.argv[1]).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size:
    print("pin_spans: no SIZE in the abstract")
    sys.exit(1)
width, height = float(size[1]), float(size[2])

pins = {}
for found in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    name, body = found[1], found[2]
    if re.search(r"USE\s+(POWER|GROUND)", body):
        continue
    layer = re.search(r"LAYER\s+(\S+)", body)
    rects = [tuple(map(float, rect)) for rect in
             re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)]
    if not layer or not rects:
        print(f"pin_spans: pin {name} has no layer or rectangle")
        sys.exit(1)
    x0, y0 = min(r[0] for r in rects), min(r[1] for r in rects)
    x1, y1 = max(r[2] for r in rects), max(r[3] for r in rects)
    if y0 <= 0:
        edge, along = "south", (x0 + x1) / 2
    elif y1 >= height:
        edge, along = "north", (x0 + x1) / 2
    elif x0 <= 0:
        edge, along = "west", (y0 + y1) / 2
    elif x1 >= width:
        edge, along = "east", (y0 + y1) / 2
    else:
        print(f"pin_spans: pin {name} touches no edge")
        sys.exit(1)
    pins[name] = (edge, layer[1], along)

print(f"Pin groups of {sys.argv[1]}, die {width:.3f} x {height:.3f} um")
print(f"{'interface':<30} {'pins':>5} {'edge':<6} {'layer':<6} {'span (um)':>18}")
claimed = set()
status = 0
for label, pattern in GROUPS:
    members = {name: pin for name, pin in pins.items() if re.fullmatch(pattern, name)}
    claimed |= set(members)
    edges = {pin[0] for pin in members.values()}
    layers = {pin[1] for pin in members.values()}
    if not members or len(edges) != 1 or len(layers) != 1:
        print(f"{label:<30} {len(members):5d} pins on edges {sorted(edges)}, layers {sorted(layers)}")
        status = 1
        continue
    positions = [pin[2] for pin in members.values()]
    print(f"{label:<30} {len(members):5d} {edges.pop():<6} {layers.pop():<6} {min(positions):8.3f} to {max(positions):8.3f}")
for clock in CLOCKS:
    if clock not in pins:
        print(f"no pin {clock}")
        status = 1
        continue
    edge, layer, along = pins[clock]
    print(f"{clock:<30} {'':>5} {edge:<6} {layer:<6} {along:8.3f}")
unclaimed = sorted(set(pins) - claimed)
if unclaimed:
    print(f"pins of no interface: {' '.join(unclaimed[:8])}")
    status = 1
sys.exit(status)
