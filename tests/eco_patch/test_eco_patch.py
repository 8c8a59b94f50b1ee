# -----------------------------------------------------------------------------
# test_eco_patch.py : unit tests of the verdict patch generator
# -----------------------------------------------------------------------------

import contextlib
import glob
import io
import os
import re
import sys
import tempfile
import unittest
from unittest import mock

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LIBRARY    = os.path.join(REPOSITORY, "build", "flow", "lib")
CHANNELS   = ("u_cha", "u_chb")
COUNTERS   = 9

# Keep the generator's bytecode out of scripts/
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(REPOSITORY, "scripts"))
import eco_patch


# =============================================================================
# Netlist description
# =============================================================================

# Register name, output net
SOURCES = {
    "mismatch_q[0]$_DFF_P_": "mm0",
    "mismatch_q[1]$_DFF_P_": "mm1",
    "mismatch_q[2]$_DFF_P_": "mm2",
    "mismatch_q[3]$_DFF_P_": "mm3",
    "edc_fail_q[0]$_DFF_P_": "ef0",
    "edc_fail_q[1]$_DFF_P_": "ef1",
    "tracked_q$_DFF_P_":     "tr",
}

TOP_INPUTS = ["clk", "scan_en", "scan_in", "mode", "cha_valid", "chb_valid"]


def record_name(index):
    return f"record[{index}]$_SDFF_PN0_"


def base_channel():
    """Cells of one verdict unit on local net names, where valid is the input port of the channel."""
    cells = {
        "u_rec0": ("AND2x2_ASAP7_75t_R",  {"A": "mm0", "B": "mm1", "Y": "rec0"}),
        "u_rec1": ("OR2x2_ASAP7_75t_R",   {"A": "mm2", "B": "mm3", "Y": "rec1"}),
        "u_rec2": ("AND2x2_ASAP7_75t_R",  {"A": "ef0", "B": "tr",  "Y": "rec2"}),
        "u_rec3": ("NAND2xp5_ASAP7_75t_R", {"A": "ef1", "B": "valid", "Y": "rec3"}),
    }
    enables = [
        ("AND2x2_ASAP7_75t_R",   ("tr", "mm0")),
        ("AND2x2_ASAP7_75t_R",   ("tr", "mm1")),
        ("AND2x2_ASAP7_75t_R",   ("tr", "mm2")),
        ("AND2x2_ASAP7_75t_R",   ("tr", "mm3")),
        ("OR2x2_ASAP7_75t_R",    ("tr", "ef0")),
        ("OR2x2_ASAP7_75t_R",    ("tr", "ef1")),
        ("NAND2xp5_ASAP7_75t_R", ("valid", "mm0")),
        ("NAND2xp5_ASAP7_75t_R", ("valid", "ef0")),
        ("INVx1_ASAP7_75t_R",    ("tr",)),
    ]
    for index, (master, inputs) in enumerate(enables):
        pins = dict(zip("AB", inputs))
        pins["Y"] = f"en{index}"
        cells[f"u_en{index}"] = (master, pins)
    return {
        "sources": dict(SOURCES),
        "cells":   cells,
        "records": {index: f"rec{index}" for index in range(4)},
        "gates":   {index: f"en{index}" for index in range(COUNTERS)},
        "clones":  {},
    }


def base_design():
    return {"channels": {channel: base_channel() for channel in CHANNELS}, "top_cells": {}}


# =============================================================================
# Verilog writers
# =============================================================================

def escaped(name):
    return f"\\{name} "


def instance(master, name, pins):
    connections = ", ".join(f".{pin}({net})" for pin, net in sorted(pins.items()))
    return f"  {master} {escaped(name)} ({connections});"


def old_verilog(design):
    """Flat netlist of the routed block, with scan registers and OpenROAD style names."""

    def net(channel, local):
        if local in ("clk", "scan_en", "scan_in", "mode"):
            return local
        if local == "valid":
            return f"{channel[2:]}_valid"
        if local.startswith("top."):
            return escaped(local[4:])
        return escaped(f"{channel}/u_verdict/{local}")

    wires, body = set(), []
    for name, (master, pins) in design["top_cells"].items():
        wires.update(escaped(local[4:]) for local in pins.values() if local.startswith("top."))
        body.append(instance(master, name, {pin: net("", local) for pin, local in pins.items()}))

    for channel, spec in design["channels"].items():
        prefix = f"{channel}/u_verdict/"
        scan = "scan_in"

        # Registers
        registers = [(name, output, output) for name, output in spec["sources"].items()]
        registers += [(record_name(index), spec["records"][index], f"rq{index}") for index in spec["records"]]
        for name, data, output in registers:
            pins = {"CLK": "clk", "D": net(channel, data), "QN": net(channel, output),
                    "SE": "scan_en", "SI": scan}
            body.append(instance("SDFHx1_ASAP7_75t_L", prefix + name, pins))
            scan = net(channel, output)
            wires.update((net(channel, data), net(channel, output)))

        # Logic
        for name, (master, pins) in spec["cells"].items():
            connected = {pin: net(channel, local) for pin, local in pins.items()}
            body.append(instance(master, prefix + name, connected))
            wires.update(value for value in connected.values() if value.startswith("\\"))

        # Counter clock gates and their clones
        for index, enable in spec["gates"].items():
            names = ["u_icg"] + [f"u_icg_region{region}" for region in range(1, spec["clones"].get(index, 0) + 1)]
            for gate in names:
                clock = net(channel, f"gclk{index}_{gate}")
                pins = {"CLK": "clk", "ENA": net(channel, enable), "SE": "scan_en", "GCLK": clock}
                body.append(instance("ICGx1_ASAP7_75t_R", f"{prefix}g_counter[{index}].u_gate/{gate}", pins))
                wires.update((net(channel, enable), clock))

    lines = [f"module peridot_dcc ({', '.join(TOP_INPUTS)});"]
    lines += [f"  input {port};" for port in TOP_INPUTS]
    lines += [f"  wire {wire};" for wire in sorted(wires)]
    lines += body
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def new_verilog(design):
    """Hierarchical netlist of the new synthesis, flattened later by the generator."""
    if design["top_cells"]:
        raise ValueError("top level cells are written to the old netlist only")
    lines = [
        "module dcc_clock_gate (clk, enable, test_enable, gated_clk);",
        "  input clk;",
        "  input enable;",
        "  input test_enable;",
        "  output gated_clk;",
        "  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .GCLK(gated_clk), .SE(test_enable));",
        "endmodule",
    ]
    for channel, spec in design["channels"].items():

        def net(local):
            return local if local in ("clk", "scan_en", "valid") else escaped(local)

        # Verdict unit
        wires, body = set(), []
        registers = [(name, output, output) for name, output in spec["sources"].items()]
        registers += [(record_name(index), spec["records"][index], f"rq{index}") for index in spec["records"]]
        for name, data, output in registers:
            body.append(instance("DFFHQNx1_ASAP7_75t_L", name, {"CLK": "clk", "D": net(data), "QN": net(output)}))
            wires.update((net(data), net(output)))
        for name, (master, pins) in spec["cells"].items():
            connected = {pin: net(local) for pin, local in pins.items()}
            body.append(instance(master, name, connected))
            wires.update(value for value in connected.values() if value.startswith("\\"))
        for index, enable in spec["gates"].items():
            pins = {"clk": "clk", "enable": net(enable), "test_enable": "scan_en", "gated_clk": net(f"gclk{index}")}
            body.append(instance("dcc_clock_gate", f"g_counter[{index}].u_gate", pins))
            wires.update((net(enable), net(f"gclk{index}")))
        lines.append(f"module dcc_verdict_{channel} (clk, scan_en, valid);")
        lines += ["  input clk;", "  input scan_en;", "  input valid;"]
        lines += [f"  wire {wire};" for wire in sorted(wires)]
        lines += body
        lines.append("endmodule")

        # Channel wrapper
        lines.append(f"module dcc_channel_{channel} (clk, scan_en, valid);")
        lines += ["  input clk;", "  input scan_en;", "  input valid;"]
        lines.append(f"  dcc_verdict_{channel} u_verdict (.clk(clk), .scan_en(scan_en), .valid(valid));")
        lines.append("endmodule")

    lines.append(f"module peridot_dcc ({', '.join(TOP_INPUTS)});")
    lines += [f"  input {port};" for port in TOP_INPUTS]
    for channel in design["channels"]:
        lines.append(f"  dcc_channel_{channel} {channel} (.clk(clk), .scan_en(scan_en), .valid({channel[2:]}_valid));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# =============================================================================
# Generator runs
# =============================================================================

class Result:
    def __init__(self, error, summary, script):
        self.error    = error
        self.summary  = summary
        self.script   = script
        self.changed  = []
        self.added    = []
        self.removed  = []
        self.moved    = None
        self.commands = []
        section = None
        for line in script.splitlines():
            header = re.match(r"# (Endpoints changed|Cells added|Cells removed|Pins moved): (\d+)$", line)
            if header:
                section = header.group(1)
                if section == "Pins moved":
                    self.moved = int(header.group(2))
                continue
            entry = re.match(r"#   (.*)$", line)
            if entry and section == "Endpoints changed":
                self.changed.append(entry.group(1).strip())
            elif entry and section == "Cells added":
                self.added.append(tuple(entry.group(1).split()))
            elif entry and section == "Cells removed":
                self.removed.append(tuple(entry.group(1).split()))
            elif line.startswith("patch_"):
                self.commands.append(tuple(token.strip("{}") for token in re.findall(r"\{[^}]*\}|\S+", line)))

    def commands_of(self, kind):
        return [command[1:] for command in self.commands if command[0] == kind]


class Tracked(eco_patch.Prover):
    """Prover whose z3 process is closed after the run."""
    started = []

    def __init__(self):
        super().__init__()
        Tracked.started.append(self)


def library_check():
    found = glob.glob(os.path.join(LIBRARY, "asap7sc7p5t_*_SS_nldm_2*.lib"))
    if not found:
        raise AssertionError(f"no Liberty files in {LIBRARY}; run make synth first")


liberty_cache    = {}
liberty_original = eco_patch.read_liberty


def cached_liberty(paths):
    key = tuple(paths)
    if key not in liberty_cache:
        liberty_cache[key] = liberty_original(paths)
    return liberty_cache[key]


def setUpModule():
    library_check()


def generate(old_design, new_design):
    with tempfile.TemporaryDirectory() as work:
        old_path, new_path = os.path.join(work, "old.v"), os.path.join(work, "new.v")
        out = os.path.join(work, "eco_patch.tcl")
        with open(old_path, "w") as stream:
            stream.write(old_verilog(old_design))
        with open(new_path, "w") as stream:
            stream.write(new_verilog(new_design))
        arguments = ["eco_patch.py", "--old", old_path, "--new", new_path, "--lib-dir", LIBRARY, "--out", out]

        # Parse the Liberty files once for all runs, because that takes most of a run's time
        output, error = io.StringIO(), None
        with mock.patch.object(sys, "argv", arguments), \
                mock.patch.object(eco_patch, "read_liberty", cached_liberty), \
                mock.patch.object(eco_patch, "Prover", Tracked), \
                contextlib.redirect_stdout(output):
            try:
                eco_patch.main()
            except SystemExit as stop:
                if stop.code not in (None, 0):
                    error = str(stop.code)
            finally:
                for prover in Tracked.started:
                    prover.process.stdin.close()
                    prover.process.wait(timeout=30)
                    prover.process.stdout.close()
                Tracked.started.clear()

        script = ""
        if os.path.exists(out):
            with open(out) as stream:
                script = stream.read()
    return Result(error, output.getvalue(), script)


# =============================================================================
# Tests
# =============================================================================

class EcoPatchTest(unittest.TestCase):

    def run_clean(self, old_design, new_design):
        result = generate(old_design, new_design)
        self.assertIsNone(result.error, "the generator stopped")
        return result

    def endpoint(self, channel, index):
        return f"{channel}.u_verdict.{record_name(index)}/D"

    def test_same_function_is_not_patched(self):
        old = base_design()
        new = base_design()

        # Other sizes, a buffer and another structure in the routed block
        for channel in CHANNELS:
            cells = old["channels"][channel]["cells"]
            cells["u_rec0"] = ("AND2x4_ASAP7_75t_R", cells["u_rec0"][1])
            cells["u_en3"] = ("AND2x6_ASAP7_75t_R", cells["u_en3"][1])
            cells["u_rec1"] = ("OR2x6_ASAP7_75t_R", {"A": "mm2", "B": "mm3", "Y": "rec1_raw"})
            cells["u_hold_rec1"] = ("BUFx2_ASAP7_75t_R", {"A": "rec1_raw", "Y": "rec1"})
            cells["u_rec2"] = ("NAND2xp5_ASAP7_75t_R", {"A": "ef0", "B": "tr", "Y": "rec2_n"})
            cells["u_rec2_inv"] = ("INVx1_ASAP7_75t_R", {"A": "rec2_n", "Y": "rec2"})

        result = self.run_clean(old, new)
        self.assertIn("0 endpoints changed and 26 proved unchanged", result.summary)
        self.assertEqual(result.changed, [])
        self.assertEqual(result.added, [])
        self.assertEqual(result.removed, [])
        self.assertEqual(result.moved, 0)
        self.assertEqual(result.commands, [])

    def test_record_bit_change_in_both_channels(self):
        old = base_design()
        new = base_design()
        for channel in CHANNELS:
            new["channels"][channel]["cells"]["u_rec2"] = \
                ("AND3x1_ASAP7_75t_R", {"A": "ef0", "B": "tr", "C": "ef1", "Y": "rec2"})

        result = self.run_clean(old, new)
        self.assertEqual(result.changed, [self.endpoint(channel, 2) for channel in CHANNELS])
        self.assertIn("2 endpoints changed and 24 proved unchanged", result.summary)
        self.assertEqual(result.added, [(f"{channel}/u_verdict/eco_0", "AND3x1_ASAP7_75t_R", f"{channel}.u_verdict.u_rec2")
                                        for channel in CHANNELS])
        self.assertEqual(result.removed, [(f"{channel}/u_verdict/u_rec2", "AND2x2_ASAP7_75t_R") for channel in CHANNELS])
        self.assertEqual(result.moved, 2)

        # Commands of each channel in order, then the dead gates of both channels
        expected = []
        for channel in CHANNELS:
            local = f"{channel}/u_verdict/"
            expected += [
                ("patch_add_cell",    local + "eco_0", "AND3x1_ASAP7_75t_R"),
                ("patch_connect",     local + "eco_0", "A", local + "ef0"),
                ("patch_connect",     local + "eco_0", "B", local + "tr"),
                ("patch_connect",     local + "eco_0", "C", local + "ef1"),
                ("patch_connect",     local + "eco_0", "Y", local + "eco_0_y"),
                ("patch_move_pin",    local + record_name(2), "D", local + "eco_0_y"),
            ]
        expected += [("patch_remove_cell", f"{channel}/u_verdict/u_rec2") for channel in CHANNELS]
        self.assertEqual(result.commands, expected)

    def test_counter_enable_moves_clone_gates(self):
        old = base_design()
        old["channels"]["u_cha"]["clones"] = {1: 1, 5: 2}
        new = base_design()
        new["channels"]["u_cha"]["cells"]["u_en1"] = \
            ("AND3x1_ASAP7_75t_R", {"A": "tr", "B": "mm1", "C": "ef0", "Y": "en1"})

        result = self.run_clean(old, new)
        self.assertEqual(result.changed, ["u_cha.u_verdict.g_counter[1].u_gate/ENA"])
        self.assertEqual(result.added, [("u_cha/u_verdict/eco_0", "AND3x1_ASAP7_75t_R", "u_cha.u_verdict.u_en1")])
        self.assertEqual(result.removed, [("u_cha/u_verdict/u_en1", "AND2x2_ASAP7_75t_R")])
        self.assertEqual(result.moved, 2)
        gate = "u_cha/u_verdict/g_counter[1].u_gate/"
        self.assertEqual(sorted(result.commands_of("patch_move_pin")),
                         [(gate + "u_icg", "ENA", "u_cha/u_verdict/eco_0_y"),
                          (gate + "u_icg_region1", "ENA", "u_cha/u_verdict/eco_0_y")])

    def test_existing_net_is_reused(self):
        old = base_design()
        new = base_design()

        # Old record 1 of channel B is (mm2 | mm3) & tr, the new one (mm2 | mm3) ^ tr
        old_cells = old["channels"]["u_chb"]["cells"]
        old_cells["u_or1"] = ("OR2x2_ASAP7_75t_R", {"A": "mm2", "B": "mm3", "Y": "any1"})
        old_cells["u_rec1"] = ("AND2x2_ASAP7_75t_R", {"A": "any1", "B": "tr", "Y": "rec1"})
        new_cells = new["channels"]["u_chb"]["cells"]
        new_cells["u_nor1"] = ("NOR2xp33_ASAP7_75t_R", {"A": "mm3", "B": "mm2", "Y": "none1"})
        new_cells["u_inv1"] = ("INVx1_ASAP7_75t_R", {"A": "none1", "Y": "any1"})
        new_cells["u_rec1"] = ("XOR2xp5_ASAP7_75t_R", {"A": "any1", "B": "tr", "Y": "rec1"})

        result = self.run_clean(old, new)
        self.assertEqual(result.changed, [self.endpoint("u_chb", 1)])
        self.assertEqual(result.added, [("u_chb/u_verdict/eco_0", "XOR2xp5_ASAP7_75t_R", "u_chb.u_verdict.u_rec1")])
        self.assertEqual(result.removed, [("u_chb/u_verdict/u_rec1", "AND2x2_ASAP7_75t_R")])
        self.assertIn(("u_chb/u_verdict/eco_0", "A", "u_chb/u_verdict/any1"), result.commands_of("patch_connect"))
        self.assertIn(("u_chb/u_verdict/eco_0", "B", "u_chb/u_verdict/tr"), result.commands_of("patch_connect"))

    def test_register_missing_from_old_netlist(self):
        old = base_design()
        new = base_design()
        spec = new["channels"]["u_cha"]
        spec["sources"]["spare_q$_DFF_P_"] = "spare"
        spec["cells"]["u_rec0"] = ("AND3x1_ASAP7_75t_R", {"A": "mm0", "B": "mm1", "C": "spare", "Y": "rec0"})

        result = generate(old, new)
        self.assertIsNotNone(result.error)
        self.assertIn("u_cha.u_verdict.spare", result.error)
        self.assertIn("no match", result.error)

    def test_clock_gate_missing_from_new_netlist(self):
        old = base_design()
        new = base_design()
        del new["channels"]["u_chb"]["gates"][4]

        result = generate(old, new)
        self.assertIsNotNone(result.error)
        self.assertIn("clock gate", result.error)
        self.assertIn("u_chb", result.error)

    def test_clock_gate_missing_from_both_netlists(self):
        old = base_design()
        new = base_design()
        for design in (old, new):
            del design["channels"]["u_cha"]["gates"][8]

        result = generate(old, new)
        self.assertIsNotNone(result.error)
        self.assertIn("clock gate", result.error)

    def test_difference_beyond_simulation(self):
        old = base_design()
        new = base_design()

        # Record 3 of channel A reads a 32-bit word. The old netlist takes the OR of its nets w0 to w31, and
        # the new one the same OR except for the single pattern with w0 to w15 at 1 and w16 to w31 at 0.
        # The simulator's 4096 patterns hit that pattern with a chance of about 5e-7, so only the proof sees it.
        for design in (old, new):
            spec = design["channels"]["u_cha"]
            for bit in range(32):
                spec["sources"][f"word_q[{bit}]$_DFF_P_"] = f"w{bit}"
            for group in range(8):
                pins = {pin: f"w{4 * group + offset}" for offset, pin in enumerate("ABCD")}
                pins["Y"] = f"or_{group}"
                spec["cells"][f"u_or_{group}"] = ("OR4x1_ASAP7_75t_R", pins)
            spec["cells"]["u_or_low"] = ("OR4x1_ASAP7_75t_R", {"A": "or_0", "B": "or_1", "C": "or_2", "D": "or_3",
                                                               "Y": "or_low"})
            spec["cells"]["u_or_high"] = ("OR4x1_ASAP7_75t_R", {"A": "or_4", "B": "or_5", "C": "or_6", "D": "or_7",
                                                                "Y": "or_high"})
            spec["cells"]["u_or_word"] = ("OR2x2_ASAP7_75t_R", {"A": "or_low", "B": "or_high", "Y": "or_word"})
            spec["records"][3] = "or_word"

        spec = new["channels"]["u_cha"]
        for group in range(4):
            ones = {pin: f"w{4 * group + offset}" for offset, pin in enumerate("ABCD")}
            zeros = {pin: f"w{16 + 4 * group + offset}" for offset, pin in enumerate("ABCD")}
            spec["cells"][f"u_ones_{group}"] = ("AND4x1_ASAP7_75t_R", dict(ones, Y=f"ones_{group}"))
            spec["cells"][f"u_zeros_{group}"] = ("NOR4xp25_ASAP7_75t_R", dict(zeros, Y=f"zeros_{group}"))
        spec["cells"]["u_ones"] = ("AND4x1_ASAP7_75t_R", {"A": "ones_0", "B": "ones_1", "C": "ones_2", "D": "ones_3",
                                                          "Y": "ones"})
        spec["cells"]["u_zeros"] = ("AND4x1_ASAP7_75t_R", {"A": "zeros_0", "B": "zeros_1", "C": "zeros_2",
                                                           "D": "zeros_3", "Y": "zeros"})
        spec["cells"]["u_pattern"] = ("NAND2xp5_ASAP7_75t_R", {"A": "ones", "B": "zeros", "Y": "not_pattern"})
        spec["cells"]["u_rec3"] = ("AND2x2_ASAP7_75t_R", {"A": "or_word", "B": "not_pattern", "Y": "rec3"})
        spec["records"][3] = "rec3"

        result = self.run_clean(old, new)
        self.assertEqual(result.changed, [self.endpoint("u_cha", 3)])
        self.assertIn("1 endpoints changed and 25 proved unchanged", result.summary)
        self.assertIn(("u_cha/u_verdict/eco_0", "A", "u_cha/u_verdict/or_word"), result.commands_of("patch_connect"))
        self.assertEqual(result.removed, [])

    def test_register_outside_old_cones(self):
        old = base_design()
        new = base_design()

        # The spare register exists in the routed block, but no endpoint of the old netlist reads it
        for design in (old, new):
            design["channels"]["u_cha"]["sources"]["spare_q$_DFF_P_"] = "spare"
        new["channels"]["u_cha"]["cells"]["u_rec0"] = \
            ("AND3x1_ASAP7_75t_R", {"A": "mm0", "B": "mm1", "C": "spare", "Y": "rec0"})

        result = self.run_clean(old, new)
        self.assertEqual(result.changed, [self.endpoint("u_cha", 0)])
        self.assertIn(("u_cha/u_verdict/eco_0", "C", "u_cha/u_verdict/spare"), result.commands_of("patch_connect"))

    def test_counters_sharing_an_enable_net(self):
        old = base_design()
        new = base_design()

        # Synthesis of the routed block merged the equal enables of counters 6 and 7
        spec = old["channels"]["u_cha"]
        spec["cells"]["u_en7"] = ("NAND2xp5_ASAP7_75t_R", {"A": "valid", "B": "mm0", "Y": "en7"})
        del spec["cells"]["u_en6"]
        spec["gates"][6] = "en7"
        new["channels"]["u_cha"]["cells"]["u_en6"] = \
            ("NAND2xp5_ASAP7_75t_R", {"A": "valid", "B": "mm0", "Y": "en6"})
        new["channels"]["u_cha"]["cells"]["u_en7"] = \
            ("NAND2xp5_ASAP7_75t_R", {"A": "valid", "B": "mm1", "Y": "en7"})

        result = self.run_clean(old, new)
        self.assertEqual(result.changed, ["u_cha.u_verdict.g_counter[7].u_gate/ENA"])
        self.assertEqual([move[0] for move in result.commands_of("patch_move_pin")],
                         ["u_cha/u_verdict/g_counter[7].u_gate/u_icg"])

    def test_gate_shared_by_channels_is_removed(self):
        old = base_design()
        new = base_design()

        # One inverter of the mode input feeds record 1 of both channels in the routed block
        old["top_cells"]["u_mode_inv"] = ("INVx1_ASAP7_75t_R", {"A": "mode", "Y": "top.mode_n"})
        for channel in CHANNELS:
            old["channels"][channel]["cells"]["u_rec1"] = \
                ("OR3x1_ASAP7_75t_R", {"A": "mm2", "B": "mm3", "C": "top.mode_n", "Y": "rec1"})
            new["channels"][channel]["cells"]["u_rec1"] = \
                ("OR3x1_ASAP7_75t_R", {"A": "mm2", "B": "mm3", "C": "mm0", "Y": "rec1"})

        result = self.run_clean(old, new)
        self.assertEqual(result.changed, [self.endpoint(channel, 1) for channel in CHANNELS])
        self.assertIn(("u_mode_inv", "INVx1_ASAP7_75t_R"), result.removed)
        self.assertEqual(len(result.commands_of("patch_remove_cell")), 3)


if __name__ == "__main__":
    unittest.main()
