import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CLOCKS = {
    "$glbnet$clk_ref$TRELLIS_IO_IN": 25.6,
    "$glbnet$core_clk": 51.2,
    "$glbnet$sdram_clk": 128.0,
    "$glbnet$usb_clk$TRELLIS_IO_IN": 60.0,
    "$glbnet$word_clk": 102.4,
}


def write_run(folder, clocks=CLOCKS, achieved=1.2, extra_log="", drop=""):
    os.makedirs(folder, exist_ok=True)
    lines = ["Info: Running router2...", "Info: Router2 time 10.00s"]
    fmax = {}
    for clock, target in clocks.items():
        value = target * achieved
        status = "PASS" if value >= target else "FAIL"
        lines.append("Info: Max frequency for clock '%s': %.2f MHz (%s at %.2f MHz)" % (clock, value, status, target))
        fmax[clock] = {"achieved": value, "constraint": target}
    lines += ["Info: Slack histogram:", extra_log, "Info: Program finished normally."]
    log = "\n".join(line for line in lines if line and line != drop) + "\n"
    open(os.path.join(folder, "nextpnr.log"), "w").write(log)
    json.dump({"fmax": fmax}, open(os.path.join(folder, "report.json"), "w"))


def check(folder):
    return subprocess.run([sys.executable, os.path.join(ROOT, "flow/check_timing.py"), str(folder)],
                          capture_output=True, text=True)


def test_good_run_passes(tmp_path):
    write_run(tmp_path / "good")
    result = check(tmp_path / "good")
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("name, kwargs", [
    ("slow", dict(achieved=0.95)),
    ("hold", dict(extra_log="Warning: 3 Hold/min time violations (showing 10 worst paths):")),
    ("unconstrained", dict(extra_log="Info: Max frequency for clock 'stray_clk': 300.00 MHz")),
    ("relaxed", dict(clocks=dict(CLOCKS, **{"$glbnet$sdram_clk": 120.0}))),
    ("missing_clock", dict(clocks={k: v for k, v in CLOCKS.items() if "word" not in k})),
    ("no_slack_section", dict(drop="Info: Slack histogram:")),
    ("unfinished", dict(drop="Info: Program finished normally.")),
])
def test_bad_run_fails(tmp_path, name, kwargs):
    write_run(tmp_path / name, **kwargs)
    result = check(tmp_path / name)
    assert result.returncode == 1, result.stdout


def test_missing_report_fails(tmp_path):
    write_run(tmp_path / "noreport")
    os.remove(tmp_path / "noreport" / "report.json")
    assert check(tmp_path / "noreport").returncode == 1
