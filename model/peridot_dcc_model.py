# -----------------------------------------------------------------------------
# peridot_dcc_model.py : reference model of the capture checker
# -----------------------------------------------------------------------------

import bisect
from collections import deque
from dataclasses import dataclass, field


# ---- Verdict codes -----------------------------------------------------------

CODE_EMPTY          = 0
CODE_READ_MATCH     = 1
CODE_READ_MISMATCH  = 2
CODE_READ_UNTRACKED = 3
CODE_WRITE_STORED   = 4
CODE_WRITE_OUTSIDE  = 5
CODE_MASKED_WRITE   = 6
CODE_WRITE_EDC_FAIL = 7
CODE_NOT_CHECKED    = 8
CODE_COUNTER        = 9

# ---- Counter indices ---------------------------------------------------------

COUNT_READ_MATCH     = 0
COUNT_READ_MISMATCH  = 1
COUNT_READ_UNTRACKED = 2
COUNT_WRITE_STORED   = 3
COUNT_WRITE_OUTSIDE  = 4
COUNT_MASKED_WRITE   = 5
COUNT_EDC_FAIL       = 6
COUNT_NOT_CHECKED    = 7
COUNT_DROPPED        = 8
COUNT_PROTOCOL       = 9
CORE_COUNTERS        = 9
ALL_COUNTERS         = 10

CODE_COUNTER_INDEX = {
    CODE_READ_MATCH:     COUNT_READ_MATCH,
    CODE_READ_MISMATCH:  COUNT_READ_MISMATCH,
    CODE_READ_UNTRACKED: COUNT_READ_UNTRACKED,
    CODE_WRITE_STORED:   COUNT_WRITE_STORED,
    CODE_WRITE_OUTSIDE:  COUNT_WRITE_OUTSIDE,
    CODE_MASKED_WRITE:   COUNT_MASKED_WRITE,
    CODE_NOT_CHECKED:    COUNT_NOT_CHECKED,
}

# ---- Sizes -------------------------------------------------------------------

BANKS          = 16
SHADOW_ENTRIES = 512
FIFO_DEPTH     = 64
WORD_MASK      = 0xFFFFFFFF
LATENCY_MIN    = 2
LATENCY_MAX    = 32

READ   = "read"
WRITE  = "write"
MASKED = "masked"
DROPS  = "drops"


# ---- CRC-8 -------------------------------------------------------------------

CRC_POLYNOMIAL = 0x07


def crc8_bits(bits):
    crc = 0
    for bit in bits:
        feedback = ((crc >> 7) & 1) ^ (bit & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


def crc8_bytes(data):
    bits = []
    for byte in data:
        bits.extend((byte >> (7 - i)) & 1 for i in range(8))
    return crc8_bits(bits)


def half_lane_message(dq_beats, dbi_beats, half, lane):
    bits = []
    for beat in range(8 * half, 8 * half + 8):
        byte = (dq_beats[beat] >> (8 * lane)) & 0xFF
        bits.extend((byte >> i) & 1 for i in range(8))
        bits.append((dbi_beats[beat] >> lane) & 1)
    return bits


def burst_crc(dq_beats, dbi_beats):
    return [[crc8_bits(half_lane_message(dq_beats, dbi_beats, half, lane))
             for lane in range(2)] for half in range(2)]


# ---- Bus inversion -----------------------------------------------------------

def dbi_restore(dq_beats, dbi_beats, enabled):
    data = 0
    for beat in range(16):
        for lane in range(2):
            byte = (dq_beats[beat] >> (8 * lane)) & 0xFF
            if enabled and not (dbi_beats[beat] >> lane) & 1:
                byte ^= 0xFF
            data |= byte << (8 * (2 * beat + lane))
    return data


def byte_mismatch(first, second):
    mask = 0
    for k in range(32):
        if (first >> (8 * k)) & 0xFF != (second >> (8 * k)) & 0xFF:
            mask |= 1 << k
    return mask


# Byte 2b + l of a read is compared only if EDC half-lane 2(b // 8) + l did not fail.
def compared_bytes(edc_fail):
    mask = 0
    for beat in range(16):
        for lane in range(2):
            if not (edc_fail >> (2 * (beat // 8) + lane)) & 1:
                mask |= 1 << (2 * beat + lane)
    return mask


# ---- Burst window ------------------------------------------------------------

@dataclass(frozen=True)
class Window:
    ca:    int = 0
    edc:   int = 0
    dbi_n: int = 0
    dq:    int = 0

    def pack(self):
        return (self.ca << 320) | (self.edc << 288) | (self.dbi_n << 256) | self.dq

    @staticmethod
    def unpack(value):
        return Window(ca=(value >> 320) & ((1 << 40) - 1),
                      edc=(value >> 288) & WORD_MASK,
                      dbi_n=(value >> 256) & WORD_MASK,
                      dq=value & ((1 << 256) - 1))

    def slot_edges(self, slot):
        rising = (self.ca >> (20 * slot)) & 0x3FF
        falling = (self.ca >> (20 * slot + 10)) & 0x3FF
        return rising, falling

    def dq_beat(self, beat):
        return (self.dq >> (16 * beat)) & 0xFFFF

    def dbi_beat(self, beat):
        return (self.dbi_n >> (2 * beat)) & 0x3

    def edc_beat(self, beat):
        return (self.edc >> (2 * beat)) & 0x3


# ---- Command decoding --------------------------------------------------------

COLUMN_KINDS = {
    0b000: ("RD",   READ,   False),
    0b001: ("RDA",  READ,   True),
    0b010: ("WR",   WRITE,  False),
    0b011: ("WRA",  WRITE,  True),
    0b100: ("WRM",  MASKED, False),
    0b101: ("WRMA", MASKED, True),
}

BANK_OPERATIONS = {
    0b0000: "PRE",
    0b0001: "PREA",
    0b0010: "REFPB",
    0b0011: "REFAB",
    0b1111: "OTHER",
}


@dataclass(frozen=True)
class Command:
    name:           str
    bank:           int = 0
    row:            int = 0
    column:         int = 0
    kind:           str = ""
    auto_precharge: bool = False

    @property
    def is_column(self):
        return self.kind != ""


def decode_command(rising, falling):
    group = (rising >> 8) & 0x3
    bank = (rising >> 4) & 0xF
    low = rising & 0xF
    if group == 0b00:
        return Command("NOP")
    if group == 0b01:
        return Command("ACT", bank=bank, row=(low << 10) | (falling & 0x3FF))
    if group == 0b10:
        entry = COLUMN_KINDS.get(low >> 1)
        if entry is None:
            return Command("RESERVED", bank=bank)
        name, kind, auto = entry
        return Command(name, bank=bank, column=falling & 0x3F, kind=kind, auto_precharge=auto)
    return Command(BANK_OPERATIONS.get(low, "RESERVED"), bank=bank)


def encode_command(name, bank=0, row=0, column=0, code=None):
    if name == "NOP":
        return 0, 0
    if name == "ACT":
        return (0b01 << 8) | (bank << 4) | ((row >> 10) & 0xF), row & 0x3FF
    for kind_code, (kind_name, _, _) in COLUMN_KINDS.items():
        if kind_name == name:
            return (0b10 << 8) | (bank << 4) | (kind_code << 1), column & 0x3F
    for operation, operation_name in BANK_OPERATIONS.items():
        if operation_name == name:
            return (0b11 << 8) | (bank << 4) | operation, 0
    if name == "RESERVED_COLUMN":
        return (0b10 << 8) | (bank << 4) | ((code if code is not None else 0b110) << 1), column & 0x3F
    if name == "RESERVED_BANK":
        return (0b11 << 8) | (bank << 4) | (code if code is not None else 0b0101), 0
    raise ValueError(name)


def pack_slots(slot0, slot1):
    rising0, falling0 = slot0
    rising1, falling1 = slot1
    return rising0 | (falling0 << 10) | (rising1 << 20) | (falling1 << 30)


# ---- Bank tracking -----------------------------------------------------------

UNKNOWN = "unknown"
CLOSED  = "closed"
OPEN    = "open"


@dataclass
class BankResult:
    error:       bool = False
    burst:       bool = False
    known:       bool = False
    row:         int = 0


class BankTable:
    def __init__(self):
        self.reset()

    def reset(self):
        self.state = [UNKNOWN] * BANKS
        self.row = [0] * BANKS

    def close_all(self):
        self.state = [CLOSED] * BANKS

    def apply(self, command):
        bank = command.bank
        state = self.state[bank]
        result = BankResult()

        if command.name == "ACT":
            result.error = state == OPEN
            self.state[bank] = OPEN
            self.row[bank] = command.row

        elif command.is_column:
            result.burst = True
            if state == OPEN:
                result.known = True
                result.row = self.row[bank]
                if command.auto_precharge:
                    self.state[bank] = CLOSED
            elif state == CLOSED:
                result.error = True

        elif command.name == "PRE":
            if state != CLOSED:
                self.state[bank] = CLOSED

        elif command.name == "PREA":
            self.close_all()

        elif command.name == "REFPB":
            result.error = state == OPEN
            if state != CLOSED:
                self.state[bank] = CLOSED

        elif command.name == "REFAB":
            result.error = OPEN in self.state
            self.close_all()

        elif command.name == "RESERVED":
            result.error = True

        return result


# ---- Configuration -----------------------------------------------------------

def clamp_latency(value):
    return min(max(value, LATENCY_MIN), LATENCY_MAX)


@dataclass(frozen=True)
class ChannelConfig:
    check_en:  bool = False
    rl:        int = 0x10
    wl:        int = 0x08
    crc_rl:    int = 2
    crc_rd_en: bool = True
    crc_wl:    int = 10
    crc_wr_en: bool = True
    dbi_rd_en: bool = True
    dbi_wr_en: bool = True
    win_base:  int = 0x000000
    win_limit: int = 0xFFFFFF

    @property
    def read_latency(self):
        return clamp_latency(self.rl)

    @property
    def write_latency(self):
        return clamp_latency(self.wl)

    # register values before the clamp, as a load compares them
    def timing(self):
        return (self.rl, self.wl,
                self.crc_rl, self.crc_rd_en, self.crc_wl, self.crc_wr_en)

    def data_latency(self, kind):
        return self.read_latency if kind == READ else self.write_latency

    def crc_latency(self, kind):
        if kind == READ:
            return self.crc_rl if self.crc_rd_en else None
        return self.crc_wl if self.crc_wr_en else None

    def dbi_enabled(self, kind):
        return self.dbi_rd_en if kind == READ else self.dbi_wr_en

    @staticmethod
    def from_registers(registers, channel):
        base = CHANNEL_BASE[channel]
        value = registers.read

        def wide(offset):
            return value(base + offset) | (value(base + offset + 1) << 8) | (value(base + offset + 2) << 16)

        crc_read = value(base + 2)
        crc_write = value(base + 3)
        dbi = value(base + 4)
        return ChannelConfig(check_en=bool((value(REG_CTRL) >> channel) & 1),
                             rl=value(base + 0) & 0x3F,
                             wl=value(base + 1) & 0x3F,
                             crc_rl=crc_read & 0xF,
                             crc_rd_en=bool(crc_read & 0x80),
                             crc_wl=crc_write & 0xF,
                             crc_wr_en=bool(crc_write & 0x80),
                             dbi_rd_en=bool(dbi & 1),
                             dbi_wr_en=bool(dbi & 2),
                             win_base=wide(5),
                             win_limit=wide(8))


# ---- Channel domain ----------------------------------------------------------

@dataclass
class Burst:
    kind:        str
    bank:        int
    row:         int
    column:      int
    known:       bool
    first_slot:  int
    edc_slot:    int | None
    dq:          list = field(default_factory=lambda: [0] * 16)
    dbi_n:       list = field(default_factory=lambda: [0] * 16)
    edc:         list = field(default_factory=lambda: [[0, 0], [0, 0]])
    halves:      int = 0
    edc_halves:  int = 0
    edc_fail:    int = 0
    edc_done:    bool = False
    marker:      bool = False

    @property
    def captured(self):
        return self.halves == 2

    @property
    def complete(self):
        return self.captured and (self.edc_slot is None or self.edc_done)

    def data_slots(self):
        return {self.first_slot, self.first_slot + 1}

    def edc_slots(self):
        return set() if self.edc_slot is None else {self.edc_slot, self.edc_slot + 1}


@dataclass
class FifoEntry:
    kind:     str
    bank:     int
    row:      int
    column:   int
    known:    bool
    data:     int
    edc_fail: int
    marker:   bool
    drops:    int
    slot:     int


class ChannelModel:
    def __init__(self, config=None):
        self.config = config or ChannelConfig()
        self.banks = BankTable()
        self.fifo = deque()
        self.cycle = 0
        self.discard = False
        self.drops = 0
        self.reset()

    # A reset of the channel. Drops belong to counter 8, a core counter, so only
    # the core's reset clears them: those that no entry carries yet and those
    # carried by the entries that the reset discards wait for the next entry.
    def reset(self):
        self.banks.reset()
        self.pending = []
        self.reserved_edc = set()
        for entry in self.fifo:
            self.drops = (self.drops + entry.drops) & WORD_MASK
        self.fifo.clear()
        self.clear_pending = True
        self.drop_marker = False
        self.protocol_errors = 0

    # configuration load
    def load_config(self, config):
        previous = self.config
        self.config = config
        if config.timing() != previous.timing():
            self.flush()
        if config.check_en and not previous.check_en:
            self.banks.reset()
            self.clear_pending = True
        # The EDC spans of the dropped bursts stay taken until they pass.
        if previous.check_en and not config.check_en:
            for burst in self.pending:
                if not burst.captured:
                    self.reserved_edc |= burst.edc_slots()
            self.pending = [burst for burst in self.pending if burst.captured]

    # A burst whose result is already formed keeps it, every other captured
    # burst is published unchecked and the rest of the schedule is dropped.
    def flush(self):
        self.reserved_edc = set()
        kept = []
        for burst in self.pending:
            if burst.captured:
                if not burst.complete:
                    burst.edc_fail = 0
                    burst.edc_done = True
                kept.append(burst)
        self.pending = kept
        self.publish()
        self.clear_pending = True

    # one channel clock
    def step(self, window):
        self.capture(window)
        self.publish()
        self.publish_drops()
        if self.config.check_en:
            for slot in range(2):
                rising, falling = window.slot_edges(slot)
                self.decode(2 * self.cycle + slot, rising, falling)
        self.cycle += 1

    # data and EDC capture
    def capture(self, window):
        for burst in self.pending:
            was_captured = burst.captured
            for half in range(2):
                slot = burst.first_slot + half
                if slot // 2 == self.cycle:
                    offset = 8 * (slot % 2)
                    for beat in range(8):
                        burst.dq[8 * half + beat] = window.dq_beat(offset + beat)
                        burst.dbi_n[8 * half + beat] = window.dbi_beat(offset + beat)
                    burst.halves += 1
            if burst.edc_slot is not None:
                for half in range(2):
                    slot = burst.edc_slot + half
                    if slot // 2 == self.cycle:
                        offset = 8 * (slot % 2)
                        for lane in range(2):
                            received = 0
                            for i in range(8):
                                received |= ((window.edc_beat(offset + i) >> lane) & 1) << (7 - i)
                            burst.edc[half][lane] = received
                        burst.edc_halves += 1
            if burst.captured and not was_captured:
                burst.marker = burst.marker or self.clear_pending
                self.clear_pending = False
            if burst.captured and burst.edc_slot is not None and burst.edc_halves == 2 and not burst.edc_done:
                expected = burst_crc(burst.dq, burst.dbi_n)
                for half in range(2):
                    for lane in range(2):
                        if expected[half][lane] != burst.edc[half][lane]:
                            burst.edc_fail |= 1 << (2 * half + lane)
                burst.edc_done = True

    # publication in bus order
    def publish(self):
        while self.pending and self.pending[0].complete:
            burst = self.pending.pop(0)
            data = dbi_restore(burst.dq, burst.dbi_n, self.config.dbi_enabled(burst.kind))
            entry = FifoEntry(kind=burst.kind, bank=burst.bank, row=burst.row if burst.known else 0,
                              column=burst.column, known=burst.known, data=data,
                              edc_fail=burst.edc_fail, marker=burst.marker, drops=0,
                              slot=burst.first_slot)
            self.accept(entry)

    def accept(self, entry):
        if self.discard:
            return
        if len(self.fifo) >= FIFO_DEPTH:
            self.drops = (self.drops + 1) & WORD_MASK
            self.drop_marker = True
            return

        # drop count and its clearing ride on the next accepted burst
        entry.drops = self.drops
        entry.marker = entry.marker or self.drop_marker
        self.drops = 0
        self.drop_marker = False
        self.fifo.append(entry)

    # Drops that no accepted burst follows leave in an entry of their own once
    # the FIFO is empty, while their clearing stays with the next burst.
    def publish_drops(self):
        if self.drops and not self.fifo and not self.discard:
            self.fifo.append(FifoEntry(kind=DROPS, bank=0, row=0, column=0, known=True, data=0, edc_fail=0,
                                       marker=False, drops=self.drops, slot=0))
            self.drops = 0

    # command decode and schedule
    def decode(self, slot, rising, falling):
        command = decode_command(rising, falling)
        result = self.banks.apply(command)
        error = result.error

        if result.burst:
            first = slot + self.config.data_latency(command.kind)
            crc_latency = self.config.crc_latency(command.kind)
            edc_slot = None if crc_latency is None else first + crc_latency
            burst = Burst(kind=command.kind, bank=command.bank, row=result.row,
                          column=command.column, known=result.known,
                          first_slot=first, edc_slot=edc_slot)
            if self.overlaps(burst):
                error = True
            else:
                keys = [item.first_slot for item in self.pending]
                self.pending.insert(bisect.bisect(keys, first), burst)

        if error:
            self.protocol_errors = (self.protocol_errors + 1) & WORD_MASK
            self.clear_pending = True

    def overlaps(self, burst):
        if burst.edc_slots() & self.reserved_edc:
            return True
        for other in self.pending:
            if burst.data_slots() & other.data_slots():
                return True
            if burst.edc_slots() & other.edc_slots():
                return True
        return False

    @property
    def idle(self):
        return not self.pending and not self.fifo


# ---- Records -----------------------------------------------------------------

def pack_verdict(code, edc_fail=0, bank=0, row=0, column=0, mismatch=0):
    return ((code & 0xF) << 60) | ((edc_fail & 0xF) << 56) | ((bank & 0xF) << 52) \
        | ((row & 0x3FFF) << 38) | ((column & 0x3F) << 32) | (mismatch & WORD_MASK)


def pack_counter(index, value):
    return (CODE_COUNTER << 60) | ((index & 0xF) << 56) | (value & WORD_MASK)


def unpack_record(record):
    return {"code":     (record >> 60) & 0xF,
            "edc_fail": (record >> 56) & 0xF,
            "bank":     (record >> 52) & 0xF,
            "row":      (record >> 38) & 0x3FFF,
            "column":   (record >> 32) & 0x3F,
            "mismatch": record & WORD_MASK}


def burst_address(bank, row, column):
    return ((bank & 0xF) << 20) | ((row & 0x3FFF) << 6) | (column & 0x3F)


# ---- Core domain -------------------------------------------------------------

class CoreChannel:
    def __init__(self, win_base=0, win_limit=0xFFFFFF):
        self.win_base = win_base
        self.win_limit = win_limit
        self.valid = [False] * SHADOW_ENTRIES
        self.tag = [0] * SHADOW_ENTRIES
        self.data = [0] * SHADOW_ENTRIES
        self.counters = [0] * CORE_COUNTERS
        self.records = []

    def reset(self):
        self.clear_shadow()
        self.counters = [0] * CORE_COUNTERS

    def clear_shadow(self):
        self.valid = [False] * SHADOW_ENTRIES

    def set_window(self, win_base, win_limit):
        if (win_base, win_limit) != (self.win_base, self.win_limit):
            self.win_base = win_base
            self.win_limit = win_limit
            self.clear_shadow()

    def count(self, index, amount=1):
        self.counters[index] = (self.counters[index] + amount) & WORD_MASK

    def process(self, entry):
        if entry.marker:
            self.clear_shadow()
        if entry.drops:
            self.count(COUNT_DROPPED, entry.drops)
        if entry.kind == DROPS:
            return None

        address = burst_address(entry.bank, entry.row, entry.column)
        index = address & 0x1FF
        tag = address >> 9
        inside = self.win_base <= address <= self.win_limit
        mismatch = 0

        if not entry.known:
            code = CODE_NOT_CHECKED
        elif entry.kind == READ:
            compared = compared_bytes(entry.edc_fail)
            if inside and self.valid[index] and self.tag[index] == tag and compared:
                mismatch = byte_mismatch(entry.data, self.data[index]) & compared
                code = CODE_READ_MISMATCH if mismatch else CODE_READ_MATCH
            else:
                code = CODE_READ_UNTRACKED
        elif entry.kind == WRITE:
            if entry.edc_fail:
                code = CODE_WRITE_EDC_FAIL
                if inside:
                    self.valid[index] = False
            elif inside:
                code = CODE_WRITE_STORED
                self.valid[index] = True
                self.tag[index] = tag
                self.data[index] = entry.data
            else:
                code = CODE_WRITE_OUTSIDE
        else:
            code = CODE_MASKED_WRITE
            if inside:
                self.valid[index] = False

        if code in CODE_COUNTER_INDEX:
            self.count(CODE_COUNTER_INDEX[code])
        if entry.edc_fail:
            self.count(COUNT_EDC_FAIL)

        record = pack_verdict(code, entry.edc_fail, entry.bank, entry.row, entry.column, mismatch)
        self.records.append(record)
        return record

    def dump(self):
        records = [pack_counter(index, value) for index, value in enumerate(self.counters)]
        self.records.extend(records)
        return records


# ---- Register file -----------------------------------------------------------

REG_ID      = 0x00
REG_CTRL    = 0x01
REG_COMMAND = 0x02
REG_STATUS  = 0x03
ID_VALUE    = 0xDC

CHANNEL_BASE  = (0x10, 0x20)
COUNTER_BASE  = (0x40, 0x80)

# offset, mask, reset value
CHANNEL_REGISTERS = (
    (0x0, 0x3F, 0x10),
    (0x1, 0x3F, 0x08),
    (0x2, 0x8F, 0x82),
    (0x3, 0x8F, 0x8A),
    (0x4, 0x03, 0x03),
    (0x5, 0xFF, 0x00),
    (0x6, 0xFF, 0x00),
    (0x7, 0xFF, 0x00),
    (0x8, 0xFF, 0xFF),
    (0x9, 0xFF, 0xFF),
    (0xA, 0xFF, 0xFF),
)


class RegisterFile:
    def __init__(self):
        self.masks = {REG_CTRL: 0x03}
        self.reset_values = {REG_CTRL: 0x00}
        for base in CHANNEL_BASE:
            for offset, mask, reset_value in CHANNEL_REGISTERS:
                self.masks[base + offset] = mask
                self.reset_values[base + offset] = reset_value
        self.reset()

    def reset(self):
        self.values = dict(self.reset_values)
        self.snapshot_values = [[0] * ALL_COUNTERS for _ in range(2)]
        self.snapshot_done = False
        self.snapshot_request = False
        self.dump_request = False

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return int(self.snapshot_done)
        for channel, base in enumerate(COUNTER_BASE):
            if base <= address < base + 4 * ALL_COUNTERS:
                index, byte = divmod(address - base, 4)
                return (self.snapshot_values[channel][index] >> (8 * byte)) & 0xFF
        return self.values.get(address, 0)

    def write(self, address, data):
        if address == REG_COMMAND:
            if data & 1:
                self.snapshot_request = True
                self.snapshot_done = False
            if data & 2:
                self.dump_request = True
        elif address in self.masks:
            self.values[address] = data & self.masks[address]

    def load_snapshot(self, values):
        self.snapshot_values = [list(channel) for channel in values]
        self.snapshot_done = True
        self.snapshot_request = False


# ---- Ring node ---------------------------------------------------------------

TYPE_WRITE    = 0
TYPE_READ     = 1
TYPE_RESPONSE = 2
TYPE_RESERVED = 3
RELEASE_EDGES = 3


def ring_message(kind, hops, address, data=0):
    return [((kind & 0x3) << 6) | (hops & 0x3F), address & 0xFF, data & 0xFF]


class RingNode:
    def __init__(self, registers):
        self.registers = registers
        self.release = 0
        self.previous_valid = True
        self.message = None
        self.output = deque()
        self.writes = []

    # One rising edge of ring_clk with the port values sampled there. The
    # return value is what ring_out carries in the following cycle.
    def clock(self, reset_n, valid, data=0):
        if not reset_n:
            self.release = 0
            self.registers.reset()
        elif self.release < RELEASE_EDGES:
            self.release += 1

        if self.release < RELEASE_EDGES:
            self.message = None
            self.output.clear()
            self.previous_valid = bool(valid)
            return 0, 0

        if valid:
            if self.message is not None:
                self.message.append(data & 0xFF)
                if len(self.message) == 3:
                    self.complete(self.message)
                    self.message = None
            elif not self.previous_valid:
                self.message = [data & 0xFF]
        else:
            self.message = None
        self.previous_valid = bool(valid)

        if self.output:
            return 1, self.output.popleft()
        return 0, 0

    def complete(self, message):
        header, address, data = message
        kind = header >> 6
        hops = header & 0x3F
        if kind == TYPE_RESERVED:
            return
        if kind == TYPE_RESPONSE:
            self.output.extend(message)
        elif hops:
            self.output.extend(ring_message(kind, hops - 1, address, data))
        elif kind == TYPE_WRITE:
            self.registers.write(address, data)
            self.writes.append((address, data))
        else:
            self.output.extend(ring_message(TYPE_RESPONSE, 0, address, self.registers.read(address)))


def ring_cycles(messages):
    cycles = [(0, 0)]
    for message in messages:
        cycles.extend((1, byte) for byte in message)
        cycles.append((0, 0))
    return cycles


# ---- Block -------------------------------------------------------------------

class BlockModel:
    def __init__(self):
        self.registers = RegisterFile()
        self.ring = RingNode(self.registers)
        self.channels = [ChannelModel(ChannelConfig.from_registers(self.registers, channel))
                         for channel in range(2)]
        self.cores = [CoreChannel() for _ in range(2)]
        self.core_in_reset = False
        self.apply_registers()

    # ring writes with hop count 0
    def configure(self, writes):
        messages = [ring_message(TYPE_WRITE, 0, address, data) for address, data in writes]
        for reset_cycle in range(4):
            self.ring.clock(0, 0)
        for release_cycle in range(RELEASE_EDGES):
            self.ring.clock(1, 0)
        for valid, data in ring_cycles(messages):
            self.ring.clock(1, valid, data)
        for idle_cycle in range(4):
            self.ring.clock(1, 0)
        self.apply_registers()

    def apply_registers(self):
        for channel in range(2):
            config = ChannelConfig.from_registers(self.registers, channel)
            enabling = config.check_en and not self.channels[channel].config.check_en
            self.channels[channel].load_config(config)
            self.cores[channel].set_window(config.win_base, config.win_limit)
            if enabling:
                self.cores[channel].clear_shadow()
        if self.registers.snapshot_request:
            self.registers.load_snapshot(self.counter_values())
        if self.registers.dump_request:
            for core in self.cores:
                core.dump()
            self.registers.dump_request = False

    def counter_values(self):
        return [core.counters + [channel.protocol_errors]
                for core, channel in zip(self.cores, self.channels)]

    def reset_channel(self, channel):
        self.channels[channel].reset()
        self.cores[channel].clear_shadow()

    def reset_core(self):
        for channel, core in zip(self.channels, self.cores):
            channel.fifo.clear()
            channel.drops = 0
            core.reset()

    # The core runs faster than either channel and the stream stays ready,
    # so every published burst is checked in the same channel cycle.
    def step(self, windows):
        for channel, core, window in zip(self.channels, self.cores, windows):
            channel.discard = self.core_in_reset
            channel.step(window)
            while channel.fifo:
                core.process(channel.fifo.popleft())

    def run(self, windows_a, windows_b):
        length = max(len(windows_a), len(windows_b))
        idle = Window()
        for cycle in range(length):
            self.step((windows_a[cycle] if cycle < len(windows_a) else idle,
                       windows_b[cycle] if cycle < len(windows_b) else idle))
        return [core.records for core in self.cores]
