# -----------------------------------------------------------------------------
# make_vectors.py : testbench vector files from the reference model
# -----------------------------------------------------------------------------

import argparse
import os
import random
import sys
from collections import namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import peridot_dcc_model as model

REPOSITORY    = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT        = os.path.join(REPOSITORY, "tests", "cases")
SEED          = 6053
DRAIN_WINDOWS = 32
QUIET_SLOTS   = 8
WINDOW_LIMIT  = 4000


# ---- Channel settings --------------------------------------------------------

# The two channels differ in every latency and in write DBI. Odd latencies
# make bursts and EDC spans start in slot 1 as well as in slot 0.
SETTINGS = (
    {"rl": 17, "wl": 10, "crc_rl": 0x82, "crc_wl": 0x8B, "dbi": 0x03,
     "win_base": 0x000000, "win_limit": 0xBFFFFF},
    {"rl": 14, "wl": 7, "crc_rl": 0x83, "crc_wl": 0x89, "dbi": 0x01,
     "win_base": 0x280000, "win_limit": 0xD3FFFF},
)

LAYOUTS = (
    {"inside":   [0, 1, 2, 3, 4, 5],
     "outside":  [12, 13],
     "unknown":  [8, 9, 10],
     "boundary": [(0xBFFFFF, True), (0xC00000, False)]},
    {"inside":   [3, 4, 5, 6, 7, 11],
     "outside":  [14, 15],
     "unknown":  [8, 9, 10],
     "boundary": [(0x27FFFF, False), (0x280000, True), (0xD3FFFF, True), (0xD40000, False)]},
)


def register_writes():
    writes = []
    for channel, settings in enumerate(SETTINGS):
        base = model.CHANNEL_BASE[channel]
        writes += [(base + 0, settings["rl"]),
                   (base + 1, settings["wl"]),
                   (base + 2, settings["crc_rl"]),
                   (base + 3, settings["crc_wl"]),
                   (base + 4, settings["dbi"])]
        for byte in range(3):
            writes.append((base + 5 + byte, (settings["win_base"] >> (8 * byte)) & 0xFF))
        for byte in range(3):
            writes.append((base + 8 + byte, (settings["win_limit"] >> (8 * byte)) & 0xFF))
    writes.append((model.REG_CTRL, 0x03))
    return writes


def split_address(address):
    return (address >> 20) & 0xF, (address >> 6) & 0x3FFF, address & 0x3F


# ---- Channel stimulus --------------------------------------------------------

NAME_KIND = {"RD": model.READ, "RDA": model.READ, "WR": model.WRITE, "WRA": model.WRITE,
             "WRM": model.MASKED, "WRMA": model.MASKED}

# Faults in chosen half-lanes, bit 2h + l for half h and lane l: a stored difference, a DQ bit flipped on the
# bus after the device formed its EDC, and an EDC pin bit flipped
LaneFaults = namedtuple("LaneFaults", "device capture edc")


class ChannelStimulus:
    def __init__(self, config, rng):
        self.config = config
        self.rng = rng
        self.slot = 0
        self.commands = {}
        self.data = {}
        self.edc = {}
        self.banks = model.BankTable()
        self.memory = {}
        self.plans = []
        self.errors = 0
        self.end_slot = 0
        self.half_window = 0
        self.inverted_bytes = 0
        self.next_column = 1

    def column(self):
        value = self.next_column
        self.next_column += 1
        assert value < 63
        return value

    # one command in the current slot
    def send(self, name, bank=0, row=0, column=0, code=None, error=False):
        edges = model.encode_command(name, bank=bank, row=row, column=column, code=code)
        command = model.decode_command(*edges)
        result = self.banks.apply(command)
        assert result.error == error, (name, bank, self.slot)
        self.commands[self.slot] = edges
        self.slot += 1
        if error:
            self.errors += 1
        return result

    def idle(self, slots):
        self.slot += slots

    def quiet(self):
        self.slot = max(self.slot, self.end_slot + 1) + QUIET_SLOTS

    def open_row(self, bank, row):
        if self.banks.state[bank] == model.OPEN and self.banks.row[bank] == row:
            return
        if self.banks.state[bank] == model.OPEN:
            self.send("PRE", bank=bank)
        self.send("ACT", bank=bank, row=row)

    # slot occupancy
    def burst_slots(self, kind, slot):
        first = slot + self.config.data_latency(kind)
        latency = self.config.crc_latency(kind)
        edc_slots = set() if latency is None else {first + latency, first + latency + 1}
        return first, {first, first + 1}, edc_slots

    def data_free(self, kind, slot):
        first, data_slots, edc_slots = self.burst_slots(kind, slot)
        return not data_slots & self.data.keys()

    def edc_free(self, kind, slot):
        first, data_slots, edc_slots = self.burst_slots(kind, slot)
        return not edc_slots & self.edc.keys()

    def free(self, kind, slot):
        return self.data_free(kind, slot) and self.edc_free(kind, slot)

    # column command with its bus data
    def burst(self, name, bank, column, fault=None, expect=None, edc_expected=None, error=False):
        kind = NAME_KIND[name]
        while not self.free(kind, self.slot):
            self.slot += 1
        slot = self.slot
        result = self.send(name, bank=bank, column=column, error=error)
        row = result.row if result.known else self.rng.randrange(1 << 14)
        self.place(kind, slot, model.burst_address(bank, row, column), fault)
        first = slot + self.config.data_latency(kind)
        self.plans.append((first, expect, edc_expected))
        return first

    # column command that collides with a scheduled burst
    def colliding(self, name, bank, column):
        kind = NAME_KIND[name]
        assert not self.free(kind, self.slot)
        self.send(name, bank=bank, column=column)
        self.errors += 1

    def place(self, kind, slot, address, fault):
        rng = self.rng
        first, data_slots, edc_slots = self.burst_slots(kind, slot)

        if kind == model.READ:
            data = self.memory.setdefault(address, rng.getrandbits(256))
            if fault == "device":
                for flip in range(3):
                    data ^= 1 << rng.randrange(256)
            if isinstance(fault, LaneFaults):
                for half_lane in self.half_lanes(fault.device):
                    beat = 8 * (half_lane // 2) + rng.randrange(8)
                    data ^= 1 << (8 * (2 * beat + half_lane % 2) + rng.randrange(8))
        else:
            data = rng.getrandbits(256)
            if kind == model.WRITE:
                self.memory[address] = data
            else:
                mask = rng.getrandbits(256)
                self.memory[address] = (self.memory.get(address, 0) & ~mask) | (data & mask)

        dq_beats, dbi_beats = self.encode(data, self.config.dbi_enabled(kind))
        crc = model.burst_crc(dq_beats, dbi_beats)
        if fault == "capture":
            beat = rng.randrange(16)
            dq_beats[beat] ^= 1 << rng.randrange(16)
        if fault == "edc":
            half = rng.randrange(2)
            crc[half][rng.randrange(2)] ^= 1 << rng.randrange(8)
        if isinstance(fault, LaneFaults):
            for half_lane in self.half_lanes(fault.capture):
                beat = 8 * (half_lane // 2) + rng.randrange(8)
                dq_beats[beat] ^= 1 << (8 * (half_lane % 2) + rng.randrange(8))
            for half_lane in self.half_lanes(fault.edc):
                crc[half_lane // 2][half_lane % 2] ^= 1 << rng.randrange(8)

        for half in range(2):
            self.data[first + half] = (dq_beats[8 * half:8 * half + 8], dbi_beats[8 * half:8 * half + 8])
        if edc_slots:
            edc_first = min(edc_slots)
            for half in range(2):
                self.edc[edc_first + half] = [((crc[half][0] >> (7 - i)) & 1) | (((crc[half][1] >> (7 - i)) & 1) << 1)
                                              for i in range(8)]
        self.end_slot = max([self.end_slot] + list(data_slots) + list(edc_slots))
        if first % 2:
            self.half_window += 1

    @staticmethod
    def half_lanes(mask):
        return [half_lane for half_lane in range(4) if (mask >> half_lane) & 1]

    # bus inversion as the device drives it
    def encode(self, data, dbi_enabled):
        dq_beats = [0] * 16
        dbi_beats = [0] * 16
        for beat in range(16):
            for lane in range(2):
                byte = (data >> (8 * (2 * beat + lane))) & 0xFF
                if dbi_enabled:
                    dbi_n = 1
                    if bin(byte).count("1") < 4:
                        byte ^= 0xFF
                        dbi_n = 0
                        self.inverted_bytes += 1
                else:
                    dbi_n = self.rng.getrandbits(1)
                dq_beats[beat] |= byte << (8 * lane)
                dbi_beats[beat] |= dbi_n << lane
        return dq_beats, dbi_beats

    # window assembly, idle slots carry noise
    def windows(self, count):
        rng = self.rng
        result = []
        for index in range(count):
            ca = model.pack_slots(self.commands.get(2 * index, (0, 0)), self.commands.get(2 * index + 1, (0, 0)))
            dq = dbi_n = edc = 0
            for half in range(2):
                slot = 2 * index + half
                if slot in self.data:
                    dq_beats, dbi_beats = self.data[slot]
                else:
                    dq_beats = [rng.getrandbits(16) for beat in range(8)]
                    dbi_beats = [rng.getrandbits(2) for beat in range(8)]
                edc_beats = self.edc[slot] if slot in self.edc else [rng.getrandbits(2) for beat in range(8)]
                for beat in range(8):
                    position = 8 * half + beat
                    dq |= dq_beats[beat] << (16 * position)
                    dbi_n |= dbi_beats[beat] << (2 * position)
                    edc |= edc_beats[beat] << (2 * position)
            result.append(model.Window(ca=ca, edc=edc, dbi_n=dbi_n, dq=dq))
        return result

    @property
    def window_count(self):
        last = max([self.end_slot, self.slot] + list(self.commands.keys()))
        return last // 2 + 1 + DRAIN_WINDOWS


# ---- Phases ------------------------------------------------------------------

def unknown_banks(stim, layout):
    first, second, third = layout["unknown"]
    stim.burst("RD", first, 5, expect=model.CODE_NOT_CHECKED)
    stim.burst("WR", second, 9, expect=model.CODE_NOT_CHECKED)
    stim.burst("WRM", third, 17, expect=model.CODE_NOT_CHECKED)
    stim.burst("RDA", first, 6, expect=model.CODE_NOT_CHECKED)
    stim.burst("RD", first, 7, expect=model.CODE_NOT_CHECKED)
    stim.send("PRE", bank=second)
    stim.send("REFPB", bank=third)
    stim.quiet()


def scripted_checks(stim, layout):
    rng = stim.rng
    first_bank, second_bank, third_bank = layout["inside"][:3]
    first_row = rng.randrange(1 << 14)
    second_row = (rng.randrange(1 << 11) << 3) | (first_row & 0x7)
    if second_row == first_row:
        second_row ^= 0x8
    stim.open_row(first_bank, first_row)
    stim.open_row(second_bank, second_row)

    # write then read back to back
    column = stim.column()
    stim.burst("WR", first_bank, column, expect=model.CODE_WRITE_STORED)
    stim.burst("RD", first_bank, column, expect=model.CODE_READ_MATCH)

    # read faults
    tracked = stim.column()
    stim.burst("WR", first_bank, tracked, expect=model.CODE_WRITE_STORED)
    stim.idle(6)
    stim.burst("RD", first_bank, tracked, expect=model.CODE_READ_MATCH, edc_expected=False)
    stim.burst("RD", first_bank, tracked, fault="device", expect=model.CODE_READ_MISMATCH, edc_expected=False)
    stim.burst("RD", first_bank, tracked, fault="capture", expect=model.CODE_READ_MATCH, edc_expected=True)
    stim.burst("RD", first_bank, tracked, fault="edc", expect=model.CODE_READ_MATCH, edc_expected=True)

    # writes with failed EDC
    for fault in ("capture", "edc"):
        column = stim.column()
        stim.burst("WR", first_bank, column, fault=fault, expect=model.CODE_WRITE_EDC_FAIL, edc_expected=True)
        stim.burst("RD", first_bank, column, expect=model.CODE_READ_UNTRACKED)

    # masked write after write
    column = stim.column()
    stim.burst("WR", second_bank, column, expect=model.CODE_WRITE_STORED)
    stim.burst("WRM", second_bank, column, expect=model.CODE_MASKED_WRITE)
    stim.burst("RD", second_bank, column, expect=model.CODE_READ_UNTRACKED)
    column = stim.column()
    stim.burst("RD", second_bank, column, expect=model.CODE_READ_UNTRACKED)
    stim.burst("WRM", second_bank, column, fault="edc", expect=model.CODE_MASKED_WRITE, edc_expected=True)

    # same index, other tag
    column = stim.column()
    stim.burst("WR", first_bank, column, expect=model.CODE_WRITE_STORED)
    stim.burst("WR", second_bank, column, expect=model.CODE_WRITE_STORED)
    stim.burst("RD", first_bank, column, expect=model.CODE_READ_UNTRACKED)
    stim.burst("RD", second_bank, column, expect=model.CODE_READ_MATCH)

    # outside the window
    outside_bank = layout["outside"][0]
    stim.open_row(outside_bank, rng.randrange(1 << 14))
    column = stim.column()
    stim.burst("WR", outside_bank, column, expect=model.CODE_WRITE_OUTSIDE)
    stim.burst("RD", outside_bank, column, expect=model.CODE_READ_UNTRACKED)
    stim.burst("WRM", outside_bank, column, expect=model.CODE_MASKED_WRITE)

    # window edges
    for address, inside in layout["boundary"]:
        bank, row, column = split_address(address)
        stim.open_row(bank, row)
        stim.burst("WR", bank, column,
                   expect=model.CODE_WRITE_STORED if inside else model.CODE_WRITE_OUTSIDE)
        stim.burst("RD", bank, column,
                   expect=model.CODE_READ_MATCH if inside else model.CODE_READ_UNTRACKED)

    # auto precharge
    third_row = rng.randrange(1 << 14)
    stim.open_row(third_bank, third_row)
    column = stim.column()
    stim.burst("WRA", third_bank, column, expect=model.CODE_WRITE_STORED)
    stim.send("ACT", bank=third_bank, row=third_row)
    stim.burst("RDA", third_bank, column, expect=model.CODE_READ_MATCH)
    stim.send("ACT", bank=third_bank, row=third_row)
    stim.burst("RD", third_bank, column, expect=model.CODE_READ_MATCH)

    # refresh and ignored commands keep the shadow
    stim.quiet()
    stim.send("PREA")
    stim.send("REFAB")
    stim.send("REFPB", bank=first_bank)
    stim.send("OTHER", bank=first_bank)
    stim.open_row(first_bank, first_row)
    stim.burst("RD", first_bank, tracked, expect=model.CODE_READ_MATCH)
    stim.quiet()


def random_traffic(stim, layout, bursts):
    rng = stim.rng
    banks = layout["inside"] + layout["outside"]
    rows = {bank: [rng.randrange(1 << 14) for choice in range(2)] for bank in banks}
    columns = [rng.randrange(1, 63) for choice in range(8)]
    count = 0
    planned = None
    while count < bursts:
        open_banks = [bank for bank in banks if stim.banks.state[bank] == model.OPEN]
        others = [bank for bank in banks if stim.banks.state[bank] != model.OPEN]
        draw = rng.random()
        if others and (len(open_banks) < 3 or draw < 0.03):
            bank = rng.choice(others)
            stim.send("ACT", bank=bank, row=rng.choice(rows[bank]))
            continue
        if draw < 0.05:
            stim.send("PRE", bank=rng.choice(open_banks))
            continue
        if others and draw < 0.06:
            stim.send("REFPB", bank=rng.choice(others))
            continue
        if draw < 0.12:
            stim.idle(1)
            continue

        # a burst that does not fit waits for a later slot
        if planned is None:
            draw = rng.random()
            if draw < 0.47:
                name = "RD"
            elif draw < 0.94:
                name = "WR"
            else:
                name = "WRM"
            if rng.random() < 0.05:
                name += "A"
            fault = None
            draw = rng.random()
            if draw < 0.02:
                fault = "device" if name.startswith("RD") else "capture"
            elif draw < 0.04:
                fault = "capture"
            elif draw < 0.06:
                fault = "edc"
            planned = (name, fault)
        name, fault = planned
        if not stim.free(NAME_KIND[name], stim.slot):
            stim.idle(1)
            continue
        stim.burst(name, rng.choice(open_banks), rng.choice(columns), fault=fault)
        planned = None
        count += 1
    stim.quiet()


def protocol_errors(stim, layout):
    rng = stim.rng
    home_bank, other_bank, spare_bank = layout["inside"][3:6]
    home_row = rng.randrange(1 << 14)
    home_column = stim.column()
    closed_bank = layout["unknown"][1]

    def written_before():
        stim.quiet()
        stim.open_row(home_bank, home_row)
        stim.burst("WR", home_bank, home_column, expect=model.CODE_WRITE_STORED)
        stim.burst("RD", home_bank, home_column, expect=model.CODE_READ_MATCH)
        stim.quiet()

    def cleared_after():
        stim.quiet()
        stim.open_row(home_bank, home_row)
        stim.burst("RD", home_bank, home_column, expect=model.CODE_READ_UNTRACKED)

    def activate_open():
        stim.open_row(other_bank, rng.randrange(1 << 14))
        stim.quiet()
        row = rng.randrange(1 << 14)
        stim.send("ACT", bank=other_bank, row=row, error=True)
        stim.burst("RD", other_bank, stim.column(), expect=model.CODE_READ_UNTRACKED)

    def read_closed():
        stim.burst("RD", closed_bank, 3, expect=model.CODE_NOT_CHECKED, error=True)

    def write_closed():
        stim.burst("WRA", closed_bank, 4, expect=model.CODE_NOT_CHECKED, error=True)

    def refresh_open():
        stim.open_row(spare_bank, rng.randrange(1 << 14))
        stim.quiet()
        stim.send("REFPB", bank=spare_bank, error=True)

    def refresh_all_open():
        stim.send("REFAB", error=True)

    def reserved_column():
        stim.send("RESERVED_COLUMN", bank=home_bank, column=1, code=0b110, error=True)
        stim.idle(3)
        stim.send("RESERVED_COLUMN", bank=home_bank, column=2, code=0b111, error=True)

    def reserved_bank():
        stim.send("RESERVED_BANK", bank=home_bank, code=0b0101, error=True)
        stim.idle(3)
        stim.send("RESERVED_BANK", bank=other_bank, code=0b1110, error=True)

    # The burst in flight is a read of an entry that is not valid, so its
    # verdict does not depend on which side of the clearing it falls. The
    # write lands on the read's second data slot with its EDC span apart.
    def data_overlap():
        config = stim.config
        column = stim.column()
        stim.burst("RD", home_bank, column, expect=model.CODE_READ_UNTRACKED)
        stim.idle(config.read_latency - config.write_latency)
        assert stim.edc_free(model.WRITE, stim.slot)
        stim.colliding("WR", home_bank, column)

    # A read and a masked write whose data slots are apart and whose EDC
    # spans meet, in whichever order the latencies allow.
    def edc_overlap():
        config = stim.config
        offset = (config.write_latency + config.crc_wl) - (config.read_latency + config.crc_rl)
        column = stim.column()
        if offset > 0:
            stim.burst("WRM", home_bank, column, expect=model.CODE_MASKED_WRITE)
            stim.idle(offset - 1)
            assert stim.data_free(model.READ, stim.slot)
            stim.colliding("RD", home_bank, column)
        else:
            stim.burst("RD", home_bank, column, expect=model.CODE_READ_UNTRACKED)
            stim.idle(-offset)
            assert stim.data_free(model.MASKED, stim.slot)
            stim.colliding("WRM", home_bank, column)

    for error in (activate_open, read_closed, write_closed, refresh_open, refresh_all_open,
                  reserved_column, reserved_bank, data_overlap, edc_overlap):
        written_before()
        error()
        cleared_after()
    stim.quiet()


# Reads with failed EDC half-lanes, each after a write of its own address
def half_lane_reads(stim, layout):
    bank = layout["inside"][0]
    stim.open_row(bank, stim.rng.randrange(1 << 14))
    cases = ((LaneFaults(device=0b0000, capture=0b0100, edc=0b0000), model.CODE_READ_MATCH),
             (LaneFaults(device=0b1001, capture=0b0000, edc=0b1000), model.CODE_READ_MISMATCH),
             (LaneFaults(device=0b0100, capture=0b0010, edc=0b0000), model.CODE_READ_MISMATCH),
             (LaneFaults(device=0b0001, capture=0b1111, edc=0b0000), model.CODE_READ_UNTRACKED),
             (LaneFaults(device=0b0000, capture=0b0000, edc=0b1111), model.CODE_READ_UNTRACKED))
    for faults, code in cases:
        column = stim.column()
        stim.burst("WR", bank, column, expect=model.CODE_WRITE_STORED)
        stim.burst("RD", bank, column, fault=faults, expect=code, edc_expected=True)
    stim.quiet()


def build_channel(channel, config, rng, lane_rng):
    layout = LAYOUTS[channel]
    stim = ChannelStimulus(config, rng)
    stim.idle(4)
    unknown_banks(stim, layout)
    scripted_checks(stim, layout)
    random_traffic(stim, layout, 900)
    protocol_errors(stim, layout)
    random_traffic(stim, layout, 300)

    # Channel B ends with the half-lane reads, drawn from a generator of their own, so that neither stream
    # before them depends on these reads.
    if channel == 1:
        stream_rng = stim.rng
        stim.rng = lane_rng
        half_lane_reads(stim, layout)
        stim.rng = stream_rng
    return stim


# ---- Checks ------------------------------------------------------------------

def check_channel(name, stim, channel, records):
    assert channel.idle, f"{name}: bursts left in flight"
    assert channel.protocol_errors == stim.errors, \
        f"{name}: {channel.protocol_errors} protocol errors, {stim.errors} sent"
    plans = sorted(stim.plans)
    assert len(plans) == len(records), f"{name}: {len(records)} records for {len(plans)} bursts"

    for (slot, expect, edc_expected), record in zip(plans, records):
        fields = model.unpack_record(record)
        if expect is not None:
            assert fields["code"] == expect, f"{name}: burst at CK {slot} gave code {fields['code']}, {expect} planned"
        if edc_expected is not None:
            assert bool(fields["edc_fail"]) == edc_expected, f"{name}: burst at CK {slot} edc_fail {fields['edc_fail']}"

    codes = [model.unpack_record(record)["code"] for record in records]
    for code in range(model.CODE_READ_MATCH, model.CODE_NOT_CHECKED + 1):
        assert code in codes, f"{name}: no record with code {code}"
    read_failures = [record for record in records
                     if model.unpack_record(record)["code"] in (1, 2, 3) and model.unpack_record(record)["edc_fail"]]
    assert read_failures, f"{name}: no read with an EDC failure"
    for record in read_failures:
        fields = model.unpack_record(record)
        assert not fields["mismatch"] & ~model.compared_bytes(fields["edc_fail"]), \
            f"{name}: record {record:016x} marks a byte of a failed half-lane"
    assert stim.half_window, f"{name}: no burst starts in slot 1"
    assert stim.config.crc_rl != stim.config.crc_wl, f"{name}: CRC latencies equal"
    assert stim.window_count < WINDOW_LIMIT, f"{name}: {stim.window_count} windows"


# ---- Output ------------------------------------------------------------------

def header(seed):
    return f"// Generated by model/make_vectors.py, command: python3 model/make_vectors.py --seed {seed}\n"


def generate(seed):
    rng = random.Random(seed)
    lane_rng = random.Random(seed + 1)
    writes = register_writes()
    block = model.BlockModel()
    block.configure(writes)
    assert block.ring.writes == writes

    stimuli = []
    window_lists = []
    for channel in range(2):
        config = block.channels[channel].config
        stim = build_channel(channel, config, rng, lane_rng)
        stimuli.append(stim)
        window_lists.append(stim.windows(stim.window_count))

    records = block.run(*window_lists)
    for channel, name in enumerate(("channel A", "channel B")):
        check_channel(name, stimuli[channel], block.channels[channel], records[channel])
    assert stimuli[0].inverted_bytes, "channel A: no inverted byte"

    files = {}
    lines = [header(seed), f"{len(writes):04x}\n"]
    lines += [f"{address:02x}{data:02x}\n" for address, data in writes]
    files["config.hex"] = "".join(lines)
    for channel, suffix in enumerate("ab"):
        windows = window_lists[channel]
        lines = [header(seed), f"{len(windows):04x}\n"]
        lines += [f"{window.pack():090x}\n" for window in windows]
        files[f"windows_{suffix}.hex"] = "".join(lines)
        lines = [header(seed), f"{len(records[channel]):04x}\n"]
        lines += [f"{record:016x}\n" for record in records[channel]]
        files[f"expected_{suffix}.hex"] = "".join(lines)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--output", default=OUTPUT)
    parser.add_argument("--check", action="store_true", help="compare with the files in --output")
    arguments = parser.parse_args()

    files = generate(arguments.seed)
    if arguments.check:
        differing = []
        for name, text in files.items():
            path = os.path.join(arguments.output, name)
            if not os.path.exists(path) or open(path).read() != text:
                differing.append(name)
        if differing:
            print("vectors differ from the generator: " + " ".join(differing))
            return 1
        print(f"vectors match the generator ({len(files)} files)")
        return 0

    os.makedirs(arguments.output, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(arguments.output, name), "w") as handle:
            handle.write(text)
    print(f"wrote {len(files)} files to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
