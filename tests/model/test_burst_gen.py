import numpy as np
import pytest

from model import burst_gen as gen

N = gen.N
B = gen.B


def single_modem(tau, eps, prefix=256, snr_db=20.0, grant=((20, 27),), frames=2, amplitude=8.0):
    spec = {"start_offset": 1000, "snr_db": snr_db, "amplitude": amplitude,
            "frames": [{"prefix": prefix, "grants": {"5": [list(g) for g in grant]}}] * frames,
            "modems": {"5": {"tau": tau, "eps": eps, "phase": 0.4}}}
    port = gen.parse_port(spec, gen.port_rng(3, 0))
    return port, gen.generate(port, 3)


def pilot_bins(grant):
    bins = []
    for first, last in grant:
        for j in range(first, last + 1):
            start = gen.minislot_start(j)
            bins += [start, start + 8]
    return np.array(sorted(bins))


# FORMAT HELPERS

def test_minislot_layout():
    assert gen.minislot_start(64) == 0
    assert gen.minislot_start(63) == 2032
    assert gen.minislot_start(0) == 1024
    assert gen.processing_position(64) == 0
    assert gen.centre_index(range(0, 128)) == 0
    assert gen.centre_index([20, 27]) == -1024 + 8 * 48


def test_pilot_sign_parity():
    assert [gen.pilot_sign(b) for b in (0, 8, 16, 24, 1048)] == [1, -1, -1, 1, -1]


# SIGNAL PROPERTIES

@pytest.mark.parametrize("prefix", [128, 256, 512])
def test_cyclic_prefix_and_carrier(prefix):
    # inside one symbol the prefix repeats the body end, turned by 2 pi eps
    tau, eps = 17.25, 0.23
    port, signal = single_modem(tau, eps, prefix)
    x = signal.clean
    first = port.start_offset + int(np.ceil(tau))
    count = prefix - 1
    head = x[first:first + count]
    tail = x[first + N:first + N + count]
    assert np.allclose(tail, head * np.exp(2j * np.pi * eps), atol=1e-6 * np.max(np.abs(head)))

    correlation = np.sum(np.conj(head) * tail)
    assert abs(np.angle(correlation) / (2 * np.pi) - eps) < 1e-9


@pytest.mark.parametrize("tau", [-B, -12.5, 0.0, 37.4, 192.0])
def test_timing_offset_sets_the_pilot_slope(tau):
    # window at T + L - B sees the body delayed by B + tau
    port, signal = single_modem(tau, 0.0, 256)
    start = port.start_offset + 256 - B
    spectrum = np.fft.fft(signal.clean[start:start + N])
    pilots = pilot_bins([(20, 27)])
    values = spectrum[pilots] * gen.PILOT_SIGN[pilots]
    k = gen.SUBCARRIER[pilots]
    expected = np.exp(-2j * np.pi * k * (B + tau) / N)
    ratio = values / expected
    assert np.allclose(ratio, ratio[0], atol=1e-6 * abs(ratio[0]))
    assert abs(abs(ratio[0]) - N * 8.0) < 1e-6 * N * 8.0


def test_timing_step_moves_the_later_symbols():
    spec = {"start_offset": 1000, "frames": [{"prefix": 128, "grants": {"1": [[0, 7]]}}],
            "modems": {"1": {"tau": 0.0, "eps": 0.0, "phase": 0.0,
                             "steps": [{"frame": 0, "symbol": 3, "delta": 2.5}]}}}
    port = gen.parse_port(spec, gen.port_rng(1, 0))
    signal = gen.generate(port, 1)
    slopes = []
    pilots = pilot_bins([(0, 7)])
    for s in (2, 3):
        start = port.start_offset + s * (N + 128) + 128 - B
        values = np.fft.fft(signal.clean[start:start + N])[pilots] * gen.PILOT_SIGN[pilots]
        slopes.append(np.angle(np.sum(values[1:] * np.conj(values[:-1]))) / 8)
    assert abs(slopes[0] + 2 * np.pi * B / N) < 1e-9
    assert abs(slopes[1] + 2 * np.pi * (B + 2.5) / N) < 1e-9


@pytest.mark.parametrize("snr_db", [20.0, 10.0])
def test_pilot_snr(snr_db):
    port, signal = single_modem(0.0, 0.0, 128, snr_db=snr_db, grant=((0, 127),), frames=4)
    ratios = []
    for s in range(4 * 8):
        start = port.start_offset + s * (N + 128) + 128 - B
        wanted = np.fft.fft(signal.clean[start:start + N])
        noise = np.fft.fft(signal.noise[start:start + N])
        pilots = np.arange(0, N, 8)
        ratios.append(np.mean(np.abs(wanted[pilots]) ** 2) / np.mean(np.abs(noise[pilots]) ** 2))
    measured = 10 * np.log10(np.mean(ratios))
    assert abs(measured - snr_db) < 0.3


def test_quantized_samples_and_clipping():
    port, signal = single_modem(0.0, 0.1, 128)
    assert signal.i.dtype == np.int64
    assert signal.clipped == 0
    assert np.array_equal(signal.i, np.rint((signal.clean + signal.noise).real).astype(np.int64))

    port, loud = single_modem(0.0, 0.1, 128, grant=((0, 127),), amplitude=40.0)
    assert loud.clipped > 0
    assert loud.i.max() <= 2047 and loud.i.min() >= -2048
    assert loud.q.max() <= 2047 and loud.q.min() >= -2048


def test_samples_before_the_first_symbol_are_noise_only():
    port, signal = single_modem(-B, 0.3, 256)
    assert np.all(signal.clean[:port.start_offset - B] == 0)
    assert np.any(signal.clean[port.start_offset - B:port.start_offset] != 0)


def test_deterministic_from_seed():
    _, first = single_modem(3.0, 0.2)
    _, second = single_modem(3.0, 0.2)
    assert np.array_equal(first.i, second.i) and np.array_equal(first.q, second.q)
    spec = {"start_offset": 1000, "frames": [{"prefix": 128, "grants": {"5": [[0, 3]]}}],
            "modems": {"5": {"tau": 3.0, "eps": 0.2, "phase": 0.4}}}
    other = gen.generate(gen.parse_port(spec, gen.port_rng(4, 0)), 4)
    assert not np.array_equal(first.i[:len(other.i)], other.i)


def test_drawn_parameters_stay_inside_the_format():
    spec = {"frames": [{"prefix": 128, "grants": {str(m): [[m, m]] for m in range(40)}}],
            "modems": {str(m): {} for m in range(40)}}
    port = gen.parse_port(spec, gen.port_rng(9, 0))
    for modem in port.modems.values():
        assert -B <= modem.tau <= 128 - B
        assert -0.5 < modem.eps < 0.5


# PLAN CHECKS

def bad(spec, text):
    with pytest.raises(ValueError, match=text):
        gen.parse_port(spec, gen.port_rng(1, 0))


def test_rejects_plans_outside_the_format():
    modem = {"tau": 0.0, "eps": 0.0}
    bad({"frames": [{"prefix": 200, "grants": {}}], "modems": {}}, "prefix")
    bad({"frames": [{"prefix": 128, "grants": {"1": [[0, 3]]}}],
         "modems": {"1": {"tau": 65.0, "eps": 0.0}}}, "outside the prefix")
    bad({"frames": [{"prefix": 128, "grants": {"1": [[0, 3]]}}],
         "modems": {"1": {"tau": 0.0, "eps": 0.5}}}, "half a spacing")
    bad({"frames": [{"prefix": 128, "grants": {"1": [[0, 3]], "2": [[3, 5]]}}],
         "modems": {"1": modem, "2": modem}}, "granted to")
    bad({"frames": [{"prefix": 128, "ranging": 1, "grants": {"1": [[0, 14]]}}],
         "modems": {"1": modem}}, "at least 16")
    bad({"frames": [{"prefix": 128, "ranging": 1, "grants": {"1": [[0, 15]], "2": [[17, 17]]}}],
         "modems": {"1": modem, "2": modem}}, "own modem only")
    bad({"frames": [{"prefix": 128, "grants": {"1": [[0, 3]]}}],
         "modems": {"1": {"tau": 60.0, "eps": 0.0,
                          "steps": [{"frame": 0, "symbol": 2, "delta": 5.0}]}}}, "outside the prefix")


# SAMPLING-CLOCK DRIFT

def drifting_port(drift_ppm, tau=-40.0, prefix=128, frames=3, extra=None):
    modem = {"tau": tau, "eps": 0.0, "phase": 0.0}
    if drift_ppm is not None:
        modem["drift_ppm"] = drift_ppm
    modem.update(extra or {})
    spec = {"start_offset": 1000, "frames": [{"prefix": prefix, "grants": {"1": [[0, 31]]}}] * frames,
            "modems": {"1": modem}}
    return gen.parse_port(spec, gen.port_rng(1, 0))


def symbol_slope(port, signal, prefix, s):
    pilots = pilot_bins([(0, 31)])
    start = port.start_offset + s * (N + prefix) + prefix - B
    values = np.fft.fft(signal.clean[start:start + N])[pilots] * gen.PILOT_SIGN[pilots]
    return np.angle(np.sum(values[1:] * np.conj(values[:-1]))) / 8


@pytest.mark.parametrize("prefix", [128, 512])
def test_drift_walks_the_timing_offset_per_symbol(prefix):
    tau, drift_ppm = -40.0, 50.0
    port = drifting_port(drift_ppm, tau, prefix)
    signal = gen.generate(port, 1)
    for s in (0, 1, 7, 8, 23):
        expected = tau + drift_ppm * 1e-6 * s * (N + prefix)
        assert port.modems[1].tau_at(s // 8, s % 8, s * (N + prefix)) == expected
        assert abs(symbol_slope(port, signal, prefix, s) + 2 * np.pi * (B + expected) / N) < 1e-9


def test_negative_drift_and_steps_add():
    port = drifting_port(-30.0, 10.0, 256, extra={"steps": [{"frame": 1, "symbol": 2, "delta": 3.0}]})
    signal = gen.generate(port, 1)
    for s, step in ((9, 0.0), (10, 3.0), (20, 3.0)):
        expected = 10.0 + step - 30e-6 * s * (N + 256)
        assert abs(symbol_slope(port, signal, 256, s) + 2 * np.pi * (B + expected) / N) < 1e-9


def test_drift_is_held_over_each_symbol():
    # a constant tau within the symbol keeps the prefix an exact copy of the body end
    prefix, drift_ppm = 256, 50.0
    port = drifting_port(drift_ppm, 0.0, prefix)
    signal = gen.generate(port, 1)
    s = 13
    tau = drift_ppm * 1e-6 * s * (N + prefix)
    first = port.start_offset + s * (N + prefix) + int(np.ceil(tau))
    head = signal.clean[first:first + prefix - 1]
    tail = signal.clean[first + N:first + N + prefix - 1]
    assert np.allclose(head, tail, atol=1e-9 * np.max(np.abs(head)))


def test_zero_or_absent_drift_leaves_the_samples_unchanged():
    absent = gen.generate(drifting_port(None, 5.5), 2)
    zero = gen.generate(drifting_port(0.0, 5.5), 2)
    assert np.array_equal(absent.i, zero.i) and np.array_equal(absent.q, zero.q)
    drifting = gen.generate(drifting_port(1.0, 5.5), 2)
    assert not np.array_equal(absent.i, drifting.i)


def test_rejects_drift_that_walks_out_of_the_prefix():
    # 50 ppm at prefix 128 walks 0.109 samples per symbol, 2.5 samples by symbol 23
    drifting_port(50.0, 61.0, 128)
    bad({"frames": [{"prefix": 128, "grants": {"1": [[0, 3]]}}] * 3,
         "modems": {"1": {"tau": 62.0, "eps": 0.0, "drift_ppm": 50.0}}}, "outside the prefix")
    bad({"frames": [{"prefix": 128, "grants": {"1": [[0, 3]]}}] * 3,
         "modems": {"1": {"tau": -62.0, "eps": 0.0, "drift_ppm": -50.0}}}, "outside the prefix")
    bad({"frames": [{"prefix": 128, "grants": {"1": [[0, 3]]}}],
         "modems": {"1": {"tau": 0.0, "eps": 0.0, "drift_ppm": float("nan")}}}, "not a number")
