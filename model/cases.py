import json
import os
import sys
from dataclasses import dataclass

import numpy as np

from model import burst_gen as gen
from model import core
from model import lane as ln

REGISTER_NAMES = {
    "LATE_MAP_COUNT": ln.LATE_MAP_COUNT,
    "MAP_BUSY_COUNT": ln.MAP_BUSY_COUNT,
    "HAZARD_COUNT": ln.HAZARD_COUNT,
    "UNDERRUN_COUNT": ln.UNDERRUN_COUNT,
    "RANGING_COUNT": ln.RANGING_COUNT,
    "COMMIT_COUNT": ln.COMMIT_COUNT,
}
END_READS = ("LATE_MAP_COUNT", "MAP_BUSY_COUNT", "HAZARD_COUNT", "UNDERRUN_COUNT", "RANGING_COUNT")
RESET_GAINS = {"g_a": 1, "g_f": 2, "g_d": 4}
DRIFT_SCALE = 1 << 30          # drift LSBs per unit of clock offset, 2^21 slope units and 9 fraction bits
STAGE_LEAD = 32                # staged words of a record write go in this many samples before REC_FLAGS
BUS_ACCESS = 2                 # samples one register access takes in the testbench


@dataclass
class Build:
    case: dict
    ports: list
    signals: list
    regs: list
    results: list
    length: int
    restarts: list = None
    resumes: list = None


@dataclass
class Restart:
    disable: int                   # sample of the CTRL write that disables the lane
    enable: int                    # sample of the CTRL write that enables it again
    port: gen.Port                 # the stream that the enable starts


def drift_field(ppm):
    # a clock running fast by ppm makes tau grow and alpha fall
    value = -int(round(ppm * 1e-6 * DRIFT_SCALE))
    return max(-(1 << 17), min((1 << 17) - 1, value))


def preset_words(modem, count_start=0):
    # (record word, value) in write order, the committing REC_FLAGS last
    preset = modem.preset if isinstance(modem.preset, dict) else {}
    eps = modem.eps + float(preset.get("eps_error", 0.0))
    tau = modem.tau + float(preset.get("tau_error", 0.0))
    eps21 = int(round(eps * (1 << 21)))
    alpha = int(round(-(gen.B + tau) * (1 << 21))) & 0xFFFFFFFF
    stage = int(preset.get("stage", 0))
    drift = drift_field(getattr(modem, "drift_ppm", 0.0) + float(preset.get("drift_error_ppm", 0.0)))
    words = [0, count_start, eps21 & 0xFFFFFFFF, alpha, 0]
    return list(enumerate(words)) + [(ln.REC_DRIFT, drift & 0xFFFFFFFF), (ln.REC_FLAGS, 1 | (stage << 1))]


def frame_schedule(port, length, stop=None):
    # every frame the lane latches, noise-only frames of the tail included, and
    # with a stop only the frames that start before it
    prefixes = [f.prefix for f in port.frames]
    starts = []
    t = 0
    number = 0
    while port.start_offset + t + ln.READ_DELAY + gen.N <= length and \
            (stop is None or port.start_offset + t < stop):
        prefix = prefixes[number] if number < len(prefixes) else prefixes[-1]
        starts.append((t, prefix))
        t += gen.SYMBOLS * (gen.N + prefix)
        number += 1
    return starts


def page_content(frame):
    entries = [(0, 0)] * gen.MINISLOTS
    if frame is None:
        return entries, (0, 0)
    for modem, minislots in frame.grants.items():
        for j in minislots:
            entries[j] = (1, modem)
    if frame.ranging is not None:
        return entries, (1, frame.ranging)
    return entries, (0, 0)


def count_start_of(spec):
    # testbench preset of the lane's counts, so that a case can cross their wrap
    return int(spec.get("count_start", 0)) & 0xFFFFFFFF


def frame_start_of(spec):
    # testbench preset of the first frame number, so that a case can cross its wrap
    return int(spec.get("frame_start", 0)) & 0xFFFF


def parse_restart(spec, port, lane, min_width):
    # The disable lands the given number of samples after the read of one
    # symbol starts, and the enable gap samples later with a new stream.
    item = spec.get("restart")
    if item is None:
        return None
    starts, _ = gen.symbol_starts([f.prefix for f in port.frames])
    at = item["disable"]
    symbol = gen.SYMBOLS * int(at["frame"]) + int(at["symbol"])
    if not 0 <= symbol < len(starts):
        raise ValueError("lane %d: the disable names a symbol outside the frames" % lane)
    disable = port.start_offset + starts[symbol] + ln.READ_DELAY + int(at["offset"])
    gap = int(item["gap"])
    if gap < 4 * BUS_ACCESS:
        raise ValueError("lane %d: a gap of %d samples leaves no room for the register writes" % (lane, gap))
    if len(port.frames) > ln.SLOTS:
        raise ValueError("lane %d: a lane that restarts has its pages written before the enable, "
                         "so at most %d frames" % (lane, ln.SLOTS))

    # the same modems, in frames of their own
    for number, frame in enumerate(item["frames"]):
        if frame.get("page", "valid") != "valid":
            raise ValueError("lane %d: the new stream writes no pages, frame %d names one" % (lane, number))
        if frame.get("ranging") is not None:
            raise ValueError("lane %d: frame %d of the new stream is a ranging frame, which a lane that "
                             "restarts refuses" % (lane, number))
    resumed = gen.Port(int(item["start_offset"]), [], port.modems,
                       float(spec.get("snr_db", gen.DEFAULT_SNR_DB)),
                       float(spec.get("amplitude", gen.DEFAULT_AMPLITUDE)))
    for frame in item["frames"]:
        grants = {int(m): gen.expand_grant(r) for m, r in frame.get("grants", {}).items()}
        resumed.frames.append(gen.Frame(int(frame["prefix"]), grants, None, "valid"))
    gen.check_port(resumed, min_width)

    # each frame of the new stream latches the page that the earlier stream left in its slot
    for number, frame in enumerate(resumed.frames):
        written = page_content(port.frames[number])[0] if number < len(port.frames) else None
        if written is not None and page_content(frame)[0] != written:
            raise ValueError("lane %d: frame %d of the new stream has grants other than its page" % (lane, number))
    return Restart(disable, disable + gap, resumed)


def port_writes(lane, port, length, case, count_start=0, frame_start=0, restart=None):
    def base(offset):
        return core.lane_address(lane, offset)

    setup = []
    later = []
    schedule = frame_schedule(port, length, None if restart is None else restart.disable)

    setup.append((0, "W", base(ln.START_OFFSET), port.start_offset))
    setup.append((0, "W", base(ln.PREFIX), gen.PREFIX_CODES[schedule[0][1]]))
    if "corr_thresh" in case:
        setup.append((0, "W", base(ln.CORR_THRESH), int(case["corr_thresh"]) & 0xFFFFFFFF))
    if "loop_gains" in case:
        gains = dict(RESET_GAINS, **case["loop_gains"])
        setup.append((0, "W", base(ln.LOOP_GAINS),
                      int(gains["g_a"]) | (int(gains["g_f"]) << 4) | (int(gains["g_d"]) << 8)))

    # preset records
    for ident in sorted(port.modems):
        modem = port.modems[ident]
        if modem.preset is not None and modem.preset is not False:
            for word, value in preset_words(modem, count_start):
                setup.append((0, "W", base(ln.record_address(ident, word)), value))

    # prefix changes in the middle of the frame before
    for number in range(1, len(schedule)):
        if schedule[number][1] != schedule[number - 1][1]:
            t, prefix = schedule[number - 1]
            sample = port.start_offset + t + gen.SYMBOLS * (gen.N + prefix) // 2
            later.append((sample, "W", base(ln.PREFIX), gen.PREFIX_CODES[schedule[number][1]]))

    # map pages, at sample 0 while their slot is fresh and after the release otherwise
    # A lane that restarts has pages for its listed frames too, for the new stream.
    slots = [[(0, 0)] * gen.MINISLOTS for _ in range(ln.SLOTS)]
    pages = len(schedule) if restart is None else max(len(schedule), len(port.frames))
    for number in range(pages):
        frame = port.frames[number] if number < len(port.frames) else None
        state = frame.page if frame is not None else "valid"
        if state == "missing":
            continue
        slot = (frame_start + number) % ln.SLOTS
        sample = 0
        if number >= ln.SLOTS:
            t_old, prefix_old = schedule[number - ln.SLOTS]
            sample = (port.start_offset + t_old + 7 * (gen.N + prefix_old)
                      + ln.RELEASE_DELAY + ln.RELEASE_MARGIN)
        override = page_override(case, lane, number)
        if override is not None:
            sample = override
        target = later if sample > 0 else setup

        entries, (ranging, owner) = page_content(frame)
        for j in range(gen.MINISLOTS):
            if entries[j] != slots[slot][j]:
                owned, modem = entries[j]
                target.append((sample, "W", base(ln.map_entry_address(slot, j)), (owned << 8) | modem))
        slots[slot] = entries
        if state == "incomplete":
            continue
        header = ((frame_start + number) & 0xFFFF) | (ranging << 16) | (owner << 24)
        target.append((sample, "W", base(ln.map_header_address(slot)), header))

        # an entry written after the scan empties the page again
        if state == "reopened":
            owned, modem = entries[0]
            later.append((sample + 4 * ln.SCAN_SAMPLES, "W", base(ln.map_entry_address(slot, 0)),
                          (owned << 8) | modem))

    # disable, the new stream's start offset and first prefix, enable
    if restart is not None:
        resumed = restart.port
        later.append((restart.disable, "W", base(ln.CTRL), 0))
        later.append((restart.disable + BUS_ACCESS, "W", base(ln.START_OFFSET), resumed.start_offset))
        later.append((restart.disable + 2 * BUS_ACCESS, "W", base(ln.PREFIX),
                      gen.PREFIX_CODES[resumed.frames[0].prefix]))
        later.append((restart.enable, "W", base(ln.CTRL), 1))
        following = frame_schedule(resumed, length - restart.enable)
        for number in range(1, len(following)):
            if following[number][1] != following[number - 1][1]:
                t, prefix = following[number - 1]
                sample = restart.enable + resumed.start_offset + t + gen.SYMBOLS * (gen.N + prefix) // 2
                later.append((sample, "W", base(ln.PREFIX), gen.PREFIX_CODES[following[number][1]]))

    for item in case.get("reads", []):
        if int(item["port"]) == lane:
            if item["register"] == "MAP_STATUS":
                address = base(ln.map_header_address(int(item["slot"])) + 4)
            else:
                address = base(REGISTER_NAMES[item["register"]])
            later.append((case_sample(item, length, port, restart), "R", address, 0))

    # record reads, REC_THETA taking the snapshot that the other words return
    for item in case.get("record_reads", []):
        if int(item["port"]) == lane:
            sample = case_sample(item, length, port, restart)
            for word in (0, 1, 2, 3, 4, ln.REC_FLAGS, ln.REC_DRIFT):
                later.append((sample, "R", base(ln.record_address(int(item["modem"]), word)), 0))
    for name in END_READS:
        later.append((length - 1, "R", base(REGISTER_NAMES[name]), 0))
    return setup, later


def event_sample(port, modem, frame, symbol, event):
    # input sample of a record event of the modem's grant, from the lane model's timing
    starts, _ = gen.symbol_starts([f.prefix for f in port.frames])
    prefix = port.frames[frame].prefix
    following = port.start_offset + starts[gen.SYMBOLS * frame + symbol] + gen.N + prefix
    positions = [gen.processing_position(j) for j in port.frames[frame].grants[modem]]
    if event == "read":
        return following + ln.ROTATOR_READ + 16 * min(positions)
    if event == "loop read":
        return following + ln.PILOT_INPUT + 16 * max(positions) + 8 + ln.LOOP_READ
    if event == "ranging":
        return following + ln.PILOT_INPUT + gen.N - 1
    raise ValueError("unknown record event %r" % event)


def case_sample(item, length, port=None, restart=None):
    # "sample" counts from the start, or back from the end when negative,
    # "after_restart" from the lane's second enable, and "at" places the
    # access against an event of one of the modem's symbols
    if "after_restart" in item:
        if restart is None:
            raise ValueError("an access after the restart of a lane that does not restart")
        return restart.enable + int(item["after_restart"])
    if "at" in item:
        at = item["at"]
        return event_sample(port, int(item["modem"]), int(at["frame"]), int(at["symbol"]), at["event"]) \
            + int(at.get("offset", 0))
    value = int(item["sample"])
    return value + length if value < 0 else value


def derived_writes(case, ports, length):
    derived = [[] for _ in range(core.LANES)]
    for item in case.get("record_writes", []):
        spec = dict(item, sample=case_sample(item, length, ports[int(item["port"])]))
        fields = dict(item.get("fields", {}))
        if "drift_ppm" in fields:
            fields["drift"] = drift_field(float(fields.pop("drift_ppm")))
        spec["fields"] = fields
        if spec["sample"] - STAGE_LEAD <= 0:
            raise ValueError("record write at sample %d leaves no room for its staged words" % spec["sample"])
        derived[int(item["port"])].append(spec)
    return derived


def derived_lines(derived, results):
    lines = []
    for lane, specs in enumerate(derived):
        for spec, record in zip(specs, results[lane].derived):
            sample = spec["sample"]
            for word, value in ln.record_words(record):
                address = core.lane_address(lane, ln.record_address(int(spec["modem"]), word))
                lines.append((sample if word == ln.REC_FLAGS else sample - STAGE_LEAD, "W", address, value))
    return lines


def check_bus(regs):
    # A record write or snapshot or a CTRL write after the enable must land at
    # its sample, not queue behind earlier lines, because the model places it
    # against the lane's events.
    problems = []
    landing = 0
    for sample, kind, address, data in regs:
        if sample == 0:
            continue
        landing = max(sample, landing + BUS_ACCESS)
        offset = (address - core.CORE_BASE) % core.LANE_SPAN
        if offset == ln.CTRL and landing > sample:
            problems.append("CTRL write at sample %d queues behind earlier lines until %d" % (sample, landing))
        if not ln.RECORD_BASE <= offset < ln.RECORD_BASE + 0x20 * ln.MODEMS:
            continue
        word = (offset - ln.RECORD_BASE) % 0x20 // 4
        timed = word == (ln.REC_FLAGS if kind == "W" else 0)
        if timed and landing > sample:
            problems.append("record access %s %06x at sample %d queues behind earlier lines until %d"
                            % (kind, address, sample, landing))
    return problems


def page_override(case, lane, number):
    for item in case.get("page_samples", []):
        if int(item["port"]) == lane and int(item["frame"]) == number:
            return int(item["sample"])
    return None


def build(case, keep_trace=False):
    seed = int(case.get("seed", 1))
    min_width = int(case.get("min_ranging_width", gen.MIN_RANGING_WIDTH))
    specs = case["ports"]
    if len(specs) != core.LANES:
        raise ValueError("a case has exactly %d ports" % core.LANES)
    ports = [gen.parse_port(spec, gen.port_rng(seed, lane), min_width)
             for lane, spec in enumerate(specs)]

    restarts = [parse_restart(spec, port, lane, min_width) for lane, (spec, port) in enumerate(zip(specs, ports))]

    # one common length, so every lane runs to the same sample
    length = 0
    for lane, port in enumerate(ports):
        _, content = gen.symbol_starts([f.prefix for f in port.frames])
        length = max(length, port.start_offset + content + gen.default_tail(port.frames))
        if restarts[lane] is not None:
            resumed = restarts[lane].port
            _, content = gen.symbol_starts([f.prefix for f in resumed.frames])
            length = max(length, restarts[lane].enable + resumed.start_offset + content
                         + gen.default_tail(resumed.frames))
    for port in ports:
        _, content = gen.symbol_starts([f.prefix for f in port.frames])
        port.tail = length - port.start_offset - content
    signals = [gen.generate(port, seed, lane) for lane, port in enumerate(ports)]

    # the new streams fill the samples from their enable to the common end
    resumes = [None] * core.LANES
    for lane, restart in enumerate(restarts):
        if restart is not None:
            _, content = gen.symbol_starts([f.prefix for f in restart.port.frames])
            restart.port.tail = length - restart.enable - restart.port.start_offset - content
            resumes[lane] = gen.generate(restart.port, seed, core.LANES + lane)

    count_starts = [count_start_of(spec) for spec in specs]
    frame_starts = [frame_start_of(spec) for spec in specs]
    setup = []
    later = []
    for lane, port in enumerate(ports):
        lane_setup, lane_later = port_writes(lane, port, length, case, count_starts[lane], frame_starts[lane],
                                             restarts[lane])
        setup += lane_setup
        later += lane_later
    enables = [(0, "W", core.lane_address(lane, ln.CTRL), 1) for lane in range(core.LANES)]
    regs = setup + enables + sorted(later, key=lambda item: item[0])
    derived = derived_writes(case, ports, length)

    results = core.run_core(regs, [(s.i, s.q) for s in signals], keep_trace, count_starts, frame_starts,
                            derived, [None if r is None else (r.i, r.q) for r in resumes])
    regs = setup + enables + sorted(later + derived_lines(derived, results), key=lambda item: item[0])
    problems = ["lane %d: %s" % (lane, text)
                for lane, result in enumerate(results) for text in result.violations]
    problems += check_bus(regs)
    if problems:
        raise ValueError("case rejected:\n  " + "\n  ".join(problems))
    regs = core.resolve_reads(regs, results)
    return Build(case, ports, signals, regs, results, length, restarts, resumes)


def parameters(built):
    ports = []
    for lane, (port, signal) in enumerate(zip(built.ports, built.signals)):
        frames = []
        for frame in port.frames:
            frames.append({"prefix": frame.prefix, "page": frame.page, "ranging": frame.ranging,
                           "grants": {str(m): j for m, j in sorted(frame.grants.items())}})
        modems = {}
        for ident, modem in sorted(port.modems.items()):
            modems[str(ident)] = {"tau": modem.tau, "eps": modem.eps, "amplitude": modem.amplitude,
                                  "phase": modem.phase, "drift_ppm": getattr(modem, "drift_ppm", 0.0),
                                  "steps": [list(step) for step in modem.steps],
                                  "preset": modem.preset}
        spec = built.case["ports"][lane]
        ports.append({"start_offset": port.start_offset, "count_start": count_start_of(spec),
                      "frame_start": frame_start_of(spec), "snr_db": port.snr_db,
                      "amplitude": port.amplitude, "tail": port.tail, "clipped": signal.clipped,
                      "frames": frames, "modems": modems})
        restart = built.restarts[lane] if built.restarts else None
        if restart is not None:
            ports[-1]["restart"] = {
                "disable": restart.disable, "enable": restart.enable,
                "start_offset": restart.port.start_offset, "tail": restart.port.tail,
                "clipped": built.resumes[lane].clipped,
                "frames": [{"prefix": frame.prefix, "grants": {str(m): j for m, j in sorted(frame.grants.items())}}
                           for frame in restart.port.frames]}
    return {"seed": int(built.case.get("seed", 1)), "length": built.length, "ports": ports}


def write(built, folder):
    os.makedirs(folder, exist_ok=True)

    for lane, (signal, result) in enumerate(zip(built.signals, built.results)):
        samples = np.stack([signal.i, signal.q], axis=1)
        np.savetxt(os.path.join(folder, "lane%d.in" % lane), samples, fmt="%d")
        resume = built.resumes[lane] if built.resumes else None
        if resume is not None:
            samples = np.stack([resume.i, resume.q], axis=1)
            np.savetxt(os.path.join(folder, "lane%d.resume" % lane), samples, fmt="%d")

        with open(os.path.join(folder, "lane%d.bins" % lane), "w") as out:
            bins = np.arange(gen.N)
            for frame, symbol, out_i, out_q in result.symbols:
                block = np.stack([np.full(gen.N, frame), np.full(gen.N, symbol), bins,
                                  np.asarray(out_i, dtype=np.int64),
                                  np.asarray(out_q, dtype=np.int64)], axis=1)
                np.savetxt(out, block, fmt="%d")

        with open(os.path.join(folder, "lane%d.commits" % lane), "w") as out:
            for line in result.commits:
                out.write(" ".join(str(int(v)) for v in line) + "\n")

        with open(os.path.join(folder, "lane%d.ranging" % lane), "w") as out:
            for line in result.ranging:
                out.write(" ".join(str(int(v)) for v in line) + "\n")

    with open(os.path.join(folder, "regs.txt"), "w") as out:
        out.write("\n".join(core.format_regs(built.regs)) + "\n")

    with open(os.path.join(folder, "counts.txt"), "w") as out:
        for spec in built.case["ports"]:
            out.write("%08x %04x\n" % (count_start_of(spec), frame_start_of(spec)))

    with open(os.path.join(folder, "case.json"), "w") as out:
        json.dump(parameters(built), out, indent=1)
        out.write("\n")


def load(path):
    with open(path) as source:
        return json.load(source)


def main(argv):
    if len(argv) != 3:
        sys.stderr.write("usage: python3 -m model.cases <case.json> <folder>\n")
        return 2
    built = build(load(argv[1]))
    write(built, argv[2])
    for lane, result in enumerate(built.results):
        print("lane %d: %d symbols, %d commits, %d ranging results, %d clipped"
              % (lane, len(result.symbols), len(result.commits), len(result.ranging),
                 built.signals[lane].clipped))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
