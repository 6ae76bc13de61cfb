import json
import os

import pytest

from model import burst_gen as gen
from model import perf

OUT = os.environ.get("MODEL_PERF_DIR", os.path.join("build", "model", "perf"))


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
