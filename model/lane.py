import copy
from dataclasses import dataclass, field

import numpy as np

from model import corr, fft, window as win
from model.burst_map import scan_page
from model.fixed import rnd, signed32, wrap32
from model.loop import loop_update
from model.pilots import PilotEstimator
from model.rotator import rotate_symbol
from model.state import DRIFT_BITS, DRIFT_FRACTION, Record, apply_ranging, record_read

N = 2048
B = 64
SYMBOLS = 8
SLOTS = 8
MINISLOTS = 128
MODEMS = 256
PREFIXES = (128, 256, 512)
READ_DELAY = 3072
SCAN_SAMPLES = 150

# Margins the case writer must respect. The RTL times of these events are only
# known to within a few hundred clocks, so the model refuses to guess near them.
PREFIX_MARGIN = 64
HEADER_MARGIN = 1000
RELEASE_DELAY = 8192
RELEASE_MARGIN = 4096
RANGING_WINDOW = (2900, 4096)      # after T_0, and after the next frame start
COMMIT_WINDOW = (N + 3072, 4096)   # after T_s, and after T_(s+1) + N + 3072

# Record events of symbol s, in input samples after T_(s+1) plus the bin. The
# FFT puts out a symbol once the next one has been read, so bin b reaches the
# rotator's record read 5,142 + b samples after T_(s+1) and the pilot estimator
# 4 samples later. The loop update reads the record 19 samples after the
# closing pilot. A host access to a record is modelled only at least
# HOST_MARGIN samples from every one of these events on that record.
ROTATOR_READ = READ_DELAY + 2070
PILOT_INPUT = READ_DELAY + 2074
LOOP_READ = 19
HOST_MARGIN = 16

# Restart timing. A symbol leaves the FFT PUSH_DELAY samples after the last
# sample of the read behind it, and its page is released once its last bin
# has left the pilot estimator. A disable is modelled only at least
# RESTART_MARGIN samples from every window read's start and end and every
# frame start, and an enable only that far from any symbol's arrival at the
# pilot estimator.
PUSH_DELAY = ROTATOR_READ - (READ_DELAY + N - 1)
FREE_DELAY = PILOT_INPUT + N
FREE_MARGIN = 32
RESTART_MARGIN = 16

# MAP_STATUS values
EMPTY, SCANNING, COMPLETE, IN_USE = range(4)

# LANE REGISTERS
CTRL = 0x0000
PREFIX = 0x0004
START_OFFSET = 0x0008
CORR_THRESH = 0x000C
LOOP_GAINS = 0x0010
CORR_CONFIRM = 0x0014
LATE_MAP_COUNT = 0x0030
MAP_BUSY_COUNT = 0x0034
HAZARD_COUNT = 0x0038
UNDERRUN_COUNT = 0x003C
RANGING_COUNT = 0x0040
COMMIT_COUNT = 0x0044
MAP_BASE = 0x10000
RECORD_BASE = 0x20000

RECORD_FIELDS = ("theta_ref", "t_ref", "eps21", "alpha", "dalpha")
REC_FLAGS = 5
REC_DRIFT = 6


def map_entry_address(page, j):
    return MAP_BASE + 0x400 * page + 4 * j


def map_header_address(page):
    return MAP_BASE + 0x200 + 0x400 * page


def record_address(modem, word):
    return RECORD_BASE + 0x20 * modem + 4 * word


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Tag:
    frame: int
    symbol: int
    lcode: int
    page_valid: int
    ranging: int
    ranging_owner: int
    t_start: int
    win_shift: int = 0

    @property
    def prefix(self):
        return PREFIXES[self.lcode]

    def __getitem__(self, name):
        return getattr(self, name)

    def pack(self):
        value = self.frame & 0xFFFF
        value |= (self.symbol & 7) << 16
        value |= (self.lcode & 3) << 19
        value |= (self.page_valid & 1) << 21
        value |= (self.ranging & 1) << 22
        value |= (self.ranging_owner & 0xFF) << 23
        value |= (self.t_start & 0xFFFFFFFF) << 31
        value |= (self.win_shift & 0x3FF) << 63
        return value


@dataclass
class Page:
    entries: list = field(default_factory=lambda: [(0, 0)] * MINISLOTS)
    header: tuple = (0, 0, 0)                      # frame, ranging, ranging owner
    committed: int = None                          # sample of the header write
    written: int = None                            # sample of the last write after enable
    user: int = None                               # frame holding the page
    release: int = None
    freed: int = None                              # sample of the release, to within FREE_MARGIN
    log: list = field(default_factory=list)        # (first, last sample, MAP_STATUS value)

    def complete(self, sample):
        return self.committed is not None and sample >= self.committed + SCAN_SAMPLES


@dataclass
class FramePlan:
    number: int
    start: int                                     # T of symbol 0
    lcode: int
    page_valid: int
    ranging: int
    ranging_owner: int
    page: list = None                              # scanned entries
    origin: int = 0                                # sample of the stream's n = 0
    pushed: dict = field(default_factory=dict)     # symbol pushed out by a later stream, its output time

    @property
    def prefix(self):
        return PREFIXES[self.lcode]


@dataclass
class Stream:
    base: int                                      # sample of the stream's first input sample
    start_offset: int
    stop: int = None                               # sample of the disable that ends it
    i: object = None
    q: object = None

    @property
    def origin(self):
        return self.base + self.start_offset

    @property
    def limit(self):
        # input samples of the stream that the lane takes
        return len(self.i) if self.stop is None else self.stop - self.base


@dataclass
class LaneResult:
    symbols: list = field(default_factory=list)    # (frame, symbol, out_i, out_q)
    commits: list = field(default_factory=list)
    ranging: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    records: list = None
    counters: dict = field(default_factory=dict)
    reads: list = field(default_factory=list)      # (sample, address, value)
    derived: list = field(default_factory=list)    # record values of derived host writes
    applied: list = field(default_factory=list)    # (frame, symbol, modem, alpha_x, stage_x) per rotated symbol
    violations: list = field(default_factory=list)
    events: list = field(default_factory=list)     # (first, last sample, counter, count)
    trace: list = field(default_factory=list)      # per symbol (tag, info, requests)


@dataclass
class HostAccess:
    sample: int
    modem: int
    record: Record = None                          # a record write
    derived: dict = None                           # a record write computed at its sample
    snapshot: int = None                           # a REC_THETA read, index of its snapshot
    margin: int = HOST_MARGIN                      # samples kept from the record's events


class Lane:
    def __init__(self, writes, keep_trace=False, count_start=0, frame_start=0, derived=()):
        # writes: (sample, "W" or "R", offset, data) in file order. count_start is
        # the local index of the first symbol and frame_start its frame number,
        # both zero except in wrap tests. derived: record writes whose values
        # the lane computes from the record at their sample (see derived_record).
        self.writes = list(writes)
        self.keep_trace = keep_trace
        self.count_start = count_start & 0xFFFFFFFF
        self.frame_start = frame_start & 0xFFFF
        self.derived = list(derived)

    # REGISTER SETUP

    def setup(self, result):
        self.start_offset = 0
        self.thresh = corr.CORR_THRESH
        self.confirm = corr.CORR_CONFIRM
        self.gains = (1, 2, 4)
        self.records = [Record() for _ in range(MODEMS)]
        self.pages = [Page() for _ in range(SLOTS)]
        self.prefix_writes = []
        self.map_writes = []
        self.reads = []
        self.host = []
        self.snapshots = []
        self.streams = []
        staged = {}
        enabled = False

        for sample, kind, offset, data in self.writes:
            if kind == "R":
                self.reads.append((sample, offset, data))
                if RECORD_BASE <= offset < RECORD_BASE + 0x20 * MODEMS and (offset - RECORD_BASE) % 0x20 == 0:
                    self.snapshots.append(None)
                    self.host.append(HostAccess(sample, (offset - RECORD_BASE) // 0x20,
                                                snapshot=len(self.snapshots) - 1))
                continue
            before = not self.streams
            if offset == CTRL:
                enabled = self.control(sample, data, enabled, result)
            elif offset == PREFIX:
                if data & 3 == 3:
                    result.violations.append("prefix code 3 is refused")
                else:
                    self.prefix_writes.append((sample, data & 3, before))
            elif offset in (START_OFFSET, CORR_THRESH, LOOP_GAINS, CORR_CONFIRM):
                if enabled or (offset != START_OFFSET and not before):
                    result.violations.append("register %#x written after enable" % offset)
                if offset == START_OFFSET:
                    self.start_offset = data
                elif offset == CORR_THRESH:
                    self.thresh = signed(data, 32)
                elif offset == CORR_CONFIRM:
                    self.confirm = signed(data, 32)
                else:
                    self.gains = (data & 15, (data >> 4) & 15, (data >> 8) & 15)
            elif MAP_BASE <= offset < RECORD_BASE:
                self.map_writes.append((sample, offset, data, before))
            elif RECORD_BASE <= offset < RECORD_BASE + 0x20 * MODEMS:
                modem, word = divmod(offset - RECORD_BASE, 0x20)
                word //= 4
                if word < len(RECORD_FIELDS):
                    staged[RECORD_FIELDS[word]] = data
                elif word == REC_DRIFT:
                    staged["drift"] = data
                elif word == REC_FLAGS:
                    if before:
                        self.records[modem] = host_record(staged, data)
                    else:
                        self.host.append(HostAccess(sample, modem, record=host_record(staged, data)))
                else:
                    result.violations.append("undefined record word %#x" % offset)
            else:
                result.violations.append("write to undefined or read-only register %#x" % offset)

        if not self.streams:
            result.violations.append("lane never enabled")
        elif not enabled and self.streams[-1].stop is not None:
            result.violations.append("lane disabled at sample %d and not enabled again" % self.streams[-1].stop)
            self.streams[-1].stop = None

        # derived writes join the host accesses in sample order
        for index, spec in enumerate(self.derived):
            access = HostAccess(int(spec["sample"]), int(spec["modem"]), derived=dict(spec, index=index),
                                margin=int(spec.get("margin", HOST_MARGIN)))
            position = len(self.host)
            while position > 0 and self.host[position - 1].sample > access.sample:
                position -= 1
            self.host.insert(position, access)
        result.derived = [None] * len(self.derived)

    def control(self, sample, data, enabled, result):
        # the first enable at sample 0 and at most one disable and enable after it
        if not self.streams:
            if sample != 0 or data & 1 == 0:
                result.violations.append("CTRL written at sample %d, only enable at 0 is modelled" % sample)
            self.streams.append(Stream(0, self.start_offset))
            return True
        if data & 1 == int(enabled):
            result.violations.append("CTRL written with %d at sample %d, where it already holds it"
                                     % (data & 1, sample))
        elif enabled and len(self.streams) == 2:
            result.violations.append("a second disable at sample %d is not modelled" % sample)
        elif enabled:
            self.streams[-1].stop = sample
        elif len(self.streams) == 2:
            result.violations.append("a second enable after a disable at sample %d is not modelled" % sample)
        else:
            self.streams.append(Stream(sample, self.start_offset))
        return bool(data & 1)

    def prefix_at(self, frame_sample, result):
        # A frame start before a disable has latched its prefix, so a write
        # after the disable cannot reach it.
        stops = [stream.stop for stream in self.streams if stream.stop is not None]
        code = 0
        for sample, value, before in self.prefix_writes:
            latched = any(frame_sample < stop <= sample for stop in stops)
            if not before and not latched and abs(sample - frame_sample) < PREFIX_MARGIN:
                result.violations.append("PREFIX write at %d within %d samples of the frame start at %d"
                                         % (sample, PREFIX_MARGIN, frame_sample))
            if before or sample <= frame_sample:
                code = value
        return code

    # BURST MAP

    def map_write(self, sample, offset, data, before, result):
        slot = (offset - MAP_BASE) // 0x400
        word = (offset - MAP_BASE) % 0x400
        page = self.pages[slot]

        if page.user is not None and not before:
            if page.release is None or sample < page.release + RELEASE_MARGIN:
                result.violations.append("map write at %d to slot %d held by frame %d"
                                         % (sample, slot, page.user))
                result.counters["MAP_BUSY_COUNT"] += 1
                return
            page.user = None
        if page.committed is not None and not page.complete(sample):
            result.violations.append("map write at %d to slot %d during its scan" % (sample, slot))
            result.counters["MAP_BUSY_COUNT"] += 1
            return

        # The testbench lets the scans of pages written before the enable end
        # before it enables the first lane, so those pages are complete from sample 0.
        if not before:
            page.written = sample
        else:
            sample -= HEADER_MARGIN + SCAN_SAMPLES
        if word < 0x200 and word % 4 == 0:
            page.entries = list(page.entries)
            page.entries[word // 4] = ((data >> 8) & 1, data & 0xFF)
            page.committed = None
            page.log.append((sample, sample + HOST_MARGIN, EMPTY))
        elif word == 0x200:
            page.header = (data & 0xFFFF, (data >> 16) & 1, (data >> 24) & 0xFF)
            page.committed = sample
            page.log.append((sample, sample + HOST_MARGIN, SCANNING))
            page.log.append((sample, sample + SCAN_SAMPLES + HOST_MARGIN, COMPLETE))
        else:
            result.violations.append("write to map address %#x" % offset)

    def latch_page(self, number, frame_sample, result):
        slot = number % SLOTS
        page = self.pages[slot]

        # pending host writes up to this frame start
        while self.map_writes and (self.map_writes[0][3] or self.map_writes[0][0] <= frame_sample):
            sample, offset, data, before = self.map_writes.pop(0)
            self.map_write(sample, offset, data, before, result)

        # A page still in use at the frame start leaves the frame without owners.
        # The release of a frame that a disable cut comes only with a later symbol 7.
        if page.user is not None:
            if page.release is None or (page.freed is not None and frame_sample < page.freed - FREE_MARGIN):
                return False, 0, 0, None
            if page.freed is not None and frame_sample > page.freed + FREE_MARGIN:
                page.user = None
            else:
                result.violations.append("slot %d still held by frame %d at frame %d"
                                         % (slot, page.user, number))
        if page.committed is not None and frame_sample - page.committed < HEADER_MARGIN:
            result.violations.append("slot %d committed %d samples before frame %d starts"
                                     % (slot, frame_sample - page.committed, number))
        elif page.written is not None and frame_sample - page.written < HEADER_MARGIN:
            result.violations.append("slot %d written %d samples before frame %d starts"
                                     % (slot, frame_sample - page.written, number))
        valid = page.complete(frame_sample) and page.header[0] == number & 0xFFFF
        if not valid:
            return False, 0, 0, None
        page.user = number
        page.release = None
        page.freed = None
        page.log.append((frame_sample - PREFIX_MARGIN, frame_sample + PREFIX_MARGIN, IN_USE))
        ranging = page.header[1]
        return True, ranging, page.header[2] if ranging else 0, scan_page(page.entries)

    # SCHEDULE

    def schedule(self, index, result):
        stream = self.streams[index]
        so = stream.start_offset
        length = stream.limit
        stopped = stream.stop is not None
        frames = []
        t = 0
        number = self.frame_start
        # Frames keep starting while the input runs on to the last register
        # read, and each one latches its page, so late pages are counted up to
        # there. Only frames whose first window is complete are processed. A
        # stream that a disable ends has its frames up to the disable.
        if stopped:
            horizon = length
        else:
            horizon = max([sample - stream.base for sample, _offset, _data in self.reads] + [length])
        while so + t < horizon:
            frame_sample = stream.origin + t
            if so + t + READ_DELAY + N > length:
                valid, _ranging, _owner, _scanned = self.latch_page(number, frame_sample, result)
                if not valid:
                    result.counters["LATE_MAP_COUNT"] += 1
                    result.events.append((frame_sample - PREFIX_MARGIN, frame_sample + PREFIX_MARGIN,
                                          "LATE_MAP_COUNT", 1))
                lcode = self.prefix_at(frame_sample, result)
                if stopped:
                    self.stop_margins(stream, t, N + PREFIXES[lcode], result)
                t += SYMBOLS * (N + (128 << lcode))
                number += 1
                continue
            for slot_page in self.pages:
                if slot_page.user is not None and slot_page.release is not None \
                        and slot_page.release + RELEASE_MARGIN <= frame_sample:
                    slot_page.user = None

            lcode = self.prefix_at(frame_sample, result)
            page = self.pages[number % SLOTS]
            valid, ranging, owner, scanned = self.latch_page(number, frame_sample, result)
            if not valid:
                result.counters["LATE_MAP_COUNT"] += 1
                result.events.append((frame_sample - PREFIX_MARGIN, frame_sample + PREFIX_MARGIN,
                                      "LATE_MAP_COUNT", 1))
            plan = FramePlan(number, t, lcode, int(valid), int(valid and ranging), owner, scanned,
                             origin=stream.origin)
            frames.append(plan)

            # the last symbol read before a disable leaves the FFT with the next stream
            length_symbol = N + plan.prefix
            if stopped:
                self.stop_margins(stream, t, length_symbol, result)
                for s in range(SYMBOLS):
                    read_end = so + t + s * length_symbol + READ_DELAY + N
                    if read_end <= length < read_end + length_symbol:
                        plan.pushed[s] = self.push_time(index, read_end + length_symbol - N, result)

            # Symbol 7 releases the page of its own frame, or a page that a cut
            # frame left in use. A symbol 7 that a disable cuts releases nothing.
            held = not valid and page.user is not None and page.release is None
            if valid or held:
                if not stopped or 7 in plan.pushed or \
                        so + t + 7 * length_symbol + READ_DELAY + N + length_symbol <= length:
                    out = self.symbol_output(plan, 7)
                    page.release = out - length_symbol + RELEASE_DELAY
                    page.freed = out + FREE_DELAY
                    page.log.append((page.freed - FREE_MARGIN, page.freed + FREE_MARGIN, COMPLETE))
                else:
                    page.release = None
                    page.freed = None
            t += SYMBOLS * length_symbol
            number += 1

        if stopped:
            self.stop_margins(stream, t, 0, result)
        else:
            while self.map_writes:
                sample, offset, data, before = self.map_writes.pop(0)
                self.map_write(sample, offset, data, before, result)
        return frames

    def stop_margins(self, stream, t, length_symbol, result):
        # a disable close to a frame start or to the start or end of a read is not modelled
        stop = stream.limit
        so = stream.start_offset
        times = [(so + t, "frame start")]
        for s in range(SYMBOLS if length_symbol else 0):
            read = so + t + s * length_symbol + READ_DELAY
            times += [(read, "read start"), (read + N, "read end")]
        for time, event in times:
            if abs(stop - time) < RESTART_MARGIN:
                result.violations.append("disable at %d within %d samples of a %s at %d"
                                         % (stream.stop, RESTART_MARGIN, event, stream.base + time))

    def push_time(self, index, next_read, result):
        # T_(s+1) as the output timing sees it, for the last symbol read before
        # the disable. A cut read runs on over the next stream and pushes it out,
        # and otherwise the next stream's first read does.
        stream = self.streams[index]
        following = self.streams[index + 1]
        if next_read < stream.limit:
            last = following.base + N - (stream.limit - next_read) - 1
        else:
            last = following.origin + READ_DELAY + N - 1
            if following.start_offset + READ_DELAY + N > following.limit:
                result.violations.append("the stream enabled at %d ends before its first read" % following.base)
        return last + PUSH_DELAY - ROTATOR_READ

    # RUN

    def run(self, i, q, resume=None):
        # resume: the input samples of the stream that a re-enable starts
        result = LaneResult()
        result.counters = {name: 0 for name in ("LATE_MAP_COUNT", "MAP_BUSY_COUNT", "HAZARD_COUNT",
                                                "UNDERRUN_COUNT", "DETECTIONS", "MISSES",
                                                "COMMIT_COUNT")}
        self.setup(result)

        inputs = [(i, q)] + ([] if resume is None else [resume])
        if len(inputs) != max(1, len(self.streams)):
            result.violations.append("%d input streams for %d enables" % (len(inputs), len(self.streams)))
            self.streams = self.streams[:len(inputs)]
        if not self.streams:
            self.streams = [Stream(0, self.start_offset)]
        for stream, (stream_i, stream_q) in zip(self.streams, inputs):
            stream.i = np.asarray(stream_i, dtype=np.int64)
            stream.q = np.asarray(stream_q, dtype=np.int64)

        g_a, g_f, g_d = self.gains
        estimator = PilotEstimator()
        restarts = [stream.base for stream in self.streams[1:]]
        result.frames = []

        for index, stream in enumerate(self.streams):
            i, q = stream.i, stream.q
            so = stream.start_offset
            frames = self.schedule(index, result)
            result.frames += frames
            if index == 0:
                self.plans = {plan.number: plan for plan in frames}

            for plan in frames:
                L = plan.prefix
                length_symbol = N + L
                ranging_result = None
                win_shift = 0

                # correlator on ranging frames
                if plan.ranging:
                    if len(self.streams) > 1:
                        result.violations.append("ranging frame %d on a lane that is enabled again" % plan.number)
                    found = corr.ranging_search(i, q, plan.start, L, self.thresh, so, self.confirm)
                    ranging_result = found
                    if found["candidate"]:
                        win_shift = found["tau_hat"]
                    if found["detected"]:
                        result.counters["DETECTIONS"] += 1
                    else:
                        result.counters["MISSES"] += 1
                    begin = plan.origin + plan.start + RANGING_WINDOW[0]
                    end = plan.origin + plan.start + SYMBOLS * length_symbol + RANGING_WINDOW[1]
                    result.events.append((begin, end, "DETECTIONS" if found["detected"] else "MISSES", 1))

                for s in range(SYMBOLS):
                    t_start = plan.start + s * length_symbol
                    if not win.read_complete(t_start, so, stream.limit):
                        break
                    tag = Tag(plan.number & 0xFFFF, s, plan.lcode, plan.page_valid, plan.ranging,
                              plan.ranging_owner, (self.count_start + t_start) & 0xFFFFFFFF, win_shift)
                    out = self.symbol_output(plan, s)

                    # the first symbol 0 after an enable takes no steps
                    arrival = out + PILOT_INPUT
                    while restarts and arrival > restarts[0] - RESTART_MARGIN:
                        if arrival < restarts[0] + RESTART_MARGIN:
                            result.violations.append("frame %d symbol %d reaches the pilot estimator at %d, "
                                                     "within %d samples of the enable at %d"
                                                     % (plan.number, s, arrival, RESTART_MARGIN, restarts[0]))
                        estimator.lane_start()
                        restarts.pop(0)

                    start = win.window_start(t_start, L, win_shift)
                    xi, xq = win.window(i, q, start, so)
                    bins_i, bins_q = fft.fft2048(xi, xq)
                    self.host_before_reads(plan, s, result)
                    self.note_applied(plan, tag, result)
                    out_i, out_q, info = rotate_symbol(bins_i, bins_q, tag, plan.page, self.records)
                    result.symbols.append((tag.frame, s, np.asarray(out_i), np.asarray(out_q)))

                    # loop commits, in the order the estimator issues them
                    requests = estimator.symbol(out_i, out_q, info, tag)
                    for request in requests:
                        modem = request["modem"]
                        self.host_before(modem, self.loop_read_time(plan, s, modem), "loop read", result)
                        record, commit = loop_update(self.records[modem], request, g_a, g_f, g_d=g_d)
                        self.records[modem] = record
                        result.commits.append(commit_line(tag, modem, record, commit))
                        result.counters["COMMIT_COUNT"] += 1
                        result.events.append((out - length_symbol + COMMIT_WINDOW[0],
                                              out + COMMIT_WINDOW[0] + COMMIT_WINDOW[1], "COMMIT_COUNT", 1))
                    if self.keep_trace:
                        result.trace.append((tag, info, requests))

                    # ranging result after symbol 7 has left the rotator
                    if s == SYMBOLS - 1 and ranging_result is not None:
                        owner = plan.ranging_owner
                        found = ranging_result
                        if found["detected"]:
                            arrival = out + PILOT_INPUT + N - 1
                            self.host_before(owner, arrival, "ranging result", result)
                            t_next = (self.count_start + t_start + length_symbol) & 0xFFFFFFFF
                            self.records[owner] = apply_ranging(self.records[owner], found, t_next, plan.lcode)
                        result.ranging.append(ranging_line(tag.frame, owner, found))

        for access in self.host:
            self.apply_host(access, result)
        self.host = []
        result.records = self.records
        self.expected_reads(result)
        return result

    # HOST RECORD ACCESS

    def groups(self, plan, modem):
        # first bins of the modem's groups in processing order
        if not plan.page_valid or plan.ranging or plan.page is None:
            return []
        starts = []
        for b in range(0, N, 16):
            owned, owner, _last, _km = plan.page[(b // 16 + 64) % MINISLOTS]
            if owned and owner == modem:
                before = plan.page[(b // 16 + 63) % MINISLOTS]
                if b == 0 or not before[0] or before[1] != modem:
                    starts.append(b)
        return starts

    def symbol_output(self, plan, s):
        # T_(s+1) in input samples, or its place for a symbol that a later stream pushes out
        if s in plan.pushed:
            return plan.pushed[s]
        return plan.origin + plan.start + (s + 1) * (N + plan.prefix)

    def loop_read_time(self, plan, s, modem):
        closing = max(16 * q + 8 for q in range(MINISLOTS)
                      if plan.page[(q + 64) % MINISLOTS][:2] == (1, modem))
        return self.symbol_output(plan, s) + PILOT_INPUT + closing + LOOP_READ

    def host_before_reads(self, plan, s, result):
        for modem in sorted({access.modem for access in self.host}):
            starts = self.groups(plan, modem)
            if not starts:
                continue
            base = self.symbol_output(plan, s) + ROTATOR_READ
            first, last = base + starts[0], base + starts[-1]
            for access in self.host:
                if access.snapshot is None and access.modem == modem \
                        and first - access.margin < access.sample < last + access.margin:
                    result.violations.append("record %d accessed at %d, within %d samples of the rotator's reads "
                                             "at %d to %d" % (modem, access.sample, access.margin, first, last))
            self.host_before(modem, first, None, result)

    def host_before(self, modem, time, event, result):
        # every host access to the record that lands before the event, in order
        remaining = []
        for access in self.host:
            if access.modem != modem:
                remaining.append(access)
                continue
            if event is not None and abs(access.sample - time) < access.margin:
                result.violations.append("record %d accessed at %d, within %d samples of the %s at %d"
                                         % (modem, access.sample, access.margin, event, time))
            if access.sample < time:
                self.apply_host(access, result)
            else:
                remaining.append(access)
        self.host = remaining

    def apply_host(self, access, result):
        if access.snapshot is not None:
            self.snapshots[access.snapshot] = copy.copy(self.records[access.modem])
        elif access.derived is not None:
            record = self.derived_record(self.records[access.modem], access.derived)
            self.records[access.modem] = record
            result.derived[access.derived["index"]] = copy.copy(record)
        else:
            self.records[access.modem] = copy.copy(access.record)

    def derived_record(self, record, spec):
        # The record as it stands, with t_ref moved so that the read of the given
        # symbol sees the given elapsed time, and the phase and the slope at that
        # symbol kept. Fields named in the spec are then set as given.
        fields = spec.get("fields", {})
        new = copy.copy(record)
        new.drift = int(fields.get("drift", record.drift))
        elapsed = spec.get("elapsed")
        if elapsed is not None:
            plan = self.plans[self.frame_start + int(elapsed["frame"])]
            t_target = wrap32(self.count_start + plan.start + int(elapsed["symbol"]) * (N + plan.prefix))
            e = signed32(int(elapsed["value"]))
            alpha_target, _ = record_read(record, t_target)
            new.t_ref = wrap32(t_target - e)
            new.theta_ref = wrap32(record.theta_ref + record.eps21 * (new.t_ref - record.t_ref))
            new.alpha = alpha_target if e == -(1 << 31) else wrap32(alpha_target - rnd(new.drift * e, DRIFT_FRACTION))
        for name, value in fields.items():
            setattr(new, name, int(value))
        return new

    def note_applied(self, plan, tag, result):
        if not plan.page_valid or plan.ranging or plan.page is None:
            return
        for modem in sorted({entry[1] for entry in plan.page if entry[0]}):
            record = self.records[modem]
            if record.ranged:
                alpha_x, stage_x = record_read(record, tag.t_start)
                result.applied.append((tag.frame, tag.symbol, modem, alpha_x, stage_x))

    # REGISTER READS

    def expected_reads(self, result):
        counted = {}
        names = {LATE_MAP_COUNT: ("LATE_MAP_COUNT",), MAP_BUSY_COUNT: ("MAP_BUSY_COUNT",),
                 HAZARD_COUNT: ("HAZARD_COUNT",), UNDERRUN_COUNT: ("UNDERRUN_COUNT",),
                 RANGING_COUNT: ("DETECTIONS", "MISSES"), COMMIT_COUNT: ("COMMIT_COUNT",)}
        snapshot = -1
        for sample, offset, _ in self.reads:
            if RECORD_BASE <= offset < RECORD_BASE + 0x20 * MODEMS:
                word = (offset - RECORD_BASE) % 0x20 // 4
                if word == 0:
                    snapshot += 1
                record = self.snapshots[snapshot] if snapshot >= 0 else Record()
                if word > REC_DRIFT:
                    result.violations.append("read of %#x is refused" % offset)
                else:
                    result.reads.append((sample, offset, record_word(record, word)))
                continue
            if MAP_BASE <= offset < RECORD_BASE and (offset - MAP_BASE) % 0x400 == 0x204:
                result.reads.append((sample, offset, self.page_status((offset - MAP_BASE) // 0x400, sample,
                                                                      result)))
                continue
            if offset not in names:
                result.violations.append("read of %#x is not modelled" % offset)
                continue
            values = []
            for name in names[offset]:
                total = 0
                for begin, end, event, count in result.events:
                    if event != name:
                        continue
                    if begin <= sample < end:
                        result.violations.append("read of %s at %d while an update is due between %d and %d"
                                                 % (name, sample, begin, end))
                    if end <= sample:
                        total += count
                values.append(total - counted.get(name, 0))
                counted[name] = total
            if offset == RANGING_COUNT:
                value = (values[0] & 0xFFFF) | ((values[1] & 0xFFFF) << 16)
            else:
                value = values[0] & 0xFFFFFFFF
            result.reads.append((sample, offset, value))


    def page_status(self, slot, sample, result):
        # MAP_STATUS from the last change that is over by the read
        value = EMPTY
        last = None
        for first, end, state in sorted(self.pages[slot].log, key=lambda change: change[1]):
            if first <= sample < end:
                result.violations.append("read of MAP_STATUS %d at %d while it changes between %d and %d"
                                         % (slot, sample, first, end))
            if end <= sample and (last is None or end >= last):
                value, last = state, end
        return value


def host_record(staged, flags):
    return Record(theta_ref=staged.get("theta_ref", 0) & 0xFFFFFFFF,
                  t_ref=staged.get("t_ref", 0) & 0xFFFFFFFF,
                  eps21=signed(staged.get("eps21", 0), 24),
                  alpha=staged.get("alpha", 0) & 0xFFFFFFFF,
                  dalpha=staged.get("dalpha", 0) & 0xFFFFFFFF,
                  stage=(flags >> 1) & 3,
                  ranged=flags & 1,
                  drift=signed(staged.get("drift", 0), DRIFT_BITS))


def record_word(record, word):
    # register value of record word 0 to 6, signed fields sign-extended
    values = (record.theta_ref, record.t_ref, record.eps21, record.alpha, record.dalpha, record.flags(),
              record.drift)
    return values[word] & 0xFFFFFFFF


def record_words(record):
    # the host's write order, REC_FLAGS last because it commits
    return [(word, record_word(record, word)) for word in (0, 1, 2, 3, 4, REC_DRIFT, REC_FLAGS)]


def commit_line(tag, modem, record, commit):
    return (tag.frame, tag.symbol, modem, record.eps21, record.alpha, commit["phi_step"],
            commit["phi_slope"], record.theta_ref, record.t_ref, record.dalpha, record.stage, record.drift)


def ranging_line(frame, owner, found):
    detected = int(bool(found["detected"]))
    eps21 = found["eps21"] if detected else 0
    phi_p = found["phi_p"] if detected else 0
    return (frame, owner, detected, found["tau_hat"], found["lm"], eps21, phi_p)
