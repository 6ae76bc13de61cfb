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


def frame_schedule(port, length):
    # every frame the lane latches, noise-only frames of the tail included
    prefixes = [f.prefix for f in port.frames]
    starts = []
    t = 0
    number = 0
    while port.start_offset + t + ln.READ_DELAY + gen.N <= length:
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


def port_writes(lane, port, length, case, count_start=0, frame_start=0):
    def base(offset):
        return core.lane_address(lane, offset)

    setup = []
    later = []
    schedule = frame_schedule(port, length)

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
    slots = [[(0, 0)] * gen.MINISLOTS for _ in range(ln.SLOTS)]
    for number, (t, prefix) in enumerate(schedule):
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

    for item in case.get("reads", []):
        if int(item["port"]) == lane:
            later.append((int(item["sample"]), "R", base(REGISTER_NAMES[item["register"]]), 0))

    # record reads, REC_THETA taking the snapshot that the other words return
    for item in case.get("record_reads", []):
        if int(item["port"]) == lane:
            sample = case_sample(item, length, port)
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


def case_sample(item, length, port=None):
    # "sample" counts from the start, or back from the end when negative, and
    # "at" places the access against an event of one of the modem's symbols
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
    # A record write or snapshot after the enable must land at its sample, not
    # queue behind earlier lines, because the model places it against the lane's events.
    problems = []
    landing = 0
    for sample, kind, address, data in regs:
        if sample == 0:
            continue
        landing = max(sample, landing + BUS_ACCESS)
        offset = (address - core.CORE_BASE) % core.LANE_SPAN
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

    # one common length, so every lane runs to the same sample
    length = 0
    for lane, port in enumerate(ports):
        _, content = gen.symbol_starts([f.prefix for f in port.frames])
        length = max(length, port.start_offset + content + gen.default_tail(port.frames))
    for port in ports:
        _, content = gen.symbol_starts([f.prefix for f in port.frames])
        port.tail = length - port.start_offset - content
    signals = [gen.generate(port, seed, lane) for lane, port in enumerate(ports)]

    count_starts = [count_start_of(spec) for spec in specs]
    frame_starts = [frame_start_of(spec) for spec in specs]
    setup = []
    later = []
    for lane, port in enumerate(ports):
        lane_setup, lane_later = port_writes(lane, port, length, case, count_starts[lane], frame_starts[lane])
        setup += lane_setup
        later += lane_later
    enables = [(0, "W", core.lane_address(lane, ln.CTRL), 1) for lane in range(core.LANES)]
    regs = setup + enables + sorted(later, key=lambda item: item[0])
    derived = derived_writes(case, ports, length)

    results = core.run_core(regs, [(s.i, s.q) for s in signals], keep_trace, count_starts, frame_starts,
                            derived)
    regs = setup + enables + sorted(later + derived_lines(derived, results), key=lambda item: item[0])
    problems = ["lane %d: %s" % (lane, text)
                for lane, result in enumerate(results) for text in result.violations]
    problems += check_bus(regs)
    if problems:
        raise ValueError("case rejected:\n  " + "\n  ".join(problems))
    regs = core.resolve_reads(regs, results)
    return Build(case, ports, signals, regs, results, length)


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
    return {"seed": int(built.case.get("seed", 1)), "length": built.length, "ports": ports}


def write(built, folder):
    os.makedirs(folder, exist_ok=True)

    for lane, (signal, result) in enumerate(zip(built.signals, built.results)):
        samples = np.stack([signal.i, signal.q], axis=1)
        np.savetxt(os.path.join(folder, "lane%d.in" % lane), samples, fmt="%d")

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
