from model.lane import Lane

LANES = 4
CORE_BASE = 0x100000
LANE_SPAN = 0x40000


def lane_address(lane, offset):
    return CORE_BASE + LANE_SPAN * lane + offset


def parse_regs(lines):
    regs = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4 or fields[1] not in ("W", "R"):
            raise ValueError("regs line %d: %r" % (number, line))
        regs.append((int(fields[0]), fields[1], int(fields[2], 16), int(fields[3], 16)))
    return regs


def format_regs(regs):
    return ["%d %s %06x %08x" % (sample, kind, address, data & 0xFFFFFFFF)
            for sample, kind, address, data in regs]


def split_lanes(regs):
    lanes = [[] for _ in range(LANES)]
    for sample, kind, address, data in regs:
        lane, offset = divmod(address - CORE_BASE, LANE_SPAN)
        if not 0 <= lane < LANES:
            raise ValueError("address %#x is outside the core" % address)
        lanes[lane].append((sample, kind, offset, data))
    return lanes


def run_core(regs, streams, keep_trace=False, count_starts=None, frame_starts=None, derived=None, resumes=None):
    # resumes: per lane the (i, q) stream that a re-enable starts, or None
    results = []
    for lane, writes in enumerate(split_lanes(regs)):
        i, q = streams[lane]
        count_start = count_starts[lane] if count_starts else 0
        frame_start = frame_starts[lane] if frame_starts else 0
        lane_derived = derived[lane] if derived else ()
        resume = resumes[lane] if resumes else None
        results.append(Lane(writes, keep_trace, count_start, frame_start, lane_derived).run(i, q, resume))
    return results


def resolve_reads(regs, results):
    # fill the expected value of every read from its lane model
    expected = {}
    for lane, result in enumerate(results):
        for sample, offset, value in result.reads:
            expected.setdefault((sample, lane_address(lane, offset)), []).append(value)
    resolved = []
    for sample, kind, address, data in regs:
        if kind == "R":
            data = expected[(sample, address)].pop(0)
        resolved.append((sample, kind, address, data))
    return resolved
