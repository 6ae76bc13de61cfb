import functools
import os

import numpy as np

from model import burst_gen as gen
from model import cases, core, fft, perf, timing
from model import lane as ln
from model import window as win

CASES = os.path.join(os.path.dirname(__file__), "..", "cases")
SPACING = 1 << 21
LIMIT = 0.02


@functools.lru_cache(maxsize=None)
def built(name):
    return cases.build(cases.load(os.path.join(CASES, name + ".json")), keep_trace=True)


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value >> 31 else value


def eps_errors(port, result, modem):
    truth = port.modems[modem].eps
    return {(c[0], c[1]): c[3] / SPACING - truth for c in result.commits if c[2] == modem}


def tau_estimate(commit):
    return -signed32(commit[4]) / SPACING - gen.B


def frame_mean(errors, frame):
    return np.mean([value for (f, s), value in errors.items() if f == frame])


def largest_step(errors, frames):
    return max(abs(errors[(f, s + 1)] - errors[(f, s)])
               for f in frames for s in range(7) if (f, s) in errors and (f, s + 1) in errors)


def read_value(result, offset):
    return [value for sample, address, value in result.reads if address == offset]


def lane_run(writes, length=40000):
    zeros = np.zeros(length, dtype=np.int64)
    regs = [(s, kind, core.lane_address(0, offset), data) for s, kind, offset, data in writes]
    return ln.Lane(core.split_lanes(regs)[0]).run(zeros, zeros)


# FILES AND TAGS

def test_tag_packing_matches_the_unit_models():
    tag = ln.Tag(frame=0xBEEF, symbol=5, lcode=2, page_valid=1, ranging=1, ranging_owner=0xA5,
                 t_start=0x89ABCDEF, win_shift=-37)
    assert tag.pack() == timing.pack_tag(tag)
    assert tag.pack() >> 73 == 0
    assert timing.unpack_tag(tag.pack())["win_shift"] == -37


def test_case_files(tmp_path):
    result = built("core_smoke")
    cases.write(result, str(tmp_path))

    regs = core.parse_regs(open(tmp_path / "regs.txt").read().splitlines())
    enables = [r for r in regs if r[1] == "W" and (r[2] - core.CORE_BASE) % core.LANE_SPAN == ln.CTRL]
    assert [r[0] for r in enables] == [0] * 4
    assert all(r[0] == 0 for r in regs[:regs.index(enables[-1])])
    assert [r[0] for r in regs] == sorted(r[0] for r in regs)

    for lane in range(4):
        lines = open(tmp_path / ("lane%d.in" % lane)).read().splitlines()
        assert len(lines) == result.length
        assert all(-2048 <= int(v) <= 2047 for v in lines[5000].split())

        bins = np.loadtxt(tmp_path / ("lane%d.bins" % lane), dtype=np.int64)
        assert bins.shape == (gen.N * len(result.results[lane].symbols), 5)
        assert np.array_equal(bins[:gen.N, 2], np.arange(gen.N))

        commits = [line.split() for line in open(tmp_path / ("lane%d.commits" % lane))]
        assert commits and all(len(fields) == 12 for fields in commits)
        ranging = [line.split() for line in open(tmp_path / ("lane%d.ranging" % lane))]
        assert len(ranging) == 1 and len(ranging[0]) == 7


def test_every_read_has_an_expected_value():
    result = built("late_map")
    reads = [r for r in result.regs if r[1] == "R"]
    assert len(reads) == 4 * len(cases.END_READS)
    late = [r for r in reads if (r[2] - core.CORE_BASE) % core.LANE_SPAN == ln.LATE_MAP_COUNT]
    # lanes 1 and 3 start one more frame, without a page, before the final read
    assert [r[3] for r in late] == [2, 3, 2, 3]


# CASE WRITER MARGINS

SETUP = [(0, "W", ln.START_OFFSET, 1024), (0, "W", ln.PREFIX, 0)]
FRAME = 8 * (gen.N + 128)


def test_margins_accept_a_clean_run():
    result = lane_run(SETUP + [(0, "W", ln.CTRL, 1), (1024 + FRAME // 2, "W", ln.PREFIX, 1)])
    assert result.violations == []
    assert result.frames[1].lcode == 1


def test_margins_reject_a_prefix_write_near_a_frame_start():
    result = lane_run(SETUP + [(0, "W", ln.CTRL, 1), (1024 + FRAME - 40, "W", ln.PREFIX, 1)])
    assert any("PREFIX" in text for text in result.violations)


def test_margins_reject_a_late_header():
    header = ln.map_header_address(1)
    result = lane_run(SETUP + [(0, "W", ln.CTRL, 1), (1024 + FRAME - 500, "W", header, 1)])
    assert any("before frame 1" in text for text in result.violations)


def test_margins_reject_a_write_to_a_page_in_use():
    setup = SETUP + [(0, "W", ln.map_header_address(0), 0), (0, "W", ln.CTRL, 1)]
    result = lane_run(setup + [(5000, "W", ln.map_entry_address(0, 3), 0x105)])
    assert any("held by frame 0" in text for text in result.violations)


def test_loop_gains_fields():
    lane = ln.Lane(SETUP + [(0, "W", ln.LOOP_GAINS, 0xF53), (0, "W", ln.CTRL, 1)])
    lane.setup(ln.LaneResult())
    assert lane.gains == (3, 5, 15)
    lane = ln.Lane(SETUP + [(0, "W", ln.CTRL, 1)])
    lane.setup(ln.LaneResult())
    assert lane.gains == (1, 2, 4)


def test_case_loop_gains_word():
    port = gen.parse_port({"start_offset": 1024, "modems": {}, "frames": [{"prefix": 128}]}, gen.port_rng(1, 0))
    for gains, word in (({"g_d": 15}, 0xF21), ({"g_a": 2, "g_f": 3}, 0x432), ({}, 0x421)):
        setup, _later = cases.port_writes(0, port, 40000, {"loop_gains": gains})
        assert [d for s, k, a, d in setup if a == core.lane_address(0, ln.LOOP_GAINS)] == [word]


def test_margins_reject_gain_writes_after_enable():
    result = lane_run(SETUP + [(0, "W", ln.CTRL, 1), (3000, "W", ln.LOOP_GAINS, 0x33)])
    assert any("after enable" in text for text in result.violations)


def test_margins_reject_a_commit_count_read_during_traffic():
    result = built("core_smoke")
    writes = [(s, k, (a - core.CORE_BASE) % core.LANE_SPAN, d) for s, k, a, d in result.regs
              if (a - core.CORE_BASE) // core.LANE_SPAN == 0]
    lane = ln.Lane(writes + [(60000, "R", ln.COMMIT_COUNT, 0)])
    signal = result.signals[0]
    assert any("COMMIT_COUNT" in text for text in lane.run(signal.i, signal.q).violations)


# CORE SMOKE

def test_core_smoke_ranging():
    result = built("core_smoke")
    for port, lane in zip(result.ports, result.results):
        assert len(lane.ranging) == 1
        frame, owner, detected, tau_hat, lm_max, eps21, phi_p = lane.ranging[0]
        modem = port.modems[owner]
        assert port.frames[frame].ranging == owner
        assert detected == 1 and lm_max > -256
        assert abs(tau_hat - modem.tau) <= 8
        assert abs(eps21 / SPACING - modem.eps) < 0.01
        assert read_value(lane, ln.RANGING_COUNT) == [1]

        # the owner is rotated from the first symbol of the frame after ranging
        first = min((c[0], c[1]) for c in lane.commits if c[2] == owner)
        assert first == (frame + 1, 0)


def test_core_smoke_convergence():
    result = built("core_smoke")
    for port, lane in zip(result.ports, result.results):
        assert read_value(lane, ln.LATE_MAP_COUNT) == [0]
        assert read_value(lane, ln.HAZARD_COUNT) == [0]
        for modem in port.modems:
            errors = eps_errors(port, lane, modem)
            last = max(f for f, s in errors)
            assert abs(frame_mean(errors, last)) < LIMIT, modem


def test_core_smoke_prefixes_differ():
    result = built("core_smoke")
    prefixes = [sorted({f.prefix for f in lane.frames}) for lane in result.results]
    assert prefixes == [[128], [256], [512], [128, 256]]


# R2: SEVERAL GROUPS PER SYMBOL

def test_r2_one_commit_per_modem_and_symbol():
    result = built("r2_groups")
    for port, lane in zip(result.ports, result.results):
        keys = [(c[0], c[1], c[2]) for c in lane.commits]
        assert len(keys) == len(set(keys))
        for modem in port.modems:
            frames = [f for f, frame in enumerate(port.frames) if modem in frame.grants]
            assert len([k for k in keys if k[2] == modem]) == 8 * len(frames)


def test_r2_groups_converge_to_the_true_offset():
    result = built("r2_groups")
    for port, lane in zip(result.ports, result.results):
        for modem in port.modems:
            errors = eps_errors(port, lane, modem)
            assert abs(errors[(0, 0)]) >= 0.025
            assert abs(frame_mean(errors, len(port.frames) - 1)) < LIMIT, modem


def test_r2_second_group_uses_the_state_at_symbol_start():
    # both groups of a DC-crossing grant carry the dalpha read before the commit
    result = built("r2_groups")
    lane = result.results[0]
    for tag, info, requests in lane.trace[8:16]:
        owners = [(b, info[b]["dalpha"]) for b in range(gen.N) if info[b]["eligible"] and info[b]["owner"] == 1]
        assert len({d for b, d in owners}) == 1
        assert {b < 1024 for b, d in owners} == {True, False}


# R3: PREFIX AND MAP CHANGES

def test_r3_commits_follow_the_map_of_their_frame():
    result = built("r3_changes")
    for port, lane in zip(result.ports, result.results):
        prefixes = [f.prefix for f in port.frames]
        assert len(set(prefixes)) == 2
        for frame, symbol, modem, *rest in lane.commits:
            assert modem in port.frames[frame].grants
        for tag, info, requests in lane.trace:
            for request in requests:
                grant = port.frames[tag.frame].grants[request["modem"]]
                assert request["km"] == gen.centre_index(grant), (tag.frame, tag.symbol)
        for plan in lane.frames[:len(port.frames)]:
            assert plan.prefix == port.frames[plan.number].prefix


def test_r3_estimates_hold_through_the_changes():
    result = built("r3_changes")
    for port, lane in zip(result.ports, result.results):
        for modem in port.modems:
            errors = eps_errors(port, lane, modem)
            for frame in sorted({f for f, s in errors}):
                assert abs(frame_mean(errors, frame)) < LIMIT, (modem, frame)


def test_r3_ranging_directly_followed_by_data():
    result = built("r3_changes")
    for port, lane in zip(result.ports, result.results):
        frame, owner, detected = lane.ranging[0][:3]
        assert detected == 1
        assert min((c[0], c[1]) for c in lane.commits if c[2] == owner) == (frame + 1, 0)
        errors = eps_errors(port, lane, owner)
        assert abs(frame_mean(errors, frame + 1)) < LIMIT


# R7: TIMING STEP FAR FROM DC

def test_r7_carrier_estimate_holds_through_a_timing_step():
    result = built("r7_timing_step")
    for port, lane in zip(result.ports, result.results):
        stepped = [m for m in port.modems.values() if m.steps]
        assert len(stepped) == 1
        modem = stepped[0]
        frame, symbol, delta = modem.steps[0]
        errors = eps_errors(port, lane, modem.ident)
        after = [value for key, value in errors.items() if (frame, symbol) <= key < (frame + 2, symbol)]
        assert max(abs(value) for value in after) < 0.01

        # the slope loop follows the step
        commits = [c for c in lane.commits if c[2] == modem.ident]
        before = np.mean([tau_estimate(c) for c in commits if (c[0], c[1]) < (frame, symbol)][-8:])
        final = np.mean([tau_estimate(c) for c in commits][-8:])
        assert abs(final - before - delta) < 1.0


# GRANT CHANGE

def test_grant_change_keeps_the_carrier_estimate():
    # a jump is judged against the requirement's limit or the modem's own largest
    # change between two symbols of an unchanged grant, whichever is larger
    result = built("grant_change")
    for port, lane in zip(result.ports, result.results):
        changed = [m for m in port.modems
                   if port.frames[1].grants.get(m) != port.frames[2].grants.get(m)]
        assert changed
        for modem in changed:
            errors = eps_errors(port, lane, modem)
            jump = abs(errors[(2, 0)] - errors[(1, 7)])
            allowed = max(LIMIT, largest_step(errors, range(len(port.frames))))
            assert jump <= allowed, (modem, jump, allowed)


def test_grant_change_moves_the_centre():
    result = built("grant_change")
    for port, lane in zip(result.ports, result.results):
        tag, info, requests = lane.trace[16]
        assert tag.frame == 2 and tag.symbol == 0
        for request in requests:
            grant = port.frames[2].grants[request["modem"]]
            assert request["km"] == gen.centre_index(grant)


# LATE MAP

def test_late_map_frames_run_without_owners():
    result = built("late_map")
    # lanes 1 and 3 start one more frame, without a page, before the final read
    for number, (port, lane) in enumerate(zip(result.ports, result.results)):
        late = [f for f, frame in enumerate(port.frames) if frame.page != "valid"]
        assert len(late) == 2
        assert read_value(lane, ln.LATE_MAP_COUNT) == [[2, 3, 2, 3][number]]
        assert [plan.page_valid for plan in lane.frames[:len(port.frames)]] == \
            [int(f not in late) for f in range(len(port.frames))]
        assert not any(c[0] in late for c in lane.commits)
        for tag, info, requests in lane.trace:
            if tag.frame in late:
                assert not any(entry["eligible"] for entry in info)

        # the first symbol after a late frame has no previous pilots of its owner
        for frame in late:
            if frame + 1 < len(port.frames) and frame + 1 not in late:
                assert all(c[5] == 0 for c in lane.commits if c[:2] == (frame + 1, 0))


def test_late_map_bins_pass_unrotated():
    result = built("late_map")
    lane = result.results[0]
    port = result.ports[0]
    frame, symbol, out_i, out_q = next(s for s in lane.symbols if s[0] == 1 and s[1] == 2)
    plan = lane.frames[1]
    t_start = plan.start + 2 * (gen.N + plan.prefix)
    xi, xq = win.window(result.signals[0].i, result.signals[0].q,
                        win.window_start(t_start, plan.prefix, 0), port.start_offset)
    bins_i, bins_q = fft.fft2048(xi, xq)
    assert np.array_equal(np.asarray(out_i), np.asarray(bins_i))
    assert np.array_equal(np.asarray(out_q), np.asarray(bins_q))


def test_late_map_records_survive():
    result = built("late_map")
    for port, lane in zip(result.ports, result.results):
        for modem in port.modems:
            errors = eps_errors(port, lane, modem)
            assert abs(frame_mean(errors, max(f for f, s in errors))) < LIMIT


# WIDE GRANT

def edge_table(result):
    rows = []
    for lane, (port, outcome) in enumerate(zip(result.ports, result.results)):
        stages = {(c[0], c[1]): c[10] for c in outcome.commits}
        for frame in range(len(port.frames)):
            symbols = [(i, q) for f, s, i, q in outcome.symbols if f == frame]
            rows.append((lane, port.frames[frame].prefix, frame,
                         perf.edge_phase_error(symbols, range(gen.MINISLOTS)),
                         "".join(str(stages[(frame, s)]) for s in range(8))))
    return rows


def test_wide_grant_slope_stage_and_edge_phase():
    result = built("wide_grant")
    rows = edge_table(result)
    for lane, prefix, frame, edge, stages in rows:
        print("lane %d  L %3d  frame %d  edge phase %+.3f rad  stages %s" % (lane, prefix, frame, edge, stages))
        if frame == 0:
            assert stages.startswith("12")
        else:
            assert stages == "22222222"
            assert abs(edge) < 0.3
    finals = [abs(edge) for lane, prefix, frame, edge, stages in rows
              if frame == len(result.ports[lane].frames) - 1]
    firsts = [abs(edge) for lane, prefix, frame, edge, stages in rows if frame == 0]
    assert max(finals) < min(firsts)


# COUNT WRAP

def test_count_wrap_crosses_2_32_on_every_port():
    result = built("count_wrap")
    for lane, outcome in enumerate(result.results):
        count_start = cases.count_start_of(result.case["ports"][lane])
        port = result.ports[lane]
        # the count since enable wraps inside the run, the local index SO samples later
        assert 0 < (1 << 32) - count_start < result.length - port.start_offset - 4 * (gen.N + 512)
        starts = [tag.t_start for tag, _info, _requests in outcome.trace]
        assert starts[0] == count_start
        assert sum(1 for a, b in zip(starts, starts[1:]) if b < a) == 1


def test_count_wrap_estimates_and_ranging_hold():
    result = built("count_wrap")
    for port, lane in zip(result.ports, result.results):
        frame, owner, detected = lane.ranging[0][:3]
        assert detected == 1
        assert abs(lane.ranging[0][5] / SPACING - port.modems[owner].eps) < LIMIT
        for modem in port.modems:
            errors = eps_errors(port, lane, modem)
            assert errors, modem
            for frame in sorted({f for f, s in errors}):
                assert abs(frame_mean(errors, frame)) < LIMIT, (modem, frame)


def test_count_wrap_crosses_the_frame_number_wrap_with_steps():
    result = built("count_wrap")
    crossed = 0
    for lane, outcome in enumerate(result.results):
        frame_start = cases.frame_start_of(result.case["ports"][lane])
        tags = [tag for tag, _info, _requests in outcome.trace]
        assert (tags[0].frame, tags[0].symbol) == (frame_start, 0)
        steps = {(tag.frame, tag.symbol): [r["nstep"] for r in requests] for tag, _info, requests in outcome.trace}
        assert steps[(frame_start, 0)] and not any(steps[(frame_start, 0)])
        if frame_start == 0:
            continue
        # frame 0 symbol 0 follows frame 65535 symbol 7 and pairs with it, modem by modem
        assert (0xFFFF, 7) in steps and len(steps[(0, 0)]) >= 2
        assert all(n > 0 for n in steps[(0, 0)]) and all(n > 0 for n in steps[(0xFFFF, 7)])
        crossed += 1
    assert crossed == 3


# HOST RECORD ACCESS

MODEM = 7
SO = 1024


def record_writes(sample, record, modem=MODEM, lead=32):
    lines = [(sample - lead, "W", ln.record_address(modem, word), value)
             for word, value in ln.record_words(record) if word != ln.REC_FLAGS]
    return lines + [(sample, "W", ln.record_address(modem, ln.REC_FLAGS), record.flags())]


def snapshot_reads(sample, modem=MODEM):
    return [(sample, "R", ln.record_address(modem, word), 0) for word in range(7)]


def granted_run(extra, length=60000, minislots=(64, 65), frames=2, derived=()):
    # modem 7 holds the given minislots in frames 0 and 1 at prefix 128, on zero input
    setup = [(0, "W", ln.START_OFFSET, SO), (0, "W", ln.PREFIX, 0)]
    for number in range(frames):
        for j in minislots:
            setup.append((0, "W", ln.map_entry_address(number, j), 0x100 | MODEM))
        setup.append((0, "W", ln.map_header_address(number), number))
    preset = ln.Record(t_ref=0, eps21=1000, alpha=0xFF000000, stage=2, ranged=1, drift=-53687)
    setup += [(0, "W", ln.record_address(MODEM, word), value) for word, value in ln.record_words(preset)]
    writes = setup + [(0, "W", ln.CTRL, 1)] + sorted(extra, key=lambda item: item[0])
    zeros = np.zeros(length, dtype=np.int64)
    return ln.Lane(writes, derived=derived).run(zeros, zeros)


def rotator_read(symbol, first_bin=0):
    # symbols of frame 0 at prefix 128
    return SO + (symbol + 1) * (gen.N + 128) + ln.ROTATOR_READ + first_bin


def loop_read(symbol, closing_bin):
    return SO + (symbol + 1) * (gen.N + 128) + ln.PILOT_INPUT + closing_bin + ln.LOOP_READ


def applied(result, frame, symbol):
    return [a for a in result.applied if a[:3] == (frame, symbol, MODEM)][0]


def test_host_drift_write_and_snapshot_read():
    written = ln.Record(theta_ref=1, t_ref=2, eps21=-3, alpha=4, dalpha=5, stage=1, ranged=1, drift=-131072)
    result = granted_run(record_writes(3000, written) + snapshot_reads(3100) + snapshot_reads(3300, modem=8))
    assert result.violations == []
    values = [value for _sample, _offset, value in result.reads]
    assert values[:7] == [1, 2, 0xFFFFFFFD, 4, 5, 3, 0xFFFE0000]
    assert values[7:] == [0] * 7
    assert result.records[MODEM].drift == -131072


def test_host_drift_write_takes_the_low_18_bits():
    lines = record_writes(3000, ln.Record(ranged=1))
    lines = [(s, k, o, 0xFFF2ABCD if o == ln.record_address(MODEM, ln.REC_DRIFT) else d) for s, k, o, d in lines]
    result = granted_run(lines + snapshot_reads(3100))
    assert result.records[MODEM].drift == 0x2ABCD - (1 << 18)
    assert result.reads[6][2] == (0x2ABCD - (1 << 18)) & 0xFFFFFFFF


def test_staged_set_is_shared_and_kept():
    # the REC_FLAGS write of modem 9 commits what was staged through modem 7's addresses
    first = ln.Record(theta_ref=11, t_ref=12, eps21=13, alpha=14, dalpha=15, stage=0, ranged=1, drift=-16)
    lines = record_writes(3000, first)
    lines.append((3200, "W", ln.record_address(9, ln.REC_FLAGS), 5))
    result = granted_run(lines)
    assert result.records[9] == ln.Record(theta_ref=11, t_ref=12, eps21=13, alpha=14, dalpha=15, stage=2,
                                          ranged=1, drift=-16)


def test_host_write_just_before_the_rotator_read():
    written = ln.Record(t_ref=3 * 2176, alpha=0x01000000, stage=1, ranged=1, drift=1000)
    read = rotator_read(2)
    result = granted_run(record_writes(read - ln.HOST_MARGIN, written))
    assert result.violations == []
    # symbol 2 reads the host's record with t_ref one symbol ahead
    assert applied(result, 0, 2) == (0, 2, MODEM, 0x01000000 + ((1000 * -2176 + 256) >> 9), 1)
    # the symbol before still had the preset record
    assert applied(result, 0, 1)[3] == (0xFF000000 + ((-53687 * 2176 + 256) >> 9)) & 0xFFFFFFFF

    late = granted_run(record_writes(read + ln.HOST_MARGIN - 1, written))
    assert any("rotator" in text for text in late.violations)


def test_host_write_between_two_groups_is_refused():
    # minislots 64 and 66 are two groups of the modem, 32 bins apart
    first, second = rotator_read(2, 0), rotator_read(2, 32)
    result = granted_run(record_writes((first + second) // 2, ln.Record(ranged=1)), minislots=(64, 66))
    assert any("rotator" in text for text in result.violations)


def test_host_write_before_and_after_the_loop_read():
    # the loop commit of frame 0 symbol 3 reads the record 19 samples after the closing pilot
    closing = loop_read(3, 24)
    written = ln.Record(t_ref=5 * 2176, eps21=777, alpha=0x02000000, stage=0, ranged=1, drift=-200)

    before = granted_run(record_writes(closing - ln.HOST_MARGIN, written))
    assert before.violations == []
    commit = [c for c in before.commits if c[:3] == (0, 3, MODEM)][0]
    # the commit starts from the host's record: eps21 kept, t_ref moves to the symbol start
    assert commit[3] == 777 and commit[8] == 3 * 2176 and commit[11] == -200

    after = granted_run(record_writes(closing + ln.HOST_MARGIN, written))
    assert after.violations == []
    commit = [c for c in after.commits if c[:3] == (0, 3, MODEM)][0]
    assert commit[3] == 1000 and commit[11] != -200
    # the host write is applied after the commit and stands at the next read
    assert applied(after, 0, 4)[3] == (0x02000000 + ((-200 * (4 * 2176 - 5 * 2176) + 256) >> 9)) & 0xFFFFFFFF

    near = granted_run(record_writes(closing + ln.HOST_MARGIN - 1, written))
    assert any("loop read" in text for text in near.violations)


def test_snapshot_read_is_not_bound_to_rotator_reads():
    result = granted_run(snapshot_reads(rotator_read(1)))
    assert result.violations == []
    assert result.reads[0][2] == result.reads[0][2] & 0xFFFFFFFF


def test_derived_write_sets_the_elapsed_time():
    # t_ref moved so that frame 1 symbol 2 reads e = 2^20, phase and slope kept there
    target = 8 * 2176 + 2 * 2176
    spec = {"sample": rotator_read(9) - 40, "modem": MODEM, "elapsed": {"frame": 1, "symbol": 2, "value": 1 << 20}}
    plain = granted_run([])
    result = granted_run([], derived=[spec])
    assert result.violations == []
    record = result.derived[0]
    assert record.t_ref == (target - (1 << 20)) & 0xFFFFFFFF
    frame, symbol, modem, alpha_x, stage_x = applied(result, 1, 2)
    assert stage_x == 0
    reference = applied(plain, 1, 2)[3]
    assert abs(((alpha_x - reference + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)) <= 1
