# -----------------------------------------------------------------------------
# acq_model.py   engine model: timer, ring registers, searches, merge
# -----------------------------------------------------------------------------

import itertools
import math
from dataclasses import dataclass, field
from typing import Dict, List, Optional

import numpy as np

import signal_source
from slice_model import (EPOCHS_PER_WINDOW, NUM_PHASES, Report, SliceSearch,
                         SliceSettings)

PERIOD_PS          = 954.6
CYCLES_PER_SAMPLE  = 64
NUM_SLICES         = 6
NO_NODE            = 7
EPOCH_LENGTH_RESET = 16368
EPOCH_LENGTH_MIN   = 64
QUEUE_DEPTH        = 2

# Latency bounds in samples, used to keep events clear of uncertain edges
SHADOW_SAMPLES  = 3      # ring write or reset to the core shadow load
ACK_SAMPLES     = 2      # start write to acknowledge on an idle slice
ARM_SAMPLES     = 100    # start write to armed search, worst case
REPORT_EARLIEST = 64     # last window end to report, earliest (a pass takes 4,096 cycles)
REPORT_SAMPLES  = 70     # last window end to report, nominal
REPORT_SPREAD   = 150    # last window end to report, latest
SETTLE_SAMPLES  = 20


class ScheduleError(Exception):
    pass


# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Register:
    address: int
    name:    str
    reset:   int
    mask:    int
    access:  str


TOP_REGISTERS = [
    Register(0x00, "ID",           0xA7, 0xFF, "R"),
    Register(0x01, "CONTROL",      0x01, 0x01, "RW"),
    Register(0x02, "MANUAL_GAIN",  0x20, 0x3F, "RW"),
    Register(0x03, "AGC_TARGET",   0x55, 0xFF, "RW"),
    Register(0x04, "AGC_PERIOD",   0x0A, 0x0F, "RW"),
    Register(0x05, "EPOCH_LEN_LO", 0xF0, 0xFF, "RW"),
    Register(0x06, "EPOCH_LEN_HI", 0x3F, 0xFF, "RW"),
    Register(0x07, "SLICE_ENABLE", 0x3F, 0x3F, "RW"),
    Register(0x08, "STATUS",       0x01, 0x01, "R"),
]

SLICE_REGISTERS = [
    Register(0x00, "CONTROL",       0x00, 0x01, "RW1"),
    Register(0x01, "STATUS",        0x04, 0x0F, "R"),
    Register(0x02, "PRN",           0x01, 0x3F, "RW"),
    Register(0x03, "CODE_START_LO", 0x00, 0xFF, "RW"),
    Register(0x04, "CODE_START_HI", 0x00, 0x13, "RW"),
    Register(0x08, "CODE_RATE_0",   0x00, 0xFF, "RW"),
    Register(0x09, "CODE_RATE_1",   0x00, 0xFF, "RW"),
    Register(0x0A, "CODE_RATE_2",   0x00, 0xFF, "RW"),
    Register(0x0B, "CODE_RATE_3",   0x20, 0xFF, "RW"),
    Register(0x0C, "CARRIER_0",     0x00, 0xFF, "RW"),
    Register(0x0D, "CARRIER_1",     0x00, 0xFF, "RW"),
    Register(0x0E, "CARRIER_2",     0x00, 0xFF, "RW"),
    Register(0x0F, "CARRIER_3",     0x00, 0xFF, "RW"),
    Register(0x10, "DUMP_SHIFT",    0x00, 0x0F, "RW"),
    Register(0x11, "POWER_SHIFT",   0x00, 0x0F, "RW"),
    Register(0x12, "WINDOWS",       0x01, 0xFF, "RW"),
    Register(0x13, "DWELLS",        0x01, 0xFF, "RW"),
]

TOP_MAP   = {register.address: register for register in TOP_REGISTERS}
SLICE_MAP = {register.address: register for register in SLICE_REGISTERS}

SLICE_CONTROL  = 0x00
SLICE_STATUS   = 0x01
SETTINGS_FIRST = 0x02
SETTINGS_LAST  = 0x13


def register_map(node):
    return TOP_MAP if node == 0 else SLICE_MAP


def reset_values(node):
    return {address: register.reset for address, register in register_map(node).items()}


def read_mask(node, address):
    register = register_map(node).get(address) if node != NO_NODE else None
    return 0xFF if register is None else register.mask


def slice_column(slice_index):
    return min(slice_index, NUM_SLICES - 1 - slice_index)


# -----------------------------------------------------------------------------
# Case events
# -----------------------------------------------------------------------------

@dataclass
class Event:
    sample:  int
    kind:    str                 # tmark, write, read, hold_ready, core_reset, ring_reset
    node:    int = 0
    address: int = 0
    data:    int = 0
    cycles:  int = 0
    expect:  Optional[int] = None
    mask:    Optional[int] = None


@dataclass
class ExpectedReport:
    slice_index: int
    word:        int
    time:        int             # nominal sample of the report
    search:      int
    dwell:       int


# -----------------------------------------------------------------------------
# Epoch timer
# -----------------------------------------------------------------------------

@dataclass
class TimerFlags:
    epoch:     np.ndarray
    window:    np.ndarray
    uncertain: np.ndarray        # grid set by a restart of unknown sample


def run_epoch_timer(sample_count, restarts, length_loads, idles):
    epoch = np.zeros(sample_count, dtype=bool)
    window = np.zeros(sample_count, dtype=bool)
    uncertain = np.zeros(sample_count, dtype=bool)

    loads = {}
    for sample, length in length_loads:
        loads.setdefault(sample, []).append(length)

    running = False
    grid_uncertain = False
    shadow = EPOCH_LENGTH_RESET
    length = EPOCH_LENGTH_RESET
    sample_in_epoch = 0
    epoch_in_window = 0

    for sample in range(sample_count):
        for value in loads.get(sample, []):
            shadow = max(value, EPOCH_LENGTH_MIN)
        if sample in idles:
            running = False

        if sample in restarts:
            # A restart on the sample that ends a window's last full epoch is
            # that window's natural end, so it carries the epoch flag too.
            if (running and sample_in_epoch + 1 == length
                    and epoch_in_window + 1 == EPOCHS_PER_WINDOW):
                epoch[sample] = True
            running = True
            grid_uncertain = not restarts[sample]
            length = shadow
            sample_in_epoch = 0
            epoch_in_window = 0
            window[sample] = True
        elif running:
            sample_in_epoch += 1
            if sample_in_epoch == length:
                length = shadow
                sample_in_epoch = 0
                epoch_in_window += 1
                epoch[sample] = True
                if epoch_in_window == EPOCHS_PER_WINDOW:
                    epoch_in_window = 0
                    window[sample] = True

        uncertain[sample] = running and grid_uncertain

    return TimerFlags(epoch=epoch, window=window, uncertain=uncertain)


# -----------------------------------------------------------------------------
# Report merge
# -----------------------------------------------------------------------------

@dataclass
class Formation:
    time:        int
    slice_index: int
    search:      int
    dwell:       int
    report:      Report


class ReportMerge:
    # Only the column queues have a fixed depth.  The report stages after them
    # are the design's choice, so merge_reports tries a range of them.
    def __init__(self, column_stages, link_depth, priority):
        self.column_stages = column_stages
        self.link_depth = link_depth
        self.priority = priority
        self.column_order = list(dict.fromkeys(slice_column(k) for k in priority))

    def run(self, formations, ready_low):
        held = {k: None for k in range(NUM_SLICES)}
        queues = {c: [] for c in range(3)}
        stages = {c: [] for c in range(3)}
        link = []
        overflow = {k: False for k in range(NUM_SLICES)}
        current_search = {k: None for k in range(NUM_SLICES)}
        delivered = []
        drops = []

        def ready_at(time):
            return not any(start <= time < end for start, end in ready_low)

        def settle(ready):
            moved = True
            while moved:
                moved = False
                if ready:
                    while link:
                        delivered.append(link.pop(0))
                        moved = True
                for k in self.priority:
                    column = slice_column(k)
                    if held[k] is not None and len(queues[column]) < QUEUE_DEPTH:
                        queues[column].append(held[k])
                        held[k] = None
                        moved = True
                for column in (2, 1, 0):
                    if queues[column] and len(stages[column]) < self.column_stages[column]:
                        stages[column].append(queues[column].pop(0))
                        moved = True
                for column in self.column_order:
                    source = stages[column] if self.column_stages[column] else queues[column]
                    if source and (ready or len(link) < self.link_depth):
                        link.append(source.pop(0))
                        moved = True

        times = sorted({f.time for f in formations}
                       | {start for start, _ in ready_low}
                       | {end for _, end in ready_low})
        for time in times:
            ready = ready_at(time)
            settle(ready)
            group = [f for f in formations if f.time == time]
            for formation in sorted(group, key=lambda f: self.priority.index(f.slice_index)):
                k = formation.slice_index
                if current_search[k] != formation.search:
                    current_search[k] = formation.search
                    overflow[k] = False
                formation.report.overflow = int(overflow[k])
                word = formation.report.word() | (k << 61)
                if held[k] is not None:
                    overflow[k] = True
                    drops.append((k, time))
                    continue
                held[k] = (k, word, formation)
            settle(ready)

        settle(True)
        return delivered, drops


def merge_reports(formations, ready_low):
    outcomes = []
    orders = []
    for rotation in range(NUM_SLICES):
        order = [(k + rotation) % NUM_SLICES for k in range(NUM_SLICES)]
        orders += [order, order[::-1]]

    for west, middle, link_depth, order in itertools.product((0, 1, 2), (0, 1, 2),
                                                             (1, 2, 3, 4), orders):
        merge = ReportMerge((west, middle, 0), link_depth, order)
        copies = [Formation(f.time, f.slice_index, f.search, f.dwell,
                            Report(**vars(f.report))) for f in formations]
        delivered, drops = merge.run(copies, ready_low)
        per_slice = {k: [(w, f.search, f.dwell) for s, w, f in delivered if s == k]
                     for k in range(NUM_SLICES)}
        outcomes.append((per_slice, sorted(drops), delivered))

    per_slice, drops, delivered = outcomes[0]
    for outcome in outcomes[1:]:
        if outcome[:2] != (per_slice, drops):
            raise ScheduleError("reports depend on the merge's depth or arbitration")
    return delivered, drops


# -----------------------------------------------------------------------------
# Slice register node and search timeline
# -----------------------------------------------------------------------------

@dataclass
class SearchRecord:
    index:        int
    settings:     SliceSettings
    ack_earliest: int
    start:        int
    result:       object
    end:          Optional[int]  # nominal sample when the search is idle again


@dataclass
class SliceNode:
    slice_index: int
    registers:   Dict[int, int]
    request:     Optional[int] = None
    busy:        Optional[SearchRecord] = None
    searches:    List[SearchRecord] = field(default_factory=list)


class Engine:
    def __init__(self, codes, events, num_phases=NUM_PHASES):
        self.codes = np.asarray(codes, dtype=np.int64)
        self.sample_i, self.sample_q = signal_source.split_codes(self.codes)
        self.count = len(self.codes)
        self.events = sorted(events, key=lambda e: e.sample)
        self.num_phases = num_phases
        self.deferred_reads = []
        self.core_resets = []
        for event in self.events:
            if event.kind == "core_reset":
                release = event.sample + math.ceil(event.cycles / CYCLES_PER_SAMPLE)
                self.core_resets.append((event.sample, release))

    def fail(self, message, sample):
        raise ScheduleError(f"sample {sample}: {message}")

    # --- top node and timer ---------------------------------------------------

    def run_top(self):
        registers = reset_values(0)
        restarts = {0: False}
        idles = set()
        length_loads = []
        self.changed_loads = []
        self.enable_changes = []

        def epoch_length():
            return registers[0x05] | (registers[0x06] << 8)

        def load(sample):
            previous = length_loads[-1][1] if length_loads else EPOCH_LENGTH_RESET
            length_loads.append((sample, epoch_length()))
            if max(epoch_length(), EPOCH_LENGTH_MIN) != max(previous, EPOCH_LENGTH_MIN):
                self.changed_loads.append(sample)

        for event in self.events:
            if event.kind == "tmark":
                restarts[event.sample] = True
            elif event.kind == "core_reset":
                release = event.sample + math.ceil(event.cycles / CYCLES_PER_SAMPLE)
                idles.add(event.sample)
                restarts[release + SHADOW_SAMPLES] = False
            elif event.kind == "ring_reset":
                registers = reset_values(0)
                load(event.sample + SHADOW_SAMPLES)
                self.enable_changes.append((event.sample, registers[0x07]))
            elif event.kind == "write" and event.node == 0:
                self.check_access(event.sample)
                register = TOP_MAP.get(event.address)
                if register is None or register.access == "R":
                    continue
                registers[event.address] = event.data & register.mask
                if event.address in (0x05, 0x06):
                    load(event.sample + SHADOW_SAMPLES)
                if event.address == 0x07:
                    self.enable_changes.append((event.sample, registers[0x07]))
            elif event.kind == "read" and event.node == NO_NODE:
                event.mask = 0xFF
                event.expect = event.data
            elif event.kind == "read" and event.node == 0:
                self.check_access(event.sample)
                value = registers.get(event.address, 0x00)
                event.mask = read_mask(0, event.address)
                event.expect = value & event.mask

        self.timer = run_epoch_timer(self.count, restarts, length_loads, idles)

        # A changed length must load well inside an epoch
        for sample in self.changed_loads:
            span = slice(sample - SHADOW_SAMPLES, sample + SETTLE_SAMPLES)
            if (self.timer.epoch[span] | self.timer.window[span]).any():
                self.fail("epoch length load too close to an epoch start", sample)

    def check_access(self, sample):
        self.check_clear_of_core_reset(sample)
        self.check_clear_of_ring_reset(sample)

    def check_clear_of_core_reset(self, sample):
        for assert_sample, release in self.core_resets:
            if assert_sample - SETTLE_SAMPLES <= sample <= release + SETTLE_SAMPLES:
                self.fail("access too close to a core reset", sample)

    # --- slices -----------------------------------------------------------------

    def window_starts(self, first, last):
        return np.flatnonzero(self.timer.window[first + 1:last + 1]) + first + 1

    def start_search(self, node, ack_earliest, arm_latest, sample):
        settings = SliceSettings.from_registers(node.registers)
        pending_windows = self.window_starts(ack_earliest, arm_latest)
        if len(pending_windows):
            self.fail(f"slice {node.slice_index} window start {pending_windows[0]} "
                      "falls inside the arming time", sample)
        later = self.window_starts(arm_latest, self.count - 1)
        if not len(later):
            self.fail(f"slice {node.slice_index} search never starts", sample)
        start = int(later[0])

        stop = None
        for reset_sample, _ in self.core_resets:
            if reset_sample > start:
                stop = reset_sample
                break

        search = SliceSearch(settings, self.num_phases)
        result = search.run(self.sample_i, self.sample_q, self.timer.epoch,
                            self.timer.window, start, stop)
        if not result.finished and stop is None:
            self.fail(f"slice {node.slice_index} search does not finish in the case", start)

        last = result.end if result.finished else stop
        if self.timer.uncertain[start:last + 1].any():
            self.fail(f"slice {node.slice_index} search uses a window grid "
                      "without a time mark", start)

        end = result.end + REPORT_SAMPLES if result.finished else stop
        record = SearchRecord(index=len(node.searches), settings=settings,
                              ack_earliest=ack_earliest, start=start, result=result, end=end)
        node.searches.append(record)
        node.busy = record
        return record

    def advance(self, node, time):
        while True:
            busy = node.busy
            if busy is not None and busy.result.finished and busy.end <= time:
                node.busy = None
                if node.request is not None:
                    window_end = busy.result.end
                    node.request = None
                    self.start_search(node, window_end,
                                      window_end + REPORT_SPREAD + ARM_SAMPLES, time)
                continue
            if busy is None and node.request is not None and node.request + ACK_SAMPLES <= time:
                written = node.request
                node.request = None
                self.start_search(node, written, written + ARM_SAMPLES, written)
                continue
            return

    def pending_at(self, node, sample):
        if node.request is None:
            return False
        if node.busy is None and sample - node.request <= ACK_SAMPLES + SETTLE_SAMPLES:
            self.fail(f"slice {node.slice_index} request state uncertain", sample)
        if node.busy is not None and node.busy.result.finished:
            window_end = node.busy.result.end
            # The last window's pass is still running
            if window_end <= sample < window_end + REPORT_EARLIEST - SETTLE_SAMPLES:
                return True
            if window_end <= sample <= window_end + REPORT_SPREAD + SETTLE_SAMPLES:
                self.fail(f"slice {node.slice_index} request state uncertain", sample)
        return True

    def busy_at(self, node, sample):
        for record in node.searches:
            if record.ack_earliest <= sample < record.start:
                self.fail(f"slice {node.slice_index} busy state uncertain while arming",
                          sample)
            last = record.result.end if record.result.finished else record.end
            if record.start <= sample < last:
                return record
            # The last window's pass is still running
            if record.result.finished and last <= sample < last + REPORT_EARLIEST - SETTLE_SAMPLES:
                return record
            if record.result.finished and last <= sample <= last + REPORT_SPREAD + SETTLE_SAMPLES:
                self.fail(f"slice {node.slice_index} busy state uncertain at report", sample)
        return None

    def run_slice(self, slice_index):
        node = SliceNode(slice_index=slice_index, registers=reset_values(slice_index + 1))
        hop = slice_index + 1

        for event in self.events:
            self.advance(node, event.sample)

            if event.kind == "core_reset":
                if node.request is not None and node.busy is None:
                    self.fail(f"slice {slice_index} start too close to a core reset",
                              event.sample)
                node.request = None
                if node.busy is not None:
                    node.busy.end = event.sample
                    node.busy = None
            elif event.kind == "ring_reset":
                if node.request is not None and node.busy is None:
                    self.fail(f"slice {slice_index} start too close to a ring reset",
                              event.sample)
                node.registers = reset_values(hop)
                node.request = None
            elif event.kind == "write" and event.node == hop:
                self.slice_write(node, event)
            elif event.kind == "read" and event.node == hop:
                self.slice_read(node, event)

        self.advance(node, self.count)
        if node.request is not None:
            self.fail(f"slice {slice_index} start still pending at the end", self.count)
        return node

    def slice_write(self, node, event):
        self.check_access(event.sample)
        address = event.address
        if address == SLICE_CONTROL:
            if event.data & 1 and not self.pending_at(node, event.sample):
                node.request = event.sample
            return

        register = SLICE_MAP.get(address)
        if register is None or register.access == "R":
            return
        if SETTINGS_FIRST <= address <= SETTINGS_LAST and self.pending_at(node, event.sample):
            return
        node.registers[address] = event.data & register.mask

    def slice_read(self, node, event):
        self.check_access(event.sample)
        address = event.address
        event.mask = read_mask(event.node, address)
        if address == SLICE_CONTROL:
            event.expect = int(self.pending_at(node, event.sample))
        elif address == SLICE_STATUS:
            pending = self.pending_at(node, event.sample)
            busy = self.busy_at(node, event.sample) is not None
            self.deferred_reads.append((event, node, busy, pending))
        else:
            event.expect = node.registers.get(address, 0x00) & event.mask

    # --- whole case -----------------------------------------------------------

    def run(self):
        self.run_top()

        nodes = [self.run_slice(k) for k in range(NUM_SLICES)]
        self.check_enables(nodes)

        formations = []
        for node in nodes:
            for record in node.searches:
                for dwell, result in enumerate(record.result.dwells):
                    formations.append(Formation(result.window_end + REPORT_SAMPLES,
                                                node.slice_index, record.index, dwell,
                                                result.report))

        ready_low = []
        for event in self.events:
            if event.kind == "hold_ready":
                ready_low.append((event.sample,
                                  event.sample + math.ceil(event.cycles / CYCLES_PER_SAMPLE)))
        self.check_link_timing(formations, ready_low)

        delivered, drops = merge_reports(formations, ready_low)

        for event, node, busy, pending in self.deferred_reads:
            overflow = self.overflow_at(node, event.sample, drops)
            event.expect = int(busy) | (int(pending) << 1) | (1 << 2) | (int(overflow) << 3)

        reports = []
        for s, word, formation in delivered:
            reports.append(ExpectedReport(slice_index=s, word=word, time=formation.time,
                                          search=formation.search, dwell=formation.dwell))
        reports.sort(key=lambda r: (r.time, r.slice_index))
        self.nodes = nodes
        self.drops = drops
        return reports

    def check_enables(self, nodes):
        changes = self.enable_changes + [(self.count, 0x3F)]
        for (sample, value), (until, _) in zip(changes, changes[1:]):
            for node in nodes:
                if value >> node.slice_index & 1:
                    continue
                for record in node.searches:
                    if record.ack_earliest <= until and sample <= record.end:
                        self.fail(f"slice {node.slice_index} disabled during a search",
                                  sample)

    def check_clear_of_ring_reset(self, sample):
        for event in self.events:
            if event.kind == "ring_reset" and abs(sample - event.sample) <= SETTLE_SAMPLES:
                self.fail("access too close to a ring reset", sample)

    def overflow_at(self, node, sample, drops):
        started = [record for record in node.searches if record.start <= sample]
        if not started:
            return False
        record = started[-1]
        cleared = [release for assert_sample, release in self.core_resets
                   if record.start <= assert_sample <= sample]
        first = max([record.start] + cleared)
        for k, time in drops:
            if k != node.slice_index:
                continue
            if abs(time - sample) <= REPORT_SPREAD:
                self.fail(f"slice {k} overflow state uncertain", sample)
            if first <= time <= sample:
                return True
        return False

    def check_link_timing(self, formations, ready_low):
        edges = [edge for interval in ready_low for edge in interval]
        for formation in formations:
            window_end = formation.time - REPORT_SAMPLES
            for edge in edges:
                if window_end - SETTLE_SAMPLES <= edge <= window_end + REPORT_SPREAD:
                    self.fail("ready edge too close to a report", edge)
            for assert_sample, release in self.core_resets:
                if window_end <= assert_sample <= window_end + REPORT_SPREAD + SETTLE_SAMPLES:
                    self.fail("core reset too close to a report", assert_sample)
