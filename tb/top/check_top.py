import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model import core  # noqa: E402
from model import lane as ln  # noqa: E402
from model import state  # noqa: E402

SHOWN = 5


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        if ok:
            self.passed += 1
            print("PASS %s" % text)
        else:
            self.failed += 1
            print("FAIL %s" % text)


def read_run(folder):
    values = {}
    with open(os.path.join(folder, "run.txt")) as source:
        for line in source:
            key, _, value = line.strip().partition(" ")
            values[key] = value
    return values


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def read_records(path):
    records = []
    with open(path) as source:
        for line in source:
            words = [int(w, 16) for w in line.split()]
            if len(words) == 4:
                records.append(tuple(words))
    return records


def split_records(records):
    # per lane: commit records and ranging records, in arrival order
    commits = [[] for _ in range(core.LANES)]
    ranging = [[] for _ in range(core.LANES)]
    other = []
    for words in records:
        kind = words[0] >> 28
        lane = (words[0] >> 26) & 3
        head = (words[0] & 0x7FFF, (words[0] >> 23) & 7, (words[0] >> 15) & 0xFF)
        if kind == 1:
            commits[lane].append(head + (signed(words[1], 32), words[2], words[3] >> 16, words[3] & 0xFFFF))
        elif kind == 2:
            ranging[lane].append((head[0], head[2], words[1] >> 31, signed(words[1] >> 16, 10),
                                  signed(words[1], 16), signed(words[2], 32), signed(words[3], 32)))
        else:
            other.append(words)
    return commits, ranging, other


def expected_commit(line):
    frame, symbol, modem, eps21, alpha, phi_step, phi_slope = line[:7]
    return (frame & 0x7FFF, symbol, modem, signed(eps21, 24), alpha & 0xFFFFFFFF,
            (phi_step >> 8) & 0xFFFF, (phi_slope >> 8) & 0xFFFF)


def expected_ranging(line):
    frame, modem, detected, tau, lm, eps21, phi = line
    return (frame & 0x7FFF, modem, detected, tau, lm, eps21, phi)


def load_case(folder):
    streams = []
    for lane in range(core.LANES):
        data = np.loadtxt(os.path.join(folder, "lane%d.in" % lane), dtype=np.int64, ndmin=2)
        streams.append((data[:, 0], data[:, 1]))
    with open(os.path.join(folder, "regs.txt")) as source:
        regs = core.parse_regs(source.read().splitlines())
    return streams, regs


def case_expectation(folder, lane):
    # the files written by the model for this lane
    symbols = []
    path = os.path.join(folder, "lane%d.bins" % lane)
    data = np.loadtxt(path, dtype=np.int64, ndmin=2) if os.path.getsize(path) else np.zeros((0, 5), np.int64)
    for start in range(0, len(data), ln.N):
        block = data[start:start + ln.N]
        symbols.append((int(block[0, 0]), int(block[0, 1]), block[:, 3], block[:, 4]))
    commits = []
    with open(os.path.join(folder, "lane%d.commits" % lane)) as source:
        for line in source:
            commits.append([int(v) for v in line.split()])
    ranging = []
    with open(os.path.join(folder, "lane%d.ranging" % lane)) as source:
        for line in source:
            ranging.append([int(v) for v in line.split()])
    return symbols, commits, ranging


def lane_run(streams, regs, lane, start_offset, lead, length):
    # The lane as the core saw it: lead zero samples, the replayed part of the
    # case, and after a shortened replay the zero samples of the underruns
    # that followed, up to the case length so that every frame is complete.
    writes = []
    for sample, kind, offset, data in core.split_lanes([r for r in regs if r[1] == "W" and r[0] == 0])[lane]:
        if offset == ln.START_OFFSET:
            data = start_offset
        writes.append((sample, kind, offset, data))
    i, q = streams[lane]
    tail = len(i) - length
    i = np.concatenate([np.zeros(lead, np.int64), i[:length], np.zeros(tail, np.int64)])
    q = np.concatenate([np.zeros(lead, np.int64), q[:length], np.zeros(tail, np.int64)])
    return ln.Lane(writes).run(i, q)


def rerun_expectation(streams, regs, lane, start_offset, lead, length):
    result = lane_run(streams, regs, lane, start_offset, lead, length)
    symbols = [(f, s, np.asarray(oi, np.int64), np.asarray(oq, np.int64)) for f, s, oi, oq in result.symbols]
    return symbols, result.commits, result.ranging


def read_snapshots(path):
    # when, lane, modem, OUT_POS before and after the batch, record words 0 to 6
    rows = []
    bad = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            try:
                if len(fields) != 12 or fields[0] not in ("mid", "end"):
                    raise ValueError
                rows.append((fields[0], int(fields[1]), int(fields[2]), int(fields[3], 16), int(fields[4], 16),
                             [int(w, 16) for w in fields[5:]]))
            except ValueError:
                bad.append(line.rstrip())
    return rows, bad


def position(out_pos):
    # symbol count of an OUT_POS value
    return (out_pos & 0xFFFF) * 8 + ((out_pos >> 16) & 7)


def commit_words(line):
    record = state.Record(theta_ref=line[7], t_ref=line[8], eps21=line[3], alpha=line[4], dalpha=line[9],
                          stage=line[10], ranged=1, drift=line[11])
    return [ln.record_word(record, word) for word in range(7)]


def possible_records(commits, ranging, modem, before, after, final):
    # Record words the snapshot may hold. A commit of symbol s lands after bin
    # 0 of s leaves the rotator and before bin 0 of s + 1, and a ranging write
    # just after symbol 7 of its frame; one more symbol is left open on the
    # early side. None stands for a record that no commit line gives. Event
    # times count half symbols.
    events = [(((c[0] & 0xFFFF) * 8 + c[1]) * 2, "commit", c) for c in commits if c[2] == modem]
    events += [(((r[0] & 0xFFFF) * 8 + 7) * 2 + 1, "ranging", r) for r in ranging if r[1] == modem and r[2]]
    events.sort(key=lambda e: e[0])
    certain = [e for e in events if e[0] <= 2 * (before - 2)]
    unsure = [e for e in events if 2 * (before - 2) < e[0] <= 2 * after + 1]
    states = []
    if not certain:
        states.append(None if events else [ln.record_word(final, word) for word in range(7)])
    for event in certain[-1:] + unsure:
        if event[1] == "commit":
            states.append(commit_words(event[2]))
        elif event is events[-1]:
            states.append([ln.record_word(final, word) for word in range(7)])
        else:
            states.append(None)
    return states, len(unsure), events


def read_bins(path):
    # rotated bins grouped into symbols, in arrival order
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        return []
    data = np.loadtxt(path, dtype=np.int64, ndmin=2)
    symbols = []
    start = 0
    while start < len(data):
        key = (data[start, 0], data[start, 1])
        end = start
        while end < len(data) and (data[end, 0], data[end, 1]) == key and end - start < ln.N:
            end += 1
        symbols.append((int(key[0]), int(key[1]), data[start:end, 2], data[start:end, 3], data[start:end, 4]))
        start = end
    return symbols


def compare_sequence(tally, name, got, want, held):
    # got and want in order; the last `held` expected items may be missing,
    # and with held None any prefix of at least one item will do
    if held is None:
        held = max(len(want) - 1, 0)
    shown = 0
    bad = 0
    for index, (a, b) in enumerate(zip(got, want)):
        if a != b:
            bad += 1
            if shown < SHOWN:
                print("  %s %d: got %s, expected %s" % (name, index, a, b))
                shown += 1
    enough = len(got) >= len(want) - held
    extra = len(got) > len(want)
    tally.check(bad == 0 and enough and not extra,
                "%s: %d of %d compared, %d differ%s%s" % (name, min(len(got), len(want)), len(want), bad,
                                                         "" if enough else ", too few",
                                                         ", %d extra" % (len(got) - len(want)) if extra else ""))


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, help="model output folder of the case")
    parser.add_argument("--run", required=True, help="output folder of the testbench run")
    args = parser.parse_args(argv)

    tally = Tally()
    run = read_run(args.run)
    streams, regs = load_case(args.case)
    case_length = len(streams[0][0])
    replay_length = int(run.get("replay_length", case_length))
    records = read_records(os.path.join(args.run, "results.txt"))
    commits, ranging, other = split_records(records)
    tally.check(not other, "every result record has type 1 or 2 (%d others)" % len(other))

    # The core's own output, where the run could watch it, must reach the host unchanged.
    core_path = os.path.join(args.run, "core_results.txt")
    if os.path.exists(core_path):
        direct = read_records(core_path)
        tally.check(direct == records, "USB results equal the core's result port (%d and %d records)"
                    % (len(records), len(direct)))

    expectations = []
    runs = []
    for lane in range(core.LANES):
        written = [d for s, k, a, d in regs if k == "W" and s == 0 and a == core.lane_address(lane, ln.START_OFFSET)]
        case_offset = written[-1]
        start_offset = int(run.get("start_offset%d" % lane, case_offset))
        lead = int(run["lead%d" % lane])
        if start_offset - case_offset == lead and replay_length == case_length:
            print("lane %d: %d phases before the first sample, compared with the case files" % (lane, lead))
            expectations.append(case_expectation(args.case, lane))
        else:
            print("lane %d: %d phases before the first sample against a start offset of %d (case %d), "
                  "model run again on %d samples" % (lane, lead, start_offset, case_offset, replay_length))
            expectations.append(rerun_expectation(streams, regs, lane, start_offset, lead, replay_length))
        runs.append((start_offset, lead))

    cut = replay_length < case_length
    for lane in range(core.LANES):
        symbols, want_commits, want_ranging = expectations[lane]
        listed = [(f & 0x7FFF, s) for f, s, _, _ in symbols]
        held = set(listed[-2:])
        got = [c for c in commits[lane] if (c[0], c[1]) in set(listed)]
        want = [expected_commit(c) for c in want_commits]
        missing_allowed = sum(1 for c in want if (c[0], c[1]) in held)
        compare_sequence(tally, "lane %d commit records" % lane, got, want, None if cut else missing_allowed)
        tally.check(len(want) > 0, "lane %d has commits to compare (%d)" % (lane, len(want)))

        # A ranging record leaves when symbol 7 of its frame leaves the rotator.
        last_frame = listed[-1][0] if listed else -1
        got = [r for r in ranging[lane] if r[0] <= last_frame]
        want = [expected_ranging(r) for r in want_ranging]
        missing_allowed = sum(1 for r in want if (r[0], 7) in held)
        compare_sequence(tally, "lane %d ranging records" % lane, got, want, len(want) if cut else missing_allowed)

        bins = read_bins(os.path.join(args.run, "core_bins%d.txt" % lane))
        if bins or os.path.exists(os.path.join(args.run, "core_bins%d.txt" % lane)):
            bad = 0
            for index, (f, s, b, i, q) in enumerate(bins[:len(symbols)]):
                wf, ws, wi, wq = symbols[index]
                ok = (f, s) == (wf & 0xFFFF, ws) and len(b) == ln.N and np.array_equal(b, np.arange(ln.N)) \
                    and np.array_equal(i, wi) and np.array_equal(q, wq)
                if not ok:
                    bad += 1
                    if bad <= SHOWN:
                        first = int(np.argmax((i != wi) | (q != wq))) if len(i) == ln.N else -1
                        print("  lane %d symbol %d: frame %d symbol %d, expected %d %d, first differing bin %d"
                              % (lane, index, f, s, wf, ws, first))
            enough = len(bins) >= (1 if cut else len(symbols) - 2)
            tally.check(bad == 0 and enough, "lane %d rotated bins at the core: %d of %d symbols compared, %d differ"
                        % (lane, min(len(bins), len(symbols)), len(symbols), bad))

    # Trace buffer read over USB
    trace_path = os.path.join(args.run, "trace_usb.txt")
    tally.check(os.path.exists(trace_path), "trace read over USB")
    if os.path.exists(trace_path):
        with open(trace_path) as source:
            lane = int(source.readline().split()[1])
        data = np.loadtxt(trace_path, dtype=np.int64, skiprows=1, ndmin=2)
        symbols = {(f & 0xFFFF, s): (wi, wq) for f, s, wi, wq in expectations[lane][0]}
        keys = sorted({(int(f), int(s)) for f, s in data[:, :2]})
        for key in keys:
            rows = data[(data[:, 0] == key[0]) & (data[:, 1] == key[1])]
            if key not in symbols:
                tally.check(False, "trace lane %d frame %d symbol %d is a listed symbol" % (lane, key[0], key[1]))
                continue
            wi, wq = symbols[key]
            ok = len(rows) == ln.N and np.array_equal(rows[:, 2], np.arange(ln.N)) and \
                np.array_equal(rows[:, 3], wi) and np.array_equal(rows[:, 4], wq)
            tally.check(ok, "trace lane %d frame %d symbol %d over USB equals the model (%d bins)"
                        % (lane, key[0], key[1], len(rows)))
        tally.check(len(keys) >= 1, "trace holds at least one symbol (%d)" % len(keys))

    check_snapshots(tally, args.run, run, streams, regs, expectations, runs, replay_length)

    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return 1 if tally.failed else 0


def check_snapshots(tally, folder, run, streams, regs, expectations, runs, replay_length):
    # Records read over USB against the state the model gives between the two
    # OUT_POS reads of their batch
    path = os.path.join(folder, "records.txt")
    tally.check(os.path.exists(path), "record snapshots read over USB")
    if not os.path.exists(path):
        return
    rows, bad = read_snapshots(path)
    tally.check(not bad, "record snapshot lines parsed (%d unparsed)" % len(bad))
    finals = {}
    moved = 0
    for when, lane, modem, before, after, words in rows:
        _, commits, ranging = expectations[lane]
        name = "lane %d modem %d %s record" % (lane, modem, when)
        if lane not in finals:
            start_offset, lead = runs[lane]
            finals[lane] = lane_run(streams, regs, lane, start_offset, lead, replay_length).records
        states, unsure, events = possible_records(commits, ranging, modem, position(before), position(after),
                                                  finals[lane][modem])
        written = any(k == "W" and t == 0 and a == core.lane_address(lane, ln.record_address(modem, ln.REC_FLAGS))
                      for t, k, a, d in regs) or any(e[1] == "ranging" for e in events)
        # theta_ref, t_ref and eps21 of a record never written are undefined
        compared = range(7) if written else range(3, 7)
        if None in states:
            tally.check(False, "%s: %d possible records, one set by a write no commit line gives"
                        % (name, len(states)))
            continue
        match = [w for w in states if all(words[k] == w[k] for k in compared)]
        drift = state.signed(words[ln.REC_DRIFT], 32)
        tally.check(bool(match), "%s between frame %d symbol %d and frame %d symbol %d: REC_DRIFT %d, "
                    "model %s, %d possible record%s (%d commits open)"
                    % (name, before & 0xFFFF, (before >> 16) & 7, after & 0xFFFF, (after >> 16) & 7, drift,
                       " or ".join(str(state.signed(w[ln.REC_DRIFT], 32)) for w in states), len(states),
                       "" if len(states) == 1 else "s", unsure))
        if not match:
            print("  read  %s" % " ".join("%08x" % v for v in words))
            for w in states:
                print("  model %s" % " ".join("%08x" % v for v in w))
        preset = [d for t, k, a, d in regs
                  if k == "W" and t == 0 and a == core.lane_address(lane, ln.record_address(modem, ln.REC_DRIFT))]
        if drift != 0 and drift != state.signed(preset[-1] if preset else 0, 32):
            moved += 1
    for lane in range(core.LANES):
        tally.check(any(r[0] == "end" and r[1] == lane for r in rows), "lane %d records read at the end" % lane)
    if "mid_record" in run:
        lane, modem = [int(v) for v in run["mid_record"].split()[:2]]
        tally.check(any(r[:3] == ("mid", lane, modem) for r in rows),
                    "lane %d modem %d record read during the replay" % (lane, modem))
    # a shortened replay leaves the drifting modems without data
    if replay_length == len(streams[0][0]):
        tally.check(moved > 0, "%d record reads show a drift moved by the loop" % moved)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
