import functools
import os

import numpy as np

from model import burst_gen as gen
from model import cases, core
from model import lane as ln

CASES = os.path.join(os.path.dirname(__file__), "..", "cases")
SYMBOL = gen.N + 128


@functools.lru_cache(maxsize=None)
def built(name):
    return cases.build(cases.load(os.path.join(CASES, name + ".json")), keep_trace=True)


def listed(result):
    return [(frame, symbol) for frame, symbol, _i, _q in result.symbols]


def read_values(build, lane, offset):
    address = core.lane_address(lane, offset)
    return [data for sample, kind, where, data in build.regs if kind == "R" and where == address]


def restart_run(writes, length=60000, resume=30000):
    zeros = np.zeros(length, dtype=np.int64)
    more = np.zeros(resume, dtype=np.int64)
    regs = [(s, kind, core.lane_address(0, offset), data) for s, kind, offset, data in writes]
    return ln.Lane(core.split_lanes(regs)[0]).run(zeros, zeros, (more, more))


SETUP = [(0, "W", ln.START_OFFSET, 1024), (0, "W", ln.PREFIX, 0), (0, "W", ln.CTRL, 1)]


def restart_at(disable, enable=None):
    enable = disable + 500 if enable is None else enable
    return SETUP + [(disable, "W", ln.CTRL, 0), (disable + 2, "W", ln.START_OFFSET, 80),
                    (enable, "W", ln.CTRL, 1)]


# CUT READ

def test_cut_symbol_is_dropped_and_the_one_before_comes_first():
    symbols = listed(built("restart_cut").results[0])
    first = symbols.index((1, 0))
    assert symbols[:first] == [(0, s) for s in range(8)]
    assert symbols[first + 1:first + 9] == [(0, s) for s in range(8)]
    assert (1, 1) not in symbols[:first + 1]


def test_symbol_before_the_cut_commits_once_and_is_counted():
    build = built("restart_cut")
    result = build.results[0]
    commits = [(c[0], c[1]) for c in result.commits]
    assert commits[:9] == [(0, s) for s in range(8)] + [(1, 0)]
    assert read_values(build, 0, ln.COMMIT_COUNT) == [len(result.commits)]


def test_cut_frames_hold_their_pages_for_the_new_stream():
    build = built("restart_cut")
    result = build.results[0]
    valid = [plan.page_valid for plan in result.frames]
    # frames 0 and 1 before the disable, then frame 0 finds its page still held
    # by the symbol 7 leaving the estimator and frame 1 the page of the cut frame
    assert valid[:2] == [1, 1]
    assert valid[2:6] == [0, 0, 1, 1]
    assert read_values(build, 0, ln.LATE_MAP_COUNT) == [3]


def test_symbol_7_pushed_by_the_cut_read_releases_its_page():
    build = built("restart_cut")
    symbols = listed(build.results[1])
    assert symbols[7:9] == [(0, 7), (0, 0)]
    status = read_values(build, 1, ln.map_header_address(0) + 4) + read_values(build, 1, ln.map_header_address(1) + 4)
    assert status == [ln.IN_USE, ln.COMPLETE, ln.IN_USE, ln.COMPLETE]


# PILOT PAIRING AND L_PREV

def test_first_symbol_0_after_enable_takes_no_steps_and_keeps_its_lprev():
    for lane, (old, new) in enumerate(((2, 0), (0, 1), (1, 2))):
        trace = built("restart_lprev").results[lane].trace
        tags = [(tag.frame, tag.symbol) for tag, _info, _requests in trace]
        earlier = tags.index((1, 0))
        for position, lcode in ((earlier, old), (earlier + 1, new)):
            requests = trace[position][2]
            assert requests and all(request["nstep"] == 0 for request in requests)
            assert all(request["lprev"] == lcode for request in requests)


def test_drift_update_taken_on_the_earlier_stream_symbol():
    for lane in range(3):
        commits = built("restart_lprev").results[lane].commits
        position = [(c[0], c[1]) for c in commits].index((1, 0))
        before, earlier, first = commits[position - 1], commits[position], commits[position + 1]
        assert (before[0], before[1]) == (0, 7)
        assert earlier[11] != before[11]
        # the new stream's first symbol is not the next one after t_ref, so the drift is kept
        assert first[11] == earlier[11]


def test_symbol_7_pushed_by_the_new_stream_releases_its_page():
    build = built("restart_lprev")
    symbols = listed(build.results[3])
    assert symbols[7:9] == [(0, 7), (0, 0)]
    assert read_values(build, 3, ln.map_header_address(0) + 4) == [ln.IN_USE, ln.COMPLETE]
    assert read_values(build, 3, ln.map_header_address(1) + 4) == [ln.IN_USE]


# MARGINS

def test_margins_accept_a_disable_between_reads():
    # the read of frame 0 symbol 1 ends at 1024 + SYMBOL + 3072 + N
    result = restart_run(restart_at(1024 + SYMBOL + 3072 + gen.N + 40))
    assert result.violations == []
    assert listed(result)[:2] == [(0, 0), (0, 1)]


def test_margins_reject_a_disable_near_a_read_end():
    result = restart_run(restart_at(1024 + SYMBOL + 3072 + gen.N + 5))
    assert any("read end" in text for text in result.violations)


def test_margins_reject_a_disable_near_a_read_start():
    result = restart_run(restart_at(1024 + 2 * SYMBOL + 3072 - 3))
    assert any("read start" in text for text in result.violations)


def test_a_second_restart_is_refused():
    writes = restart_at(10000) + [(20000, "W", ln.CTRL, 0), (20500, "W", ln.CTRL, 1)]
    result = restart_run(writes)
    assert any("second disable" in text for text in result.violations)
    assert any("second enable" in text for text in result.violations)


def test_a_lane_left_disabled_is_refused():
    result = restart_run(SETUP + [(10000, "W", ln.CTRL, 0)])
    assert any("not enabled again" in text for text in result.violations)


def test_a_new_stream_too_short_to_push_the_last_symbol_is_refused():
    result = restart_run(restart_at(1024 + SYMBOL + 3072 + gen.N + 40), resume=4000)
    assert any("ends before its first read" in text for text in result.violations)
