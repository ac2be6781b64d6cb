#!/usr/bin/env python3
"""Write the testbench cases into tests/cases from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sst_model as m  # noqa: E402

# BENCH OPERATIONS
OP_BEAT = 0x00                 # | tuser, | 4 for tlast on the last repeat
OP_CFG_WRITE = 0x10
OP_CFG_READ = 0x11             # low <= value <= high
OP_CFG_READ_MASK = 0x12        # value & mask == expect & mask
OP_CFG_SYNC = 0x13
OP_UNION_WINDOW_START = 0x55
OP_UNION_WINDOW_STOP = 0x56
OP_CFG_RESET_WRITE = 0x15
OP_CFG_CORE_RESET = 0x16      # rst_core_n a given number of ns after cfg_req rises
OP_WAIT_OUTPUT = 0x20
OP_WAIT_CYCLES = 0x21
OP_HEADER_GATE = 0x22
OP_OUTPUT_BY = 0x23           # at least this many records taken by now
OP_OUTPUT_AT_MOST = 0x24      # at most this many records taken by now
OP_OUT_MODE = 0x30
OP_OUT_HOLD = 0x31
OP_IN_GAPS = 0x32
OP_CORE_RESET_ASSERT = 0x40
OP_CORE_RESET_RELEASE = 0x41
OP_SCAN_MODE = 0x42
OP_RELEASE_SAVE = 0x43
OP_RELEASE_CHECK = 0x44       # bit 0 picks rst_cfg_n, bits [15:8] the cycles fewer than saved
OP_MEASURE_START = 0x50
OP_MEASURE_STOP = 0x51
OP_STALL_START = 0x53
OP_STALL_CHECK = 0x54
OP_WALK_WINDOW_START = 0x57
OP_WALK_WINDOW_STOP = 0x58    # at least this many records checked against the walk rate
OP_READY_GAP_START = 0x59
OP_READY_GAP_CHECK = 0x5A     # at most this many cycles with a beat offered and not taken
OP_END = 0x7F

OUT_READY = 0
OUT_RANDOM = 1

STIM_LIMIT = 32768            # array depths in the bench
EXPECT_LIMIT = 4096
ALL_REGISTERS = [m.ID, m.CONTROL, m.STATUS, m.ERROR, m.MATRIX_LOW, m.MATRIX_HIGH, m.RANK,
                 m.MATRIX_LOW_ACTIVE, m.MATRIX_HIGH_ACTIVE, m.RANK_ACTIVE,
                 m.SWATH_COUNT, m.BLOB_COUNT, m.UNION_COUNT]
UNUSED_ADDRESSES = [0x07, 0x0B, 0x0C, 0x0F, 0x13, 0x14, 0x20, 0x42, 0x80, 0xC3, 0xFF]


class Swath:
    def __init__(self, index, width, first=False, last=False):
        self.index = index
        self.width = width
        self.first = first
        self.last = last
        self.records = []                    # (label, Features, reserved bits)
        self.top = [[0] * (8 * width), [0] * (8 * width)]
        self.bottom = [[0] * (8 * width), [0] * (8 * width)]
        self.header_reserved = 0

    def add_record(self, label, regions=1, peak=10, cols=(0, 0), rows=(0, 0), count=1, reserved=0):
        features = m.Features(regions, peak, cols[0], cols[1], rows[0], rows[1], count)
        self.records.append((label, features, reserved))

    def ensure_records(self, rng=None):
        """Give every band label without a record a small record of its own."""
        present = {label for label, _, _ in self.records}
        for band in (self.top, self.bottom):
            for row in band:
                for value in row:
                    label = m.pixel_label(value)
                    if label and label not in present:
                        present.add(label)
                        peak = rng.randrange(1, 256) if rng else 16
                        regions = 1 << m.pixel_region(value)
                        self.add_record(label, regions, peak, (0, 8 * self.width - 1), (0, 3), 1)

    def band_beats(self, band):
        beats = []
        for row in band:
            for word in range(self.width):
                beats.append(m.beat_of_pixels(row[8 * word:8 * word + 8]))
        return beats


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = m.HostaSst()
        self.ops = []
        # First access right after the power-on reset, inside the table sweep
        self.read_masked(m.STATUS, m.STATUS_SWEEP, m.WORD_MASK & ~m.STATUS_UNIONS, sync=False)

    # OPERATION LIST
    def op(self, code, payload=0, repeat=1):
        self.ops.append((repeat, code, payload))

    def cfg_payload(self, address, low, high):
        return (low & m.WORD_MASK) | (high & m.WORD_MASK) << 32 | (address & 0xFF) << 64

    def write(self, address, value, sync=True):
        self.model.write(address, value)
        self.op(OP_CFG_WRITE, self.cfg_payload(address, value, 0))
        if sync:
            self.op(OP_CFG_SYNC)

    def read(self, address, sync=True):
        _, low, high = self.model.read(address)
        self.op(OP_CFG_READ, self.cfg_payload(address, low, high))
        if sync:
            self.op(OP_CFG_SYNC)

    def read_masked(self, address, expect, mask, sync=True):
        self.op(OP_CFG_READ_MASK, self.cfg_payload(address, expect, mask))
        if sync:
            self.op(OP_CFG_SYNC)

    def read_all(self):
        for address in ALL_REGISTERS:
            self.read(address, sync=False)
        self.op(OP_CFG_SYNC)

    def quiet(self):
        """Wait for every expected record so far, so that the registers are settled."""
        self.op(OP_WAIT_OUTPUT, len(self.model.outputs))
        self.op(OP_WAIT_CYCLES, 8)

    def wait(self, cycles):
        self.op(OP_WAIT_CYCLES, cycles)

    def out_mode(self, random_ready, probability=128):
        self.op(OP_OUT_MODE, (OUT_RANDOM if random_ready else OUT_READY) | probability << 8)

    def in_gaps(self, probability):
        self.op(OP_IN_GAPS, probability)

    # STREAM
    def beat(self, kind, data, last=False, repeat=1):
        opens = kind == m.HEADER and self.model.phase == "idle"
        due = len(self.model.outputs)
        if self.model.fault_outputs is not None:
            due = self.model.fault_outputs
        for count in range(repeat):
            self.model.beat(kind, data, last and count == repeat - 1)
        if opens and self.model.swath is not None:
            # Every resolve due before this header must have reached the output first.
            # After an ORDER fault, or when the header itself forces a resolve (a first
            # swath while a scan is open), the header may be taken at the port and wait
            # inside the block, so only the resolves due before the fault are awaited.
            self.op(OP_HEADER_GATE, due)
            self.model.fault_outputs = None
        self.op(OP_BEAT | kind | (4 if last else 0), data, repeat)

    def beats(self, kind, words, last_on_final=False):
        """Send words of one kind, folding runs of equal words into one operation."""
        index = 0
        total = len(words)
        while index < total:
            run = 1
            while index + run < total and words[index + run] == words[index]:
                run += 1
            final = last_on_final and index + run == total
            if final and run > 1:
                self.beat(kind, words[index], False, run - 1)
                self.beat(kind, words[index], True)
            else:
                self.beat(kind, words[index], final, run)
            index += run

    def header(self, swath, record_count=None, width=None):
        count = len(swath.records) if record_count is None else record_count
        data = m.header_word(swath.index, swath.width if width is None else width, count,
                             swath.first, swath.last, swath.header_reserved)
        self.beat(m.HEADER, data)

    def records(self, swath):
        for label, features, reserved in swath.records:
            self.beat(m.RECORD, m.record_word(label, features, reserved))

    def send(self, swath, after_header=None, stop_top=None, stop_bottom=None):
        """Send one swath, or its start up to stop_top or stop_bottom band beats."""
        if after_header:
            # Registers read after the header must not see an earlier walk still running.
            self.quiet()
        self.header(swath)
        if after_header:
            after_header()
        self.records(swath)
        top = swath.band_beats(swath.top)
        if stop_top is not None:
            self.beats(m.TOP_BAND, top[:stop_top])
            return top[stop_top:]
        self.beats(m.TOP_BAND, top)
        bottom = swath.band_beats(swath.bottom)
        if stop_bottom is not None:
            self.beats(m.BOTTOM_BAND, bottom[:stop_bottom])
            return bottom[stop_bottom:]
        self.beats(m.BOTTOM_BAND, bottom, last_on_final=True)
        return None

    # CORE RESET
    def core_reset(self, hold_cycles, during=None):
        """rst_core_n alone: records before it must be a prefix, the model restarts."""
        segment_start = len(self.model.outputs)
        self.op(OP_CORE_RESET_ASSERT, segment_start)
        self.op(OP_WAIT_CYCLES, hold_cycles // 2)
        pending_write = None
        if during:
            pending_write = during
            address, value = during
            self.op(OP_CFG_WRITE, self.cfg_payload(address, value, 0))
        self.op(OP_WAIT_CYCLES, hold_cycles - hold_cycles // 2)
        self.op(OP_CORE_RESET_RELEASE)
        self.model.core_reset()
        if pending_write:
            self.model.write(*pending_write)

    def core_reset_access(self, address, value, write, delay, hold, late=False):
        """An access that rst_core_n meets delay ns after cfg_req rises, performed after the release."""
        self.model.core_reset()
        if write:
            self.model.write(address, value)
        else:
            value = self.model.read(address)[0]
        payload = ((value & m.WORD_MASK) | (address & 0xFF) << 64 | delay << 88 | hold << 96
                   | int(write) << 112 | int(late) << 113)
        self.op(OP_CFG_CORE_RESET, payload)

    def send_unbroken(self, swath, allowed=0):
        """Send one swath and count the cycles in which a beat after its header waits at the port."""
        self.header(swath)
        self.op(OP_READY_GAP_START)
        self.records(swath)
        self.beats(m.TOP_BAND, swath.band_beats(swath.top))
        self.beats(m.BOTTOM_BAND, swath.band_beats(swath.bottom), last_on_final=True)
        self.op(OP_READY_GAP_CHECK, allowed | (swath.index & 0xFFFF) << 32)

    def finish(self):
        self.quiet()
        for address in (m.UNION_COUNT, m.BLOB_COUNT, m.SWATH_COUNT, m.ERROR):
            self.read(address, sync=False)
        self.op(OP_CFG_SYNC)
        self.op(OP_END, len(self.model.outputs))

    # FILES
    def stim_lines(self):
        lines = []
        for repeat, code, payload in self.ops:
            assert 1 <= repeat < 1 << 16
            lines.append("%04x%02x%032x" % (repeat, code, payload))
        return lines

    def write_files(self, folder):
        stim = self.stim_lines()
        expect = ["%01x%032x" % (last, data) for last, data in self.model.outputs]
        assert len(stim) <= STIM_LIMIT, (self.name, len(stim))
        assert len(expect) <= EXPECT_LIMIT, (self.name, len(expect))
        banner = "// Generated by model/gen_cases.py from model/sst_model.py. Do not edit.\n"
        with open(os.path.join(folder, self.name + ".stim.hex"), "w") as handle:
            handle.write(banner)
            handle.write("\n".join(stim) + "\n")
        with open(os.path.join(folder, self.name + ".expect.hex"), "w") as handle:
            handle.write(banner)
            if expect:
                handle.write("\n".join(expect) + "\n")


# WAFER IMAGES
class Wafer:
    """A sparse defect image with a region mask, cut into swaths that overlap by two rows."""

    def __init__(self, rng, columns, swath_rows, swaths, region_block=64):
        self.rng = rng
        self.columns = columns
        self.swath_rows = swath_rows
        self.swaths = swaths
        self.rows = swaths * (swath_rows - 2) + 2
        self.pixels = {}
        self.region_block = region_block
        blocks = (columns + region_block - 1) // region_block
        self.region_columns = [rng.randrange(8) for _ in range(blocks)]
        self.region_rows = [rng.randrange(8) for _ in range((self.rows + 15) // 16)]

    def region(self, row, column):
        return (self.region_columns[column // self.region_block] + self.region_rows[row // 16]) % 8

    def put(self, row, column):
        if 0 <= row < self.rows and 0 <= column < self.columns:
            self.pixels[(row, column)] = self.rng.randrange(1, 256)

    def blob(self, row, column, size):
        for _ in range(size):
            self.put(row, column)
            row += self.rng.choice((-1, 0, 0, 1))
            column += self.rng.choice((-1, 0, 1))

    def rectangle(self, row, column, height, width):
        for r in range(row, row + height):
            for c in range(column, column + width):
                self.put(r, c)

    def seam_row(self, seam):
        """First wafer row of seam (the bottom band of swath seam - 1)."""
        return seam * (self.swath_rows - 2)

    def swath_first_row(self, number):
        return number * (self.swath_rows - 2)

    def scatter(self, count, max_size, near_seams=0.5):
        for _ in range(count):
            if self.rng.random() < near_seams and self.swaths > 1:
                seam = self.rng.randrange(1, self.swaths)
                row = self.seam_row(seam) + self.rng.randrange(-3, 5)
            else:
                row = self.rng.randrange(self.rows)
            self.blob(row, self.rng.randrange(self.columns), self.rng.randrange(1, max_size + 1))

    def cut(self, first_index, width_words=None):
        """Label every swath on its own (8-connected), build records and bands."""
        width_words = width_words or self.columns // 8
        result = []
        for number in range(self.swaths):
            top_row = self.swath_first_row(number)
            rows = range(top_row, top_row + self.swath_rows)
            inside = {p for p in self.pixels if p[0] in rows}
            components = []
            seen = set()
            for start in sorted(inside):
                if start in seen:
                    continue
                seen.add(start)
                stack = [start]
                members = []
                while stack:
                    r, c = stack.pop()
                    members.append((r, c))
                    for dr in (-1, 0, 1):
                        for dc in (-1, 0, 1):
                            neighbour = (r + dr, c + dc)
                            if neighbour in inside and neighbour not in seen:
                                seen.add(neighbour)
                                stack.append(neighbour)
                components.append(members)
            assert len(components) <= 511, "too many labels in one swath"
            labels = list(range(1, 512))
            self.rng.shuffle(labels)
            swath = Swath(first_index + number, width_words, number == 0, number == self.swaths - 1)
            label_of = {}
            for members, label in zip(components, labels):
                regions = 0
                count = 0
                for pixel in members:
                    label_of[pixel] = label
                    regions |= 1 << self.region(*pixel)
                    if number == 0 or pixel[0] >= top_row + 2:
                        count += 1
                features = m.Features(regions, max(self.pixels[p] for p in members),
                                      min(p[1] for p in members), max(p[1] for p in members),
                                      min(p[0] for p in members), max(p[0] for p in members),
                                      min(count, m.COUNT_LIMIT))
                swath.records.append((label, features, 0))
            swath.records.sort(key=lambda item: self.rng.random())
            for band, first_band_row in ((swath.top, top_row), (swath.bottom, top_row + self.swath_rows - 2)):
                for row in range(2):
                    for column in range(8 * width_words):
                        wafer_row = first_band_row + row
                        label = label_of.get((wafer_row, column), 0)
                        band[row][column] = m.pixel(label, self.region(wafer_row, column))
            result.append(swath)
        return result

    def blobs(self):
        """Ground truth: every 8-connected defect of the whole image with its merged features."""
        seen = set()
        found = []
        for start in sorted(self.pixels):
            if start in seen:
                continue
            seen.add(start)
            stack = [start]
            members = []
            while stack:
                r, c = stack.pop()
                members.append((r, c))
                for dr in (-1, 0, 1):
                    for dc in (-1, 0, 1):
                        neighbour = (r + dr, c + dc)
                        if neighbour in self.pixels and neighbour not in seen:
                            seen.add(neighbour)
                            stack.append(neighbour)
            regions = 0
            for pixel in members:
                regions |= 1 << self.region(*pixel)
            found.append((regions, max(self.pixels[p] for p in members),
                          min(p[1] for p in members), max(p[1] for p in members),
                          min(p[0] for p in members), max(p[0] for p in members),
                          min(len(members), m.COUNT_LIMIT)))
        return sorted(found)


def check_against_wafer(wafer, outputs):
    """With an open matrix the model must give the image's own connected components."""
    seen = []
    for last, data in outputs:
        if last:
            continue
        f = m.record_features(data)
        seen.append((f.regions, f.peak, f.col_first, f.col_last, f.row_first, f.row_last, f.count))
    assert sorted(seen) == wafer.blobs(), "model disagrees with the image components"


# SWATH HELPERS
def fill(band, row, first, last, label, region=0):
    for column in range(first, last + 1):
        band[row][column] = m.pixel(label, region)


def put(band, row, column, label, region=0):
    band[row][column] = m.pixel(label, region)


def random_bands(rng, swath, labels, density, regions=8, junk=False):
    for band in (swath.top, swath.bottom):
        for row in band:
            for column in range(len(row)):
                region = rng.randrange(regions)
                reserved = rng.randrange(16) if junk else 0
                label = rng.choice(labels) if rng.random() < density else 0
                row[column] = m.pixel(label, region, reserved)


def random_records(rng, swath, labels, rows):
    for label in labels:
        c0 = rng.randrange(8 * swath.width)
        c1 = min(8 * swath.width - 1, c0 + rng.randrange(40))
        r0 = rows[0] + rng.randrange(rows[1] - rows[0])
        r1 = min(4095, r0 + rng.randrange(30))
        swath.add_record(label, rng.randrange(256), rng.randrange(256), (c0, c1), (r0, r1),
                         rng.choice((rng.randrange(1, 60), rng.randrange(300, 1024))))


def random_scan(rng, count, first_index, widths, label_pool, density, junk=False, holes=0.0):
    """Swaths whose bands are random label fields (not an image), for union and seam coverage."""
    swaths = []
    for number in range(count):
        width = rng.choice(widths)
        swath = Swath(first_index + number, width, number == 0, number == count - 1)
        labels = rng.sample(range(1, 512), rng.choice(label_pool))
        random_bands(rng, swath, labels, density, junk=junk)
        random_records(rng, swath, labels, (number * 30, number * 30 + 30))
        if holes:
            swath.records = [r for r in swath.records if rng.random() >= holes]
        rng.shuffle(swath.records)
        swaths.append(swath)
    return swaths


def random_matrix(rng, blocked):
    value = (1 << 64) - 1
    for _ in range(blocked):
        value &= ~(1 << rng.randrange(64))
    return value & m.WORD_MASK, value >> 32


def random_ranks(rng):
    return sum(rng.randrange(8) << (3 * code) for code in range(8))


def commit(case, low=None, high=None, rank=None):
    if low is not None:
        case.write(m.MATRIX_LOW, low)
    if high is not None:
        case.write(m.MATRIX_HIGH, high)
    if rank is not None:
        case.write(m.RANK, rank)
    case.write(m.CONTROL, 1)


# CASES
def case_workload():
    case = Case("workload", 101)
    rng = case.rng
    wafer = Wafer(rng, 2048, 24, 4)
    wafer.scatter(70, 24)
    seam = wafer.seam_row(2)
    wafer.rectangle(seam - 1, 0, 4, 2048)                  # seam-long blob
    for column in range(8, 2040, 160):
        wafer.rectangle(seam - 6, column, 14, 3)           # defects crossing the same seam
    wafer.rectangle(wafer.seam_row(1) - 3, 700, 8, 40)
    swaths = wafer.cut(0x100)

    case.op(OP_MEASURE_START)
    for swath in swaths:
        case.send(swath)
    case.op(OP_MEASURE_STOP)
    case.quiet()
    check_against_wafer(wafer, case.model.outputs)
    case.read(m.SWATH_COUNT, sync=False)
    case.read(m.BLOB_COUNT, sync=False)
    case.read(m.UNION_COUNT, sync=False)
    case.read(m.STATUS)

    # UNION BACKLOG
    # Every even column of both rows holds a label of its own in both swaths, so each band
    # beat raises four unions of two roots and the queue stays full. The union interval
    # is timed over 90 beats of that backlog, once the merger's own buffer has filled.
    width = 63
    older = Swath(0x200, width, first=True)
    newer = Swath(0x201, width, last=True)
    label = 1
    for row in range(2):
        for column in range(0, 8 * width, 2):
            region = (column // 64) % 8
            put(older.bottom, row, column, label, region)
            put(newer.top, row, column, label, region)
            older.add_record(label, 1 << region, rng.randrange(256), (column, column),
                             (row + 20, row + 22), 3)
            newer.add_record(label, 1 << region, rng.randrange(256), (column, column),
                             (row + 20, row + 22), 2)
            label += 1
    rng.shuffle(newer.records)
    case.send(older)
    rest = case.send(newer, stop_top=12)
    case.read_masked(m.STATUS, m.STATUS_SCAN_OPEN | m.STATUS_UNIONS, m.WORD_MASK, sync=False)
    case.beats(m.TOP_BAND, rest[:20])
    case.op(OP_UNION_WINDOW_START, 4)
    case.beats(m.TOP_BAND, rest[20:110])
    case.op(OP_UNION_WINDOW_STOP)
    case.beats(m.TOP_BAND, rest[110:])
    case.beats(m.BOTTOM_BAND, newer.band_beats(newer.bottom), last_on_final=True)
    case.op(OP_CFG_SYNC)
    case.quiet()
    case.read(m.UNION_COUNT)
    case.read(m.BLOB_COUNT)
    case.finish()
    return case


def case_backpressure():
    case = Case("backpressure", 202)
    rng = case.rng
    case.out_mode(True, 128)
    case.in_gaps(80)
    wafer = Wafer(rng, 512, 20, 5, region_block=32)
    wafer.scatter(120, 16, near_seams=0.6)
    wafer.rectangle(wafer.seam_row(3) - 1, 0, 4, 512)
    swaths = wafer.cut(0x40)
    for swath in swaths:
        case.send(swath)
    case.quiet()
    check_against_wafer(wafer, case.model.outputs)

    # Narrow swaths with random label fields, widths changing
    for swath in random_scan(rng, 5, 0x80, [3, 7, 12, 20], [20, 60], 0.3):
        case.send(swath)
    case.out_mode(True, 40)
    case.in_gaps(200)
    for swath in random_scan(rng, 3, 0x90, [5, 9], [10, 40], 0.2):
        case.send(swath)
    case.quiet()
    case.read(m.BLOB_COUNT)
    case.finish()
    return case


def case_reset_core():
    case = Case("reset_core", 303)
    rng = case.rng
    case.out_mode(True, 160)

    # Scan before the first reset: a commit, a flag and a pending commit
    swaths = random_scan(rng, 3, 0x10, [16], [40], 0.25)
    swaths[0].records.append((0, m.Features(1, 1, 0, 0, 0, 0, 1), 0))
    case.send(swaths[0])
    low, high = random_matrix(rng, 20)
    commit(case, low, high, random_ranks(rng))
    case.send(swaths[1])

    def pending():
        case.write(m.MATRIX_HIGH, 0x12345678)
        case.write(m.CONTROL, 1)
        case.read(m.CONTROL)
    case.send(swaths[2], after_header=pending, stop_bottom=9)
    case.core_reset(40, during=(m.RANK, 0x00ABCDEF))
    case.op(OP_CFG_SYNC)
    case.read_masked(m.STATUS, m.STATUS_SWEEP, m.WORD_MASK & ~m.STATUS_UNIONS)
    case.wait(600)
    case.read_all()

    # Scan after the reset, with a label that has no record
    swaths = random_scan(rng, 3, 0x20, [12], [30], 0.25)
    victim = m.pixel_label(next(v for v in swaths[1].top[0] if m.pixel_label(v)))
    swaths[1].records = [r for r in swaths[1].records if r[0] != victim]
    for swath in swaths:
        case.send(swath)
    assert case.model.error & m.ERROR_NO_RECORD
    case.quiet()
    case.read_all()

    # Reset while the output is held off and a walk waits, then an access at once
    swaths = random_scan(rng, 2, 0x30, [10], [60], 0.3)
    swaths[1].last = False
    case.out_mode(False)
    case.send(swaths[0])
    case.op(OP_OUT_HOLD, 3000)
    case.send(swaths[1])
    case.wait(200)
    case.core_reset(25)
    case.read_masked(m.STATUS, m.STATUS_SWEEP, m.WORD_MASK & ~m.STATUS_UNIONS, sync=False)
    case.read(m.ID, sync=False)
    case.write(m.MATRIX_LOW, 0x0F0F0F0F, sync=False)
    case.read(m.MATRIX_LOW, sync=False)
    case.op(OP_CFG_SYNC)
    case.wait(600)
    case.read_all()
    case.out_mode(True, 100)
    for swath in random_scan(rng, 3, 0x40, [8, 14], [30], 0.3):
        case.send(swath)
    case.quiet()
    case.read_all()

    # The same release in functional mode and with scan_mode high, a header
    # waiting at the port from the release
    for scan_mode, first_index in ((0, 0x50), (1, 0x58)):
        case.op(OP_SCAN_MODE, scan_mode)
        case.core_reset(20)
        for swath in random_scan(rng, 2, first_index, [6], [20], 0.3):
            case.send(swath)
        case.quiet()
        if scan_mode:
            case.op(OP_RELEASE_CHECK, 2 << 8)
        else:
            case.op(OP_RELEASE_SAVE)
    case.read_all()
    case.op(OP_SCAN_MODE, 0)
    case.finish()
    return case


def case_reset_cfg():
    case = Case("reset_cfg", 404)
    rng = case.rng
    swaths = random_scan(rng, 4, 0x60, [12], [40], 0.25)
    swaths[0].records.append((0, m.Features(1, 1, 0, 0, 0, 0, 1), 0))
    case.send(swaths[0])
    case.quiet()
    case.read(m.ERROR)

    # Host drops the request inside the reset: the crossed write must land with its own data
    case.model.write(m.MATRIX_LOW, 0x1357_9BDF)
    case.op(OP_CFG_RESET_WRITE, case.cfg_payload(m.MATRIX_LOW, 0x13579BDF, 0) | 5 << 88 | 3 << 96)
    case.read(m.MATRIX_LOW, sync=False)
    case.send(swaths[1])
    case.op(OP_CFG_SYNC)

    # Request held through the reset: performed and acknowledged after the release
    for delay, value in ((1, 0x00123456), (2, 0x00654321), (6, 0x00777000)):
        case.model.write(m.RANK, value)
        case.op(OP_CFG_RESET_WRITE,
                case.cfg_payload(m.RANK, value, 0) | delay << 88 | 2 << 96 | 1 << 104)
        case.read(m.RANK, sync=False)
    case.model.write(m.MATRIX_HIGH, 0xFEDCBA98)
    case.op(OP_CFG_RESET_WRITE, case.cfg_payload(m.MATRIX_HIGH, 0xFEDCBA98, 0) | 4 << 88 | 4 << 96)
    case.read(m.MATRIX_HIGH, sync=False)
    case.op(OP_CFG_SYNC)
    case.quiet()
    case.read_all()

    # Commit request through a reset
    case.model.write(m.CONTROL, 1)
    case.op(OP_CFG_RESET_WRITE, case.cfg_payload(m.CONTROL, 1, 0) | 3 << 88 | 2 << 96 | 1 << 104)
    case.read(m.CONTROL)
    case.send(swaths[2])
    case.quiet()
    case.read_all()

    # Flags survive a port reset
    case.model.write(m.ERROR, 0)
    case.op(OP_CFG_RESET_WRITE, case.cfg_payload(m.ERROR, 0, 0) | 2 << 88 | 2 << 96 | 1 << 104)
    case.read(m.ERROR)
    case.write(m.ERROR, m.ERROR_RECORD)
    case.read(m.ERROR)
    case.send(swaths[3])
    case.quiet()
    case.read_all()

    # A request raised just before the reset and held through it, in functional
    # mode and with scan_mode high. The two releases lie close together, so the
    # clocks keep their phase and the crossings take the same time in both.
    for scan_mode, value in ((0, 0x00246802), (1, 0x00135791)):
        case.op(OP_SCAN_MODE, scan_mode)
        case.model.write(m.RANK, value)
        case.op(OP_CFG_RESET_WRITE, case.cfg_payload(m.RANK, value, 0) | 3 << 96 | 1 << 104)
        case.op(OP_CFG_SYNC)
        if scan_mode:
            case.op(OP_RELEASE_CHECK, 1 | 2 << 8)
        else:
            case.op(OP_RELEASE_SAVE)
        case.read(m.RANK)
    case.op(OP_SCAN_MODE, 0)
    case.finish()
    return case


def small_scan(case, count, first_index, width=6, labels=(10,), density=0.3):
    return random_scan(case.rng, count, first_index, [width], list(labels), density)


def check_flags(case, clear_first=None):
    case.quiet()
    case.read(m.ERROR)
    if clear_first:
        case.write(m.ERROR, clear_first)
        case.read(m.ERROR)
    case.write(m.ERROR, 0x1F)
    case.read(m.ERROR)


def case_errors():
    case = Case("errors", 505)
    case.read(m.ERROR)

    # ORDER: a band beat where a record is due
    swaths = small_scan(case, 3, 0x300)
    case.send(swaths[0])
    short = swaths[1]
    case.header(short)
    for label, features, reserved in short.records[:-2]:
        case.beat(m.RECORD, m.record_word(label, features, reserved))
    case.beat(m.TOP_BAND, 0x55)
    case.beat(m.TOP_BAND, 0x66, last=True)
    case.send(swaths[2])
    check_flags(case)

    # ORDER: early tlast in the top band, then no band is stored
    swaths = small_scan(case, 3, 0x310)
    case.send(swaths[0])
    top = swaths[1].band_beats(swaths[1].top)
    case.header(swaths[1])
    case.records(swaths[1])
    case.beats(m.TOP_BAND, top[:5])
    case.beat(m.TOP_BAND, top[5], last=True)
    case.send(swaths[2])
    check_flags(case)

    # ORDER: missing tlast on the last beat, and a stray beat after it
    swaths = small_scan(case, 3, 0x320)
    case.send(swaths[0])
    case.header(swaths[1])
    case.records(swaths[1])
    case.beats(m.TOP_BAND, swaths[1].band_beats(swaths[1].top))
    case.beats(m.BOTTOM_BAND, swaths[1].band_beats(swaths[1].bottom))
    case.beat(m.BOTTOM_BAND, 0x1234, last=True)
    case.send(swaths[2])
    check_flags(case)

    # ORDER: tlast on a record of a last swath
    swaths = small_scan(case, 2, 0x330)
    case.send(swaths[0])
    case.header(swaths[1])
    case.beat(m.RECORD, m.record_word(swaths[1].records[0][0], swaths[1].records[0][1]), last=True)
    check_flags(case)

    # ORDER: header without the first flag while no scan is open
    swaths = small_scan(case, 2, 0x340)
    swaths[0].first = False
    case.send(swaths[0])
    case.send(swaths[1])
    check_flags(case)

    # ORDER: first header while a scan is open
    swaths = small_scan(case, 2, 0x350)
    swaths[1].last = False
    case.send(swaths[0])
    case.send(swaths[1])
    fresh = small_scan(case, 2, 0x360)
    case.send(fresh[0])
    case.send(fresh[1])
    check_flags(case)

    # ORDER: beats while no swath is open
    case.beat(m.RECORD, 0x77)
    case.beat(m.TOP_BAND, 0x88)
    case.beat(m.BOTTOM_BAND, 0x99, last=True)
    case.beat(m.BOTTOM_BAND, 0xAA, last=True)
    check_flags(case)

    # HEADER: width 0, width 257, record count 512, between swaths of one scan
    swaths = small_scan(case, 3, 0x370)
    case.send(swaths[0])
    case.beat(m.HEADER, m.header_word(0x371, 0, 1, False, False))
    case.beat(m.RECORD, 0x5, last=True)
    case.read(m.SWATH_COUNT)
    case.beat(m.HEADER, m.header_word(0x372, 257, 0, False, False))
    case.beats(m.TOP_BAND, [0x10] * 20, last_on_final=True)
    case.beat(m.HEADER, m.header_word(0x373, 4, 512, False, False))
    case.beat(m.RECORD, 0x9)
    case.beat(m.TOP_BAND, 0x9, last=True)
    case.send(swaths[1])
    case.send(swaths[2])
    check_flags(case)
    case.read(m.SWATH_COUNT)

    # RECORD: label 0, with reserved bits in a header
    swaths = small_scan(case, 2, 0x380)
    swaths[0].records.insert(2, (0, m.Features(3, 9, 1, 2, 3, 4, 5), 0))
    swaths[1].header_reserved = 0x2AAAAAAAAAAAAAAAAAAA & ((1 << 78) - 1)
    case.send(swaths[0])
    case.send(swaths[1])
    check_flags(case)

    # NO_RECORD: older and newer labels without records
    swaths = small_scan(case, 3, 0x390, labels=(12,), density=0.5)
    older_label = m.pixel_label(next(v for v in swaths[0].bottom[1] if m.pixel_label(v)))
    newer_label = m.pixel_label(next(v for v in swaths[2].top[0] if m.pixel_label(v)))
    swaths[0].records = [r for r in swaths[0].records if r[0] != older_label]
    swaths[2].records = [r for r in swaths[2].records if r[0] != newer_label]
    for swath in swaths:
        case.send(swath)
    assert case.model.error & m.ERROR_NO_RECORD
    check_flags(case)

    # Flags together, cleared one at a time
    swaths = small_scan(case, 2, 0x3A0, labels=(12,), density=0.5)
    swaths[1].records = swaths[1].records[1:] + [(0, m.Features(1, 1, 1, 1, 1, 1, 1), 0)]
    case.send(swaths[0])
    case.send(swaths[1])
    case.beat(m.TOP_BAND, 0x1, last=True)
    case.quiet()
    case.read(m.ERROR)
    case.write(m.ERROR, m.ERROR_ORDER | 0xFFFFFF00)
    case.read(m.ERROR)
    case.write(m.ERROR, 0)
    case.read(m.ERROR)
    case.write(m.ERROR, m.ERROR_RECORD | m.ERROR_HEADER)
    case.read(m.ERROR)
    check_flags(case)
    case.read_all()
    case.finish()
    return case


def case_registers():
    case = Case("registers", 606)
    rng = case.rng
    case.op(OP_CFG_SYNC)
    case.wait(600)
    case.read_all()
    for address in UNUSED_ADDRESSES:
        case.read(address, sync=False)
    case.op(OP_CFG_SYNC)

    # Read and write
    for value in (0xA5A5A5A5, 0x5A5A5A5A, 0xFFFFFFFF, 0x00000000, 0x80000001, 0x13572468):
        for address in (m.MATRIX_LOW, m.MATRIX_HIGH, m.RANK):
            case.write(address, value ^ address, sync=False)
        for address in (m.MATRIX_LOW, m.MATRIX_HIGH, m.RANK):
            case.read(address, sync=False)
        case.op(OP_CFG_SYNC)
    for bit in range(32):
        case.write(m.MATRIX_LOW, 1 << bit, sync=False)
        case.write(m.MATRIX_HIGH, ~(1 << bit), sync=False)
        case.write(m.RANK, 1 << bit, sync=False)
        case.read(m.MATRIX_LOW, sync=False)
        case.read(m.MATRIX_HIGH, sync=False)
        case.read(m.RANK, sync=False)
    case.op(OP_CFG_SYNC)

    # Read-only and unused addresses ignore writes
    for address in [m.ID, m.STATUS, m.MATRIX_LOW_ACTIVE, m.MATRIX_HIGH_ACTIVE, m.RANK_ACTIVE,
                    m.SWATH_COUNT, m.BLOB_COUNT, m.UNION_COUNT] + UNUSED_ADDRESSES:
        case.write(address, 0xFFFFFFFF, sync=False)
        case.write(address, 0x2, sync=False)
    case.op(OP_CFG_SYNC)
    case.read_all()
    for address in UNUSED_ADDRESSES:
        case.read(address, sync=False)
    case.op(OP_CFG_SYNC)

    # CONTROL and the pending commit
    case.write(m.MATRIX_LOW, m.MATRIX_RESET)
    case.write(m.MATRIX_HIGH, m.MATRIX_RESET)
    case.write(m.RANK, m.RANK_RESET)
    case.write(m.CONTROL, 0)
    case.read(m.CONTROL)
    case.write(m.CONTROL, 0xFFFFFFFE)
    case.read(m.STATUS)
    case.write(m.CONTROL, 1)
    case.read(m.CONTROL)
    case.read(m.STATUS)
    case.write(m.CONTROL, 0)
    case.read(m.CONTROL)
    case.write(0x07, 0)
    case.write(m.ERROR, 0xFF)
    case.read(m.CONTROL)
    case.write(m.RANK, m.RANK_RESET)
    case.read(m.CONTROL)
    case.read(m.RANK_ACTIVE)

    # Commit takes effect at the next header
    rank_a = 0x00053977          # region 0 strictest, then 6, 7, 5, 4, 2, 1, 3
    low_a, high_a = random_matrix(rng, 24)
    commit(case, low_a, high_a, rank_a)
    case.read_all()
    swaths = random_scan(rng, 3, 0x500, [8], [30], 0.35)
    for swath in swaths:
        for index, (label, features, reserved) in enumerate(swath.records):
            features.regions |= rng.randrange(256)
    case.send(swaths[0], after_header=case.read_all)
    case.send(swaths[1])
    case.send(swaths[2])
    case.quiet()
    case.read_all()

    # Matrix written in halves around a header
    low_b, high_b = random_matrix(rng, 30)
    swaths = random_scan(rng, 4, 0x510, [8], [40], 0.4)
    case.send(swaths[0])
    case.write(m.MATRIX_LOW, low_b)
    case.send(swaths[1], after_header=case.read_all)
    case.write(m.MATRIX_HIGH, high_b)
    case.write(m.CONTROL, 1)
    case.quiet()
    case.read(m.STATUS)
    case.send(swaths[2], after_header=case.read_all)
    case.send(swaths[3])
    case.quiet()
    case.read_all()

    # A second update cancels the pending commit
    low_c, high_c = random_matrix(rng, 40)
    rank_c = random_ranks(rng)
    swaths = random_scan(rng, 4, 0x520, [8], [40], 0.4)
    for swath in swaths:
        for label, features, reserved in swath.records:
            features.regions |= rng.randrange(256)
    case.send(swaths[0])
    commit(case, low_c, high_c, rank_c)
    case.read(m.CONTROL)
    low_d, high_d = random_matrix(rng, 10)
    rank_d = random_ranks(rng)
    case.write(m.MATRIX_LOW, low_d)
    case.read(m.CONTROL)
    case.quiet()
    case.read(m.STATUS)
    case.send(swaths[1], after_header=case.read_all)
    case.write(m.MATRIX_HIGH, high_d)
    case.write(m.RANK, rank_d)
    case.write(m.CONTROL, 1)
    case.send(swaths[2], after_header=case.read_all)
    case.send(swaths[3])
    case.quiet()
    case.read_all()

    # Ranks change the reported region, one commit per swath
    swaths = random_scan(rng, 5, 0x530, [6], [25], 0.4)
    for index, swath in enumerate(swaths):
        for label, features, reserved in swath.records:
            features.regions = rng.randrange(256)
        if index:
            commit(case, rank=random_ranks(rng))
        case.send(swath)
    case.quiet()
    case.read_all()
    case.finish()
    return case


def case_seams():
    case = Case("seams", 707)
    rng = case.rng

    # DR-7: a particle inside the overlap rows and one centred on the seam
    a = Swath(0x600, 4, first=True)
    b = Swath(0x601, 4, last=True)
    fill(a.bottom, 0, 5, 7, 3, 2)
    fill(a.bottom, 1, 5, 7, 3, 2)
    fill(b.top, 0, 5, 7, 9, 2)
    fill(b.top, 1, 5, 7, 9, 2)
    a.add_record(3, 0x04, 50, (5, 7), (20, 21), 6)
    b.add_record(9, 0x04, 50, (5, 7), (20, 21), 0)
    fill(a.bottom, 1, 20, 22, 7, 1)
    fill(b.top, 1, 20, 22, 4, 1)
    fill(b.top, 0, 21, 21, 4, 1)
    a.add_record(7, 0x02, 80, (19, 23), (15, 21), 14)
    b.add_record(4, 0x02, 90, (20, 24), (21, 26), 12)
    for swath in (a, b):
        case.send(swath)

    # DR-13: blobs at opposite edges stay apart
    a = Swath(0x610, 5, first=True)
    b = Swath(0x611, 5)
    c = Swath(0x612, 5, last=True)
    put(a.bottom, 1, 0, 12, 1)        # next row's first pixel after top row 0's end
    put(b.top, 0, 39, 21)
    put(b.top, 1, 39, 24, 5)          # past the end of the band
    put(a.bottom, 0, 20, 15, 2)
    put(b.top, 0, 21, 25, 2)
    put(b.bottom, 0, 39, 13, 5)       # previous row's last pixel before top row 1's start
    put(c.top, 1, 0, 23, 5)
    put(b.bottom, 1, 38, 14, 5)
    put(c.top, 1, 39, 26, 5)
    for swath in (a, b, c):
        swath.ensure_records(rng)
        case.send(swath)

    # Top row r is compared with stored row r only
    a = Swath(0x620, 3, first=True)
    b = Swath(0x621, 3, last=True)
    put(a.bottom, 0, 10, 31, 3)
    put(b.top, 1, 10, 41, 3)
    put(a.bottom, 1, 5, 32, 3)
    put(b.top, 0, 5, 42, 3)
    put(a.bottom, 0, 17, 33, 3)
    put(b.top, 0, 18, 43, 3)
    put(a.bottom, 1, 22, 34, 3)
    put(b.top, 1, 21, 44, 3)
    put(a.bottom, 1, 0, 35, 3)
    put(b.top, 1, 0, 45, 3)
    for swath in (a, b):
        swath.ensure_records(rng)
        case.send(swath)

    # Width changes: wider, then narrower, then equal, over stale bank contents
    p = Swath(0x62E, 9, first=True)
    q = Swath(0x62F, 9)
    for swath, label in ((p, 100), (q, 110)):
        for row in range(2):
            fill(swath.bottom, row, 0, 71, label + row, 2)
    fill(q.top, 0, 0, 71, 105, 2)
    a = Swath(0x630, 4)
    b = Swath(0x631, 9)
    c = Swath(0x632, 2)
    d = Swath(0x633, 2, last=True)
    put(a.bottom, 0, 16, 52, 4)       # stale for the seam after c
    put(d.top, 0, 15, 92, 4)
    put(c.bottom, 1, 3, 93, 4)
    put(a.bottom, 0, 31, 50, 2)
    put(b.top, 0, 32, 60, 2)          # NW neighbour is the stored edge column
    put(b.top, 1, 33, 61, 2)          # beyond the stored width
    put(a.bottom, 1, 31, 51, 2)
    put(b.top, 1, 32, 62, 2)
    put(b.bottom, 0, 16, 70, 4)       # NE neighbour of the narrower swath's edge
    put(c.top, 0, 15, 80, 4)
    put(b.bottom, 1, 17, 71, 4)       # two columns past the narrower edge
    put(c.top, 1, 15, 81, 4)
    fill(c.bottom, 0, 0, 15, 90, 6)
    fill(d.top, 0, 0, 15, 91, 6)
    for swath in (p, q, a, b, c, d):
        swath.ensure_records(rng)
        case.send(swath)

    # Consecutive seams with only one label pair
    swaths = [Swath(0x640 + n, 6, first=n == 0, last=n == 5) for n in range(6)]
    for n, swath in enumerate(swaths):
        fill(swath.top, 0, 10, 30, 5, 1)
        fill(swath.top, 1, 10, 30, 5, 1)
        fill(swath.bottom, 0, 12, 28, 6, 1)
        fill(swath.bottom, 1, 12, 28, 6, 1)
        swath.ensure_records(rng)
        case.send(swath)

    # DR-3: many labels, then few
    many = Swath(0x650, 64, first=True)
    labels = list(range(1, 400))
    rng.shuffle(labels)
    for column, label in enumerate(labels):
        put(many.bottom, column % 2, column, label, column % 8)
    many.ensure_records(rng)
    few = [Swath(0x651 + n, 8, last=n == 3) for n in range(4)]
    for n, swath in enumerate(few):
        put(swath.top, 0, 2 + n, 3 + n)
        put(swath.bottom, 1, 7, 5 + n)
        swath.ensure_records(rng)
    put(few[1].bottom, 0, 20, 200)    # stale label two swaths back, no record now
    put(few[2].top, 0, 20, 7)
    few[2].ensure_records(rng)
    case.send(many)
    for swath in few:
        case.send(swath)
    check_flags(case)

    # DR-5: a swath with no records and one whose blobs all continue
    a = Swath(0x660, 4, first=True)
    empty = Swath(0x661, 4)
    c = Swath(0x662, 4)
    d = Swath(0x663, 4, last=True)
    fill(a.bottom, 0, 0, 31, 0, 3)
    fill(empty.bottom, 1, 0, 31, 0, 5)
    put(c.bottom, 0, 3, 8)
    put(c.bottom, 1, 29, 9)
    put(d.top, 0, 2, 1)
    put(d.top, 1, 28, 2)
    c.add_record(8, 1, 5, (3, 3), (40, 41), 2)
    c.add_record(9, 1, 6, (29, 29), (40, 41), 2)
    d.ensure_records(rng)
    for swath in (a, empty, c, d):
        case.send(swath)

    # A blob across four swaths with a U on every seam
    swaths = [Swath(0x670 + n, 5, first=n == 0, last=n == 3) for n in range(4)]
    for n, swath in enumerate(swaths):
        put(swath.top, 1, 4, 10 + n)
        put(swath.top, 1, 30, 10 + n if n % 2 else 20 + n)
        put(swath.bottom, 1, 4, 30 + n)
        put(swath.bottom, 1, 30, 40 + n if n % 2 else 30 + n)
        swath.ensure_records(rng)
    case.out_mode(True, 90)
    for swath in swaths:
        case.send(swath)
    case.quiet()
    case.read_all()

    # The only join sits in the last top beat, behind the row-end read of a wider
    # stored band, so the older resolve must wait for that beat
    for number, (stored_width, width) in enumerate(((8, 3), (16, 1), (5, 2))):
        older = Swath(0x6A0 + 2 * number, stored_width, first=True)
        newer = Swath(0x6A1 + 2 * number, width, last=True)
        column = 8 * width - 1
        put(older.bottom, 1, column - number % 2, 5 + number)
        put(newer.top, 1, column, 20 + number)
        older.ensure_records(rng)
        newer.ensure_records(rng)
        case.send(older)
        case.send(newer)
    case.quiet()

    # Beats whose pairs differ in one bit of one label. On the new side, all
    # stored pixels hold one label and each new pixel differs from one base
    # pixel in a bit of its own. On the stored side the roles change.
    for number, side in enumerate(("new", "stored")):
        older = Swath(0x6B0 + 2 * number, 64, first=True)
        newer = Swath(0x6B1 + 2 * number, 64, last=True)
        fixed, varied = (older.bottom, newer.top) if side == "new" else (newer.top, older.bottom)
        for row in range(2):
            for word in range(64):
                base = 0x155 if (word + row) % 2 else 0x0AA
                bits = rng.sample(range(9), 7)
                centre = rng.randrange(8)
                for position in range(8):
                    column = 8 * word + position
                    put(fixed, row, column, 0x100)
                    label = base if position == centre else base ^ 1 << bits.pop()
                    put(varied, row, column, label)
        older.ensure_records(rng)
        newer.ensure_records(rng)
        case.send(older)
        case.send(newer)
    case.quiet()

    # Dense seam of labels one bit apart, so that every bit of the duplicate and
    # recent-pair compares decides whether a request is written. Each word uses
    # a label and its neighbour in one bit, on both sides of the seam.
    older = Swath(0x690, 64, first=True)
    newer = Swath(0x691, 64, last=True)
    for row in range(2):
        for word in range(64):
            base = rng.choice((0x155, 0x0AA))
            labels = (base, base ^ 1 << rng.randrange(9))
            for column in range(8 * word, 8 * word + 8):
                if rng.random() < 0.85:
                    put(older.bottom, row, column, rng.choice(labels), rng.randrange(8))
                if rng.random() < 0.85:
                    put(newer.top, row, column, rng.choice(labels), rng.randrange(8))
    older.ensure_records(rng)
    newer.ensure_records(rng)
    case.send(older)
    case.send(newer)
    case.quiet()

    # Beats of one to four single-pixel joins that often repeat a pair of the
    # last two beats, so that the recent-pair window decides many requests,
    # with labels spread over all nine bits
    older = Swath(0x6C0, 64, first=True)
    newer = Swath(0x6C1, 64, last=True)
    history = [[], []]
    for row in range(2):
        for word in range(64):
            pool = history[0] + history[1]
            pairs = []
            for slot in range(rng.randrange(1, 5)):
                if pool and rng.random() < 0.6:
                    pairs.append(rng.choice(pool))
                else:
                    pairs.append((rng.randrange(1, 512), rng.randrange(1, 512)))
            for slot, (stored_label, new_label) in enumerate(pairs):
                column = 8 * word + 2 * slot
                put(older.bottom, row, column, stored_label)
                put(newer.top, row, column, new_label)
            history = [history[1], pairs]
    older.ensure_records(rng)
    newer.ensure_records(rng)
    case.send(older)
    case.send(newer)
    case.quiet()
    case.finish()
    return case


def case_unions():
    case = Case("unions", 808)
    rng = case.rng
    case.out_mode(True, 200)

    # U-shaped blobs: each newer arm joins through the older base
    a = Swath(0x700, 16, first=True)
    b = Swath(0x701, 16, last=True)
    for arm in range(12):
        base = 1 + arm
        left, right = 10 * arm + 2, 10 * arm + 8
        fill(a.bottom, 0, left, right, base, arm % 8)
        fill(a.bottom, 1, left, right, base, arm % 8)
        put(b.top, 0, left, 100 + 2 * arm, arm % 8)
        put(b.top, 1, left, 100 + 2 * arm, arm % 8)
        put(b.top, 0, right, 101 + 2 * arm, arm % 8)
        put(b.top, 1, right, 101 + 2 * arm, arm % 8)
    for swath in (a, b):
        swath.ensure_records(rng)
        case.send(swath)

    # Comb-shaped blobs, alternating teeth on both sides of the seam
    a = Swath(0x710, 32, first=True)
    b = Swath(0x711, 32, last=True)
    for tooth in range(60):
        column = 4 * tooth + 3
        put(a.bottom, 1, column, 1 + tooth // 6)
        put(a.bottom, 0, column + 1, 200 + tooth)
        put(b.top, 1, column + 1, 300 + tooth // 3)
        put(b.top, 0, column + 2, 100 + tooth)
        put(b.top, 0, column + 1, 100 + tooth)
    for swath in (a, b):
        swath.ensure_records(rng)
        case.send(swath)

    # Random union sequences over several swaths
    for index, density in ((0x720, 0.5), (0x730, 0.25), (0x740, 0.7)):
        swaths = random_scan(rng, 4, index, [4, 6, 10], [8, 30, 90], density)
        for swath in swaths:
            case.send(swath)
    case.quiet()
    case.read_all()
    case.finish()
    return case


def case_holdoff():
    case = Case("holdoff", 909)
    rng = case.rng
    swaths = random_scan(rng, 4, 0x800, [16], [80], 0.25)
    for swath in swaths:
        for label, features, reserved in swath.records:
            features.regions = rng.randrange(1, 256)
    case.send(swaths[0])
    case.send(swaths[1])

    # Output held off across the next bottom band and header, with new ranks pending
    case.quiet()
    case.out_mode(False)
    case.op(OP_OUT_HOLD, 2500)
    case.header(swaths[2])
    case.records(swaths[2])
    requests_before = case.model.union_count
    case.beats(m.TOP_BAND, swaths[2].band_beats(swaths[2].top))
    # Let the seam's unions drain first: only a full queue may stall a band beat.
    case.wait(8 * (case.model.union_count - requests_before) + 100)
    case.op(OP_STALL_START)
    case.beats(m.BOTTOM_BAND, swaths[2].band_beats(swaths[2].bottom), last_on_final=True)
    case.op(OP_STALL_CHECK, 4)
    case.read_masked(m.STATUS, m.STATUS_SCAN_OPEN | m.STATUS_RESOLVE, m.WORD_MASK)
    commit(case, rank=0x00000E07)
    case.send(swaths[3])
    case.quiet()
    case.read_all()

    # The same with the last swath: both walks come before the next header
    swaths = random_scan(rng, 2, 0x810, [12], [70], 0.3)
    case.out_mode(False)
    case.send(swaths[0])
    case.op(OP_OUT_HOLD, 2000)
    case.send(swaths[1])
    commit(case, rank=random_ranks(rng))
    for swath in random_scan(rng, 2, 0x820, [12], [40], 0.3):
        case.send(swath)
    case.out_mode(True, 30)
    for swath in random_scan(rng, 2, 0x830, [7], [60], 0.3):
        case.send(swath)

    # The older walk runs while the newer bottom band streams, so the older
    # swath's first blob is out well before that band ends
    case.quiet()
    case.out_mode(False)
    older = Swath(0x840, 200, first=True)
    newer = Swath(0x841, 200, last=True)
    put(older.bottom, 0, 40, 3, 2)
    put(older.bottom, 1, 900, 12, 2)
    put(newer.top, 1, 901, 30, 2)
    put(newer.bottom, 0, 1500, 31, 2)
    older.ensure_records(rng)
    newer.ensure_records(rng)
    case.send(older)
    before = len(case.model.outputs)
    rest = case.send(newer, stop_bottom=300)
    assert len(case.model.outputs) > before
    case.op(OP_OUTPUT_BY, before + 1)
    case.beats(m.BOTTOM_BAND, rest, last_on_final=True)
    case.finish()
    return case


# LANE PAIRS
# Lane 3i+d+1 pairs new pixel i with stored pixel k = i+d+1, and stored pixel k
# of the beat at word w lies in column 8w+k-1.
PAIRS_WIDTH = 256
PAIRS_MATRIX = ((1 << 64) - 1) & ~(1 << 0) & ~(1 << 9)   # blocks older 0 with newer 0, and 1 with 1
OPEN_REGION = 2
PATTERNS = (0x1FF, 0x100, 0x0FF)                         # every bit high, and every bit low once


class PairBeat:
    """A top beat of the pairs case: its pixels by position, and the number of pairs it must write."""

    def __init__(self, new=None, stored=None, writes=0):
        self.new = dict(new or {})
        self.stored = dict(stored or {})
        self.writes = writes

    def pairs(self):
        found = set()
        for pixel, (label, _) in self.new.items():
            for k in range(pixel, pixel + 3):
                if k in self.stored:
                    found.add((self.stored[k][0], label))
        return found


def lane_pixels(lane):
    new = lane // 3
    return new, new + lane % 3


def other_label(rng, avoid):
    while True:
        label = rng.randrange(1, 512)
        if label not in avoid:
            return label


def label_with_bit(rng, bit, value):
    while True:
        label = rng.randrange(1, 512) & ~(1 << bit) | value << bit
        if label and label ^ 1 << bit and label not in PATTERNS and label ^ 1 << bit not in PATTERNS:
            return label


def new_side_beats(rng):
    """One beat for each lane of new pixel q, each label bit and each level of that bit.

    Every stored pixel holds one label, the matrix blocks the lanes of q below the lane
    under test, and every lower new pixel holds the label of q with that bit flipped.
    """
    beats = []
    for upper in range(1, 8):
        for offset in range(3):
            for bit in range(9):
                for value in (0, 1):
                    label = label_with_bit(rng, bit, value)
                    stored_label = other_label(rng, (label, label ^ 1 << bit) + PATTERNS)
                    new = {lower: (label ^ 1 << bit, OPEN_REGION) for lower in range(upper)}
                    new[upper] = (label, 1 if offset else OPEN_REGION)
                    stored = {k: (stored_label, OPEN_REGION) for k in range(10)}
                    for k in range(upper, upper + offset):
                        stored[k] = (stored_label, 1)
                    beats.append(PairBeat(new, stored, 2))
    return beats


def stored_side_beats(rng):
    """One beat for each lane into stored pixel t, each label bit and each level of that bit.

    Every new pixel holds one label, stored pixel t holds its own and every other stored
    pixel that label with the bit flipped. The matrix blocks the lanes into t from new
    pixels below the lane under test.
    """
    beats = []
    for lane in range(1, 24):
        upper, target = lane_pixels(lane)
        for bit in range(9):
            for value in (0, 1):
                stored_label = label_with_bit(rng, bit, value)
                label = other_label(rng, (stored_label, stored_label ^ 1 << bit) + PATTERNS)
                new = {}
                for pixel in range(8):
                    blocked = target - 2 <= pixel < upper
                    new[pixel] = (label, 1 if blocked else OPEN_REGION)
                stored = {k: (stored_label ^ 1 << bit, OPEN_REGION) for k in range(10)}
                stored[target] = (stored_label, 1)
                beats.append(PairBeat(new, stored, 2))
    return beats


def duplicate_beats(rng):
    """For every two lanes, a beat in which exactly those two carry one pair.

    The matrix blocks the lanes that would carry the pair in between. Two lanes of one
    new pixel, or into one stored pixel, take each label pattern in turn.
    """
    beats = []
    for upper_lane in range(24):
        for lower_lane in range(upper_lane):
            lower, lower_stored = lane_pixels(lower_lane)
            upper, upper_stored = lane_pixels(upper_lane)
            shared = lower == upper or lower_stored == upper_stored
            for pattern in PATTERNS if shared else (None,):
                label = pattern or other_label(rng, PATTERNS)
                stored_label = pattern or other_label(rng, PATTERNS)
                regions = [OPEN_REGION] * 4          # lower, upper, lower stored, upper stored
                cross_lower = lower != upper and lower <= upper_stored <= lower + 2
                cross_upper = lower != upper and upper <= lower_stored < upper_stored
                if cross_lower:
                    regions[0] = regions[3] = 1
                if cross_upper:
                    regions[1] = regions[2] = 0 if cross_lower else 1
                new = {lower: (label, regions[0]), upper: (label, regions[1])}
                stored = {lower_stored: (stored_label, regions[2]), upper_stored: (stored_label, regions[3])}
                if lower == upper:
                    new = {lower: (label, OPEN_REGION)}
                if lower_stored == upper_stored:
                    stored = {lower_stored: (stored_label, OPEN_REGION)}
                beats.append(PairBeat(new, stored, 1))
    return beats


def window_groups(rng):
    """Groups of beats that repeat one of the last four pairs written, at every lane.

    A group writes four fresh pairs, in one beat or over two, then a beat with none to
    three fresh pairs, and then repeats one of the four at one lane. The repeat is
    dropped while fewer than four pairs were written after it. The repeated pair takes
    labels with every bit high, or with every bit low once.
    """
    plans = []
    patterns = ((0x1FF, 0x1FF), (0x100, 0x0FF), (0x0FF, 0x100))
    for age in range(4):
        for lane in range(24):
            for pattern in patterns:
                plans.append((age, lane, pattern, len(plans) % (4 - age)))
    for age in range(1, 4):
        for after in range(4 - age, 4):
            for lane in (0, 11, 23):
                plans.append((age, lane, patterns[len(plans) % 3], after))

    # Inner pixels only, so that no neighbouring beat sees them
    slots = ((1, 2), (1, 3), (4, 5), (4, 6))

    def slotted(chosen, writes):
        beat = PairBeat(writes=writes)
        for slot, (stored_label, label) in chosen:
            pixel, k = slots[slot]
            beat.new[pixel] = (label, OPEN_REGION)
            beat.stored[k] = (stored_label, OPEN_REGION)
        return beat

    groups = []
    for number, (age, lane, pattern, after) in enumerate(plans):
        used = set(pattern)

        def fresh():
            label = other_label(rng, used)
            used.add(label)
            return label

        # Slots 0 and 1 share a new pixel, and so do slots 2 and 3.
        target = 3 - age
        pairs = []
        for first in (0, 2):
            label = pattern[1] if target in (first, first + 1) else fresh()
            for slot in (first, first + 1):
                pairs.append(pattern if slot == target else (fresh(), label))
        latest = 4 - number % 4
        group = []
        if latest < 4:
            group.append(slotted(list(enumerate(pairs))[:4 - latest], 4 - latest))
        group.append(slotted(list(enumerate(pairs))[4 - latest:], latest))
        if after:
            extra = [(fresh(), fresh()) for _ in range(after)]
            if after > 1:
                extra[1] = (extra[1][0], extra[0][1])
            group.append(slotted(list(enumerate(extra)), after))
        elif number % 2:
            group.append(slotted(list(enumerate(pairs))[4 - latest:], 0))
        else:
            group.append(PairBeat())
        pixel, k = lane_pixels(lane)
        group.append(PairBeat({pixel: (pattern[1], OPEN_REGION)}, {k: (pattern[0], OPEN_REGION)},
                              0 if age + after < 4 else 1))
        group.append(PairBeat())
        groups.append(group)
    return groups


def spread(rng, beats):
    """Shuffle, keeping every pair out of the four beats before it, so that the recent-pair filter drops none."""
    waiting = list(beats)
    rng.shuffle(waiting)
    placed = []
    while waiting:
        recent = set()
        for beat in placed[-4:]:
            recent |= beat.pairs()
        index = next(i for i, beat in enumerate(waiting) if not beat.pairs() & recent)
        placed.append(waiting.pop(index))
    return placed


def pair_seams(groups):
    """Fill rows of PAIRS_WIDTH words with whole groups, first and last words empty, two rows a seam."""
    rows = []
    row = [PairBeat()]
    for group in groups:
        if len(row) + len(group) >= PAIRS_WIDTH:
            rows.append(row + [PairBeat() for _ in range(PAIRS_WIDTH - len(row))])
            row = [PairBeat()]
        row.extend(group)
    rows.append(row + [PairBeat() for _ in range(PAIRS_WIDTH - len(row))])
    if len(rows) % 2:
        rows.append([PairBeat() for _ in range(PAIRS_WIDTH)])
    return [rows[start:start + 2] for start in range(0, len(rows), 2)]


def case_pairs():
    case = Case("pairs", 1212)
    rng = case.rng
    case.out_mode(True, 220)
    commit(case, PAIRS_MATRIX & m.WORD_MASK, PAIRS_MATRIX >> 32)

    # An empty word after each one-bit or duplicate beat keeps its stored pixels its own.
    seams = []
    for beats in (new_side_beats(rng) + stored_side_beats(rng), duplicate_beats(rng)):
        seams += pair_seams([[beat, PairBeat()] for beat in spread(rng, beats)])
    seams += pair_seams(window_groups(rng))

    swaths = [Swath(0x900 + number, PAIRS_WIDTH, first=number == 0, last=number == len(seams))
              for number in range(len(seams) + 1)]
    for number, rows in enumerate(seams):
        older = swaths[number]
        newer = swaths[number + 1]
        for row, beats in enumerate(rows):
            for word, beat in enumerate(beats):
                for pixel, (label, region) in beat.new.items():
                    put(newer.top, row, 8 * word + pixel, label, region)
                for k, (label, region) in beat.stored.items():
                    column = 8 * word + k - 1
                    value = m.pixel(label, region)
                    assert older.bottom[row][column] in (0, value), (number, row, word, k)
                    older.bottom[row][column] = value
    for swath in swaths:
        swath.ensure_records(rng)

    # Every top beat must write exactly the pairs that it was built for.
    case.send(swaths[0])
    for number, rows in enumerate(seams):
        swath = swaths[number + 1]
        case.header(swath)
        case.records(swath)
        for index, data in enumerate(swath.band_beats(swath.top)):
            count = case.model.union_count
            case.beat(m.TOP_BAND, data)
            written = case.model.union_count - count
            assert written == rows[index // PAIRS_WIDTH][index % PAIRS_WIDTH].writes, (number, index)
        case.beats(m.BOTTOM_BAND, swath.band_beats(swath.bottom), last_on_final=True)
        case.quiet()
        case.read(m.UNION_COUNT)
    case.finish()
    return case


def case_random(name, seed, swath_total):
    case = Case(name, seed)
    rng = case.rng
    index = rng.randrange(0x10000)
    remaining = swath_total
    while remaining > 0:
        count = min(remaining, rng.randrange(1, 5))
        remaining -= count
        case.out_mode(rng.random() < 0.7, rng.randrange(20, 250))
        case.in_gaps(rng.choice((0, 0, 40, 150)))
        if rng.random() < 0.5:
            low, high = random_matrix(rng, rng.randrange(0, 40))
            commit(case, low, high, random_ranks(rng))
        swaths = random_scan(rng, count, index, [1, 2, 5, 9, 17, 31], [2, 12, 50, 150],
                             rng.choice((0.1, 0.3, 0.6)), junk=True, holes=0.02)
        index = (index + count) & 0xFFFF
        for swath in swaths:
            swath.header_reserved = rng.getrandbits(78)
            case.send(swath)
        case.quiet()
        case.read(m.ERROR)
        case.write(m.ERROR, 0x1F)
        case.read(m.STATUS)
    case.read_all()
    case.finish()
    return case


# LAST SWATH BACKLOG
def joined_scan(rng, first_index, widths, run_length, alone_every=5):
    """A scan whose seams are runs of labelled columns, one label a pixel, facing each other.

    Every new pixel of a run joins up to three stored pixels of the facing run, so a run
    of n columns raises 3n - 2 requests and ends as one blob of 2n labels, through links
    of older roots under newer ones and of newer roots under each other. One run in
    alone_every lies on the older side alone and stays a finished blob of the older swath.
    The last column holds a pair of its own.
    """
    swaths = []
    for number, width in enumerate(widths):
        swaths.append(Swath(first_index + number, width, number == 0, number == len(widths) - 1))
    pools = [iter(rng.sample(range(1, 512), 511)) for _ in swaths]
    for number in range(len(swaths) - 1):
        older = swaths[number]
        newer = swaths[number + 1]
        columns = 8 * min(older.width, newer.width)
        for row in range(2):
            for run, start in enumerate(range(0, columns, run_length + 1)):
                joined = run % alone_every != alone_every - 1
                for column in range(start, min(start + run_length, columns)):
                    put(older.bottom, row, column, next(pools[number]), rng.randrange(8))
                    if joined:
                        put(newer.top, row, column, next(pools[number + 1]), rng.randrange(8))

        # The seam's last request joins a lone pair, so that no walk may start before it.
        edge = columns - 1
        older.bottom[1][edge - 1] = 0
        newer.top[1][edge - 1] = 0
        put(older.bottom, 1, edge, next(pools[number]), rng.randrange(8))
        put(newer.top, 1, edge, next(pools[number + 1]), rng.randrange(8))
    last = swaths[-1]
    for column in range(0, 8 * last.width, 3):
        put(last.bottom, column % 2, column, next(pools[-1]), rng.randrange(8))
    for swath in swaths:
        swath.ensure_records(rng)
        rng.shuffle(swath.records)
    return swaths


def send_backlog(case, swaths):
    """Send a scan and check, after the last beat, that its last seam's unions still run."""
    for swath in swaths[:-1]:
        case.send(swath)
    before = len(case.model.outputs)
    requests = case.model.union_count
    case.send(swaths[-1])
    assert case.model.union_count - requests >= 30
    case.op(OP_OUTPUT_AT_MOST, before)
    case.read_masked(m.STATUS, m.STATUS_UNIONS, m.STATUS_UNIONS | m.STATUS_RESOLVE, sync=False)
    case.quiet()


def case_last_backlog():
    case = Case("last_backlog", 1313)
    rng = case.rng

    # The last swath's top band leaves a union backlog that outlasts its short bottom
    # band, so both walks wait for it, and an early walk would send unmerged blobs
    send_backlog(case, joined_scan(rng, 0xA00, [4, 4], 4))
    send_backlog(case, joined_scan(rng, 0xA10, [6, 2, 2], 7))
    send_backlog(case, joined_scan(rng, 0xA20, [3, 1], 7, alone_every=2))

    # The older walk is held by the output when the last beat arrives, so the
    # newer walk must wait for it with the union path idle
    older = Swath(0xA30, 8, first=True)
    newer = Swath(0xA31, 2, last=True)
    for column in range(1, 64, 2):
        put(older.bottom, column % 2, column, column + 100, column % 8)
    put(newer.top, 1, 3, 7, 3)
    put(newer.bottom, 0, 5, 9, 4)
    older.ensure_records(rng)
    newer.ensure_records(rng)
    case.send(older)
    case.op(OP_OUT_HOLD, 300)
    case.send(newer)
    case.wait(60)
    case.read_masked(m.STATUS, m.STATUS_RESOLVE, m.STATUS_UNIONS | m.STATUS_RESOLVE, sync=False)
    case.quiet()

    # The same backlog under output back-pressure and input gaps, with new ranks
    commit(case, rank=random_ranks(rng))
    case.out_mode(True, 60)
    case.in_gaps(40)
    for swath in joined_scan(rng, 0xA40, [3, 3, 3], 5):
        case.send(swath)
    case.quiet()
    case.read_all()
    case.finish()
    return case


# WALK RATE
def fill_table(rng, swath, missing=()):
    """Give every label of 1 to 511 a record, except those in missing."""
    present = {label for label, _, _ in swath.records}
    for label in range(1, 512):
        if label not in present and label not in missing:
            first_column = rng.randrange(8 * swath.width)
            first_row = rng.randrange(4000)
            swath.add_record(label, rng.randrange(1, 256), rng.randrange(256),
                             (first_column, min(2047, first_column + rng.randrange(30))),
                             (first_row, first_row + rng.randrange(30)), rng.randrange(1, 1024))
    rng.shuffle(swath.records)


def walk_gaps(outputs):
    """Blob records that follow another blob record of the same walk."""
    gaps = 0
    run = 0
    for last, _ in outputs:
        if last:
            gaps += max(0, run - 1)
            run = 0
        else:
            run += 1
    return gaps


def case_walk_rate():
    case = Case("walk_rate", 1414)
    rng = case.rng
    commit(case, rank=random_ranks(rng))

    # A table of 511 roots: the walk sends one record a cycle
    case.op(OP_WALK_WINDOW_START)
    swath = Swath(0xB00, 1, first=True, last=True)
    fill_table(rng, swath)
    start = len(case.model.outputs)
    case.send(swath)
    case.quiet()
    case.op(OP_WALK_WINDOW_STOP, walk_gaps(case.model.outputs[start:]))

    # Full tables with some labels joined across the seam, some newer roots linked
    # under others, and some labels without a record
    for first_index, hold in ((0xB10, 0), (0xB20, 150)):
        older = Swath(first_index, 16, first=True)
        newer = Swath(first_index + 1, 16, last=True)
        for column in range(0, 128, 4):
            put(older.bottom, 0, column, rng.randrange(1, 512), rng.randrange(8))
            put(newer.top, 0, column + 1, rng.randrange(1, 512), rng.randrange(8))
            if column % 12 == 4:
                put(newer.top, 0, column - 1, rng.randrange(1, 512), rng.randrange(8))
        older.ensure_records(rng)
        newer.ensure_records(rng)
        used = {label for label, _, _ in newer.records}
        fill_table(rng, older)
        fill_table(rng, newer, missing=set(rng.sample(sorted(set(range(1, 512)) - used), 40)))
        case.quiet()
        case.send(older)
        if hold:
            # The older walk starts against a held output, so only the newer walk is timed.
            case.op(OP_OUT_HOLD, hold)
        case.op(OP_WALK_WINDOW_START)
        start = len(case.model.outputs)
        case.send(newer)
        case.quiet()
        outputs = case.model.outputs[start:]
        if hold:
            outputs = outputs[next(i for i, (last, _) in enumerate(outputs) if last) + 1:]
        case.op(OP_WALK_WINDOW_STOP, walk_gaps(outputs))
    case.read_all()
    case.finish()
    return case


# RESETS AND THE PORTS
ACCESS_SWEEP_STEP_NS = 3              # not a divisor of either period, so the phases vary
ACCESS_SWEEP_END_NS = 141
ACCESS_LATE_NS = 105                  # from here cfg_ack may rise before the reset
ACCESS_HOLDS = (40, 6, 1)             # clk_core cycles with rst_core_n low


def case_access_in_core_reset():
    case = Case("access_in_core_reset", 1515)
    rng = case.rng
    for swath in random_scan(rng, 2, 0xC00, [6], [20], 0.3):
        case.send(swath)
    case.quiet()

    # rst_core_n from cfg_req rising until cfg_ack would rise, as a pulse and
    # as long resets. A written shadow register must hold the new value after
    # the release, and a read must return the reset value.
    shadows = (m.MATRIX_LOW, m.MATRIX_HIGH, m.RANK)
    for hold in ACCESS_HOLDS:
        for number, delay in enumerate(range(0, ACCESS_SWEEP_END_NS, ACCESS_SWEEP_STEP_NS)):
            address = shadows[number % 3]
            late = delay >= ACCESS_LATE_NS
            case.write(address, rng.getrandbits(32), sync=False)
            case.core_reset_access(address, rng.getrandbits(32), True, delay, hold, late)
            case.read(address, sync=False)
            case.write(shadows[(number + 1) % 3], rng.getrandbits(32), sync=False)
            case.core_reset_access(shadows[(number + 1) % 3], 0, False, delay, hold, late)
            if number % 8 == 5:
                case.core_reset_access(m.CONTROL, 1, True, delay, hold, late)
                case.read(m.CONTROL, sync=False)
        case.op(OP_CFG_SYNC)
    case.wait(600)
    case.read_all()

    # The block works after the last release, with the commit taken at its header
    case.core_reset_access(m.RANK, random_ranks(rng), True, 60, 40)
    case.write(m.CONTROL, 1)
    for swath in random_scan(rng, 3, 0xC10, [9], [30], 0.3):
        case.send(swath)
    case.quiet()
    case.read_all()
    case.finish()
    return case


# ONE BEAT A CYCLE
def labelled_records(rng, swath, count):
    """Records for labels 1 to count, with random features."""
    for label in range(1, count + 1):
        first_column = rng.randrange(8 * swath.width)
        first_row = rng.randrange(4000)
        swath.add_record(label, rng.randrange(1, 256), rng.randrange(256),
                         (first_column, min(2047, first_column + rng.randrange(20))),
                         (first_row, first_row + rng.randrange(20)), rng.randrange(1, 1024))


def unbroken_pairs(case, first_index, pairs):
    """Pairs of swaths, each a scan of two, the second one sent and timed from its header to tlast.

    Each pair is (older width, older records, newer width, newer records).
    """
    index = first_index
    for older_width, older_records, width, records in pairs:
        older = Swath(index, older_width, first=True)
        newer = Swath(index + 1, width, last=True)
        labelled_records(case.rng, older, older_records)
        labelled_records(case.rng, newer, records)
        case.send(older)
        case.send_unbroken(newer)
        index += 2


def case_narrower_swath():
    case = Case("narrower_swath", 1616)

    # Narrower than the swath before, where each stored row is read one word
    # past the new width, then equal and wider for comparison
    unbroken_pairs(case, 0xD00, [
        (64, 10, 32, 10), (256, 10, 51, 10), (256, 10, 153, 10), (256, 10, 255, 10),
        (100, 10, 50, 10), (3, 10, 2, 10), (9, 10, 8, 10), (17, 4, 5, 4), (200, 3, 199, 3),
        (64, 10, 64, 10), (3, 10, 3, 10), (256, 10, 256, 10),
        (32, 10, 64, 10), (2, 10, 3, 10), (51, 10, 256, 10)])

    # One scan whose width falls at every swath
    widths = (200, 150, 97, 40, 9, 4, 2, 1)
    swaths = [Swath(0xD40 + number, width, first=number == 0, last=number == len(widths) - 1)
              for number, width in enumerate(widths)]
    for swath in swaths:
        labelled_records(case.rng, swath, 6)
    case.send(swaths[0])
    for swath in swaths[1:]:
        case.send_unbroken(swath)
    case.quiet()
    case.read_all()
    case.finish()
    return case


def case_few_records():
    case = Case("few_records", 1717)

    # Zero to three records after a swath of equal width
    unbroken_pairs(case, 0xE00, [(8, 10, 8, records) for records in (0, 1, 2, 3)])

    # Widths of one to three words after wider and narrower swaths
    pairs = []
    for older_width, width in ((8, 1), (8, 2), (8, 3), (3, 1), (3, 2), (1, 1), (2, 2),
                               (1, 2), (1, 3), (2, 1), (2, 8), (1, 8)):
        for records in (0, 1, 2):
            pairs.append((older_width, 10, width, records))

    # Small widths after much wider swaths
    for older_width, width in ((256, 1), (256, 2), (256, 3), (64, 1), (64, 2), (16, 1), (16, 3), (5, 1)):
        for records in (0, 1):
            pairs.append((older_width, 10, width, records))
    unbroken_pairs(case, 0xE10, pairs)
    case.quiet()
    case.read_all()
    case.finish()
    return case


# HEADER AFTER A LAST SWATH
def send_idle_before_last(case, swath, idle, older_ended=False):
    """Send a swath with idle cycles before its last beat.

    With older_ended, every record of the older resolve is out before the
    second-to-last beat, so no resolve runs when the last beat is taken.
    """
    case.header(swath)
    case.records(swath)
    case.beats(m.TOP_BAND, swath.band_beats(swath.top))
    bottom = swath.band_beats(swath.bottom)
    if older_ended:
        case.beats(m.BOTTOM_BAND, bottom[:-2])
        case.op(OP_WAIT_OUTPUT, len(case.model.outputs))
        case.wait(16)
        bottom = bottom[-2:]
    case.beats(m.BOTTOM_BAND, bottom[:-1])
    case.wait(idle)
    case.beat(m.BOTTOM_BAND, bottom[-1], last=True)


def case_header_after_last():
    case = Case("header_after_last", 1818)
    rng = case.rng

    # A swath that is first and last, its last beat after idle cycles, and the
    # next scan's header offered in the cycle after that beat
    index = 0xF00
    for width, records, idle in ((4, 5, 1), (4, 20, 1), (1, 5, 1), (16, 5, 2), (4, 5, 7), (4, 3, 1)):
        swath = Swath(index, width, first=True, last=True)
        labelled_records(rng, swath, records)
        send_idle_before_last(case, swath, idle)
        index += 1

    # A last swath that is not first, whose older resolve has ended before
    # its last two beats
    for width, records, idle in ((4, 5, 1), (2, 12, 1), (8, 5, 3)):
        older = Swath(index, width, first=True)
        swath = Swath(index + 1, width, last=True)
        labelled_records(rng, older, 6)
        labelled_records(rng, swath, records)
        case.send(older)
        send_idle_before_last(case, swath, idle, older_ended=True)
        index += 2
    final = Swath(index, 4, first=True, last=True)
    labelled_records(rng, final, 3)
    case.send(final)
    case.quiet()
    case.read_all()
    case.finish()
    return case


# BRIDGING SEAM
def case_bridging_seam():
    """A Y on every older label: each one meets two newer labels in turn.

    The first union of an older label links its root under a newer root. The
    second starts from that label, no longer a root, and links two newer roots.
    """
    case = Case("bridging_seam", 1919)
    rng = case.rng
    older = Swath(0x1000, 256, first=True)
    newer = Swath(0x1001, 256, last=True)
    newer_labels = list(range(1, 511))
    rng.shuffle(newer_labels)
    for beat in range(510):
        row, word = divmod(beat, 256)
        put(older.bottom, row, 8 * word, beat // 2 + 1, rng.randrange(8))
        put(newer.top, row, 8 * word, newer_labels[beat], rng.randrange(8))
    labelled_records(rng, older, 255)
    labelled_records(rng, newer, 510)
    rng.shuffle(older.records)
    rng.shuffle(newer.records)
    case.send(older)

    # The queue is full long before beat 150, so from there on a beat is taken
    # only as the engine retires its one union.
    top = newer.band_beats(newer.top)
    case.header(newer)
    case.records(newer)
    case.beats(m.TOP_BAND, top[:150])
    case.op(OP_UNION_WINDOW_START, 1)
    case.beats(m.TOP_BAND, top[150:451])
    case.op(OP_UNION_WINDOW_STOP)
    case.beats(m.TOP_BAND, top[451:])
    case.beats(m.BOTTOM_BAND, newer.band_beats(newer.bottom), last_on_final=True)
    case.quiet()
    case.read_all()
    case.finish()
    return case


def all_cases():
    return [
        case_workload(),
        case_backpressure(),
        case_reset_core(),
        case_reset_cfg(),
        case_errors(),
        case_registers(),
        case_seams(),
        case_unions(),
        case_holdoff(),
        case_random("random_a", 1111, 14),
        case_random("random_b", 2222, 14),
        case_pairs(),
        case_last_backlog(),
        case_walk_rate(),
        case_access_in_core_reset(),
        case_narrower_swath(),
        case_few_records(),
        case_header_after_last(),
        case_bridging_seam(),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--out", default=default)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for case in all_cases():
        case.write_files(arguments.out)
        print("%-20s %6d operations %5d records" % (case.name, len(case.ops), len(case.model.outputs)))


if __name__ == "__main__":
    main()
