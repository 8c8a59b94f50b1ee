# -----------------------------------------------------------------------------
# test_model.py : unit tests of the reference model
# -----------------------------------------------------------------------------

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_vectors
import peridot_dcc_model as model


def polynomial_remainder(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    value <<= 8
    for position in range(value.bit_length() - 1, 7, -1):
        if (value >> position) & 1:
            value ^= 0x107 << (position - 8)
    return value


def entry(kind, bank=1, row=2, column=3, data=0, edc_fail=0, marker=False, known=True, drops=0):
    return model.FifoEntry(kind=kind, bank=bank, row=row, column=column, known=known, data=data,
                           edc_fail=edc_fail, marker=marker, drops=drops, slot=0)


def stimulus(**settings):
    return make_vectors.ChannelStimulus(model.ChannelConfig(check_en=True, **settings), random.Random(1))


def run_channel(stim, count=None):
    channel = model.ChannelModel(model.ChannelConfig())
    channel.load_config(stim.config)
    core = model.CoreChannel(stim.config.win_base, stim.config.win_limit)
    for window in stim.windows(count or stim.window_count):
        channel.step(window)
        while channel.fifo:
            core.process(channel.fifo.popleft())
    return channel, core


def codes(core):
    return [model.unpack_record(record)["code"] for record in core.records]


# ---- CRC-8 -------------------------------------------------------------------

class CrcTest(unittest.TestCase):
    def test_hand_values(self):
        self.assertEqual(model.crc8_bits([1]), 0x07)
        self.assertEqual(model.crc8_bits([1, 0]), 0x0E)
        self.assertEqual(model.crc8_bits([0] * 72), 0x00)
        self.assertEqual(model.crc8_bits([0] * 71 + [1]), 0x07)
        self.assertEqual(model.crc8_bytes([0xFF]), 0xF3)

    def test_catalogue_check_value(self):
        self.assertEqual(model.crc8_bytes(b"123456789"), 0xF4)

    def test_against_polynomial_division(self):
        rng = random.Random(7)
        for trial in range(50):
            bits = [rng.getrandbits(1) for bit in range(72)]
            self.assertEqual(model.crc8_bits(bits), polynomial_remainder(bits))

    def test_half_lane_message_order(self):
        dq = [0] * 16
        dbi = [0] * 16
        dbi[15] = 0b10
        self.assertEqual(model.burst_crc(dq, dbi), [[0, 0], [0, 0x07]])
        dbi[15] = 0
        dq[7] = 0x8000
        self.assertEqual(model.burst_crc(dq, dbi), [[0, 0x0E], [0, 0]])
        dq[7] = 0
        dq[8] = 0x0001
        message = [1] + [0] * 71
        self.assertEqual(model.burst_crc(dq, dbi), [[0, 0], [polynomial_remainder(message), 0]])


# ---- Capture -----------------------------------------------------------------

class CaptureTest(unittest.TestCase):
    def test_dbi_restore(self):
        dq = [0x0F5A] + [0] * 15
        dbi = [0b10] + [0b11] * 15
        self.assertEqual(model.dbi_restore(dq, dbi, True) & 0xFFFF, 0x0FA5)
        self.assertEqual(model.dbi_restore(dq, dbi, False) & 0xFFFF, 0x0F5A)

    # A read in slot 1 with even RL starts in the second half of a window.
    def test_half_window_read(self):
        config = model.ChannelConfig(check_en=True, rl=4, crc_rd_en=False, dbi_rd_en=False)
        channel = model.ChannelModel(model.ChannelConfig())
        channel.load_config(config)
        core = model.CoreChannel()
        activate = model.encode_command("ACT", bank=2, row=0x155)
        read = model.encode_command("RD", bank=2, column=9)
        windows = [model.Window(ca=model.pack_slots(activate, read))]
        windows.append(model.Window())
        first = sum((0x1100 + beat) << (16 * (8 + beat)) for beat in range(8))
        second = sum((0x2200 + beat) << (16 * beat) for beat in range(8))
        windows.append(model.Window(dq=first))
        windows.append(model.Window(dq=second))
        for window in windows:
            channel.step(window)
        published = list(channel.fifo)
        self.assertEqual(len(published), 1)
        expected = sum((0x1100 + beat) << (16 * beat) for beat in range(8)) \
            + sum((0x2200 + beat) << (16 * (8 + beat)) for beat in range(8))
        self.assertEqual(published[0].data, expected)
        self.assertEqual((published[0].bank, published[0].row, published[0].column), (2, 0x155, 9))

    def test_edc_pin_bits(self):
        stim = stimulus(rl=5, crc_rl=3)
        stim.send("ACT", bank=1, row=7)
        stim.burst("RD", 1, 4)
        edc_slot = min(stim.edc)
        stim.edc[edc_slot + 1][0] ^= 0b10
        channel, core = run_channel(stim)
        self.assertEqual(model.unpack_record(core.records[0])["edc_fail"], 0b1000)


# ---- Records -----------------------------------------------------------------

class RecordTest(unittest.TestCase):
    def test_verdict_packing(self):
        record = model.pack_verdict(2, 0xA, 0xC, 0x2ABC, 0x15, 0x80000001)
        self.assertEqual(record, 0x2ACAAF1580000001)
        self.assertEqual(model.unpack_record(record),
                         {"code": 2, "edc_fail": 0xA, "bank": 0xC, "row": 0x2ABC,
                          "column": 0x15, "mismatch": 0x80000001})

    def test_counter_packing(self):
        self.assertEqual(model.pack_counter(7, 0x12345678), 0x9700000012345678)
        self.assertEqual(model.pack_counter(8, 1 << 32), 0x9800000000000000)

    def test_mismatch_bit_per_byte(self):
        beat, lane = 5, 1
        first = 0x3C << (16 * beat + 8 * lane)
        self.assertEqual(model.byte_mismatch(first, 0), 1 << (2 * beat + lane))

    def test_window_packing(self):
        window = model.Window(ca=0x12345, edc=0xAB, dbi_n=0xCD, dq=0xEF)
        self.assertEqual(f"{window.pack():090x}", "0000012345" + "000000ab" + "000000cd" + "0" * 62 + "ef")
        self.assertEqual(model.Window.unpack(window.pack()), window)


# ---- Bank tracking -----------------------------------------------------------

# command: per starting state (open, closed, unknown) the error, the burst
# (None, "row" or "code 8") and the bank's state afterwards
BANK_TABLE = {
    "ACT":   ((True, None, "open"),    (False, None, "open"),      (False, None, "open")),
    "RD":    ((False, "row", "open"),  (True, "code 8", "closed"), (False, "code 8", "unknown")),
    "WR":    ((False, "row", "open"),  (True, "code 8", "closed"), (False, "code 8", "unknown")),
    "WRM":   ((False, "row", "open"),  (True, "code 8", "closed"), (False, "code 8", "unknown")),
    "RDA":   ((False, "row", "closed"), (True, "code 8", "closed"), (False, "code 8", "unknown")),
    "WRA":   ((False, "row", "closed"), (True, "code 8", "closed"), (False, "code 8", "unknown")),
    "WRMA":  ((False, "row", "closed"), (True, "code 8", "closed"), (False, "code 8", "unknown")),
    "PRE":   ((False, None, "closed"), (False, None, "closed"),    (False, None, "closed")),
    "PREA":  ((False, None, "closed"), (False, None, "closed"),    (False, None, "closed")),
    "REFPB": ((True, None, "closed"),  (False, None, "closed"),    (False, None, "closed")),
    "REFAB": ((True, None, "closed"),  (False, None, "closed"),    (False, None, "closed")),
    "OTHER": ((False, None, "open"),   (False, None, "closed"),    (False, None, "unknown")),
}


class BankTableTest(unittest.TestCase):
    def prepared(self, state):
        table = model.BankTable()
        if state == model.OPEN:
            table.apply(model.Command("ACT", bank=6, row=0x1234))
        elif state == model.CLOSED:
            table.apply(model.Command("PRE", bank=6))
        return table

    def test_every_transition(self):
        for name, outcomes in BANK_TABLE.items():
            for state, (error, burst, after) in zip((model.OPEN, model.CLOSED, model.UNKNOWN), outcomes):
                with self.subTest(command=name, state=state):
                    table = self.prepared(state)
                    command = model.decode_command(*model.encode_command(name, bank=6, row=0x0042, column=1))
                    result = table.apply(command)
                    self.assertEqual(result.error, error)
                    self.assertEqual(result.burst, burst is not None)
                    self.assertEqual(result.known, burst == "row")
                    if burst == "row":
                        self.assertEqual(result.row, 0x1234)
                    self.assertEqual(table.state[6], after)
                    if name == "ACT":
                        self.assertEqual(table.row[6], 0x0042)

    def test_all_bank_commands_reach_other_banks(self):
        for name in ("PREA", "REFAB"):
            table = model.BankTable()
            table.apply(model.Command("ACT", bank=2, row=5))
            table.apply(model.Command(name, bank=9))
            self.assertEqual(table.state, [model.CLOSED] * 16)

    def test_refresh_all_error_with_one_open_bank(self):
        table = model.BankTable()
        table.close_all()
        table.apply(model.Command("ACT", bank=15, row=1))
        self.assertTrue(table.apply(model.Command("REFAB")).error)
        self.assertFalse(table.apply(model.Command("REFAB")).error)

    def test_reserved_encodings(self):
        for name, code in (("RESERVED_COLUMN", 0b110), ("RESERVED_COLUMN", 0b111),
                           ("RESERVED_BANK", 0b0100), ("RESERVED_BANK", 0b1110)):
            command = model.decode_command(*model.encode_command(name, bank=3, code=code))
            self.assertEqual(command.name, "RESERVED")
            self.assertTrue(model.BankTable().apply(command).error)

    def test_decode_fields(self):
        command = model.decode_command(0b01_0011_1010, 0b11_0000_0101)
        self.assertEqual((command.name, command.bank, command.row), ("ACT", 3, 0x2B05))
        command = model.decode_command(0b10_0111_0110, 0b11_1111_1110)
        self.assertEqual((command.name, command.bank, command.column), ("WRA", 7, 0x3E))

    def test_slot_one_sees_slot_zero(self):
        channel = model.ChannelModel(model.ChannelConfig())
        channel.load_config(model.ChannelConfig(check_en=True))
        slots = model.pack_slots(model.encode_command("ACT", bank=4, row=9), model.encode_command("RD", bank=4))
        channel.step(model.Window(ca=slots))
        self.assertEqual(channel.protocol_errors, 0)
        self.assertTrue(channel.pending[0].known)
        slots = model.pack_slots(model.encode_command("PRE", bank=4), model.encode_command("RD", bank=4))
        channel.step(model.Window(ca=slots))
        self.assertEqual(channel.protocol_errors, 1)

    def test_enable_makes_banks_unknown(self):
        channel = model.ChannelModel(model.ChannelConfig())
        channel.load_config(model.ChannelConfig(check_en=True))
        channel.step(model.Window(ca=model.pack_slots(model.encode_command("ACT", bank=1, row=3), (0, 0))))
        channel.load_config(model.ChannelConfig(check_en=False))
        channel.load_config(model.ChannelConfig(check_en=True))
        self.assertEqual(channel.banks.state[1], model.UNKNOWN)


# ---- Schedule ----------------------------------------------------------------

class ScheduleTest(unittest.TestCase):
    def test_data_overlap_is_error_without_record(self):
        stim = stimulus(rl=10, wl=6, crc_rl=2, crc_wl=10)
        stim.send("ACT", bank=0, row=1)
        stim.burst("RD", 0, 1)
        stim.idle(4)
        self.assertTrue(stim.edc_free(model.WRITE, stim.slot))
        stim.colliding("WR", 0, 2)
        channel, core = run_channel(stim)
        self.assertEqual(channel.protocol_errors, 1)
        self.assertEqual(len(core.records), 1)

    def test_edc_overlap_is_error(self):
        stim = stimulus(rl=10, wl=6, crc_rl=2, crc_wl=10)
        stim.send("ACT", bank=0, row=1)
        stim.burst("WR", 0, 1)
        stim.idle(3)
        self.assertTrue(stim.data_free(model.READ, stim.slot))
        stim.colliding("RD", 0, 2)
        channel, core = run_channel(stim)
        self.assertEqual((channel.protocol_errors, len(core.records)), (1, 1))

    def test_disabled_crc_has_no_edc_span(self):
        stim = stimulus(rl=10, wl=6, crc_rl=2, crc_wl=10, crc_wr_en=False)
        stim.send("ACT", bank=0, row=1)
        stim.burst("WR", 0, 1, fault="edc")
        stim.idle(3)
        stim.burst("RD", 0, 1)
        channel, core = run_channel(stim)
        self.assertEqual(channel.protocol_errors, 0)
        self.assertEqual(codes(core), [model.CODE_WRITE_STORED, model.CODE_READ_MATCH])

    def test_latency_clamp(self):
        config = model.ChannelConfig(rl=1, wl=45)
        self.assertEqual((config.read_latency, config.write_latency), (2, 32))


# ---- Shadow ------------------------------------------------------------------

class ShadowTest(unittest.TestCase):
    def test_write_then_read_next_cycle(self):
        core = model.CoreChannel()
        core.process(entry(model.WRITE, data=0x1234))
        core.process(entry(model.READ, data=0x1234))
        core.process(entry(model.READ, data=0x1235))
        self.assertEqual(codes(core), [model.CODE_WRITE_STORED, model.CODE_READ_MATCH, model.CODE_READ_MISMATCH])
        self.assertEqual(model.unpack_record(core.records[2])["mismatch"], 0x1)

    def test_masked_write_after_write(self):
        core = model.CoreChannel()
        core.process(entry(model.WRITE, data=5))
        core.process(entry(model.MASKED, data=5))
        core.process(entry(model.READ, data=5))
        self.assertEqual(codes(core), [model.CODE_WRITE_STORED, model.CODE_MASKED_WRITE, model.CODE_READ_UNTRACKED])

    def test_write_with_failed_edc_invalidates(self):
        core = model.CoreChannel()
        core.process(entry(model.WRITE, data=5))
        core.process(entry(model.WRITE, data=6, edc_fail=0b0100))
        core.process(entry(model.READ, data=5))
        self.assertEqual(codes(core), [model.CODE_WRITE_STORED, model.CODE_WRITE_EDC_FAIL, model.CODE_READ_UNTRACKED])
        self.assertEqual(core.counters[model.COUNT_EDC_FAIL], 1)

    def test_tag_differs(self):
        core = model.CoreChannel()
        core.process(entry(model.WRITE, bank=1, row=0x10, column=3, data=1))
        core.process(entry(model.WRITE, bank=2, row=0x18, column=3, data=2))
        core.process(entry(model.READ, bank=1, row=0x10, column=3, data=1))
        core.process(entry(model.READ, bank=2, row=0x18, column=3, data=2))
        self.assertEqual(codes(core)[2:], [model.CODE_READ_UNTRACKED, model.CODE_READ_MATCH])

    def test_window_bounds_inclusive(self):
        base = model.burst_address(1, 0, 0)
        limit = model.burst_address(1, 0, 10)
        core = model.CoreChannel(base, limit)
        for column in (10, 11):
            core.process(entry(model.WRITE, bank=1, row=0, column=column))
        core.process(entry(model.WRITE, bank=0, row=0x3FFF, column=0x3F))
        core.process(entry(model.MASKED, bank=0, row=0, column=0))
        core.process(entry(model.WRITE, bank=1, row=0, column=0))
        self.assertEqual(codes(core), [model.CODE_WRITE_STORED, model.CODE_WRITE_OUTSIDE, model.CODE_WRITE_OUTSIDE,
                                       model.CODE_MASKED_WRITE, model.CODE_WRITE_STORED])

    def test_unknown_bank_not_checked(self):
        core = model.CoreChannel()
        core.process(entry(model.WRITE, data=5))
        record = model.unpack_record(core.process(entry(model.READ, row=0, data=5, known=False)))
        self.assertEqual((record["code"], record["row"]), (model.CODE_NOT_CHECKED, 0))
        self.assertEqual(codes(core)[-1], model.CODE_NOT_CHECKED)

    def test_marker_clears_before_lookup(self):
        core = model.CoreChannel()
        core.process(entry(model.WRITE, data=5))
        core.process(entry(model.READ, data=5, marker=True))
        core.process(entry(model.WRITE, data=6, marker=True))
        core.process(entry(model.READ, data=6))
        self.assertEqual(codes(core)[1:], [model.CODE_READ_UNTRACKED, model.CODE_WRITE_STORED, model.CODE_READ_MATCH])

    def test_window_change_clears(self):
        core = model.CoreChannel()
        core.process(entry(model.WRITE, data=5))
        core.set_window(0, 0xFFFFFE)
        core.process(entry(model.READ, data=5))
        self.assertEqual(codes(core)[-1], model.CODE_READ_UNTRACKED)

    # The write is captured before the error, so it keeps no marker while its
    # EDC result is still pending, and the read captured after it takes one.
    def marker_stimulus(self):
        stim = stimulus(rl=6, wl=4, crc_wl=12)
        stim.send("ACT", bank=0, row=1)
        stim.burst("RD", 0, 9)
        first = stim.burst("WR", 0, 1)
        stim.slot = max(stim.slot, first + 4)
        self.assertLess(stim.slot, first + 12)
        stim.send("RESERVED_BANK", bank=0, error=True)
        stim.burst("RD", 0, 1)
        return stim

    def test_marker_follows_bus_order(self):
        stim = self.marker_stimulus()
        channel = model.ChannelModel(model.ChannelConfig())
        channel.load_config(stim.config)
        entries = []
        for window in stim.windows(stim.window_count):
            channel.step(window)
            entries.extend(channel.fifo)
            channel.fifo.clear()
        self.assertEqual([item.kind for item in entries], [model.READ, model.WRITE, model.READ])
        self.assertEqual([item.marker for item in entries], [True, False, True])

    def test_clearing_after_stored_write(self):
        channel, core = run_channel(self.marker_stimulus())
        self.assertEqual(codes(core), [model.CODE_READ_UNTRACKED, model.CODE_WRITE_STORED, model.CODE_READ_UNTRACKED])

    def test_latency_load_flushes(self):
        stim = stimulus(rl=6, wl=4, crc_wl=12)
        stim.send("ACT", bank=0, row=1)
        stim.burst("WR", 0, 1, fault="edc")
        stim.burst("RD", 0, 1)
        windows = stim.windows(stim.window_count)
        channel = model.ChannelModel(model.ChannelConfig())
        channel.load_config(stim.config)
        core = model.CoreChannel()
        for window in windows[:4]:
            channel.step(window)
        self.assertEqual([burst.captured for burst in channel.pending], [True, False])
        channel.load_config(model.ChannelConfig(check_en=True, rl=6, wl=5, crc_wl=12))
        self.assertEqual(channel.pending, [])
        self.assertEqual(len(channel.fifo), 1)
        self.assertEqual(channel.fifo[0].edc_fail, 0)
        self.assertTrue(channel.clear_pending)

    def test_disable_drops_scheduled_bursts(self):
        stim = stimulus(rl=6, wl=4, crc_wl=12)
        stim.send("ACT", bank=0, row=1)
        stim.burst("WR", 0, 1)
        stim.burst("RD", 0, 1)
        windows = stim.windows(stim.window_count)
        channel = model.ChannelModel(model.ChannelConfig())
        channel.load_config(stim.config)
        for window in windows[:4]:
            channel.step(window)
        self.assertEqual([burst.captured for burst in channel.pending], [True, False])
        channel.load_config(model.ChannelConfig(check_en=False, rl=6, wl=4, crc_wl=12))
        self.assertEqual([burst.captured for burst in channel.pending], [True])
        self.assertTrue(channel.reserved_edc)

    def test_full_fifo_drops_and_marks(self):
        stim = stimulus(rl=4, wl=4, crc_rd_en=False, crc_wr_en=False)
        stim.send("ACT", bank=0, row=1)
        for count in range(model.FIFO_DEPTH + 2):
            stim.burst("RD", 0, count % 60)
        channel = model.ChannelModel(model.ChannelConfig())
        channel.load_config(stim.config)
        for window in stim.windows(stim.window_count):
            channel.step(window)
        self.assertEqual((len(channel.fifo), channel.drops), (model.FIFO_DEPTH, 2))

        channel.fifo.popleft()
        stim.slot = 2 * channel.cycle
        stim.burst("RD", 0, 1)
        for window in stim.windows(stim.window_count)[channel.cycle:]:
            channel.step(window)
        last = channel.fifo[-1]
        self.assertEqual((last.drops, last.marker), (2, True))
        core = model.CoreChannel()
        core.process(last)
        self.assertEqual(core.counters[model.COUNT_DROPPED], 2)

    def test_trailing_drops_leave_in_an_entry(self):
        stim = stimulus(rl=4, wl=4, crc_rd_en=False, crc_wr_en=False)
        stim.send("ACT", bank=0, row=1)
        for count in range(model.FIFO_DEPTH + 2):
            stim.burst("RD", 0, count % 60)
        channel = model.ChannelModel(model.ChannelConfig())
        channel.load_config(stim.config)
        for window in stim.windows(stim.window_count):
            channel.step(window)
        core = model.CoreChannel()
        while channel.fifo:
            core.process(channel.fifo.popleft())
        self.assertEqual(core.counters[model.COUNT_DROPPED], 0)

        channel.step(model.Window())
        entry = channel.fifo.popleft()
        self.assertEqual((entry.kind, entry.drops, entry.marker, channel.drops), (model.DROPS, 2, False, 0))
        records = len(core.records)
        self.assertIsNone(core.process(entry))
        self.assertEqual((core.counters[model.COUNT_DROPPED], len(core.records)), (2, records))

        stim.slot = 2 * channel.cycle
        stim.burst("RD", 0, 1)
        for window in stim.windows(stim.window_count)[channel.cycle:]:
            channel.step(window)
        self.assertEqual((channel.fifo[-1].drops, channel.fifo[-1].marker), (0, True))


# ---- Reads with failed EDC half-lanes ----------------------------------------

STORED = 0x0123456789ABCDEF_FEDCBA9876543210_0F1E2D3C4B5A6978_8796A5B4C3D2E1F0


def flipped(data, *bytes_and_bits):
    for byte, bit in bytes_and_bits:
        data ^= 1 << (8 * byte + bit)
    return data


class HalfLaneTest(unittest.TestCase):
    def read_after_write(self, data, edc_fail):
        core = model.CoreChannel()
        core.process(entry(model.WRITE, data=STORED))
        record = model.unpack_record(core.process(entry(model.READ, data=data, edc_fail=edc_fail)))
        counters = [core.dump()[index] & model.WORD_MASK for index in (0, 1, 2, 6)]
        return record, counters, core

    def test_compared_bytes(self):
        self.assertEqual(model.compared_bytes(0b0000), 0xFFFFFFFF)
        self.assertEqual(model.compared_bytes(0b0001), 0xFFFFAAAA)
        self.assertEqual(model.compared_bytes(0b1000), 0x5555FFFF)
        self.assertEqual(model.compared_bytes(0b0110), 0xAAAA5555)
        self.assertEqual(model.compared_bytes(0b1111), 0)

    # beat 11, lane 0 lies in half 1, lane 0
    def test_transfer_error_in_one_half_lane(self):
        record, counters, core = self.read_after_write(flipped(STORED, (22, 3)), 0b0100)
        self.assertEqual((record["code"], record["edc_fail"], record["mismatch"]), (model.CODE_READ_MATCH, 0b0100, 0))
        self.assertEqual(counters, [1, 0, 0, 1])

    # beat 2, lane 0 passed; beat 9, lane 1 differs too but its half-lane failed at the EDC pin
    def test_stored_difference_in_passing_half_lane(self):
        record, counters, core = self.read_after_write(flipped(STORED, (4, 0), (19, 7)), 0b1000)
        self.assertEqual((record["code"], record["edc_fail"], record["mismatch"]),
                         (model.CODE_READ_MISMATCH, 0b1000, 1 << 4))
        self.assertEqual(counters, [0, 1, 0, 1])

    # transfer error at beat 5, lane 1 (half 0, lane 1) and stored difference at beat 14, lane 0
    def test_transfer_error_and_stored_difference(self):
        record, counters, core = self.read_after_write(flipped(STORED, (11, 2), (28, 5)), 0b0010)
        self.assertEqual((record["code"], record["edc_fail"], record["mismatch"]),
                         (model.CODE_READ_MISMATCH, 0b0010, 1 << 28))
        self.assertEqual(counters, [0, 1, 0, 1])

    def test_all_half_lanes_failed(self):
        for data in (STORED, flipped(STORED, (0, 0), (13, 1), (18, 2), (31, 3))):
            with self.subTest(differs=data != STORED):
                record, counters, core = self.read_after_write(data, 0b1111)
                self.assertEqual((record["code"], record["edc_fail"], record["mismatch"]),
                                 (model.CODE_READ_UNTRACKED, 0b1111, 0))
                self.assertEqual(counters, [0, 0, 1, 1])
                core.process(entry(model.READ, data=STORED))
                self.assertEqual(codes(core)[-1], model.CODE_READ_MATCH)

    def test_unchecked_read_compared_in_full(self):
        data = flipped(STORED, (1, 0), (6, 0), (20, 0), (31, 0))
        record, counters, core = self.read_after_write(data, 0)
        self.assertEqual((record["code"], record["mismatch"]), (model.CODE_READ_MISMATCH, 0x80100042))

    def test_untracked_read_with_all_half_lanes_failed(self):
        core = model.CoreChannel()
        record = model.unpack_record(core.process(entry(model.READ, data=STORED, edc_fail=0b1111)))
        self.assertEqual((record["code"], record["mismatch"]), (model.CODE_READ_UNTRACKED, 0))

    # The faults pass through the bus, the CRC and the capture stage.
    def test_faults_on_the_bus(self):
        cases = ((make_vectors.LaneFaults(device=0b0000, capture=0b0100, edc=0b0000), model.CODE_READ_MATCH, 0b0100),
                 (make_vectors.LaneFaults(device=0b1001, capture=0b0000, edc=0b1000), model.CODE_READ_MISMATCH, 0b1000),
                 (make_vectors.LaneFaults(device=0b0100, capture=0b0010, edc=0b0000), model.CODE_READ_MISMATCH, 0b0010),
                 (make_vectors.LaneFaults(device=0b0001, capture=0b1111, edc=0b0000), model.CODE_READ_UNTRACKED, 0b1111),
                 (make_vectors.LaneFaults(device=0b0000, capture=0b0000, edc=0b1111), model.CODE_READ_UNTRACKED, 0b1111))
        for faults, code, edc_fail in cases:
            with self.subTest(faults=faults):
                stim = stimulus(rl=5, wl=3, crc_rl=3, crc_wl=4)
                stim.send("ACT", bank=1, row=7)
                stim.burst("WR", 1, 4)
                stim.idle(8)
                stim.burst("RD", 1, 4, fault=faults)
                channel, core = run_channel(stim)
                record = model.unpack_record(core.records[-1])
                self.assertEqual((record["code"], record["edc_fail"]), (code, edc_fail))
                self.assertFalse(record["mismatch"] & ~model.compared_bytes(edc_fail))
                self.assertEqual(bool(record["mismatch"]), code == model.CODE_READ_MISMATCH)


# ---- Counters ----------------------------------------------------------------

class CounterTest(unittest.TestCase):
    def test_counts_and_dump(self):
        core = model.CoreChannel()
        for item in (entry(model.WRITE), entry(model.READ), entry(model.READ, data=1, edc_fail=2),
                     entry(model.WRITE, column=9, edc_fail=1), entry(model.MASKED, known=False)):
            core.process(item)
        self.assertEqual(core.counters, [1, 1, 0, 1, 0, 0, 2, 1, 0])
        records = core.dump()
        self.assertEqual([(record >> 56) & 0xFF for record in records], [0x90 + index for index in range(9)])
        self.assertEqual(records[6] & 0xFFFFFFFF, 2)

    def test_counter_wraps(self):
        core = model.CoreChannel()
        core.counters[model.COUNT_WRITE_STORED] = 0xFFFFFFFF
        core.process(entry(model.WRITE))
        self.assertEqual(core.counters[model.COUNT_WRITE_STORED], 0)


# ---- Resets ------------------------------------------------------------------

class ResetTest(unittest.TestCase):
    def test_channel_reset_keeps_configuration(self):
        block = model.BlockModel()
        block.configure([(0x10, 0x09), (model.REG_CTRL, 0x01)])
        channel = block.channels[0]
        slots = model.pack_slots(model.encode_command("ACT", bank=3, row=4), (0, 0))
        block.step((model.Window(ca=slots), model.Window()))
        channel.protocol_errors = 5
        block.cores[0].valid[7] = True
        block.reset_channel(0)
        self.assertEqual((channel.banks.state[3], channel.protocol_errors), (model.UNKNOWN, 0))
        self.assertEqual((channel.config.rl, channel.config.check_en), (0x09, True))
        self.assertFalse(any(block.cores[0].valid))

    def test_drops_before_a_channel_reset_reach_counter_8(self):
        block = model.BlockModel()
        channel = block.channels[0]
        channel.drops = 5
        block.reset_channel(0)
        self.assertEqual(channel.drops, 5)
        block.step((model.Window(), model.Window()))
        self.assertEqual((channel.drops, block.cores[0].counters[model.COUNT_DROPPED]), (0, 5))

    def test_drops_carried_by_a_discarded_entry_reach_counter_8(self):
        block = model.BlockModel()
        channel = block.channels[0]
        channel.fifo.append(model.FifoEntry(kind=model.DROPS, bank=0, row=0, column=0, known=True, data=0,
                                            edc_fail=0, marker=False, drops=7, slot=0))
        channel.drops = 2
        block.reset_channel(0)
        self.assertEqual((len(channel.fifo), channel.drops), (0, 9))
        block.step((model.Window(), model.Window()))
        self.assertEqual((channel.drops, block.cores[0].counters[model.COUNT_DROPPED]), (0, 9))

    def test_core_reset_clears_drops(self):
        block = model.BlockModel()
        block.channels[1].drops = 3
        block.reset_core()
        block.step((model.Window(), model.Window()))
        self.assertEqual((block.channels[1].drops, block.cores[1].counters[model.COUNT_DROPPED]), (0, 0))

    def test_core_reset_clears_counters_and_shadow(self):
        block = model.BlockModel()
        block.cores[1].counters[model.COUNT_READ_MATCH] = 3
        block.cores[1].valid[0] = True
        block.channels[1].protocol_errors = 2
        block.reset_core()
        self.assertEqual(block.cores[1].counters, [0] * model.CORE_COUNTERS)
        self.assertFalse(any(block.cores[1].valid))
        self.assertEqual(block.channels[1].protocol_errors, 2)


# ---- Registers and ring ------------------------------------------------------

class RegisterTest(unittest.TestCase):
    def test_reset_values_and_masks(self):
        registers = model.RegisterFile()
        self.assertEqual([registers.read(address) for address in (0x00, 0x01, 0x02, 0x03)], [0xDC, 0, 0, 0])
        self.assertEqual([registers.read(0x10 + offset) for offset in range(11)],
                         [0x10, 0x08, 0x82, 0x8A, 0x03, 0, 0, 0, 0xFF, 0xFF, 0xFF])
        self.assertEqual(registers.read(0x2A), 0xFF)
        registers.write(0x22, 0xFF)
        registers.write(0x00, 0x11)
        registers.write(0x30, 0x11)
        registers.write(0x41, 0x11)
        self.assertEqual((registers.read(0x22), registers.read(0x00), registers.read(0x30), registers.read(0x41)),
                         (0x8F, 0xDC, 0, 0))
        registers.write(0x10, 0x3F)
        self.assertEqual(registers.read(0x10), 0x3F)
        self.assertEqual(model.ChannelConfig.from_registers(registers, 0).read_latency, 32)

    def test_snapshot(self):
        block = model.BlockModel()
        block.cores[1].counters[model.COUNT_MASKED_WRITE] = 0x01020304
        block.channels[1].protocol_errors = 0xA0B0C0D0
        block.registers.write(model.REG_COMMAND, 1)
        self.assertEqual(block.registers.read(model.REG_STATUS), 0)
        block.apply_registers()
        self.assertEqual(block.registers.read(model.REG_STATUS), 1)
        self.assertEqual([block.registers.read(0x80 + 4 * 5 + byte) for byte in range(4)], [4, 3, 2, 1])
        self.assertEqual(block.registers.read(0x80 + 4 * 9 + 3), 0xA0)


class RingTest(unittest.TestCase):
    def node(self):
        node = model.RingNode(model.RegisterFile())
        node.clock(0, 0)
        for edge in range(model.RELEASE_EDGES):
            node.clock(1, 0)
        return node

    def drive(self, node, cycles):
        return [node.clock(1, valid, data) for valid, data in cycles]

    def test_write_applied_and_not_forwarded(self):
        node = self.node()
        outputs = self.drive(node, model.ring_cycles([model.ring_message(model.TYPE_WRITE, 0, 0x11, 0x21)]) + [(0, 0)] * 4)
        self.assertEqual(node.registers.read(0x11), 0x21)
        self.assertTrue(all(valid == 0 for valid, data in outputs))

    def test_forward_decrements_hops(self):
        node = self.node()
        outputs = self.drive(node, [(1, 0x02), (1, 0x11), (1, 0x21), (0, 0), (0, 0), (0, 0)])
        self.assertEqual(outputs[2:5], [(1, 0x01), (1, 0x11), (1, 0x21)])
        self.assertEqual(node.registers.read(0x11), 0x08)

    def test_read_answered_in_place(self):
        node = self.node()
        outputs = self.drive(node, [(1, 0x40), (1, 0x00), (1, 0x77), (0, 0), (0, 0), (0, 0)])
        self.assertEqual(outputs[2:5], [(1, 0x80), (1, 0x00), (1, 0xDC)])

    def test_response_forwarded_unchanged(self):
        node = self.node()
        outputs = self.drive(node, [(1, 0x85), (1, 0x01), (1, 0x33), (0, 0), (0, 0), (0, 0)])
        self.assertEqual(outputs[2:5], [(1, 0x85), (1, 0x01), (1, 0x33)])

    def test_dropped_messages(self):
        node = self.node()
        cycles = [(1, 0xC0), (1, 0x11), (1, 0x01), (0, 0),
                  (1, 0x00), (1, 0x11), (0, 0),
                  (1, 0x00), (1, 0x11), (1, 0x05), (1, 0x00), (1, 0x15), (1, 0x06), (0, 0), (0, 0), (0, 0)]
        outputs = self.drive(node, cycles)
        self.assertEqual(node.registers.read(0x11), 0x05)
        self.assertEqual(node.registers.read(0x15), 0x00)
        self.assertTrue(all(valid == 0 for valid, data in outputs))

    def test_message_after_ring_reset(self):
        node = model.RingNode(model.RegisterFile())
        node.clock(0, 0)
        node.clock(1, 0)
        node.clock(1, 0)
        self.drive(node, [(1, 0x00), (1, 0x11), (1, 0x0C), (0, 0)])
        self.assertEqual(node.registers.read(0x11), 0x0C)

        node = model.RingNode(model.RegisterFile())
        node.clock(0, 0)
        node.clock(1, 0)
        outputs = self.drive(node, [(1, 0x01), (1, 0x11), (1, 0x0C), (0, 0), (0, 0), (0, 0), (0, 0)])
        self.assertEqual(node.registers.read(0x11), 0x08)
        self.assertTrue(all(valid == 0 for valid, data in outputs))

    def test_reset_cuts_forwarding(self):
        node = self.node()
        outputs = [node.clock(1, 1, 0x03), node.clock(1, 1, 0x11), node.clock(1, 1, 0x21),
                   node.clock(1, 0), node.clock(0, 0), node.clock(1, 0), node.clock(1, 0), node.clock(1, 0)]
        self.assertEqual(outputs[2:4], [(1, 0x02), (1, 0x11)])
        self.assertTrue(all(valid == 0 for valid, data in outputs[4:]))


# ---- Vector files ------------------------------------------------------------

class VectorTest(unittest.TestCase):
    def test_committed_vectors_match_generator(self):
        files = make_vectors.generate(make_vectors.SEED)
        for name, text in files.items():
            with self.subTest(file=name):
                with open(os.path.join(make_vectors.OUTPUT, name)) as handle:
                    self.assertEqual(handle.read(), text)


if __name__ == "__main__":
    unittest.main()
