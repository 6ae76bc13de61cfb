import json
import os

import numpy as np
import pytest

from model import burst_gen as gen
from model import perf

OUT = os.environ.get("MODEL_PERF_DIR", os.path.join("build", "model", "perf"))
PROCESSES = int(os.environ.get("MODEL_PERF_PROCESSES", "8"))
DRIFT_COUNTS = {"main": 200, "below 2^17": 20, "above 2^17": 20, "below 2^20": 20, "above 2^20": 20,
                "re-ranging": 40}


def test_burst_layout():
    for index in range(20):
        owner, spec = perf.burst_spec(128, 1, index)
        ranging, data = spec["frames"]
        assert ranging["ranging"] == owner and list(ranging["grants"]) == [str(owner)]
        first, last = ranging["grants"][str(owner)][0]
        assert last - first + 1 == gen.MIN_RANGING_WIDTH
        assert data["grants"][str(owner)] == ranging["grants"][str(owner)]
        assert len(data["grants"]) >= 2
        others = [m for m in data["grants"] if m != str(owner)]
        assert all(spec["modems"][m]["preset"] for m in others)
        gen.parse_port(spec, gen.port_rng(1, index))


@pytest.mark.parametrize("prefix", [128, 256, 512])
def test_single_burst(prefix):
    outcome = perf.run_burst((prefix, 5, 0, perf.gen.MIN_RANGING_WIDTH, True))
    assert outcome["detected"]
    assert outcome["commits"] == 8
    assert outcome["ranging_error"] < perf.LIMIT
    assert outcome["final_error"] < perf.LIMIT


def test_one_minislot_burst_is_allowed_only_when_asked():
    owner, spec = perf.burst_spec(256, 1, 0, width=1, data_frame=False)
    with pytest.raises(ValueError):
        gen.parse_port(spec, gen.port_rng(1, 0))
    gen.parse_port(spec, gen.port_rng(1, 0), min_ranging_width=1)


def save(name, result):
    os.makedirs(OUT, exist_ok=True)
    with open(os.path.join(OUT, name), "w") as out:
        json.dump(result, out, indent=1)


@pytest.mark.slow
@pytest.mark.parametrize("prefix", [128, 256, 512])
def test_residual_carrier_offset(prefix):
    result = perf.measure_bursts(prefix, bursts=500)
    save("bursts%d.json" % prefix, result)
    final = result["final"]
    print("L %d: %d of %d detected, final p95 %.4f, %d below %.2f"
          % (prefix, final["detected"], final["bursts"], final["p95"], final["within"], perf.LIMIT))
    assert final["bursts"] >= 500
    assert final["within"] >= perf.SHARE * final["bursts"]


@pytest.mark.slow
@pytest.mark.parametrize("prefix", [128, 256, 512])
def test_one_minislot_ranging_is_not_detected(prefix):
    result = perf.measure_narrow(prefix, bursts=100)
    save("narrow%d.json" % prefix, result)
    print("L %d: %d of %d one-minislot bursts detected" % (prefix, result["detected"], result["bursts"]))
    assert result["detected"] == 0


# SAMPLING-CLOCK DRIFT RUN

def frame_starts(spec):
    starts, _ = gen.symbol_starts([f["prefix"] for f in spec["frames"]])
    return starts


@pytest.mark.parametrize("prefix", [128, 256, 512])
@pytest.mark.parametrize("kind", ["below 2^17", "above 2^17", "below 2^20", "above 2^20"])
def test_silence_lands_next_to_the_cap(prefix, kind):
    owner, spec, extra = perf.drift_burst_spec(kind, prefix, 1, 0)
    cap, above = perf.SILENCES[kind]
    frames = spec["frames"]
    owned = [f for f, frame in enumerate(frames) if str(owner) in frame["grants"]]
    scored = extra["scored"]
    last = max(f for f in owned if f < scored)
    starts = frame_starts(spec)
    elapsed = starts[8 * scored] - starts[8 * last + 7]
    assert elapsed == extra["elapsed"]
    assert (elapsed >= cap) == above
    assert abs(elapsed - cap) <= 4096
    assert owned == list(range(0, 1 + perf.LEAD_FRAMES)) + list(range(scored, scored + perf.TRACK_FRAMES))
    assert all(frames[f]["prefix"] == prefix for f in owned)
    gen.parse_port(spec, gen.port_rng(1, 0))


@pytest.mark.parametrize("kind", ["main", "re-ranging", "gap"])
def test_drift_burst_layout(kind):
    widths = set()
    for index in range(30):
        owner, spec, extra = perf.drift_burst_spec(kind, 512, 1, index)
        frames = spec["frames"]
        scored = extra["scored"]
        ranging = [f for f, frame in enumerate(frames) if frame.get("ranging") is not None]
        assert len(frames) == scored + perf.TRACK_FRAMES
        assert ranging == {"main": [0], "re-ranging": [0, 1 + perf.LEAD_FRAMES], "gap": []}[kind]
        first, last = frames[-1]["grants"][str(owner)][0]
        widths.add(last - first + 1)
        assert abs(spec["modems"][str(owner)]["drift_ppm"]) <= perf.DRIFT_PPM
        assert all(abs(m["drift_ppm"]) <= perf.DRIFT_PPM for m in spec["modems"].values())
        gen.parse_port(spec, gen.port_rng(1, index))
    if kind == "gap":
        assert widths == {gen.MINISLOTS}
        assert spec["modems"][str(owner)]["drift_ppm"] == perf.DRIFT_PPM
    else:
        assert min(widths) >= gen.MIN_RANGING_WIDTH and max(widths) <= gen.MINISLOTS and len(widths) > 10


def test_gap_preset_writes_the_drift_short_of_the_truth():
    owner, spec, _ = perf.drift_burst_spec("gap", 512, 1, 0)
    port = gen.parse_port(spec, gen.port_rng(1, 0))
    writes = perf.gap_writes(owner, port.modems[owner])
    words = {(address & 0x1F) // 4: data for _sample, _kind, address, data in writes}
    assert perf.drift_lsb(50.0) == -53687
    assert words[6] == perf.drift_lsb(43.0) & 0x3FFFF
    assert words[5] == 0b101
    assert [(address & 0x1F) // 4 for _sample, _kind, address, _data in writes][-1] == 5


def commits_with_offset(modem, minislots, offset, count=48):
    # commit lines whose applied slope is offset samples from the generator's tau
    lines = []
    for n in range(count):
        frame, symbol = 1 + n // 8, n % 8
        t_start = (8 * frame + symbol) * (gen.N + 128)
        tau = modem.tau_at(frame, symbol, t_start) + offset
        alpha_x = int(round(-(gen.B + tau) * (1 << 21))) & 0xFFFFFFFF
        dalpha = 12345
        lines.append((frame, symbol, 7, 0, (alpha_x + dalpha) & 0xFFFFFFFF, 0, 0, 0, t_start, dalpha, 2, 0))
    return lines


@pytest.mark.parametrize("width", [16, 37, 128])
def test_slope_measure_is_unwrapped(width):
    # a timing error of 256 / W samples is a whole turn at the edge and must not read as zero
    modem = gen.Modem(7, 10.0, 0.0, 8.0, 0.0, drift_ppm=-31.0)
    minislots = list(range(0, width))
    assert perf.edge_distance(minislots) == 8 * width
    exact = perf.slope_errors(commits_with_offset(modem, minislots, 0.0), modem, minislots, 1)
    assert len(exact) == 48 and perf.score(exact) < 1e-5
    turn = perf.slope_errors(commits_with_offset(modem, minislots, 256 / width), modem, minislots, 1)
    assert perf.score(turn) == pytest.approx(2 * np.pi, rel=1e-5)
    small = perf.slope_errors(commits_with_offset(modem, minislots, 0.05 * 256 / width), modem, minislots, 1)
    assert perf.score(small) == pytest.approx(0.1 * np.pi, rel=1e-4)


def test_slope_measure_skips_the_first_symbols_and_needs_all_of_them():
    modem = gen.Modem(7, 10.0, 0.0, 8.0, 0.0)
    minislots = list(range(40, 60))
    lines = commits_with_offset(modem, minislots, 0.0, count=64)
    assert perf.slope_errors(lines, modem, minislots, 3) == perf.slope_errors(lines, modem, minislots, 1)[16:]
    errors = perf.slope_errors(lines, modem, minislots, 3)
    errors[:perf.SETTLE] = [5.0] * perf.SETTLE
    assert perf.score(errors) < 1e-5
    errors[perf.SETTLE] = 5.0
    assert perf.score(errors) > perf.SLOPE_LIMIT
    assert perf.score(errors[:-1]) == np.inf


def test_share_bound():
    assert perf.lower_bound(200, 200) == pytest.approx(0.05 ** (1 / 200), abs=1e-6)
    assert perf.lower_bound(0, 200) == 0.0
    assert perf.lower_bound(190, 200) < 0.95 < perf.lower_bound(197, 200)


def test_single_drift_burst():
    outcome = perf.run_drift_burst(("main", 256, 3, 0, ((4, True),)))
    result = outcome["variants"][0]
    assert result["detected"] == [1]
    assert result["commits"] == 8 * perf.TRACK_FRAMES
    assert len(result["errors"]) == 8 * perf.TRACK_FRAMES


def test_slope_taken_from_the_loop_must_match_the_rotator(monkeypatch):
    class Tampered(perf.Lane):
        def run(self, i, q):
            result = super().run(i, q)
            assert result.applied
            result.applied = [(frame, symbol, modem, (alpha_x + 1) & 0xFFFFFFFF, stage_x)
                              for frame, symbol, modem, alpha_x, stage_x in result.applied]
            return result

    monkeypatch.setattr(perf, "Lane", Tampered)
    with pytest.raises(ValueError, match="another slope"):
        perf.run_drift_burst(("main", 128, 3, 0, ((4, True),)))


def drift_run(name, prefix, counts, variants):
    result = perf.measure_drift(prefix, counts, variants, processes=PROCESSES)
    save(name, result)
    for variant in variants:
        label = perf.variant_name(variant)
        for kind, summary in result["summaries"][label].items():
            print("L %d %s %s: %d bursts, carrier %d, slope %d below the limit, slope p95 %.3f rad"
                  % (prefix, label, kind, summary["bursts"], summary["carrier_within"],
                     summary["slope_within"], summary["slope_p95"]))
    return result


@pytest.mark.slow
@pytest.mark.parametrize("prefix", [128, 256, 512])
def test_drift_tracking(prefix):
    result = drift_run("drift%d.json" % prefix, prefix, DRIFT_COUNTS, [(4, True), (perf.HOLD, True)])
    tracked = result["summaries"]["G_D 4"]["all"]
    held = result["summaries"]["G_D 15"]["all"]
    assert tracked["bursts"] == sum(DRIFT_COUNTS.values())
    assert tracked["carrier_within"] >= perf.SHARE * tracked["bursts"]
    assert tracked["slope_within"] >= perf.SHARE * tracked["bursts"]
    assert held["slope_within"] < perf.SHARE * held["bursts"]


@pytest.mark.slow
def test_drift_gap_needs_the_stage_cap():
    result = drift_run("gap512.json", 512, {"gap": 8}, [(4, True), (4, False)])
    capped = result["summaries"]["G_D 4"]["gap"]
    uncapped = result["summaries"]["G_D 4 no cap"]["gap"]
    assert capped["slope_within"] == capped["bursts"] == 8
    assert uncapped["slope_within"] == 0
