import copy
import functools

import numpy as np
import pytest

from model import cases
from model import lane as ln

N = 2048
READ_DELAY = 3072                  # window read of symbol s starts at T_s + 3072
RECIP = {128: 30840, 256: 29127, 512: 26214}
SPACING = {0: 8, 1: 64, 2: 512}
IN_USE, COMPLETE = 3, 2
MAP_STATUS = {0: ln.map_header_address(0) + 4, 1: ln.map_header_address(1) + 4}


# CASE PIECES

def frames(prefixes, grants):
    return [{"prefix": prefix, "grants": grants} for prefix in prefixes]


def restart(frame, symbol, offset, gap, start_offset, prefixes, grants):
    return {"disable": {"frame": frame, "symbol": symbol, "offset": offset}, "gap": gap,
            "start_offset": start_offset, "frames": frames(prefixes, grants)}


def port(modems, prefixes, grants, start_offset, entry=None):
    spec = {"start_offset": start_offset, "modems": modems, "frames": frames(prefixes, grants)}
    if entry is not None:
        spec["restart"] = entry
    return spec


def preset(tau, eps, drift=0.0, drift_error=0.0, stage=0):
    modem = {"tau": tau, "eps": eps, "preset": {"tau_error": 0.2, "eps_error": 0.003, "stage": stage}}
    if drift:
        modem["drift_ppm"] = drift
        modem["preset"]["drift_error_ppm"] = drift_error
    return modem


# CUT AND END DISABLES

CUT_GRANTS = [{"11": [[0, 127]]}, {"12": [[30, 70]]}, {"13": [[60, 67]]}]


def cut_case():
    # lane 3 is the longest stream, so the common length and with it every
    # lane's input stay the same when the restart entries are removed
    modems = [{"11": preset(40.0, 0.17)}, {"12": preset(150.0, -0.27)}, {"13": preset(-20.0, 0.36)}]
    long_modems = {"14": preset(10.0, -0.08), "30": {"tau": 200.0, "eps": 0.21}}
    long_frames = frames([512] * 8, {"14": [[5, 40]]})
    long_frames[1] = {"prefix": 512, "ranging": 30, "grants": {"30": [[64, 95]]}}
    for frame in long_frames[2:]:
        frame["grants"] = {"14": [[5, 40]], "30": [[64, 79]]}
    return {
        "seed": 31,
        "reads": [
            {"port": 0, "register": "MAP_STATUS", "slot": 0, "after_restart": 100},
            {"port": 0, "register": "MAP_STATUS", "slot": 0, "after_restart": 9000},
            {"port": 0, "register": "MAP_STATUS", "slot": 1, "after_restart": 9000},
            {"port": 0, "register": "MAP_STATUS", "slot": 0, "sample": -300},
            {"port": 0, "register": "MAP_STATUS", "slot": 1, "sample": -300},
        ] + [{"port": lane, "register": "COMMIT_COUNT", "sample": -200} for lane in range(4)],
        "ports": [
            port(modems[0], [256] * 4, CUT_GRANTS[0], 1024,
                 restart(1, 0, 1100, 850, 100, [256] * 4, CUT_GRANTS[0])),
            port(modems[1], [512] * 3, CUT_GRANTS[1], 1100,
                 restart(1, 2, 700, 900, 200, [512] * 3, CUT_GRANTS[1])),
            # between the read of the last planned symbol and the next one
            port(modems[2], [128] * 4, CUT_GRANTS[2], 1200,
                 restart(3, 7, N + 64, 2600, 1500, [128] * 4, CUT_GRANTS[2])),
            {"start_offset": 1300, "modems": long_modems, "frames": long_frames},
        ],
    }


def without_restarts(case):
    plain = copy.deepcopy(case)
    plain["reads"] = [read for read in plain["reads"] if "after_restart" not in read]
    for spec in plain["ports"]:
        spec.pop("restart", None)
    return plain


# L_PREV

def lprev_case():
    grants = [{str(modem): [[0, 127]]} for modem in (41, 42, 43, 44)]
    drifts = [(41, 30.0), (42, -35.0), (43, 40.0), (44, -20.0)]
    modems = [{str(m): preset(20.0 + 10 * k, 0.1 - 0.07 * k, ppm, -4.0, stage=2)}
              for k, (m, ppm) in enumerate(drifts)]
    return {
        "seed": 32,
        "ports": [
            # disabled between the reads of frame 1 symbols 0 and 1
            port(modems[0], [512, 128, 128, 128], grants[0], 1024,
                 restart(1, 0, N + 64, 2400, 80, [128] * 3, grants[0])),
            port(modems[1], [128, 512, 512, 512], grants[1], 1024,
                 restart(1, 0, N + 256, 2400, 80, [512] * 3, grants[1])),
            # disabled during the read of frame 1 symbol 1
            port(modems[2], [256, 128, 128, 128], grants[2], 1024,
                 restart(1, 1, 800, 1300, 80, [128] * 3, grants[2])),
            port(modems[3], [512, 256, 256, 256], grants[3], 1024,
                 restart(1, 1, 1900, 300, 80, [256] * 3, grants[3])),
        ],
    }


@functools.lru_cache(maxsize=None)
def built(name):
    return cases.build({"cut": cut_case, "plain": lambda: without_restarts(cut_case()),
                        "lprev": lprev_case}[name]())


# RESULT VIEWS

def sequence(frame, symbol):
    return 8 * frame + symbol


def stream_split(keys):
    # the new stream starts where the sequence number falls back
    for index in range(1, len(keys)):
        if sequence(*keys[index]) <= sequence(*keys[index - 1]):
            return index
    return len(keys)


def symbol_keys(result):
    return [(frame, symbol) for frame, symbol, _i, _q in result.symbols]


def streams(result):
    keys = symbol_keys(result)
    split = stream_split(keys)
    return keys[:split], keys[split:]


def earlier_commits(result):
    # the longest run of commits, in order, on symbols of the earlier stream
    earlier, _later = streams(result)
    taken = []
    for commit in result.commits:
        key = (commit[0], commit[1])
        if key not in earlier or (taken and sequence(*key) <= sequence(*taken[-1][:2])):
            break
        taken.append(commit)
    return taken


def read_values(result, offset):
    return [value for _sample, address, value in result.reads if address == offset]


def symbols_through(frame, symbol):
    return [(f, s) for f in range(frame + 1) for s in range(8) if (f, s) <= (frame, symbol)]


def new_plans(result):
    numbers = [plan.number for plan in result.frames]
    return result.frames[stream_split([(number, 0) for number in numbers]):]


# CUT READ

@pytest.mark.parametrize("lane, cut", [(0, (1, 0)), (1, (1, 2))])
def test_cut_symbol_dropped_and_complete_symbol_first(lane, cut):
    result = built("cut").results[lane]
    earlier, later = streams(result)
    complete = (cut[0], cut[1] - 1) if cut[1] else (cut[0] - 1, 7)

    assert earlier == symbols_through(*complete)
    assert cut not in earlier
    assert later[:10] == symbols_through(1, 1)
    commits = [(c[0], c[1]) for c in earlier_commits(result)]
    assert commits[-1] == complete


@pytest.mark.parametrize("lane", [0, 1, 2])
def test_earlier_stream_matches_a_run_without_disable(lane):
    cut = built("cut")
    plain = built("plain")
    assert cut.length == plain.length
    earlier, _later = streams(cut.results[lane])

    reference = {(f, s): (i, q) for f, s, i, q in plain.results[lane].symbols}
    for (_frame, _symbol, out_i, out_q), key in zip(cut.results[lane].symbols, earlier):
        assert np.array_equal(out_i, reference[key][0]), key
        assert np.array_equal(out_q, reference[key][1]), key

    expected = [c for c in plain.results[lane].commits if (c[0], c[1]) in earlier]
    assert earlier_commits(cut.results[lane]) == expected
    assert expected


@pytest.mark.parametrize("lane", [0, 1, 2])
def test_commit_count_includes_the_complete_symbol(lane):
    result = built("cut").results[lane]
    assert read_values(result, ln.COMMIT_COUNT) == [len(result.commits)]
    earlier, _later = streams(result)
    assert (earlier[-1][0], earlier[-1][1]) in [(c[0], c[1]) for c in result.commits]


def test_symbol_7_pushed_out_by_the_cut_read_releases_its_page():
    result = built("cut").results[0]
    slot0 = read_values(result, MAP_STATUS[0])
    slot1 = read_values(result, MAP_STATUS[1])
    # the cut read ends 948 samples after the disable, and symbol 7 needs
    # 2,048 more samples through the estimator
    assert slot0 == [IN_USE, COMPLETE, COMPLETE]
    # frame 1 was cut at symbol 0, so only the new frame 1's symbol 7 frees slot 1
    assert slot1 == [IN_USE, COMPLETE]


def test_pages_held_by_the_earlier_stream_make_late_frames():
    cut = built("cut")
    result = cut.results[0]
    plans = new_plans(result)
    assert [plan.number for plan in plans][:4] == [0, 1, 2, 3]
    # slot 0 is held until the earlier symbol 7 leaves, slot 1 by the cut frame,
    # and no page is written beyond the earlier stream's four
    expected = [0, 0, 1, 1] + [0] * (len(plans) - 4)
    assert [plan.page_valid for plan in plans] == expected

    enable = 1024 + 8 * (N + 256) + READ_DELAY + 1100 + 850
    started = [k for k in range(16) if enable + 100 + 8 * (N + 256) * k < cut.length - 1]
    assert read_values(result, ln.LATE_MAP_COUNT) == [2 + len(started) - 4]

    _earlier, later = streams(result)
    later_commits = result.commits[len(earlier_commits(result)):]
    assert [(c[0], c[1]) for c in later_commits] == symbols_through(3, 7)[16:]
    assert len(later) >= 32


# DISABLE BETWEEN READS

@pytest.mark.parametrize("name, lane, last", [("cut", 2, (3, 7)), ("lprev", 0, (1, 0)), ("lprev", 1, (1, 0))])
def test_disable_between_reads_loses_nothing(name, lane, last):
    result = built(name).results[lane]
    earlier, later = streams(result)
    assert earlier == symbols_through(*last)
    assert [(c[0], c[1]) for c in earlier_commits(result)] == earlier
    assert later[:8] == symbols_through(0, 7)


# L_PREV OF THE EARLIER STREAM'S SYMBOL 0

def drift_step(phi_slope, prefix, gain=4):
    d_drift = (phi_slope * RECIP[prefix]) >> 16
    return (d_drift + (1 << (gain - 1))) >> gain


@pytest.mark.parametrize("lane", [0, 1, 2, 3])
def test_symbol_0_after_enable_takes_the_held_prefix(lane):
    built_case = built("lprev")
    result = built_case.results[lane]
    old_prefix, own_prefix = [f["prefix"] for f in built_case.case["ports"][lane]["frames"][:2]]
    assert old_prefix != own_prefix
    commits = {(c[0], c[1]): c for c in earlier_commits(result)}
    before, after = commits[(0, 7)], commits[(1, 0)]
    frame, symbol, modem, eps21, alpha, phi_step, phi_slope, theta, t_ref, dalpha, stage, drift = after

    # the symbol spans N + L_prev from its predecessor's commit
    assert (t_ref - before[8]) & 0xFFFFFFFF == N + old_prefix
    # it takes the place of the first symbol 0 after enable, with no phase step
    assert phi_step == 0 and eps21 == before[3]

    spacing = SPACING[before[10]]
    assert spacing >= 64 and abs(phi_slope) < 1024 * spacing
    expected = max(-(1 << 17), min((1 << 17) - 1, before[11] + drift_step(phi_slope, old_prefix)))
    assert expected != before[11]
    assert drift == expected


@pytest.mark.parametrize("lane", [0, 1, 2, 3])
def test_new_stream_symbol_0_does_not_pair_with_the_earlier_stream(lane):
    result = built("lprev").results[lane]
    earlier = earlier_commits(result)
    later = result.commits[len(earlier):]
    first = later[0]
    assert (first[0], first[1]) == (0, 0)
    # no previous pilots, and t_ref from the earlier stream keeps the drift
    assert first[5] == 0 and first[3] == earlier[-1][3]
    assert first[11] == earlier[-1][11]


# LANES WITHOUT A RESTART

def test_lane_without_restart_is_unchanged():
    cut = built("cut").results[3]
    plain = built("plain").results[3]
    assert symbol_keys(cut) == symbol_keys(plain)
    for (f, s, i, q), (_f, _s, i_plain, q_plain) in zip(cut.symbols, plain.symbols):
        assert np.array_equal(i, i_plain) and np.array_equal(q, q_plain), (f, s)
    assert cut.commits == plain.commits
    assert cut.ranging == plain.ranging and cut.ranging[0][2] == 1
    assert cut.counters == plain.counters


def test_disable_after_the_last_planned_symbol_keeps_the_stream():
    cut = built("cut").results[2]
    plain = built("plain").results[2]
    earlier, _later = streams(cut)
    planned = symbols_through(3, 7)
    assert earlier == planned
    assert symbol_keys(plain)[:32] == planned
    assert earlier_commits(cut) == plain.commits


# REFUSALS

def refusal_start_offset(lane):
    return 1024 + 16 * lane


def refusal_case(offsets):
    # offsets: per lane (frame, symbol, offset, gap), all at prefix 128
    grants = {"5": [[20, 27]]}
    ports = []
    for lane, (frame, symbol, offset, gap) in enumerate(offsets):
        ports.append(port({"5": preset(12.0, 0.05 * lane - 0.1)}, [128] * 2, grants, refusal_start_offset(lane),
                          restart(frame, symbol, offset, gap, 80, [128] * 2, grants)))
    return {"seed": 33, "ports": ports}


def read_start(lane, frame, symbol):
    return refusal_start_offset(lane) + (8 * frame + symbol) * (N + 128) + READ_DELAY


# lane 0 near a read start, lane 1 near a read end, lane 2 near the start of
# frame 1, lane 3 enabled as frame 1 symbol 1 reaches the estimator
REFUSED = {
    "near": [(1, 2, 10, 500), (1, 2, 2040, 500), (0, 6, 1285, 500), (1, 2, 2068, 8)],
    "far": [(1, 1, N + 128 - 8, 500), (1, 2, 2058, 500), (0, 6, 1270, 500), (1, 2, 2068, 18)],
}
ACCEPTED = {
    "near": [(1, 2, 40, 500), (1, 2, 2000, 500), (0, 6, 1380, 500), (1, 2, 2068, 48)],
    "far": [(1, 1, N + 128 - 40, 500), (1, 2, 2090, 500), (0, 6, 1240, 500), (1, 2, 2068, 60)],
}


def refusal_events(offsets):
    # per lane the two samples that the refusal names
    events = []
    for lane, (frame, symbol, offset, gap) in enumerate(offsets):
        disable = read_start(lane, frame, symbol) + offset
        if lane == 0:
            events.append((disable, read_start(lane, 1, 2)))
        elif lane == 1:
            events.append((disable, read_start(lane, 1, 2) + N))
        elif lane == 2:
            events.append((disable, refusal_start_offset(lane) + 8 * (N + 128)))
        else:
            # bin 0 of a symbol reaches the estimator 2,074 samples after the next read starts
            events.append((read_start(lane, 1, 2) + 2074, disable + gap))
    return events


@pytest.mark.parametrize("side", ["near", "far"])
def test_disable_and_enable_too_close_are_refused(side):
    with pytest.raises(ValueError) as refused:
        cases.build(refusal_case(REFUSED[side]))
    lines = str(refused.value).splitlines()
    for lane, (first, second) in enumerate(refusal_events(REFUSED[side])):
        named = [line for line in lines if "lane %d:" % lane in line and str(first) in line and str(second) in line]
        assert named, (lane, first, second, lines)

    accepted = cases.build(refusal_case(ACCEPTED[side]))
    assert all(result.violations == [] for result in accepted.results)


def test_disable_40_samples_after_a_frame_start_is_accepted():
    # only closer than 16 samples is refused
    offsets = list(ACCEPTED["near"])
    offsets[2] = (0, 6, 1320, 500)
    accepted = cases.build(refusal_case(offsets))
    assert all(result.violations == [] for result in accepted.results)


@pytest.mark.parametrize("enabled_again", [False, True])
def test_second_disable_is_refused(enabled_again):
    length = 90000
    zeros = np.zeros(length, dtype=np.int64)
    setup = [(0, "W", ln.START_OFFSET, 1024), (0, "W", ln.PREFIX, 0), (0, "W", ln.CTRL, 1)]
    disable = 1024 + 10 * (N + 128) + READ_DELAY + 700
    again = [(disable, "W", ln.CTRL, 0), (disable + 20, "W", ln.START_OFFSET, 80),
             (disable + 40, "W", ln.PREFIX, 0), (disable + 500, "W", ln.CTRL, 1)]
    once = ln.Lane(setup + again).run(zeros, zeros, (zeros, zeros))
    assert once.violations == []

    second = disable + 500 + 80 + 10 * (N + 128) + READ_DELAY + 700
    more = [(second, "W", ln.CTRL, 0)] + ([(second + 500, "W", ln.CTRL, 1)] if enabled_again else [])
    twice = ln.Lane(setup + again + more).run(zeros, zeros, (zeros, zeros))
    assert any(str(second) in text for text in twice.violations)


def ranging_in(stream):
    # a ranging frame that would otherwise be legal: the earlier stream's
    # frame 2 never runs, and the new stream's frame 1 keeps its page's grants
    case = refusal_case(ACCEPTED["near"])
    spec = case["ports"][0]
    if stream == "earlier":
        spec["modems"]["6"] = {"tau": 30.0, "eps": 0.1}
        spec["frames"].append({"prefix": 128, "ranging": 6, "grants": {"6": [[40, 63]]}})
    else:
        spec["restart"]["frames"][1] = {"prefix": 128, "ranging": 5, "grants": {"5": [[20, 27]]}}
    return case


@pytest.mark.parametrize("stream", ["earlier", "new"])
def test_ranging_frame_on_a_restart_lane_is_refused(stream):
    with pytest.raises(ValueError) as refused:
        cases.build(ranging_in(stream))
    assert "lane 0:" in str(refused.value)


def test_short_gap_long_stream_and_other_grants_are_refused():
    case = refusal_case(ACCEPTED["near"])
    case["ports"][0]["restart"]["gap"] = 8
    assert cases.build(case).results[0].violations == []
    case["ports"][0]["restart"]["gap"] = 7
    with pytest.raises(ValueError):
        cases.build(case)

    case = refusal_case(ACCEPTED["near"])
    case["ports"][0]["frames"] = frames([128] * 9, {"5": [[20, 27]]})
    with pytest.raises(ValueError):
        cases.build(case)

    case = refusal_case(ACCEPTED["near"])
    case["ports"][0]["restart"]["frames"][1]["grants"] = {"5": [[30, 37]]}
    with pytest.raises(ValueError):
        cases.build(case)
