#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_patch.py : functional patch of the verdict units for the ECO stage
# -----------------------------------------------------------------------------

import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys
import tempfile

CHANNELS  = ("u_cha", "u_chb")
REGISTER  = re.compile(r"\$_[A-Z0-9]+_$")
FUNCTION  = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
PATTERNS  = 4096


# =============================================================================
# Liberty functions
# =============================================================================

def read_liberty(paths):
    """Output pin functions of every cell, and the cells that hold state."""
    functions = {}
    stateful  = set()
    for path in paths:
        cell = pin = None
        with open(path) as library:
            for line in library:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w.]+)\"?\s*\)", stripped)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", stripped) \
                        or "clock_gating_integrated_cell" in stripped:
                    stateful.add(cell)
                    continue
                match = FUNCTION.match(line)
                if match and pin is not None:
                    functions[cell][pin] = match.group(1)
    return functions, stateful


def parse_function(text):
    """Liberty Boolean expression as a tree of ('not', x), ('and', x, y), ('or', x, y), ('xor', x, y), pins and 0/1."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&+|^01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token == "!":
            value = ("not", primary())
        elif token in ("0", "1"):
            value = int(token)
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ValueError(f"unexpected {token!r} in function {text!r}")
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = ("xor", value, primary())
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, exclusive())
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, conjunction())
        return value

    tree = disjunction()
    if peek() is not None:
        raise ValueError(f"trailing {peek()!r} in function {text!r}")
    return tree


def evaluate_tree(tree, inputs, mask):
    if isinstance(tree, str):
        return inputs[tree]
    if isinstance(tree, int):
        return mask if tree else 0
    if tree[0] == "not":
        return mask ^ evaluate_tree(tree[1], inputs, mask)
    left, right = evaluate_tree(tree[1], inputs, mask), evaluate_tree(tree[2], inputs, mask)
    return left & right if tree[0] == "and" else left | right if tree[0] == "or" else left ^ right


def smt_tree(tree, inputs):
    if isinstance(tree, str):
        return inputs[tree]
    if isinstance(tree, int):
        return "true" if tree else "false"
    if tree[0] == "not":
        return f"(not {smt_tree(tree[1], inputs)})"
    return f"({tree[0]} {smt_tree(tree[1], inputs)} {smt_tree(tree[2], inputs)})"


# =============================================================================
# Netlists
# =============================================================================

def netlist_json(verilog, libraries, flatten, work):
    """Bit-level netlist of the top module, written by yosys."""
    out = os.path.join(work, os.path.basename(verilog) + ".json")
    script = " ".join(f"read_liberty -lib {path};" for path in libraries)
    script += f" read_verilog {verilog}; hierarchy -top peridot_dcc;"
    if flatten:
        script += " flatten;"
    script += f" write_json {out}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_patch: yosys could not read {verilog}:\n{result.stderr[-2000:]}")
    with open(out) as stream:
        return json.load(stream)["modules"]["peridot_dcc"]


class Netlist:
    def __init__(self, module, functions, stateful, separator):
        self.functions = functions
        self.stateful  = stateful
        self.cells     = module["cells"]
        self.driver    = {}
        self.loads     = {}
        self.names     = {}
        self.ports     = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.ports[bit] = label
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
                else:
                    self.loads.setdefault(bit, []).append(("port", label))
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                self.names.setdefault(bit, []).append((net.get("hide_name", 0), label))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if directions.get(pin) == "output":
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin))
        self.separator = separator
        self.trees     = {}

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(self.functions[master][pin])
        return self.trees[key]

    def normal(self, name):
        return REGISTER.sub("", name.replace(self.separator, "."))

    def is_boundary(self, cell_name):
        kind = self.cells[cell_name]["type"]
        return kind in self.stateful or not self.functions.get(kind)

    def net_name(self, bit):
        if bit in self.ports:
            return self.ports[bit]
        names = sorted(self.names.get(bit, []))
        return names[0][1] if names else None

    def pin_bit(self, cell_name, pin):
        return self.cells[cell_name]["connections"][pin][0]

    def find_cell(self, normal_name):
        for name in self.cells:
            if self.normal(name) == normal_name:
                return name
        return None


# =============================================================================
# Signatures
# =============================================================================

def boundary_key(netlist, driver):
    """Common name of a boundary net in both netlists, and whether it is the complement of it."""
    if driver[0] == "port":
        return ("port", driver[1]), False
    if not netlist.is_boundary(driver[1]):
        return None
    state = ("state", netlist.normal(driver[1]))
    if driver[2] == "QN":
        return state, True
    if driver[2] == "Q":
        return state, False
    return ("output", netlist.normal(driver[1]), driver[2]), False


class Simulator:
    """Bit-parallel values of nets over random and corner patterns of the boundary."""

    def __init__(self, seed):
        self.mask      = (1 << PATTERNS) - 1
        self.variables = {}
        self.random    = random.Random(seed)

    def variable(self, key):
        if key not in self.variables:
            # Patterns in groups of ones-densities, so wide ANDs and ORs are exercised as well
            value = 0
            group = PATTERNS // 8
            for index, density in enumerate((0.5, 0.5, 0.5, 0.03, 0.97, 0.125, 0.875, 0.5)):
                bits = 0
                for position in range(group):
                    if self.random.random() < density:
                        bits |= 1 << position
                value |= bits << (index * group)
            self.variables[key] = value
        return self.variables[key]

    def evaluate(self, netlist, bit, memo):
        if bit in ("0", "1"):
            return 0 if bit == "0" else self.mask
        if bit in memo:
            return memo[bit]
        driver = netlist.driver.get(bit)
        if driver is None:
            sys.exit(f"eco_patch: net {netlist.net_name(bit)} has no driver")
        key = boundary_key(netlist, driver)
        if key is not None:
            value = self.variable(key[0]) ^ (self.mask if key[1] else 0)
        else:
            cell = netlist.cells[driver[1]]
            inputs = {}
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    inputs[pin] = self.evaluate(netlist, bits[0], memo)
            value = evaluate_tree(netlist.tree(cell["type"], driver[2]), inputs, self.mask)
        memo[bit] = value
        return value


class Prover:
    """Equivalence of two nets by z3, over the same boundary variables as the simulator."""

    def __init__(self):
        self.process   = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.variables = {}
        self.defined   = {}
        self.queries   = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")
        self.process.stdin.flush()

    def net(self, netlist, tag, bit):
        if bit in ("0", "1"):
            return "false" if bit == "0" else "true"
        name = f"{tag}_{bit}"
        if name in self.defined:
            return name
        driver = netlist.driver.get(bit)
        if driver is None:
            sys.exit(f"eco_patch: net {netlist.net_name(bit)} has no driver")
        key = boundary_key(netlist, driver)
        if key is not None:
            if key[0] not in self.variables:
                self.variables[key[0]] = f"b_{len(self.variables)}"
                self.send(f"(declare-const {self.variables[key[0]]} Bool)")
            expression = f"(not {self.variables[key[0]]})" if key[1] else self.variables[key[0]]
        else:
            cell = netlist.cells[driver[1]]
            inputs = {pin: self.net(netlist, tag, bits[0]) for pin, bits in cell["connections"].items()
                      if cell["port_directions"].get(pin) == "input"}
            expression = smt_tree(netlist.tree(cell["type"], driver[2]), inputs)
        self.send(f"(define-fun {name} () Bool {expression})")
        self.defined[name] = True
        return name

    def equal(self, first, second):
        """True when z3 proves the nets equal, False when it finds a difference."""
        self.queries += 1
        self.send(f"(push)\n(assert (distinct {self.net(*first)} {self.net(*second)}))\n(check-sat)\n(pop)")
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            sys.exit(f"eco_patch: z3 answered {answer!r}")
        return answer == "unsat"


def cone_cells(netlist, bit, seen):
    """Combinational cells in the fan-in cone of a net."""
    if bit in ("0", "1") or bit in seen:
        return
    seen.add(bit)
    driver = netlist.driver.get(bit)
    if driver is None or driver[0] == "port" or netlist.is_boundary(driver[1]):
        return
    cell = netlist.cells[driver[1]]
    for pin, bits in cell["connections"].items():
        if cell["port_directions"].get(pin) == "input":
            cone_cells(netlist, bits[0], seen)


# =============================================================================
# Endpoints
# =============================================================================

def endpoints(netlist, channel):
    """Record register D pins and the clock gate enables of the counters, by a common name."""
    found = {}
    prefix = f"{channel}.u_verdict."
    for name, cell in netlist.cells.items():
        normal = netlist.normal(name)
        if normal.startswith(prefix + "record[") and "D" in cell["connections"]:
            found[normal + "/D"] = [(name, "D")]
    for index in range(9):
        gate = netlist.find_cell(f"{prefix}g_counter[{index}].u_gate.u_icg")
        if gate is None:
            sys.exit(f"eco_patch: no clock gate for counter {index} of {channel}")
        enable = netlist.pin_bit(gate, "ENA")
        # Clones of a gate (NAME_regionN) share its enable net and are endpoints with it. Another counter's
        # gate on the same net is not, since its enable may stay as it is.
        clone = re.compile(re.escape(gate) + r"(_region\d+)?$")
        gates = [(load[1], "ENA") for load in netlist.loads.get(enable, [])
                 if load[0] == "cell" and load[2] == "ENA" and clone.match(load[1])]
        found[f"{prefix}g_counter[{index}].u_gate/ENA"] = gates
    return found


# =============================================================================
# Patch
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True, help="patch script for the ECO stage")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    libraries = sorted(glob.glob(os.path.join(arguments.lib_dir, "asap7sc7p5t_*_SS_nldm_2*.lib")))
    libraries += sorted(glob.glob(os.path.join(arguments.lib_dir, "asap7sc7p5t_DFFHQN*_SS_*.lib")))
    libraries += sorted(glob.glob(os.path.join(arguments.lib_dir, "fake*_SS.lib")))
    if not libraries:
        sys.exit(f"eco_patch: no Liberty files in {arguments.lib_dir}")
    functions, stateful = read_liberty(libraries)

    with tempfile.TemporaryDirectory() as work:
        old = Netlist(netlist_json(arguments.old, libraries, False, work), functions, stateful, "/")
        new = Netlist(netlist_json(arguments.new, libraries, True, work), functions, stateful, ".")

    simulator = Simulator(arguments.seed)
    prover    = Prover()
    unchanged = 0
    old_memo, new_memo = {}, {}
    lines = []
    added, removed, moved = [], [], []
    changed_endpoints = []

    # Boundary nets of the old netlist by their common name, for registers that no old cone reads
    old_boundary = {}
    for bit, driver in old.driver.items():
        key = boundary_key(old, driver)
        if key is not None:
            old_boundary.setdefault(key, bit)
    loads = {bit: list(pins) for bit, pins in old.loads.items()}
    candidates = set()
    alive = set()

    for channel in CHANNELS:
        old_points = endpoints(old, channel)
        new_points = endpoints(new, channel)
        if sorted(old_points) != sorted(new_points):
            sys.exit(f"eco_patch: endpoints of {channel} differ between the netlists")

        # Old nets by value: every net in the old cones of the channel's endpoints
        old_cone = set()
        for pins in old_points.values():
            for cell, pin in pins:
                cone_cells(old, old.pin_bit(cell, pin), old_cone)
        # Candidates are old nets of equal simulated value; only a proof makes one the match.
        by_value = {}
        for bit in sorted(old_cone, key=str):
            if bit in ("0", "1"):
                continue
            driver = old.driver.get(bit)
            is_buffer = driver is not None and driver[0] == "cell" and \
                old.cells[driver[1]]["type"].startswith(("BUF", "HB"))
            by_value.setdefault(simulator.evaluate(old, bit, old_memo), []).append((is_buffer, str(bit), bit))
        for nets in by_value.values():
            nets.sort()

        def match(bit):
            for _, _, candidate in by_value.get(simulator.evaluate(new, bit, new_memo), []):
                if prover.equal((new, "new", bit), (old, "old", candidate)):
                    return candidate
            return None

        created = {}
        counter = [0]

        def build(bit):
            if bit in created:
                return created[bit]
            found = match(bit)
            if found is not None:
                created[bit] = old.net_name(found)
                return created[bit]
            driver = new.driver[bit]
            if driver[0] == "port" or new.is_boundary(driver[1]):
                key = boundary_key(new, driver)
                if key not in old_boundary:
                    sys.exit(f"eco_patch: boundary net {new.net_name(bit)} of the new netlist has no match")
                created[bit] = old.net_name(old_boundary[key])
                return created[bit]
            cell = new.cells[driver[1]]
            instance = f"{channel}/u_verdict/eco_{counter[0]}"
            counter[0] += 1
            outputs = {pin: f"{instance}_{pin.lower()}" for pin, bits in cell["connections"].items()
                       if cell["port_directions"].get(pin) == "output"}
            for pin, net in outputs.items():
                created[cell["connections"][pin][0]] = net
            connections = [(pin, build(bits[0])) for pin, bits in sorted(cell["connections"].items())
                           if cell["port_directions"].get(pin) == "input"]
            added.append((instance, cell["type"], new.normal(driver[1])))
            lines.append(f"patch_add_cell {instance} {cell['type']}")
            for pin, net in connections + sorted(outputs.items()):
                lines.append(f"patch_connect {instance} {pin} {{{net}}}")
            return created[bit]

        # Changed endpoints and their new nets
        moves = []
        for point in sorted(old_points):
            old_cell, old_pin = old_points[point][0]
            new_cell, new_pin = new_points[point][0]
            old_bit, new_bit = old.pin_bit(old_cell, old_pin), new.pin_bit(new_cell, new_pin)
            if simulator.evaluate(old, old_bit, old_memo) == simulator.evaluate(new, new_bit, new_memo) \
                    and prover.equal((new, "new", new_bit), (old, "old", old_bit)):
                unchanged += 1
                continue
            changed_endpoints.append(point)
            lines.append(f"# {point}")
            net = build(new.pin_bit(new_cell, new_pin))
            for cell, pin in old_points[point]:
                moves.append((cell, pin, net, old.pin_bit(cell, pin)))
                lines.append(f"patch_move_pin {{{cell}}} {pin} {{{net}}}")
                moved.append(f"{cell}/{pin}")

        for cell, pin, _, bit in moves:
            loads[bit].remove(("cell", cell, pin))
        for bit in old_cone:
            driver = old.driver.get(bit)
            if driver is not None and driver[0] == "cell" and not old.is_boundary(driver[1]):
                candidates.add(driver[1])

    # Dead gates: old cells in the cones whose outputs no longer reach a load, swept over both channels at
    # once, since a gate may serve both
    alive = set(re.findall(r"\{([^}]*)\}", "\n".join(lines)))
    changed = True
    while changed:
        changed = False
        for cell in sorted(candidates):
            outputs = [bits[0] for pin, bits in old.cells[cell]["connections"].items()
                       if old.cells[cell]["port_directions"].get(pin) == "output"]
            if any(loads.get(bit) or bit in old.ports or old.net_name(bit) in alive for bit in outputs):
                continue
            candidates.discard(cell)
            removed.append((cell, old.cells[cell]["type"]))
            lines.append(f"patch_remove_cell {{{cell}}}")
            for pin, bits in old.cells[cell]["connections"].items():
                if old.cells[cell]["port_directions"].get(pin) == "input":
                    loads[bits[0]].remove(("cell", cell, pin))
            changed = True

    # =========================================================================
    # Script
    # =========================================================================

    with open(arguments.out, "w") as script:
        script.write("# " + "-" * 77 + "\n")
        script.write(f"# {os.path.basename(arguments.out)} : verdict patch, generated by scripts/eco_patch.py\n")
        script.write("# " + "-" * 77 + "\n\n")
        script.write(f"# Endpoints changed: {len(changed_endpoints)}\n")
        for point in changed_endpoints:
            script.write(f"#   {point}\n")
        script.write(f"# Cells added: {len(added)}\n")
        for instance, master, origin in added:
            script.write(f"#   {instance:32s} {master:24s} {origin}\n")
        script.write(f"# Cells removed: {len(removed)}\n")
        for cell, master in removed:
            script.write(f"#   {cell:48s} {master}\n")
        script.write(f"# Pins moved: {len(moved)}\n\n")
        script.write("\n".join(lines) + "\n")
    print(f"eco_patch: {len(changed_endpoints)} endpoints changed and {unchanged} proved unchanged, "
          f"{len(added)} cells added, {len(removed)} removed, {len(moved)} pins moved, {prover.queries} proofs")


if __name__ == "__main__":
    main()
