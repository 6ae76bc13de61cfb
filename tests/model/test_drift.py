import functools
import os

import numpy as np

from model import burst_gen as gen
from model import cases
from model import lane as ln

CASES = os.path.join(os.path.dirname(__file__), "..", "cases")
SPACING = 1 << 21
LIMIT = 0.02
PPM = -(1 << 30) / 1e6          # drift LSBs per ppm


@functools.lru_cache(maxsize=None)
def built(name):
    return cases.build(cases.load(os.path.join(CASES, name + ".json")))


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value >> 31 else value


def frame_index(built_case, lane, frame):
    return (frame - cases.frame_start_of(built_case.case["ports"][lane])) & 0xFFFF


def modem_commits(result, modem):
    return [c for c in result.commits if c[2] == modem]


def tau_error(port, commit, frame):
    # applied timing of the committed slope against the generator's tau at that symbol
    starts, _ = gen.symbol_starts([f.prefix for f in port.frames])
    symbol = commit[1]
    truth = port.modems[commit[2]].tau_at(frame, symbol, starts[gen.SYMBOLS * frame + symbol] - starts[0])
    return -signed32(commit[4]) / SPACING - gen.B - truth


def wide_modems(port, minislots=26):
    return [m for m in port.modems
            if max(len(f.grants.get(m, ())) for f in port.frames) >= minislots]


# MULTI-MODEM DRIFT

def test_wide_modems_follow_their_drift():
    result = built("drift_modems")
    checked = 0
    for lane, (port, outcome) in enumerate(zip(result.ports, result.results)):
        for modem in wide_modems(port):
            commits = modem_commits(outcome, modem)
            last = len(port.frames) - 1
            final = [c for c in commits if frame_index(result, lane, c[0]) == last]
            truth = port.modems[modem].drift_ppm
            estimate = np.mean([c[11] for c in final]) / PPM
            timing = max(abs(tau_error(port, c, last)) for c in final)
            eps = np.mean([c[3] / SPACING - port.modems[modem].eps for c in final])
            print("lane %d modem %2d: drift %+5.1f ppm, estimate %+6.1f, timing error %.2f samples, eps %+.4f"
                  % (lane, modem, truth, estimate, timing, eps))
            assert abs(estimate - truth) < 15.0
            assert timing < 0.5
            assert abs(eps) < LIMIT
            checked += 1
    assert checked == 7


def test_both_signs_up_to_50_ppm_on_every_prefix():
    result = built("drift_modems")
    seen = {}
    for port in result.ports:
        for frame in port.frames:
            for modem in frame.grants:
                seen.setdefault(frame.prefix, set()).add(port.modems[modem].drift_ppm)
    assert set(seen) == {128, 256, 512}
    assert max(max(v) for v in seen.values()) == 50.0 and min(min(v) for v in seen.values()) == -50.0
    assert any(0 < abs(d) < 10 for v in seen.values() for d in v)


def test_one_minislot_groups_every_16_bins():
    # port 0 holds sixteen one-minislot modems in a row, so the rotator reads a
    # record for every 16 bins there
    result = built("drift_modems")
    plan = result.results[0].frames[0]
    owners = [plan.page[(q + 64) % gen.MINISLOTS][1] for q in range(8, 24)]
    assert owners == list(range(20, 36))
    grant = result.ports[0].frames[0].grants[1]
    assert 63 in grant and 64 in grant


def test_prefix_change_on_drifting_modems():
    result = built("drift_modems")
    port, outcome = result.ports[3], result.results[3]
    assert len({f.prefix for f in port.frames}) == 3
    for modem in port.modems:
        for number in range(1, len(port.frames)):
            commits = [c for c in modem_commits(outcome, modem) if c[0] == number]
            assert commits
            assert max(abs(tau_error(port, c, number)) for c in commits) < 0.5, (modem, number)


# RANGING OF DRIFTING MODEMS

def host_drift(result, lane, owner, frame, after):
    # drift of a host write next to the ranging result of the frame, before or after it
    for item in result.case.get("record_writes", []):
        at = item["at"]
        if (item["port"], int(item["modem"]), at["frame"], at["event"]) == (lane, owner, frame, "ranging") \
                and (at["offset"] > 0) == after:
            return cases.drift_field(item["fields"]["drift_ppm"])
    return None


def test_ranging_write_keeps_the_drift_with_the_walk():
    result = built("drift_ranging")
    kept = set()
    hosts = 0
    for lane, (port, outcome) in enumerate(zip(result.ports, result.results)):
        for frame, owner, detected, tau_hat, *rest in outcome.ranging:
            assert detected
            index = frame_index(result, lane, frame)
            before = [c for c in modem_commits(outcome, owner) if frame_index(result, lane, c[0]) < index]
            drift = before[-1][11] if before else 0
            written = host_drift(result, lane, owner, index, after=False)
            if written is not None:
                # the ranging result reads the host's drift, written just before it
                assert written != drift
                drift = written
                hosts += 1
            plan = outcome.frames[index]
            following = [a for a in outcome.applied if a[2] == owner
                         and frame_index(result, lane, a[0]) == index + 1 and a[1] == 0][0]
            walk = drift * gen.SYMBOLS * (gen.N + plan.prefix) // 512
            alpha = ((-(gen.B + tau_hat) << 21) + walk) & 0xFFFFFFFF
            # the first read after the ranging frame is at t_ref, so alpha_x is the written slope
            assert following[3] == alpha
            first = [c for c in modem_commits(outcome, owner) if frame_index(result, lane, c[0]) == index + 1][0]
            later = host_drift(result, lane, owner, index, after=True)
            if later is not None:
                # a host write after the ranging result stands at the next read
                assert later != drift
                drift = later
                hosts += 1
            assert first[11] == drift
            if before:
                kept.add(plan.lcode)
    assert kept == {0, 1, 2}
    assert hosts == 2


def test_ranged_modems_keep_their_timing():
    # the last commit of every modem of 32 minislots or more, ranged again or
    # not, within half a sample
    result = built("drift_ranging")
    for lane, (port, outcome) in enumerate(zip(result.ports, result.results)):
        for modem in wide_modems(port, 32):
            last = modem_commits(outcome, modem)[-1]
            timing = tau_error(port, last, frame_index(result, lane, last[0]))
            print("lane %d modem %d: drift %+5.1f ppm, estimate %+6.1f, timing error %+.2f samples"
                  % (lane, modem, port.modems[modem].drift_ppm, last[11] / PPM, timing))
            assert abs(timing) < 0.5, (lane, modem)


def test_count_wrap_with_drift():
    result = built("drift_ranging")
    lane = 3
    outcome = result.results[lane]
    spec = result.case["ports"][lane]
    assert cases.frame_start_of(spec) > 0xFFF0 and cases.count_start_of(spec) > 0xFFF00000
    starts = [a[0] for a in outcome.ranging]
    assert starts == [0]
    t_refs = [c[8] for c in outcome.commits]
    assert any(b < a for a, b in zip(t_refs, t_refs[1:]))
    # modem 18 is not ranged again, and its drift holds across both wraps
    port = result.ports[lane]
    final = [c for c in modem_commits(outcome, 18) if frame_index(result, lane, c[0]) == 4]
    assert abs(np.mean([c[11] for c in final]) / PPM - port.modems[18].drift_ppm) < 15.0


# HOST WRITES

def host_items(result):
    counters = {}
    for item in result.case["record_writes"]:
        lane = item["port"]
        index = counters.get(lane, 0)
        counters[lane] = index + 1
        yield lane, item, result.results[lane].derived[index]


def test_elapsed_times_at_the_stage_caps():
    result = built("drift_host")
    seen = set()
    for lane, item, record in host_items(result):
        if "elapsed" not in item:
            continue
        at = item["at"]
        outcome = result.results[lane]
        applied = [a for a in outcome.applied if a[2] == item["modem"] and a[:2] == (at["frame"], at["symbol"])][0]
        plan = outcome.frames[at["frame"]]
        t_start = plan.start + at["symbol"] * (gen.N + plan.prefix)
        elapsed = signed32(t_start - record.t_ref)
        assert elapsed == item["elapsed"]["value"]
        magnitude = abs(elapsed)
        capped = 0 if magnitude >= 1 << 20 else min(record.stage, 1) if magnitude >= 1 << 17 else record.stage
        assert applied[4] == capped
        seen.add(elapsed)
    cap_values = {(1 << 17) - 1, 1 << 17, (1 << 20) - 1, 1 << 20, -(1 << 17) + 1, -(1 << 17), -(1 << 20) + 1}
    assert cap_values <= seen
    assert {-5000000, -(1 << 31), (1 << 31) - 1} <= seen


def test_host_writes_keep_the_modem_tracking():
    result = built("drift_host")
    for lane, (port, outcome) in enumerate(zip(result.ports, result.results)):
        for modem in port.modems:
            final = [c for c in modem_commits(outcome, modem) if c[0] == len(port.frames) - 1]
            assert max(abs(tau_error(port, c, len(port.frames) - 1)) for c in final) < 0.5, (lane, modem)
            eps = np.mean([c[3] / SPACING - port.modems[modem].eps for c in final])
            assert abs(eps) < LIMIT, (lane, modem)


def test_host_write_inside_a_loop_commit_lands_after_it():
    result = built("drift_host")
    outcome = result.results[2]
    item = [i for i in result.case["record_writes"] if i["port"] == 2 and i["at"]["event"] == "loop read"
            and i["at"]["offset"] > 0 and i["modem"] == 7][0]
    frame, symbol = item["at"]["frame"], item["at"]["symbol"]
    commit = [c for c in modem_commits(outcome, 7) if c[:2] == (frame, symbol)][0]
    assert commit[11] != round(-25.0 * PPM)
    # the snapshot read after it shows the commit's t_ref with the host's drift
    reads = [value for sample, offset, value in outcome.reads if offset == ln.record_address(7, 1)]
    drifts = [value for sample, offset, value in outcome.reads if offset == ln.record_address(7, ln.REC_DRIFT)]
    assert reads[0] == commit[8]
    assert signed32(drifts[0]) == cases.drift_field(-25.0)


def test_host_write_before_a_loop_read_is_read_by_the_commit():
    result = built("drift_host")
    outcome = result.results[2]
    item = [i for i in result.case["record_writes"] if i["port"] == 2 and i["at"]["event"] == "loop read"
            and i["at"]["offset"] < 0][0]
    frame, symbol = item["at"]["frame"], item["at"]["symbol"]
    commits = modem_commits(outcome, item["modem"])
    index = [n for n, c in enumerate(commits) if c[:2] == (frame, symbol)][0]
    # the commit starts from the host's drift, not from the one of the commit before
    host = cases.drift_field(item["fields"]["drift_ppm"])
    previous = commits[index - 1][11]
    assert abs(previous - host) > 5 * abs(PPM)
    assert abs(commits[index][11] - host) < abs(commits[index][11] - previous)


def test_record_reads_return_the_snapshot():
    result = built("drift_host")
    outcome = result.results[3]
    final = {m: outcome.records[m] for m in (8, 9)}
    values = {}
    for sample, offset, value in outcome.reads:
        if offset >= ln.RECORD_BASE:
            modem, word = divmod(offset - ln.RECORD_BASE, 0x20)
            values.setdefault(modem, {})[word // 4] = value
    for modem, record in final.items():
        words = [value for word, value in sorted(values[modem].items())]
        assert words == [ln.record_word(record, word) for word in range(7)]
        assert signed32(words[6]) == record.drift
