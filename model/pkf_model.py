#!/usr/bin/env python3
"""Reference model of the Whithorn-PKF peak finder, exact at the level of accepted pixels."""

import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

LABELS = 64
LATENCY = 1054
MIN_FRAME_GAP = 1056
ROWS = 256
COLUMNS = 256

# labeler events (overflows, closures) are placed at pixel index plus LATENCY,
# and a register read within this many pixels of one cannot be predicted
LABELER_MARGIN = 64

REGISTERS = {
    0x00: ("ID", 0x504B4601, 0x00000000),
    0x04: ("CONTROL", 0x00000001, 0x00000003),
    0x08: ("SIGMA_BRIGHT", 0x00000040, 0x000000FF),
    0x0C: ("SIGMA_STRONG", 0x00000030, 0x000000FF),
    0x10: ("MIN_COUNT", 0x00000002, 0x00000FFF),
    0x14: ("STATUS", 0x00000000, 0x00000000),
    0x18: ("FRAME_COUNT", 0, 0),
    0x1C: ("PEAK_COUNT", 0, 0),
    0x20: ("DROP_COUNT", 0, 0),
    0x24: ("OVERFLOW_COUNT", 0, 0),
    0x28: ("FRAMING_COUNT", 0, 0),
}
ADDRESS = {name: address for address, (name, _, _) in REGISTERS.items()}

STATUS_FRAMING = 1
STATUS_OVERFLOW = 2
STATUS_DROP = 4


# stimulus file commands, one 64-bit hex word each, opcode in bits 63:60
#   PIXEL            tlast, tuser and the 14 data bits in bits 15:0, bit 16 set when
#                    the block discards the transfer
#   IDLE             cycles with s_axis_tvalid low in bits 31:0
#   WRITE, READ      address in bits 39:32, data or expected value in bits 31:0
#   CORE_RESET       cycles in bits 31:0, peak check of the segment in bits 35:32,
#                    bit 36 takes one peak beat just before, bit 37 reads FRAME_COUNT inside
#   AXIL_RESET       axil_clk cycles in bits 55:48, then a read of address 47:40 expecting bits 31:0
#   TREADY           m_peak_tready high, low or random (0, 1, 2)
#   ALIGN            next transfer on a rising (0) or falling (1) edge of axil_clk
#   BUDGET, END      watchdog cycles, and the peak check of the last segment
OP_PIXEL = 0x0
OP_IDLE = 0x1
OP_WRITE = 0x2
OP_READ = 0x3
OP_CORE_RESET = 0x5
OP_AXIL_RESET = 0x6
OP_TREADY = 0x7
OP_ALIGN = 0x8
OP_REGISTER_CHECKS = 0xA
OP_WAIT_AXIL = 0xB
OP_BUDGET = 0xC
OP_END = 0xF

# peak check of a finished segment
PEAKS_EXACT = 0
PEAKS_SUBSET = 1
PEAKS_DROPPED = 2


@dataclass
class Config:
    sigma_bright: int
    sigma_strong: int
    min_count: int
    peak_enable: bool


@dataclass
class Frame:
    number: int
    start: int
    config: Config
    data: list = field(default_factory=list)
    bright: np.ndarray = None
    strong: np.ndarray = None


@dataclass
class Pixel:
    data: int
    frame: Frame
    row: int
    column: int


class Peak:
    def __init__(self, frame):
        self.frame = frame
        self.parent = None
        self.labels = 1
        self.count = 0
        self.intensity = 0
        self.column_sum = 0
        self.row_sum = 0
        self.saturated = False
        self.edge = False
        self.last_row = 0
        self.close_index = None

    def root(self):
        peak = self
        while peak.parent is not None:
            peak = peak.parent
        return peak

    def add(self, data, row, column, row_id):
        count = data & 0xFFF
        self.count += 1
        self.intensity += count
        self.column_sum += count * column
        self.row_sum += count * row
        self.saturated |= bool(data & 0x1000)
        self.edge |= row in (0, ROWS - 1) or column in (0, COLUMNS - 1)
        self.last_row = row_id

    def absorb(self, other):
        other.parent = self
        self.labels += other.labels
        self.count += other.count
        self.intensity += other.intensity
        self.column_sum += other.column_sum
        self.row_sum += other.row_sum
        self.saturated |= other.saturated
        self.edge |= other.edge
        self.last_row = max(self.last_row, other.last_row)

    def beats(self):
        first = (self.column_sum & (2**36 - 1)) | (self.intensity & (2**28 - 1)) << 36
        second = (self.row_sum & (2**36 - 1)) | (self.count & (2**17 - 1)) << 36
        second |= (self.frame.number & 0xFF) << 53
        second |= int(self.saturated) << 61 | int(self.edge) << 62
        return first, second


# statistics

# a window column counts only when its pixel in the centre's row is in the
# frame, which leaves out whole columns past the end of a frame cut in mid-row
def window_sum(values, present):
    padded = np.zeros((ROWS + 4, COLUMNS + 4), dtype=np.int64)
    padded[2:-2, 2:-2] = values
    beside = np.zeros((ROWS, COLUMNS + 4), dtype=np.int64)
    beside[:, 2:-2] = present
    total = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    for dr in range(5):
        for dc in range(5):
            total += padded[dr:dr + ROWS, dc:dc + COLUMNS] * beside[:, dc:dc + COLUMNS]
    return total


# the centre is left out of its own window
def threshold_test(x, eligible, present, threshold):
    centre = eligible & present
    n = window_sum(eligible, present) - centre
    s = window_sum(np.where(eligible, x, 0), present) - np.where(centre, x, 0)
    q = window_sum(np.where(eligible, x * x, 0), present) - np.where(centre, x * x, 0)
    v = n * q - s * s
    e = n * x - s
    return n, (e > 0) & (256 * e * e > threshold * threshold * v)


def classify(frame):
    data = np.zeros(ROWS * COLUMNS, dtype=np.int64)
    present = np.zeros(ROWS * COLUMNS, dtype=bool)
    data[:len(frame.data)] = frame.data
    present[:len(frame.data)] = True
    data = data.reshape(ROWS, COLUMNS)
    present = present.reshape(ROWS, COLUMNS)

    x = data & 0xFFF
    saturated = (data & 0x1000) != 0
    bad = (data & 0x2000) != 0
    config = frame.config

    # pass 1
    eligible = present & ~bad & ~saturated
    _, test = threshold_test(x, eligible, present, config.sigma_bright)
    bright = saturated | (~bad & test)

    # pass 2
    eligible = eligible & ~bright
    n, test = threshold_test(x, eligible, present, config.sigma_strong)
    strong = saturated | (~bad & (x >= config.min_count) & np.where(n < 2, bright, test))

    frame.bright = (bright & present).reshape(-1)
    frame.strong = (strong & present).reshape(-1)


# one stretch of stream between core resets

class Segment:
    def __init__(self, number):
        self.number = number
        self.pixels = []
        self.frames = []

        # framing errors as counts of pixels accepted before they show
        self.framing_errors = []
        self.overflows = []
        self.peaks = []
        self.outputs = []
        self.most_labels_held = 0
        self.locked = False

    # returns whether the transfer is accepted
    def transfer(self, data, tuser, tlast, registers):
        index = len(self.pixels)
        error = False
        if not self.locked:
            if not tuser:
                return False
            self.locked = True
            self.start_frame(index, registers)
            row, column = 0, 0
        else:
            last = self.pixels[-1]
            row, column = last.row, last.column + 1
            if column == COLUMNS:
                row, column = row + 1, 0
            if row == ROWS:
                if not tuser:
                    self.framing_errors.append(index)
                    self.locked = False
                    return False
                self.start_frame(index, registers)
                row, column = 0, 0
            elif tuser:
                error = True
                if index - self.frames[-1].start >= MIN_FRAME_GAP:
                    self.start_frame(index, registers)
                    row, column = 0, 0
        if tlast and column != COLUMNS - 1:
            error = True
        if error:
            self.framing_errors.append(index + 1)
        frame = self.frames[-1]
        frame.data.append(data & 0x3FFF)
        self.pixels.append(Pixel(data & 0x3FFF, frame, row, column))
        return True

    def start_frame(self, index, registers):
        config = Config(
            sigma_bright=registers[ADDRESS["SIGMA_BRIGHT"]],
            sigma_strong=registers[ADDRESS["SIGMA_STRONG"]],
            min_count=registers[ADDRESS["MIN_COUNT"]],
            peak_enable=bool(registers[ADDRESS["CONTROL"]] & 1),
        )
        self.frames.append(Frame(len(self.frames), index, config))

    def finish(self, labels, return_delay=0):
        for frame in self.frames:
            classify(frame)
        self.label(labels, return_delay)
        for index, pixel in enumerate(self.pixels[:max(0, len(self.pixels) - LATENCY)]):
            position = pixel.row * COLUMNS + pixel.column
            word = pixel.data
            word |= int(pixel.frame.bright[position]) << 14
            word |= int(pixel.frame.strong[position]) << 15
            tuser = pixel.row == 0 and pixel.column == 0
            tlast = pixel.column == COLUMNS - 1
            self.outputs.append((word, tuser, tlast))

    def label(self, labels, return_delay=0):
        free = labels
        returning = [0] * (return_delay + 1)
        open_peaks = []
        previous_row = [None] * COLUMNS
        current_row = [None] * COLUMNS
        row_id = 0

        for index, pixel in enumerate(self.pixels):
            row, column = pixel.row, pixel.column
            returned = 0

            # row end: free the peaks closed one row end ago, then close
            if column == 0:
                returned = returning.pop(0)
                if row == 0:
                    closing = open_peaks
                    open_peaks = []
                else:
                    closing = [peak for peak in open_peaks if peak.last_row < row_id]
                    open_peaks = [peak for peak in open_peaks if peak.last_row == row_id]
                returning.append(sum(peak.labels for peak in closing))
                for peak in closing:
                    peak.close_index = index
                    self.peaks.append(peak)
                previous_row = current_row
                current_row = [None] * COLUMNS
                row_id += 1

            if pixel.frame.strong[row * COLUMNS + column]:
                neighbours = []
                if column > 0:
                    neighbours.append(current_row[column - 1])
                if row > 0:
                    neighbours.extend(previous_row[max(column - 1, 0):column + 2])
                roots = []
                for neighbour in neighbours:
                    if neighbour is not None and neighbour.root() not in roots:
                        roots.append(neighbour.root())

                peak = None
                if not roots:
                    if free > 0:
                        free -= 1
                        peak = Peak(pixel.frame)
                        open_peaks.append(peak)
                    else:
                        self.overflows.append(index)
                else:
                    assert len(roots) <= 2, "three peaks meet at one pixel"
                    peak = roots[0]
                    if len(roots) == 2:
                        peak.absorb(roots[1])
                        open_peaks.remove(roots[1])
                if peak is not None:
                    peak.add(pixel.data, row, column, row_id)
                current_row[column] = peak

            # returned labels serve from the second pixel of the row on
            free += returned
            self.most_labels_held = max(self.most_labels_held, labels - free)


@dataclass
class Read:
    address: int
    value: int
    ambiguous: str = ""


class Model:
    # return_delay holds freed labels back by that many more row ends, as the
    # design does when closed records wait for the record port
    def __init__(self, labels=LABELS, return_delay=0):
        self.labels = labels
        self.return_delay = return_delay
        self.registers = {address: reset for address, (_, reset, _) in REGISTERS.items()}
        self.segments = [Segment(0)]
        self.timeline = []
        self.reads = []

    @property
    def segment(self):
        return self.segments[-1]

    def now(self):
        return self.segment.number, len(self.segment.pixels)

    def pixel(self, data, tuser=False, tlast=False):
        return self.segment.transfer(data, tuser, tlast, self.registers)

    def write(self, address, value):
        address &= 0xFC
        if address == ADDRESS["STATUS"]:
            self.timeline.append((self.now(), "clear_status", value & 7))
        elif address in REGISTERS and REGISTERS[address][2]:
            value &= REGISTERS[address][2]
            if address == ADDRESS["CONTROL"]:
                self.timeline.append((self.now(), "clear_counters", bool(value & 2)))
            self.registers[address] = value

    def read(self, address):
        self.reads.append((self.now(), len(self.timeline), address & 0xFC, dict(self.registers)))

    def core_reset(self):
        self.segments.append(Segment(len(self.segments)))

    def axil_reset(self):
        for address, (_, reset, _) in REGISTERS.items():
            self.registers[address] = reset
        self.timeline.append((self.now(), "clear_counters", False))

    def finish(self):
        for segment in self.segments:
            segment.finish(self.labels, self.return_delay)
        return [self.evaluate(*read) for read in self.reads]

    # register reads, evaluated once every segment is finished

    def evaluate(self, when, logged, address, registers):
        segment_number, time = when
        segment = self.segments[segment_number]
        if address not in REGISTERS:
            return Read(address, 0)
        name = REGISTERS[address][0]
        if name in ("ID", "CONTROL", "SIGMA_BRIGHT", "SIGMA_STRONG", "MIN_COUNT"):
            return Read(address, registers[address])

        events = {
            "FRAME_COUNT": [(frame.start + 1, False) for frame in segment.frames],
            "FRAMING_COUNT": [(time, False) for time in segment.framing_errors],
            "OVERFLOW_COUNT": [(index + 1 + LATENCY, True) for index in segment.overflows],
            "PEAK_COUNT": [(peak.close_index + 1 + LATENCY, True)
                           for peak in segment.peaks if peak.frame.config.peak_enable],
            "DROP_COUNT": [],
        }
        ambiguous = []

        def happened(event_time, late, since=None):
            if late and abs(event_time - time) <= LABELER_MARGIN:
                ambiguous.append(f"{name} event near the read")
            if late and since is not None and abs(event_time - since) <= LABELER_MARGIN:
                ambiguous.append(f"{name} event near a clear")
            return (since is None or event_time > since) and event_time <= time

        changes = [(t if s == segment_number else None, kind, value)
                   for (s, t), kind, value in self.timeline[:logged]]
        if name == "STATUS":
            value = 0
            sources = [("FRAMING_COUNT", STATUS_FRAMING), ("OVERFLOW_COUNT", STATUS_OVERFLOW)]
            for source, bit in sources:
                cleared = [t for t, kind, mask in changes
                           if kind == "clear_status" and mask & bit and t is not None]
                since = cleared[-1] if cleared else None
                if any(happened(t, late, since) for t, late in events[source]):
                    value |= bit
            return Read(address, value, "; ".join(sorted(set(ambiguous))))

        # counters are held at zero while CLEAR_COUNTERS is set
        held = False
        since = None
        for t, kind, value in changes:
            if kind == "clear_counters":
                if value:
                    held = True
                elif held:
                    held = False
                    since = t
        count = 0 if held else sum(happened(t, late, since) for t, late in events[name])
        return Read(address, count & 0xFFFFFFFF, "; ".join(sorted(set(ambiguous))))


# stimulus files

def parse_stimulus(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0]
            words.extend(int(token, 16) for token in line.split())
    return words


def run_stimulus(words, labels=LABELS):
    model = Model(labels)
    expected = []
    for word in words:
        op = word >> 60
        if op == OP_PIXEL:
            model.pixel(word & 0x3FFF, bool(word >> 14 & 1), bool(word >> 15 & 1))
        elif op == OP_WRITE:
            model.write(word >> 32 & 0xFF, word & 0xFFFFFFFF)
        elif op == OP_READ:
            model.read(word >> 32 & 0xFF)
            expected.append(word & 0xFFFFFFFF)
        elif op == OP_CORE_RESET:
            model.core_reset()
        elif op == OP_AXIL_RESET:
            model.axil_reset()
            model.read(word >> 40 & 0xFF)
            expected.append(word & 0xFFFFFFFF)
    reads = model.finish()
    return model, reads, expected


def main():
    parser = argparse.ArgumentParser(description="Run the Whithorn-PKF reference model on a stimulus file.")
    parser.add_argument("stimulus", help="stimulus file of 64-bit hex commands")
    parser.add_argument("--labels", type=int, default=LABELS, help="merge-table depth")
    parser.add_argument("--pixels", action="store_true", help="list every output pixel")
    arguments = parser.parse_args()

    model, reads, expected = run_stimulus(parse_stimulus(arguments.stimulus), arguments.labels)
    for segment in model.segments:
        print(f"segment {segment.number}: {len(segment.pixels)} pixels accepted, "
              f"{len(segment.outputs)} output, {len(segment.frames)} frames, "
              f"{len(segment.framing_errors)} framing errors, {len(segment.overflows)} overflows, "
              f"{len(segment.peaks)} peaks closed")
        if arguments.pixels:
            for index, (word, tuser, tlast) in enumerate(segment.outputs):
                print(f"pixel {index} {word:04x} {int(tuser)} {int(tlast)}")
        for peak in segment.peaks:
            first, second = peak.beats()
            sent = "sent" if peak.frame.config.peak_enable else "discarded"
            print(f"peak frame {peak.frame.number} closed at {peak.close_index} {first:016x} {second:016x} {sent}")
    mismatches = 0
    for read, value in zip(reads, expected):
        name = REGISTERS.get(read.address, ("unlisted",))[0]
        note = f" (ambiguous: {read.ambiguous})" if read.ambiguous else ""
        if read.value != value:
            mismatches += 1
            note += f" (file expects {value:08x})"
        print(f"read {name} {read.value:08x}{note}")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
